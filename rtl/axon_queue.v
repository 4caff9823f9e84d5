module axon_queue (
  input             clk,
  input             reset,
  input             output_reset,

  input             push,
  input      [11:0] push_index,
  output            pop,

  output reg        core_axon_valid,
  output reg [11:0] core_axon_index,
  input             core_axon_ready
);

// four entries behind the output register
reg [11:0] storage [0:3];
reg [2:0]  write_pointer;
reg [2:0]  read_pointer;

wire stored = write_pointer != read_pointer;
wire output_free = ~core_axon_valid | pop;
wire store = push & (stored | ~output_free);
wire unstore = output_free & stored;

assign pop = core_axon_valid & core_axon_ready;

always @(posedge clk)
  if (output_reset)
    core_axon_valid <= 1'b0;
  else if (output_free)
    core_axon_valid <= stored | push;

always @(posedge clk)
  if (output_free & (stored | push))
    core_axon_index <= stored ? storage[read_pointer[1:0]] : push_index;

always @(posedge clk)
  if (reset) begin
    write_pointer <= 3'd0;
    read_pointer <= 3'd0;
  end else begin
    if (store)
      write_pointer <= write_pointer + 3'd1;
    if (unstore)
      read_pointer <= read_pointer + 3'd1;
  end

always @(posedge clk)
  if (store)
    storage[write_pointer[1:0]] <= push_index;

endmodule
