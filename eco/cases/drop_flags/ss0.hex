7bf0a554368b0aca7
71ffffb10c1082f05
7f3105d82006327fe
702828ffffafb7c8b
7ac4e82d3ff279fff
7fffff3428be22ba1
75196bd45563e75f9
7fdf1ab9b307ffcfb
782b23fff0acbbd50
796c7ffe985bf6ffe
778bfd1247f142222
743e3f6cda3adffae
70807cc47144f9642
7957fcd0bd366646b
7fff0afffdae7ff00
7c3ff1f8000b6aab4
71308777f7aeb15ff
7f07ffff1d524848a
798182a20ffe55506
77ff1688290a5f7ee
7bfffba1ffd8403e4
70044db8159d2098a
7a68819cf27fff656
faffdac93fe7a41fb
737f58cd11fdce032
7c9c2da002ffb7214
7cd08000b0579b15e
790a2f00001709db8
76400a34d38f4e4b9
798a224a7c0ff9f00
7000ff9e820179624
712380ac873c57f11
7249402c46fec7e28
703fcb941256fcbf8
7febfe254fec80488
713cce8a159a9b180
70026ad31fef2fff6
7c087ff99800cde53
77fe188c0c787a934
78238dd2222d5ba64
733f3e97ffe14a82d
7b5993d80909fffc5
7843e8483200b5ad0
7bbb42b12d06f54c3
7c80ed05428208cfc
7c489a100453a0f4f
768217b2880591fdf
7fffffa8655e92020
7d014c01f8d2bcd96
789608001c8043169
7400401b4bc23af60
78700a2a47eaf82b1
7800cbad1f660e064
7003735021b33cc57
7ff9f5ff91800008d
7f495be47bc0dd200
74c9bf19400282971
79f34f5240180465b
7c4078280a4d99632
73f8052249ab9ba62
75de24c479a50754c
70aa548fb3849429e
723de2814222a519e
7324d004004a09f23
70e50a148b9893d90
7f0d1040819a5df4b
7da6882070501b8d1
7672d09d020300c6a
772331c34d1043827
7239e1b200608010b
739d7c7f01fff0d60
c63611f73fb000000
