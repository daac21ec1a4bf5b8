79466aaa1b4585653
78ffffd8861e410dd
78163608018c9ff80
7a0a3fffebedf25a5
713a0b4ffc9e7ffff
7fffcd0a2f88ae854
76014a120f6eafcfe
7f8d5ef8c1fff3ee0
7ac8fffc2b01c984b
763fff4c2dfb7ff3c
75fe8923f8a111121
7f1fb64d1d6ffd704
703e6238a27cb214a
7bfe685e9b33235ff
7f857ffed73ff8061
7ff8fc0004471d6d3
7669f4ef5d62bffe0
7ffffe3aa49091530
7305441ffcaaa0cff
7e2d105214befdd7f
7ff743ffb0807c800
789b70273a413154d
710339e4fffecad5f
efb5927fcf483f600
7b4da97e88fee7019
764e16d0017fdb90a
76684000582bcd8af
74851780000b84edc
7320051a69c7a725c
7cc511253e07fcf80
70007fcf410092e7f
77e9055505cf15fc4
7492500b11bfb1f8a
700ff2e50495bf2fe
73faff8953fb20122
704f33a28566a1663
7540f86ed9dbcbffd
7b021ffe660033794
7dff8623031e1ea4d
7208e37488c4e1ab8
73bf7a4bfff0a5416
7dacc9ec0484fffe2
7c21f42419005ad68
75dda15896837aa61
7e407682a1410467e
76244d080229d07a7
7b410bd94400c9bff
7fffffd432af49010
7680a600fc695e6cb
744b04000e40218b4
7a00200da5e11d7b0
7438051523f57c158
7c0065d68fb307032
700073a92644cf315
7ffe7d7fe46000023
77d256f91ef037480
71326fc65000a0a5c
767cd3d4900601196
7f101e0a02936658c
78fe01489218e882a
7b877e788f34a0ea9
78154a91f67092853
7c47bc50284454a33
7c649a008009413e4
761ca1429173127b2
71e1a208026c2b88a
77b4d1040e0a0371a
72ce5a13a0406018d
74e4663869a208704
7e473c36400c10021
7673af8fe03ffe1ac
d0c6c23ee7f600000
