module down_tree (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        active,
    input  wire        flit_valid,
    input  wire [33:0] flit,
    output wire        flit_credit,
    output reg  [7:0]  down_valid,
    output reg  [33:0] down_flit,
    input  wire [7:0]  down_credit,
    output reg         parity_drop,
    output reg         mask_drop
);

// checks on entry; bad flits are never queued
wire bad_parity = ^flit;
wire empty_mask = ~|flit[27:20];
wire push = flit_valid & ~bad_parity & ~empty_mask;
wire drop_now = flit_valid & (bad_parity | empty_mask);

always @(posedge clk) begin
    if (!rst_n) begin
        parity_drop <= 1'b0;
        mask_drop <= 1'b0;
    end else begin
        parity_drop <= flit_valid & bad_parity;
        mask_drop <= flit_valid & ~bad_parity & empty_mask;
    end
end

// input queue; the head's mask is kept in flops for the credit check
wire        waiting;
wire [7:0]  mask;
wire [33:0] head;
wire        send;

flit_queue #(
    .WIDTH      (34),
    .INFO_LSB   (20),
    .INFO_WIDTH (8)
) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (flit),
    .pop        (send),
    .head_valid (waiting),
    .head_info  (mask),
    .head       (head)
);

credit_return u_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (active),
    .pop    (send),
    .drop   (drop_now),
    .credit (flit_credit)
);

// one credit counter per slice
reg  [7:0] credit_q;
wire [7:0] available;

always @(posedge clk) begin
    if (!rst_n)
        credit_q <= 8'd0;
    else
        credit_q <= down_credit;
end

genvar s;
generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice
        credit_counter u_credit (
            .clk       (clk),
            .rst_n     (rst_n),
            .credit    (credit_q[s]),
            .take      (send & mask[s]),
            .available (available[s])
        );
    end
endgenerate

// broadcast once every named slice holds a credit
assign send = waiting & ~|(mask & ~available);

always @(posedge clk) begin
    if (!rst_n)
        down_valid <= 8'd0;
    else
        down_valid <= mask & {8{send}};
end

always @(posedge clk) begin
    if (send)
        down_flit <= head;
end

endmodule
