d0db4e8044436e42a80c3e51d2d751c305fdf7f9d1b0dd40c279aeac0ca64e42  base.gds
0d16cdff67838cd5978b26ba4f02bef40c8a8fde6432f7b701618f1216754554  base.def
1297a2c0521956a704f9d4f3cdc202d2778efb20a1eddcd7f154cbe2644df017  base.v
