module ahb_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hsel,
    input  wire [16:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire        hready,
    output reg         hreadyout,
    output reg         hresp,
    output reg         bus_request,
    output reg         bus_write,
    output reg  [14:0] bus_addr,
    input  wire        bus_done,
    input  wire        bus_error
);

// word transfers to a table or one of the four registers
wire transfer = hsel & hready & htrans[1];
wire legal = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & (~haddr[16] | (haddr[15:4] == 12'd0));

// states by {hreadyout, hresp, bus_request}: 100 idle, 001 waiting on
// the bridge, 010 first error cycle, 110 second error cycle
always @(posedge clk) begin
    if (!rst_n) begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
        bus_request <= 1'b0;
    end else if (hreadyout) begin
        hreadyout <= ~transfer;
        hresp <= transfer & ~legal;
        bus_request <= transfer & legal;
    end else if (hresp) begin
        hreadyout <= 1'b1;
    end else if (bus_done) begin
        hreadyout <= 1'b1;
        bus_request <= 1'b0;
    end else if (bus_error) begin
        hresp <= 1'b1;
        bus_request <= 1'b0;
    end
end

always @(posedge clk) begin
    if (hreadyout & transfer) begin
        bus_write <= hwrite;
        bus_addr <= haddr[16:2];
    end
end

endmodule
