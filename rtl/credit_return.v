module credit_return #(
    parameter DEPTH = 8
) (
    input  wire clk,
    input  wire rst_n,
    input  wire active,
    input  wire pop,
    input  wire drop,
    output reg  credit
);

localparam [3:0] INITIAL = DEPTH;

// the buffer depth is owed from reset and paid once active rises; a pop
// and a drop in one cycle leave one credit owed for a later cycle
reg  [3:0] owed;
wire [3:0] owed_idle = owed - {3'd0, active & (|owed)};
wire [3:0] owed_one = owed + {3'd0, ~active};
wire [3:0] owed_two = owed + {2'd0, ~active, active};

// pop comes from the allocator late in the cycle, so it only selects
wire [3:0] owed_kept = drop ? owed_one : owed_idle;
wire [3:0] owed_popped = drop ? owed_two : owed_one;

always @(posedge clk) begin
    if (!rst_n) begin
        owed <= INITIAL;
        credit <= 1'b0;
    end else begin
        owed <= pop ? owed_popped : owed_kept;
        credit <= active & (pop | drop | (|owed));
    end
end

endmodule
