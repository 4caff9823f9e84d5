module ingress_filter #(
  parameter AXON_SLOTS = 5
) (
  input             clk,
  input             reset,

  input             queue_valid,
  input      [14:0] queue_source,
  output            queue_pop,

  output reg        hit_valid,
  output reg [11:0] hit_index,
  input             axon_pop,

  input      [1:0]  port_enable,
  input             port_write,
  input      [7:0]  port_address,
  input      [63:0] port_write_data,
  output     [63:0] port_read_data0,
  output     [63:0] port_read_data1
);

localparam [2:0] SLOTS = AXON_SLOTS;

// axon queue slots not yet claimed by a lookup
reg [2:0] credits;
reg       miss;

wire port_hold = |port_enable;

// set hash of source core and neuron
wire [2:0] queue_core = queue_source[10:8];
wire [7:0] queue_neuron = queue_source[7:0];
wire [7:0] queue_set = {queue_neuron[7:5] ^ queue_core, queue_neuron[4:2] ^ queue_core, queue_neuron[1:0] ^ queue_core[2:1]};

// lookup register drives the tag address
reg        lookup_valid;
reg [14:0] lookup_source;
reg [7:0]  lookup_set;

wire issue = lookup_valid & ~port_hold & |credits;
wire lookup_free = ~lookup_valid | issue;

assign queue_pop = lookup_free & queue_valid;

always @(posedge clk)
  if (reset)
    lookup_valid <= 1'b0;
  else if (lookup_free)
    lookup_valid <= queue_valid;

always @(posedge clk)
  if (lookup_free) begin
    lookup_source <= queue_source;
    lookup_set <= queue_set;
  end

wire [7:0]  sram_address = port_hold ? port_address : lookup_set;
wire        sram_write = port_hold & port_write;
wire        sram_enable0 = port_enable[0] | issue;
wire        sram_enable1 = port_enable[1] | issue;
wire [63:0] read_data0;
wire [63:0] read_data1;

sram_256x64 u_tag_sram0 (
  .clk(clk),
  .enable(sram_enable0),
  .write(sram_write),
  .address(sram_address),
  .write_data(port_write_data),
  .read_data(read_data0)
);

sram_256x64 u_tag_sram1 (
  .clk(clk),
  .enable(sram_enable1),
  .write(sram_write),
  .address(sram_address),
  .write_data(port_write_data),
  .read_data(read_data1)
);

assign port_read_data0 = read_data0;
assign port_read_data1 = read_data1;

// probe register holds the source during the read
reg        probe_valid;
reg [14:0] probe_source;

always @(posedge clk)
  if (reset)
    probe_valid <= 1'b0;
  else
    probe_valid <= issue;

always @(posedge clk)
  probe_source <= lookup_source;

// tag compare, ways 0 and 1 in sram 0, ways 2 and 3 in sram 1
wire [127:0] ways = {read_data1, read_data0};
wire [3:0]   hit;
wire [47:0]  bases;

genvar w;
generate
  for (w = 0; w < 4; w = w + 1) begin : way
    wire        entry_valid = ways[32*w+31];
    wire [3:0]  entry_cluster = ways[32*w+26 +: 4];
    wire [10:0] entry_source = ways[32*w+15 +: 11];
    wire        cluster_match = entry_cluster == probe_source[14:11];
    wire        source_match = entry_source == probe_source[10:0];

    assign hit[w] = entry_valid & cluster_match & source_match;
    assign bases[12*w +: 12] = ways[32*w +: 12];
  end
endgenerate

// lowest way wins
wire [3:0]  lower = {|hit[2:0], |hit[1:0], hit[0], 1'b0};
wire [3:0]  first = hit & ~lower;
wire [11:0] index = ({12{first[0]}} & bases[11:0])
                  | ({12{first[1]}} & bases[23:12])
                  | ({12{first[2]}} & bases[35:24])
                  | ({12{first[3]}} & bases[47:36]);

always @(posedge clk)
  if (reset) begin
    hit_valid <= 1'b0;
    miss <= 1'b0;
  end else begin
    hit_valid <= probe_valid & |hit;
    miss <= probe_valid & ~|hit;
  end

always @(posedge clk)
  if (probe_valid)
    hit_index <= index;

// a slot is claimed at the read and freed by a miss or by the core taking the event
always @(posedge clk)
  if (reset)
    credits <= SLOTS;
  else
    credits <= credits - {2'd0, issue} + {2'd0, miss} + {2'd0, axon_pop};

endmodule
