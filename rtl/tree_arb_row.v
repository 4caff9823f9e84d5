module tree_arb_row (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         active,
    input  wire [3:0]   up_valid,
    input  wire [135:0] up_flit,
    output wire [3:0]   up_credit,
    output reg          row_valid,
    output reg          row_class,
    output reg  [33:0]  row_flit,
    input  wire         row_take
);

// one queue per slice, written straight from the slice's output register;
// the class for the router's local input is found on the way in
wire [3:0]   waiting;
wire [3:0]   waiting_class;
wire [139:0] head;
wire [3:0]   grant;
wire         load = (|waiting) & (~row_valid | row_take);
wire [3:0]   pop = grant & {4{load}};

genvar k;
generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice
        wire [33:0] flit = up_flit[k*34 +: 34];

        flit_queue #(
            .WIDTH      (35),
            .INFO_LSB   (34),
            .INFO_WIDTH (1)
        ) u_queue (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .push       (up_valid[k]),
            .push_data  ({~|flit[33:28], flit}),
            .pop        (pop[k]),
            .head_valid (waiting[k]),
            .head_info  (waiting_class[k]),
            .head       (head[k*35 +: 35])
        );

        credit_return u_credit (
            .clk    (clk),
            .rst_n  (rst_n),
            .active (active),
            .pop    (pop[k]),
            .drop   (1'b0),
            .credit (up_credit[k])
        );
    end
endgenerate

rr_arbiter #(
    .N (4)
) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (waiting),
    .advance (load),
    .grant   (grant)
);

wire [33:0] selected = ({34{grant[0]}} & head[33:0])
                     | ({34{grant[1]}} & head[68:35])
                     | ({34{grant[2]}} & head[103:70])
                     | ({34{grant[3]}} & head[138:105]);

// row register towards the root
always @(posedge clk) begin
    if (!rst_n)
        row_valid <= 1'b0;
    else
        row_valid <= load | (row_valid & ~row_take);
end

always @(posedge clk) begin
    if (load) begin
        row_flit <= selected;
        row_class <= |(grant & waiting_class);
    end
end

endmodule
