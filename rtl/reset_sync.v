module reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_n
);

// no scan flop has a reset pin, so the reset is taken in as data
synchronizer u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (reset_n)
);

endmodule
