// Bond pad: its pin is only a load, since the netlist ties some bond pads to constants
module bondpad_70x70 (
    input wire pad
);

endmodule
