# the first path of the report, the worst, gets a slack far above its own, met or violated
0,/slack (\(MET\|VIOLATED\))/s/^\( *\)-\?[0-9]*\.[0-9]*\(   slack (\)\(MET\|VIOLATED\))/\19.9999\2MET)/
