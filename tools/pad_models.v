// Pad cells as the equivalence check sees them. Input and output pads pass their signal, so
// that held inputs and clocks reach the core. The bidirectional pad is a black box with
// one-way pins, as the check takes no three-state port; supply pads are empty boxes.

module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule

(* blackbox *)
module sg13g2_IOPadInOut16mA (input pad, input c2p, input c2p_en, output p2c);
endmodule

(* blackbox *)
module sg13g2_IOPadVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadVss ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVss ();
endmodule
