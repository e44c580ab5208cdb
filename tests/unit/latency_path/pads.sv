// ===========================================================================
// pads.sv : pass-through pad cells for the latency path build
// ===========================================================================

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIn (
    output wire p2c,
    input  wire pad
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (
    output wire pad,
    input  wire c2p
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut4mA (
    output wire pad,
    input  wire c2p
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut30mA (
    output wire pad,
    input  wire c2p,
    input  wire c2p_en
);
    assign pad = c2p_en ? c2p : 1'bz;
endmodule
