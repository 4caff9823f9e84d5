module egress_expand (
  input             clk,
  input             reset,
  input      [3:0]  cluster_id,
  input      [2:0]  slice_id,

  input             head_valid,
  input      [59:0] head_descriptors,
  input      [7:0]  head_neuron,
  input      [3:0]  head_timestep,
  output            head_pop,

  input             queue_ready,
  output reg        packet_valid,
  output reg [33:0] packet_flit
);

reg [3:0] issued;

wire [3:0] descriptor_valid = {head_descriptors[59], head_descriptors[44], head_descriptors[29], head_descriptors[14]};
wire [3:0] remaining = descriptor_valid & ~issued;

// lowest remaining descriptor goes first
wire [3:0] lower = {|remaining[2:0], |remaining[1:0], remaining[0], 1'b0};
wire [3:0] select = remaining & ~lower;
wire       last = ~|(remaining & ~select);

wire emit = head_valid & |remaining & queue_ready;

// a neuron without valid descriptors leaves at once
assign head_pop = head_valid & last & (queue_ready | ~|remaining);

always @(posedge clk)
  if (reset)
    issued <= 4'd0;
  else if (head_pop)
    issued <= 4'd0;
  else if (emit)
    issued <= issued | select;

// packet build, with the parity of each route formed ahead of the select
wire [13:0] route = ({14{select[0]}} & head_descriptors[13:0])
                  | ({14{select[1]}} & head_descriptors[28:15])
                  | ({14{select[2]}} & head_descriptors[43:30])
                  | ({14{select[3]}} & head_descriptors[58:45]);
wire [3:0]  route_parity = {^head_descriptors[58:45], ^head_descriptors[43:30], ^head_descriptors[28:15], ^head_descriptors[13:0]};
wire [18:0] source = {cluster_id, slice_id, head_neuron, head_timestep};
wire        parity = ^(route_parity & select) ^ ^source;

always @(posedge clk)
  if (reset)
    packet_valid <= 1'b0;
  else
    packet_valid <= emit;

always @(posedge clk)
  packet_flit <= {route, source, parity};

endmodule
