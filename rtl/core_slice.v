module core_slice #(
  parameter EGRESS_DEPTH = 48
) (
  input         spike_clk,
  input         spike_rst_n,
  input  [2:0]  slice_id,
  input  [3:0]  cluster_id,

  input         core_spike_valid,
  input  [7:0]  core_spike_neuron,
  input  [3:0]  core_spike_timestep,
  output        core_spike_ready,

  output        core_axon_valid,
  output [11:0] core_axon_index,
  input         core_axon_ready,

  output        up_valid,
  output [33:0] up_flit,
  input         up_credit,

  input         down_valid,
  input  [33:0] down_flit,
  output        down_credit,

  input         cfg_valid,
  input         cfg_write,
  input         cfg_table,
  input  [9:0]  cfg_addr,
  input  [31:0] cfg_wdata,
  output        cfg_done,
  output [31:0] cfg_rdata,

  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

// chains are stitched after synthesis
assign scan_out = 4'b0000;

// slice reset, retimed before its fanout
reg reset;

always @(posedge spike_clk)
  reset <= ~spike_rst_n;

// The output registers also take the port's reset, a cycle ahead of the
// retimed one, so that the top never sees a stale valid, credit or done
// from a slice that is about to be reset.
wire output_reset = reset | ~spike_rst_n;

// table port
wire [1:0]  egress_enable;
wire [1:0]  tag_enable;
wire        sram_write;
wire [7:0]  sram_address;
wire [63:0] sram_write_data;
wire [63:0] egress_read_data0;
wire [63:0] egress_read_data1;
wire [63:0] tag_read_data0;
wire [63:0] tag_read_data1;

table_port u_table_port (
  .clk(spike_clk),
  .reset(reset),
  .output_reset(output_reset),
  .cfg_valid(cfg_valid),
  .cfg_write(cfg_write),
  .cfg_table(cfg_table),
  .cfg_addr(cfg_addr),
  .cfg_wdata(cfg_wdata),
  .cfg_done(cfg_done),
  .cfg_rdata(cfg_rdata),
  .egress_enable(egress_enable),
  .tag_enable(tag_enable),
  .sram_write(sram_write),
  .sram_address(sram_address),
  .sram_write_data(sram_write_data),
  .egress_read_data0(egress_read_data0),
  .egress_read_data1(egress_read_data1),
  .tag_read_data0(tag_read_data0),
  .tag_read_data1(tag_read_data1)
);

// egress path
wire        head_valid;
wire [59:0] head_descriptors;
wire [7:0]  head_neuron;
wire [3:0]  head_timestep;
wire        head_pop;
wire        packet_valid;
wire [33:0] packet_flit;
wire        queue_ready;
wire        queue_empty;
wire [33:0] queue_flit;
wire        queue_pop;

egress_lookup u_egress_lookup (
  .clk(spike_clk),
  .reset(reset),
  .output_reset(output_reset),
  .spike_valid(core_spike_valid),
  .spike_neuron(core_spike_neuron),
  .spike_timestep(core_spike_timestep),
  .spike_ready(core_spike_ready),
  .head_valid(head_valid),
  .head_descriptors(head_descriptors),
  .head_neuron(head_neuron),
  .head_timestep(head_timestep),
  .head_pop(head_pop),
  .port_enable(egress_enable),
  .port_write(sram_write),
  .port_address(sram_address),
  .port_write_data(sram_write_data),
  .port_read_data0(egress_read_data0),
  .port_read_data1(egress_read_data1)
);

egress_expand u_egress_expand (
  .clk(spike_clk),
  .reset(reset),
  .cluster_id(cluster_id),
  .slice_id(slice_id),
  .head_valid(head_valid),
  .head_descriptors(head_descriptors),
  .head_neuron(head_neuron),
  .head_timestep(head_timestep),
  .head_pop(head_pop),
  .queue_ready(queue_ready),
  .packet_valid(packet_valid),
  .packet_flit(packet_flit)
);

egress_queue #(
  .DEPTH(EGRESS_DEPTH)
) u_egress_queue (
  .clk(spike_clk),
  .reset(reset),
  .scan_en(scan_en),
  .push(packet_valid),
  .push_flit(packet_flit),
  .ready(queue_ready),
  .pop(queue_pop),
  .empty(queue_empty),
  .head_flit(queue_flit)
);

up_port u_up_port (
  .clk(spike_clk),
  .reset(reset),
  .output_reset(output_reset),
  .queue_empty(queue_empty),
  .queue_flit(queue_flit),
  .queue_pop(queue_pop),
  .up_valid(up_valid),
  .up_flit(up_flit),
  .up_credit(up_credit)
);

// ingress path
wire        source_valid;
wire [14:0] source;
wire        source_pop;
wire        hit_valid;
wire [11:0] hit_index;
wire        axon_pop;

ingress_queue u_ingress_queue (
  .clk(spike_clk),
  .reset(reset),
  .output_reset(output_reset),
  .slice_id(slice_id),
  .down_valid(down_valid),
  .down_flit(down_flit),
  .down_credit(down_credit),
  .head_valid(source_valid),
  .head_source(source),
  .pop(source_pop)
);

ingress_filter u_ingress_filter (
  .clk(spike_clk),
  .reset(reset),
  .queue_valid(source_valid),
  .queue_source(source),
  .queue_pop(source_pop),
  .hit_valid(hit_valid),
  .hit_index(hit_index),
  .axon_pop(axon_pop),
  .port_enable(tag_enable),
  .port_write(sram_write),
  .port_address(sram_address),
  .port_write_data(sram_write_data),
  .port_read_data0(tag_read_data0),
  .port_read_data1(tag_read_data1)
);

axon_queue u_axon_queue (
  .clk(spike_clk),
  .reset(reset),
  .output_reset(output_reset),
  .push(hit_valid),
  .push_index(hit_index),
  .pop(axon_pop),
  .core_axon_valid(core_axon_valid),
  .core_axon_index(core_axon_index),
  .core_axon_ready(core_axon_ready)
);

endmodule
