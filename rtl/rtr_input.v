module rtr_input #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        active,
    input  wire [3:0]  cluster_id,
    input  wire        in_valid,
    input  wire        in_vc,
    input  wire [33:0] in_flit,
    output wire [1:0]  in_credit,
    output wire [9:0]  head_port,
    output wire [1:0]  head_class,
    input  wire [1:0]  pick,
    input  wire [1:0]  pop,
    output wire [33:0] switch_flit,
    output wire        switch_class,
    output reg         drop
);

// outputs reachable from each input: [0] north, [1] east, [2] south,
// [3] west, [4] local; no u-turn and no turn from y back to x
localparam [4:0] LEGAL = (PORT == 0) ? 5'b10100 :
                         (PORT == 1) ? 5'b11101 :
                         (PORT == 2) ? 5'b10001 :
                         (PORT == 3) ? 5'b10111 :
                                       5'b11111;

// input register
reg        in_valid_q;
reg        in_vc_q;
reg [33:0] in_flit_q;

always @(posedge clk) begin
    if (!rst_n)
        in_valid_q <= 1'b0;
    else
        in_valid_q <= in_valid;
end

// data taken every cycle to keep the link inputs free of an enable
always @(posedge clk) begin
    in_vc_q <= in_vc;
    in_flit_q <= in_flit;
end

// route, x before y
wire [2:0] x_hops = in_flit_q[33:31];
wire [2:0] y_hops = in_flit_q[30:28];
wire       x_zero = ~|x_hops;
wire       x_east = ~x_hops[2] & ~x_zero;
wire       x_west = x_hops[2];
wire       y_zero = ~|y_hops;
wire       y_north = x_zero & ~y_hops[2] & ~y_zero;
wire       y_south = x_zero & y_hops[2];
wire [4:0] route = {x_zero & y_zero, x_west, y_south, x_east, y_north};

// hop update, plus one is 3'b001 and minus one is 3'b111
wire [2:0] x_next = x_hops + {x_east, x_east, x_east | x_west};
wire [2:0] y_next = y_hops + {y_north, y_north, y_north | y_south};
wire       parity_next = in_flit_q[0] ^ (^(x_hops ^ x_next)) ^ (^(y_hops ^ y_next));
wire [33:0] flit_next = {x_next, y_next, in_flit_q[27:1], parity_next};
wire       class_next = ~|{x_next, y_next};

// sides without a neighbour, from the mesh position
wire [1:0] column = cluster_id[1:0];
wire [1:0] row = cluster_id[3:2];
wire [4:0] edge_side = {1'b0, column == 2'd0, row == 2'd0, column == 2'd3, row == 2'd3};
wire       routable = |(route & LEGAL & ~edge_side);
wire       push = in_valid_q & routable;
wire       drop_now = in_valid_q & ~routable;

always @(posedge clk) begin
    if (!rst_n)
        drop <= 1'b0;
    else
        drop <= drop_now;
end

// two virtual channels
wire [79:0] head_entry;
wire [67:0] head_flit;

genvar v;
generate
    for (v = 0; v < 2; v = v + 1) begin : g_vc
        wire       selected = (v == 1) ? in_vc_q : ~in_vc_q;
        wire [5:0] info;

        flit_queue #(
            .WIDTH      (40),
            .INFO_LSB   (34),
            .INFO_WIDTH (6)
        ) u_buffer (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .push       (push & selected),
            .push_data  ({class_next, route & LEGAL, flit_next}),
            .pop        (pop[v]),
            .head_valid (),
            .head_info  (info),
            .head       (head_entry[v*40 +: 40])
        );

        assign head_port[v*5 +: 5] = info[4:0];
        assign head_class[v] = info[5];
        assign head_flit[v*34 +: 34] = head_entry[v*40 +: 34];

        credit_return u_credit (
            .clk    (clk),
            .rst_n  (rst_n),
            .active (active),
            .pop    (pop[v]),
            .drop   (drop_now & selected),
            .credit (in_credit[v])
        );
    end
endgenerate

// both heads are held at every edge and the granted one is chosen in the
// crossbar cycle, so that the late grant selects no flit bits before its edge
reg [67:0] held_flit;
reg [1:0]  held_class;
reg        held_pick;

always @(posedge clk) begin
    held_flit <= head_flit;
    held_class <= head_class;
end

always @(posedge clk) begin
    if (|pick)
        held_pick <= pick[1];
end

assign switch_flit = held_pick ? held_flit[67:34] : held_flit[33:0];
assign switch_class = held_pick ? held_class[1] : held_class[0];

endmodule
