module rr_arbiter #(
    parameter N = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [N-1:0] request,
    input  wire         advance,
    output reg  [N-1:0] grant
);

reg [N-1:1] mask;
reg [N-1:0] masked;
reg [N-1:0] first_masked;
reg [N-1:0] first_any;
reg [N-1:1] above;
reg         seen_masked;
reg         seen_any;
reg         seen_grant;
integer     i;

// the first request at or after the pointer and the first from index 0
// are found side by side, then one is chosen
always @* begin
    masked = request & {mask, 1'b0};
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (i = 0; i < N; i = i + 1) begin
        first_masked[i] = masked[i] & ~seen_masked;
        first_any[i] = request[i] & ~seen_any;
        seen_masked = seen_masked | masked[i];
        seen_any = seen_any | request[i];
    end
    grant = seen_masked ? first_masked : first_any;
end

// the pointer moves past the granted request; index 0 never lies past one
always @* begin
    seen_grant = 1'b0;
    for (i = 1; i < N; i = i + 1) begin
        seen_grant = seen_grant | grant[i-1];
        above[i] = seen_grant;
    end
end

always @(posedge clk) begin
    if (!rst_n)
        mask <= {(N-1){1'b0}};
    else if (advance)
        mask <= above;
end

endmodule
