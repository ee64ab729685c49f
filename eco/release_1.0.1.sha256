254d82454745bf9d6cbaf1042e276579adc677142ca2aa4dbdab1841b18aed19  band_slice/orfs/results/asap7/band_slice/base/6_final.def
af05df2869ff5694e2d9b747174d241b873e2f127bdcbf3452320105ffdab923  band_slice/orfs/results/asap7/band_slice/base/6_final.v
ac5fc81302193616eba80993e272afd76b04f02d00690786777635ef7d722abb  band_slice/orfs/results/asap7/band_slice/base/6_final.spef
65dcf347996b7347571f8cb31191aae9760eeed58d2072aea8cf733aad177491  adaptation/orfs/results/asap7/adaptation/base/6_final.def
5e00ad5ecc3156048ab32a972179ca817834941505ec395e78416e1278ff9b5e  adaptation/orfs/results/asap7/adaptation/base/6_final.v
86d33a4e36c4f11e4cc66be088518a28e8cb9ffd31d3a9151b31ae26163e5bfb  adaptation/orfs/results/asap7/adaptation/base/6_final.spef
f301878be8e063a7b4c9be215f4386ad93c51482eeee9072d4d05d476af30818  lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.def
49480051e3ba29b202908db56ca06c2c05bd8071f8a5f98f628c21977c58ae73  lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.v
8fb420ba5045a682cb05b9dd92dc6e55e412ce650d51c19d0319a2553a242373  lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.spef
