module cfg_bridge (
    input  wire        fabric_clk,
    input  wire        fabric_rst_n,
    input  wire        bus_request,
    input  wire        bus_write,
    input  wire [14:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output wire        bus_done,
    output wire        bus_error,
    output reg  [31:0] bus_rdata,
    input  wire        spike_clk,
    input  wire        spike_rst_n,
    output reg         spike_active,
    output reg         access_start,
    output reg         access_write,
    output reg  [14:0] access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata
);

reg  request;
reg  busy;
reg  ack;
wire request_sync;
wire busy_sync;
wire ack_sync;
wire active_sync;

// crossings
synchronizer u_request_sync (
    .clk (spike_clk),
    .d   (request),
    .q   (request_sync)
);

synchronizer u_busy_sync (
    .clk (fabric_clk),
    .d   (busy),
    .q   (busy_sync)
);

synchronizer u_ack_sync (
    .clk (fabric_clk),
    .d   (ack),
    .q   (ack_sync)
);

reset_sync u_active_sync (
    .clk        (fabric_clk),
    .reset_in_n (spike_active),
    .reset_n    (active_sync)
);

// fabric side: after its reset, no request until the spike side has
// looked idle for 8 cycles, so that a late busy or ack from an abandoned
// access is never taken for a new one
reg  [3:0]  idle_count;
reg         request_write;
reg  [14:0] request_addr;
reg  [31:0] request_wdata;
wire        idle_seen = idle_count[3];
wire        spike_idle = ~busy_sync & ~ack_sync;
wire        start = bus_request & active_sync & ~request & spike_idle & idle_seen;

assign bus_error = bus_request & ~active_sync;
assign bus_done = request & ack_sync & active_sync;

always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
        idle_count <= 4'd0;
        request <= 1'b0;
    end else begin
        if (~idle_seen) begin
            if (spike_idle)
                idle_count <= idle_count + 4'd1;
            else
                idle_count <= 4'd0;
        end
        if (start)
            request <= 1'b1;
        else if (bus_done | bus_error)
            request <= 1'b0;
    end
end

// held from the request until the spike side is seen idle again
always @(posedge fabric_clk) begin
    if (start) begin
        request_write <= bus_write;
        request_addr <= bus_addr;
        request_wdata <= bus_wdata;
    end
end

// read data is stable while ack is high
always @(posedge fabric_clk) begin
    if (bus_done)
        bus_rdata <= access_rdata;
end

// spike side: active 32 cycles after reset
reg [4:0] holdoff;

always @(posedge spike_clk) begin
    if (!spike_rst_n) begin
        holdoff <= 5'd0;
        spike_active <= 1'b0;
    end else if (~spike_active) begin
        holdoff <= holdoff + 5'd1;
        spike_active <= holdoff == 5'd30;
    end
end

// a request still high from before the spike reset is not taken
reg  armed;
wire accept = request_sync & armed & ~busy;

always @(posedge spike_clk) begin
    if (!spike_rst_n) begin
        armed <= 1'b0;
        busy <= 1'b0;
        ack <= 1'b0;
        access_start <= 1'b0;
    end else begin
        if (~request_sync)
            armed <= 1'b1;
        access_start <= accept;
        if (accept)
            busy <= 1'b1;
        else if (ack & ~request_sync)
            busy <= 1'b0;
        if (access_done)
            ack <= 1'b1;
        else if (~request_sync)
            ack <= 1'b0;
    end
end

always @(posedge spike_clk) begin
    if (accept) begin
        access_write <= request_write;
        access_addr <= request_addr;
        access_wdata <= request_wdata;
    end
end

endmodule
