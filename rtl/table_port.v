module table_port (
  input             clk,
  input             reset,
  input             output_reset,

  input             cfg_valid,
  input             cfg_write,
  input             cfg_table,
  input      [9:0]  cfg_addr,
  input      [31:0] cfg_wdata,
  output reg        cfg_done,
  output reg [31:0] cfg_rdata,

  output     [1:0]  egress_enable,
  output     [1:0]  tag_enable,
  output reg        sram_write,
  output reg [7:0]  sram_address,
  output     [63:0] sram_write_data,
  input      [63:0] egress_read_data0,
  input      [63:0] egress_read_data1,
  input      [63:0] tag_read_data0,
  input      [63:0] tag_read_data1
);

reg        reading;
reg        merging;
reg        write;
reg        write_upper;
reg [7:0]  part;
reg [31:0] write_data;
reg [3:0]  sram_enable;

wire idle = ~reading & ~merging & ~sram_write;
wire start = idle & cfg_valid;

// read, capture, then write back for a write
always @(posedge clk)
  if (reset) begin
    reading <= 1'b0;
    merging <= 1'b0;
    sram_write <= 1'b0;
  end else begin
    reading <= start;
    merging <= reading;
    sram_write <= merging & write;
  end

// part is the one-hot 32-bit half of the four srams that cfg_rdata captures
always @(posedge clk)
  if (start) begin
    write <= cfg_write;
    write_upper <= cfg_addr[0];
    sram_address <= cfg_addr[9:2];
    part <= 8'd1 << {cfg_table, cfg_addr[1], cfg_addr[0] ^ cfg_write};
    write_data <= cfg_wdata;
  end

// the access holds both srams of its table for the read and the write
wire [3:0] start_target = 4'd1 << {cfg_table, cfg_addr[1]};
wire [3:0] target = {part[7] | part[6], part[5] | part[4], part[3] | part[2], part[1] | part[0]};

always @(posedge clk)
  if (reset)
    sram_enable <= 4'd0;
  else
    sram_enable <= ({4{start}} & start_target) | ({4{merging & write}} & target);

assign egress_enable = sram_enable[1:0];
assign tag_enable = sram_enable[3:2];

// the read data register keeps the other half of the word for a write
assign sram_write_data = write_upper ? {write_data, cfg_rdata} : {cfg_rdata, write_data};

wire [255:0] halves = {tag_read_data1, tag_read_data0, egress_read_data1, egress_read_data0};
reg  [31:0]  part_data;
integer      k;

always @(*) begin
  part_data = 32'd0;
  for (k = 0; k < 8; k = k + 1)
    part_data = part_data | ({32{part[k]}} & halves[32*k +: 32]);
end

always @(posedge clk)
  if (merging)
    cfg_rdata <= part_data;

always @(posedge clk)
  if (output_reset)
    cfg_done <= 1'b0;
  else
    cfg_done <= (merging & ~write) | sram_write;

endmodule
