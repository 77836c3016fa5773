// Pad cells as plain logic, so that constants and the reset reach the core in the equivalence check.
module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
    assign pad = c2p;
endmodule

// A released pin reads low here, which still compares both the data and the enable.
module sg13g2_IOPadTriOut16mA (input c2p, input c2p_en, output pad);
    assign pad = c2p_en & c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
