21e41ccf3ada4998c10a4e5a3576583516518ad343ef47c69bdb750121f67c69  adaptation/orfs/results/asap7/adaptation/base/6_final.def
fb33168b415943f18818b1dc0d1575e9d21a9a72a16ecdd29c6118946373b2f0  adaptation/orfs/results/asap7/adaptation/base/6_final.odb
61fd16c514ebe046f191c2dc70857bd9199655f2574b3a6de039ab7f0108e9d6  adaptation/orfs/results/asap7/adaptation/base/6_final.v
97a0c690a0dce865aa69655d25b526f722079e1ede3392ee8be2b71ec9890a92  band_slice/orfs/results/asap7/band_slice/base/6_final.def
e8888b6e35a78c84d7f75975ef8be5fabedf6861d14db1c7c8e0ffd18c732e92  band_slice/orfs/results/asap7/band_slice/base/6_final.odb
bac3f2a82e9fcda138f6e9af4fdb201b066cf6ae17fe0575628aee1c3b982358  band_slice/orfs/results/asap7/band_slice/base/6_final.v
1af37c47e1fe98b8fe7d2ba330edcafc698948401e5f0e6e42a4bc2a706c47c3  lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.def
1913ad30b6701423ce2790751c77c7b966570358a12e7913b02ca1e5ef0be79c  lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.odb
19cfba9319e8b1f9118b1beaf4e71c50c4223de7b684684b3e3a717588dd7120  lockhart_nlc/orfs/results/asap7/lockhart_nlc/base/6_final.v
