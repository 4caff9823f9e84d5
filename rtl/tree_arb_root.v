module tree_arb_root (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  row_valid,
    input  wire [1:0]  row_class,
    input  wire [67:0] row_flit,
    output wire [1:0]  row_take,
    input  wire [1:0]  local_credit,
    output wire        local_valid,
    output wire        local_vc,
    output wire [33:0] local_flit
);

// credits of the router's local input, one counter per vc
wire [1:0] available;

credit_counter u_credit0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (local_credit[0]),
    .take      (local_valid & ~local_vc),
    .available (available[0])
);

credit_counter u_credit1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (local_credit[1]),
    .take      (local_valid & local_vc),
    .available (available[1])
);

// round-robin between the rows that hold a credit
wire [1:0] eligible;

assign eligible[0] = row_valid[0] & (row_class[0] ? available[1] : available[0]);
assign eligible[1] = row_valid[1] & (row_class[1] ? available[1] : available[0]);

rr_arbiter #(
    .N (2)
) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (local_valid),
    .grant   (row_take)
);

// into the local input register of the router
assign local_valid = |row_take;
assign local_vc = |(row_take & row_class);
assign local_flit = ({34{row_take[0]}} & row_flit[33:0]) | ({34{row_take[1]}} & row_flit[67:34]);

endmodule
