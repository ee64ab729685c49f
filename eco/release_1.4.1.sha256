88b7bef8b58c6914d8c4100c57023e5421ce8b40f276c9b3d32328c7a5d2da1c  lockhart_nlc_eco/orfs/results/asap7/lockhart_nlc_eco/base/6_final.def
e5ffdb6a77f4450f8c8fc88208bd5041bdde5ddb6c06935a6f71813ab90f2cca  lockhart_nlc_eco/orfs/results/asap7/lockhart_nlc_eco/base/6_final.odb
2feddf7464ad675c37864311b8bc91b4b5e38021d1afa829aead72b87231c1bc  lockhart_nlc_eco/orfs/results/asap7/lockhart_nlc_eco/base/6_final.v
