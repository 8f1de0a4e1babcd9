// Newtown-CHK parameters

`ifndef CHK_PARAMS_VH
`define CHK_PARAMS_VH

// Hash width, 48 to 64
`define CHK_HASH_WIDTH 64

`endif
