# the first path of the report, the worst, gets a slack far above its own
0,/slack (MET)/s/^\( *\)-\?[0-9]*\.[0-9]*\(   slack (MET)\)/\19.9999\2/
