module up_port (
  input             clk,
  input             reset,
  input             output_reset,

  input             queue_empty,
  input      [33:0] queue_flit,
  output            queue_pop,

  output reg        up_valid,
  output reg [33:0] up_flit,
  input             up_credit
);

reg [3:0] credits;

wire send = |credits & ~queue_empty;

assign queue_pop = send;

always @(posedge clk)
  if (reset)
    credits <= 4'd0;
  else
    credits <= credits + {3'd0, up_credit} - {3'd0, send};

always @(posedge clk)
  if (output_reset)
    up_valid <= 1'b0;
  else
    up_valid <= send;

always @(posedge clk)
  if (send)
    up_flit <= queue_flit;

endmodule
