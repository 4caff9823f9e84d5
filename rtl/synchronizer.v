module synchronizer (
  input      clk,
  input      d,
  output reg q
);

reg stage;

always @(posedge clk) begin
  stage <= d;
  q <= stage;
end

endmodule
