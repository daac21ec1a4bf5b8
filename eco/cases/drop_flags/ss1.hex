7df0c0c80d6e7d824
7a80633fa31b51ada
740a6400468ef58f4
7c4da24f4b3e4969a
75ca706be8ffe4a86
7924041e21c6bc9d1
7fc5ff9cc1f984808
75a5a303ff1ff8e07
7ffd66c9780f642a3
7d0fffb50fffb297f
71c00400040286545
7e47bffccf14644f6
7fa0bdc135ff9d920
74ca709f9c9ff173e
76243f27fe0b9ade6
749134ffb71ffbf8f
7f5721002599b3ae6
70c03fecb2be10809
7c666b53e00804025
71e9045a91680098e
77af31bc364900821
78e69129e16519c10
70c1d03e5746f37c0
7037e625afc5ff4e4
7f2bfecf0111fc902
79660de7a13510400
7691d9778f0e90830
740452614135a824c
7b409a7379a1f0bc6
7c3e6657d76f797da
7057bffff7a0ad151
722da145e1915c9c0
7f23194aa0032d1df
73cd91410a24033c8
7fb7905208404e8d6
7e7e04049408142b9
75361b293605015e5
7b28c904900ba14a7
7e11992a6484c9040
71387634023402c18
79451e5821ca0c064
7b78610102d530020
7c6cf69ac80da2bc5
7b5c22c689b96d7f0
700e2659555973240
75089c5fccfab1040
b53617ec000000000
76d12d88e5f97d11e
7095f969b14f8d9eb
7ff959b4b59cf9734
7a5b3ae7fd5083d08
7507176974c0240a6
7a6bf938000c874b8
7c763548081611b12
7bd2189258ca04024
78e5e910504bb65ea
79a4aaf13106d1fef
701d2080824a8cfd1
7e9acd3a2053ad4f3
76a60005867f2cc61
701e00049dc877903
7416a81257731876f
78429275326568200
760b3d844864b72d2
72300c3c41b794136
7838087a9a59a601b
7148faf8e7555fe41
7a0ffb7fff9ffc026
79fe977b9e49cd6ea
77aa7e269d77bffff
7f674c94af62803c5
7453b6dd208af200a
782b2ef56ebe41045
7002896ba47baa424
708a4059315a4be01
79ca065c8889a6cd5
7000001685387f020
7101a8f3ee3f48513
780a52e78b30e801a
742a80ad8532f0340
7a00500e22b21ed12
70020ba220d4a5b80
7028083c27e251a94
75286a731001e2240
731fe09c70d141002
73a7a1a97a701a0e8
c6a2920afd8000000
