ctb_top.lef: stand-in for the hand-off files table test
