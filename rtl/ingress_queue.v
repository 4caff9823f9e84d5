module ingress_queue (
  input             clk,
  input             reset,
  input             output_reset,
  input      [2:0]  slice_id,

  input             down_valid,
  input      [33:0] down_flit,
  output reg        down_credit,

  output            head_valid,
  output     [14:0] head_source,
  input             pop
);

// input register keeps cluster, core and neuron of flits for this core
wire [7:0] core_mask = down_flit[27:20];

reg        arrival_valid;
reg [14:0] arrival_source;

always @(posedge clk)
  if (reset)
    arrival_valid <= 1'b0;
  else
    arrival_valid <= down_valid & core_mask[slice_id];

always @(posedge clk)
  if (down_valid)
    arrival_source <= down_flit[19:5];

// eight entries, no overflow check because the down tree holds the credits
reg [14:0] storage [0:7];
reg [3:0]  write_pointer;
reg [3:0]  read_pointer;

always @(posedge clk)
  if (reset) begin
    write_pointer <= 4'd0;
    read_pointer <= 4'd0;
  end else begin
    if (arrival_valid)
      write_pointer <= write_pointer + 4'd1;
    if (pop)
      read_pointer <= read_pointer + 4'd1;
  end

always @(posedge clk)
  if (arrival_valid)
    storage[write_pointer[2:0]] <= arrival_source;

assign head_valid = write_pointer != read_pointer;
assign head_source = storage[read_pointer[2:0]];

// credits: eight after the holdoff, then one per flit popped
reg [5:0] holdoff;
reg [3:0] owed;

wire handout = holdoff == 6'd31;
wire owing = |owed;

// no flit can arrive before the handout, so it never meets a pop or an owed credit
always @(posedge clk)
  if (reset) begin
    holdoff <= 6'd0;
    owed <= 4'd0;
  end else begin
    if (~holdoff[5])
      holdoff <= holdoff + 6'd1;
    if (handout)
      owed <= 4'd7;
    else if (owing & ~pop)
      owed <= owed - 4'd1;
  end

always @(posedge clk)
  if (output_reset)
    down_credit <= 1'b0;
  else
    down_credit <= handout | owing | pop;

endmodule
