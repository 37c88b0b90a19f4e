ctb_top.v: stand-in for the hand-off files table test
