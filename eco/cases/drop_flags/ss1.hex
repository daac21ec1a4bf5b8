733e6f3406b73ec12
7540319fd18da8d6d
7205320020bc55ffe
7ee349e7a59f24b4d
72e53835f47ff2543
7492020f10e35e4e8
7fe2ffce60fcc2404
72d2d181ff8ffc703
7ffeb364bc07b2151
7e87ffda87ffd94bf
78e002000201432a2
7f23dffe678a3227b
77d05ee09affcec90
7265384fce4ff8b9f
73121f93ff05cd6f3
72489a7fdb8ffdfc7
7fab90801581f3ae6
70c03fecb2be10809
7c666b53e00804024
7e69045a91680098e
77af31bc364900821
78e63a29e16519c10
70c1cf225c7af9be0
701bf312d7e2ffa72
7795ff678088fe481
74b306f3d09a88200
7348ecbbc78748418
72022930a09ad4126
75a04d39bcd0f85e3
761ad46bea7797da0
757bffff7a0ad1512
72da145e1915c9c0f
723194aa0032d1df3
7cd91410a24033c8f
7b7905208404e8d6e
77e04049408142b95
7361b293605015e5b
728c904900ba14a7e
711992a6484c90401
7387634023402c189
7451e5821ca0c064b
778610102d530020c
76cf69ac80da2bc5b
75c22c689b96d7f00
70e26595559732405
7089c5fccfab10405
a3617ec0000000000
7ddf2e05e4fbe351e
70cafcb4d8a7c6cf5
7ffcacda5ace7cb9a
752d9d73fea841e84
72838bb4ba6012053
7535fc9c000643a5c
763b1aa4040b08d89
75e90c492c6502012
7472f4882825db2f5
74d25578988368ff7
780e90404125467e8
7f4d669d1029d6a79
7b530002c33f96630
780f00024ee43bc81
7a0b54092bb98c3b7
7c21493a9932b4100
73059ec224325b969
7118061e20dbca09b
741c043d4d2cd300d
78a47d7c73aaaff20
7d07fdbfffcffe013
74ff4bbdcf24e6b75
73d53f12d0239ffff
7fd9d3252bd8a00f1
7514edb74822bc802
7a0acbbd5baf90411
7400a25ae91eea909
702290164c5692f80
76728197222269b35
74000005a14e1fc08
70406a3cfb8fd2144
7e0294b9e2cc3a006
790aa02b614cbc0d0
7280140388ac87b44
780082e88835296e0
700a020f09f8946a5
714a1a9cc40078890
70c7f8271c3450400
78e9e86a5e9c0683a
c1a8a482bf6000000
