package pyr_release_pkg;

    localparam logic [2:0] REVISION = 3'd3;   // ID[7:5] of release 2.0

endpackage
