module egress_lookup (
  input             clk,
  input             reset,
  input             output_reset,

  input             spike_valid,
  input      [7:0]  spike_neuron,
  input      [3:0]  spike_timestep,
  output reg        spike_ready,

  output reg        head_valid,
  output reg [59:0] head_descriptors,
  output reg [7:0]  head_neuron,
  output reg [3:0]  head_timestep,
  input             head_pop,

  input      [1:0]  port_enable,
  input             port_write,
  input      [7:0]  port_address,
  input      [63:0] port_write_data,
  output     [63:0] port_read_data0,
  output     [63:0] port_read_data1
);

reg       waiting_valid;
reg [7:0] waiting_neuron;
reg [3:0] waiting_timestep;
reg       skid_valid;
reg [7:0] skid_neuron;
reg [3:0] skid_timestep;

reg       reading;
reg [7:0] reading_neuron;
reg [3:0] reading_timestep;

reg        tail_valid;
reg [59:0] tail_descriptors;
reg [7:0]  tail_neuron;
reg [3:0]  tail_timestep;
reg        spare_valid;
reg [59:0] spare_descriptors;
reg [7:0]  spare_neuron;
reg [3:0]  spare_timestep;

wire port_hold = |port_enable;

// A read may start only while the buffer and the read in flight hold two sets
// at most. The third entry lets this be decided from registers alone, so the
// expander's pop stays off the path to the sram enable.
wire room = ~spare_valid & ~(tail_valid & reading);
wire issue = waiting_valid & ~port_hold & room;

// spike input with skid entry
wire accept = spike_valid & spike_ready;
wire waiting_free = ~waiting_valid | issue;
wire skid_next = (skid_valid | accept) & ~waiting_free;

always @(posedge clk)
  if (reset) begin
    waiting_valid <= 1'b0;
    skid_valid <= 1'b0;
  end else begin
    if (waiting_free)
      waiting_valid <= skid_valid | accept;
    skid_valid <= skid_next;
  end

always @(posedge clk)
  if (output_reset)
    spike_ready <= 1'b0;
  else
    spike_ready <= ~skid_next;

always @(posedge clk)
  if (waiting_free) begin
    waiting_neuron <= skid_valid ? skid_neuron : spike_neuron;
    waiting_timestep <= skid_valid ? skid_timestep : spike_timestep;
  end

always @(posedge clk)
  if (~skid_valid) begin
    skid_neuron <= spike_neuron;
    skid_timestep <= spike_timestep;
  end

// descriptor read
always @(posedge clk)
  if (reset)
    reading <= 1'b0;
  else
    reading <= issue;

always @(posedge clk) begin
  reading_neuron <= waiting_neuron;
  reading_timestep <= waiting_timestep;
end

wire [7:0]  sram_address = port_hold ? port_address : waiting_neuron;
wire        sram_write = port_hold & port_write;
wire        sram_enable0 = port_enable[0] | issue;
wire        sram_enable1 = port_enable[1] | issue;
wire [63:0] read_data0;
wire [63:0] read_data1;

sram_256x64 u_egress_sram0 (
  .clk(clk),
  .enable(sram_enable0),
  .write(sram_write),
  .address(sram_address),
  .write_data(port_write_data),
  .read_data(read_data0)
);

sram_256x64 u_egress_sram1 (
  .clk(clk),
  .enable(sram_enable1),
  .write(sram_write),
  .address(sram_address),
  .write_data(port_write_data),
  .read_data(read_data1)
);

assign port_read_data0 = read_data0;
assign port_read_data1 = read_data1;

// valid, hops and mask of descriptors 3 to 0
wire [59:0] read_descriptors = {read_data1[63:49], read_data1[31:17], read_data0[63:49], read_data0[31:17]};

// three-entry descriptor buffer, captured in the cycle after the read
wire head_free = ~head_valid | head_pop;

always @(posedge clk)
  if (reset) begin
    head_valid <= 1'b0;
    tail_valid <= 1'b0;
    spare_valid <= 1'b0;
  end else if (head_free) begin
    head_valid <= tail_valid | reading;
    tail_valid <= spare_valid | (tail_valid & reading);
    spare_valid <= 1'b0;
  end else begin
    tail_valid <= tail_valid | reading;
    spare_valid <= spare_valid | (tail_valid & reading);
  end

always @(posedge clk)
  if (head_free) begin
    head_descriptors <= tail_valid ? tail_descriptors : read_descriptors;
    head_neuron <= tail_valid ? tail_neuron : reading_neuron;
    head_timestep <= tail_valid ? tail_timestep : reading_timestep;
  end

always @(posedge clk)
  if (head_free | ~tail_valid) begin
    tail_descriptors <= spare_valid ? spare_descriptors : read_descriptors;
    tail_neuron <= spare_valid ? spare_neuron : reading_neuron;
    tail_timestep <= spare_valid ? spare_timestep : reading_timestep;
  end

always @(posedge clk)
  if (reading) begin
    spare_descriptors <= read_descriptors;
    spare_neuron <= reading_neuron;
    spare_timestep <= reading_timestep;
  end

endmodule
