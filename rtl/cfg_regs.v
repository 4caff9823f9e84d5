module cfg_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   cluster_id,
    input  wire [4:0]   route_drop,
    input  wire         parity_drop,
    input  wire         mask_drop,
    input  wire         access_start,
    input  wire         access_write,
    input  wire [14:0]  access_addr,
    output reg          access_done,
    output reg  [31:0]  access_rdata,
    output reg  [7:0]   cfg_valid,
    input  wire [7:0]   cfg_done,
    input  wire [255:0] cfg_rdata
);

// access_addr is the word address: [14] registers, [13:11] slice,
// [10] table, [9:0] word; registers use [1:0] alone
wire       register_space = access_addr[14];
wire [2:0] slice = access_addr[13:11];
wire [1:0] offset = access_addr[1:0];
wire       register_access = access_start & register_space;

// the address has no reset, so it is decoded and masked rather than used
// as an index, which keeps the bus known from reset on
wire [7:0] slice_select = {slice == 3'd7, slice == 3'd6, slice == 3'd5, slice == 3'd4,
                           slice == 3'd3, slice == 3'd2, slice == 3'd1, slice == 3'd0};
wire       slice_done = |(cfg_done & slice_select);

// table access to one slice
always @(posedge clk) begin
    if (!rst_n)
        cfg_valid <= 8'd0;
    else
        cfg_valid <= slice_select & {8{access_start & ~register_space}};
end

// drop counters, saturating; the clear and the event sum are registered
// to keep the adders short, and a clear goes before the events with it
reg  [2:0]  clear;
reg  [2:0]  route_events;
reg         parity_event;
reg         mask_event;
reg  [15:0] route_count;
reg  [15:0] parity_count;
reg  [15:0] mask_count;

always @(posedge clk) begin
    if (!rst_n) begin
        clear <= 3'd0;
        route_events <= 3'd0;
        parity_event <= 1'b0;
        mask_event <= 1'b0;
    end else begin
        clear <= {3{register_access & access_write}} & {offset == 2'd3, offset == 2'd2, offset == 2'd1};
        route_events <= {2'd0, route_drop[0]} + {2'd0, route_drop[1]} + {2'd0, route_drop[2]}
                      + {2'd0, route_drop[3]} + {2'd0, route_drop[4]};
        parity_event <= parity_drop;
        mask_event <= mask_drop;
    end
end

wire [15:0] route_base = clear[0] ? 16'd0 : route_count;
wire [15:0] parity_base = clear[1] ? 16'd0 : parity_count;
wire [15:0] mask_base = clear[2] ? 16'd0 : mask_count;
wire [16:0] route_sum = {1'b0, route_base} + {14'd0, route_events};
wire [16:0] parity_sum = {1'b0, parity_base} + {16'd0, parity_event};
wire [16:0] mask_sum = {1'b0, mask_base} + {16'd0, mask_event};

always @(posedge clk) begin
    if (!rst_n) begin
        route_count <= 16'd0;
        parity_count <= 16'd0;
        mask_count <= 16'd0;
    end else begin
        route_count <= route_sum[15:0] | {16{route_sum[16]}};
        parity_count <= parity_sum[15:0] | {16{parity_sum[16]}};
        mask_count <= mask_sum[15:0] | {16{mask_sum[16]}};
    end
end

// completion and read data, held until the next access
reg [31:0] register_value;

always @* begin
    case (offset)
        2'd0: register_value = {28'd0, cluster_id};
        2'd1: register_value = {16'd0, route_count};
        2'd2: register_value = {16'd0, parity_count};
        default: register_value = {16'd0, mask_count};
    endcase
end

always @(posedge clk) begin
    if (!rst_n)
        access_done <= 1'b0;
    else
        access_done <= register_access | slice_done;
end

always @(posedge clk) begin
    if (register_access)
        access_rdata <= register_value;
    else if (slice_done)
        access_rdata <= cfg_rdata[slice*32 +: 32];
end

endmodule
