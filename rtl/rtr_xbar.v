module rtr_xbar (
    input  wire [24:0]  select,
    input  wire [169:0] switch_flit,
    input  wire [4:0]   switch_class,
    output reg  [4:0]   out_valid,
    output reg  [4:0]   out_class,
    output reg  [169:0] out_flit
);

integer o;
integer i;

// select is one-hot per output, so the inputs are or-ed
always @* begin
    out_valid = 5'd0;
    out_class = 5'd0;
    out_flit = 170'd0;
    for (o = 0; o < 5; o = o + 1) begin
        for (i = 0; i < 5; i = i + 1) begin
            out_valid[o] = out_valid[o] | select[o*5+i];
            out_class[o] = out_class[o] | (select[o*5+i] & switch_class[i]);
            out_flit[o*34 +: 34] = out_flit[o*34 +: 34] | ({34{select[o*5+i]}} & switch_flit[i*34 +: 34]);
        end
    end
end

endmodule
