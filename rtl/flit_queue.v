module flit_queue #(
    parameter WIDTH = 34,
    parameter INFO_LSB = 0,
    parameter INFO_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output reg                   head_valid,
    output reg  [INFO_WIDTH-1:0] head_info,
    output wire [WIDTH-1:0]      head
);

reg  [2:0]         write_ptr;
reg  [2:0]         read_ptr;
reg  [3:0]         count;
wire [8*WIDTH-1:0] storage;

// storage, one clock gate per entry
genvar k;
generate
    for (k = 0; k < 8; k = k + 1) begin : g_entry
        localparam [2:0] INDEX = k;
        wire             gated_clk;
        reg  [WIDTH-1:0] data;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (push & (write_ptr == INDEX)),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        always @(posedge gated_clk)
            data <= push_data;

        assign storage[k*WIDTH +: WIDTH] = data;
    end
endgenerate

assign head = storage[read_ptr*WIDTH +: WIDTH];

// head_valid and head_info are flops so that the arbiters after the
// queue start from registers; pop arrives late and only selects
wire [2:0]            next_ptr = read_ptr + 3'd1;
wire [INFO_WIDTH-1:0] next_info = storage[next_ptr*WIDTH+INFO_LSB +: INFO_WIDTH];
wire [INFO_WIDTH-1:0] push_info = push ? push_data[INFO_LSB +: INFO_WIDTH] : {INFO_WIDTH{1'b0}};
wire                  several = |count[3:1];
wire [INFO_WIDTH-1:0] info_kept = head_valid ? head_info : push_info;
wire [INFO_WIDTH-1:0] info_popped = several ? next_info : push_info;
wire [3:0]            count_kept = count + {3'd0, push};
wire [3:0]            count_popped = count - {3'd0, ~push};

always @(posedge clk) begin
    if (!rst_n) begin
        write_ptr <= 3'd0;
        read_ptr <= 3'd0;
        count <= 4'd0;
        head_valid <= 1'b0;
        head_info <= {INFO_WIDTH{1'b0}};
    end else begin
        write_ptr <= write_ptr + {2'd0, push};
        read_ptr <= pop ? next_ptr : read_ptr;
        count <= pop ? count_popped : count_kept;
        head_valid <= pop ? (push | several) : (push | head_valid);
        head_info <= pop ? info_popped : info_kept;
    end
end

endmodule
