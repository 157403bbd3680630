// Netlist patch of the residence ECO: the residence loads one half count more
// than in release 1.0, so its new next state is the old one plus one whenever
// the register loads. flow/eco_patch.py finds the load term by proof.
module residence_trim (
    input  [16:0] next_old,
    input         load,
    output [16:0] next_new
);

    assign next_new = next_old + {16'd0, load};

endmodule
