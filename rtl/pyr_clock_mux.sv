// Kit multiplexer for clocks and resets that test mode takes over.
module pyr_clock_mux (
    input  logic a,                 // selected while sel is low
    input  logic b,                 // selected while sel is high
    input  logic sel,
    output logic y
);

    sg13g2_mux2_2 u_cell (
        .A0 (a),
        .A1 (b),
        .S  (sel),
        .X  (y)
    );

endmodule
