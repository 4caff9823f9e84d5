module egress_queue #(
  parameter DEPTH = 32
) (
  input             clk,
  input             reset,
  input             scan_en,

  input             push,
  input      [33:0] push_flit,
  output reg        ready,

  input             pop,
  output reg        empty,
  output reg [33:0] head_flit
);

localparam [5:0] LAST = DEPTH - 1;
localparam [5:0] ROOM = DEPTH - 2;

reg [5:0] write_pointer;
reg [5:0] read_pointer;
reg [5:0] count;

wire [5:0] count_next = count + {5'd0, push} - {5'd0, pop};

always @(posedge clk)
  if (reset) begin
    write_pointer <= 6'd0;
    read_pointer <= 6'd0;
    count <= 6'd0;
    ready <= 1'b0;
    empty <= 1'b1;
  end else begin
    if (push)
      write_pointer <= write_pointer == LAST ? 6'd0 : write_pointer + 6'd1;
    if (pop)
      read_pointer <= read_pointer == LAST ? 6'd0 : read_pointer + 6'd1;
    count <= count_next;
    // leave room for the packet already in the expander's output register
    ready <= count_next <= ROOM;
    empty <= count_next == 6'd0;
  end

// entries, each on its own gated clock
wire [34*DEPTH-1:0] words;
wire [DEPTH-1:0]    read_select;

genvar i;
generate
  for (i = 0; i < DEPTH; i = i + 1) begin : entry
    localparam [5:0] INDEX = i;
    wire       write_enable = push & (write_pointer == INDEX);
    wire       entry_clk;
    reg [33:0] word;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_enable),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always @(posedge entry_clk)
      word <= push_flit;

    assign words[34*i +: 34] = word;
    assign read_select[i] = read_pointer == INDEX;
  end
endgenerate

integer k;

always @(*) begin
  head_flit = 34'd0;
  for (k = 0; k < DEPTH; k = k + 1)
    head_flit = head_flit | ({34{read_select[k]}} & words[34*k +: 34]);
end

endmodule
