ctb_lane.v: stand-in for the hand-off files table test
