// Pad cells as plain logic, so that constants and the reset reach the core in the equivalence check.
module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
    assign pad = c2p;
endmodule

// The three-state pad stays a box in both designs, so that its data and its enable are compared at its pins.
(* blackbox *)
module sg13g2_IOPadTriOut16mA (input c2p, input c2p_en, output pad);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
