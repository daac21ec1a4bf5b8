00000116
00000048
00000057
00000000
00000000
0000004a
0000006c
00000000
00000000
