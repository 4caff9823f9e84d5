module credit_counter (
    input  wire clk,
    input  wire rst_n,
    input  wire credit,
    input  wire take,
    output reg  available
);

reg  [3:0] count;
wire [3:0] count_kept = count + {3'd0, credit};
wire [3:0] count_taken = count - {3'd0, ~credit};

// take comes from the allocator late in the cycle, so it only selects;
// available is a flop so that the allocator starts from a register
always @(posedge clk) begin
    if (!rst_n) begin
        count <= 4'd0;
        available <= 1'b0;
    end else begin
        count <= take ? count_taken : count_kept;
        available <= credit | (|count[3:1]) | (count[0] & ~take);
    end
end

endmodule
