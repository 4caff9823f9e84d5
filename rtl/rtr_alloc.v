module rtr_alloc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [49:0] head_port,
    input  wire [9:0]  head_class,
    input  wire [4:0]  available0,
    input  wire [4:0]  available1,
    output wire [9:0]  pick,
    output wire [9:0]  pop,
    output wire [4:0]  take,
    output wire [4:0]  take_class,
    output reg  [24:0] select
);

// head_port, head_class, pick and pop are indexed by 2 * input + vc;
// select and the grant matrix by 5 * output + input

wire [24:0] request;
wire [4:0]  picked_class;
wire [24:0] grant;
wire [4:0]  granted;

genvar i;
genvar o;
generate
    for (i = 0; i < 5; i = i + 1) begin : g_input
        wire [4:0] port0 = head_port[(2*i)*5 +: 5];
        wire [4:0] port1 = head_port[(2*i+1)*5 +: 5];
        wire       ready0 = head_class[2*i] ? |(port0 & available1) : |(port0 & available0);
        wire       ready1 = head_class[2*i+1] ? |(port1 & available1) : |(port1 & available0);
        wire [1:0] eligible = {ready1, ready0};

        // input stage: one vc among those whose output holds a credit
        rr_arbiter #(
            .N (2)
        ) u_vc_arbiter (
            .clk     (clk),
            .rst_n   (rst_n),
            .request (eligible),
            .advance (granted[i]),
            .grant   (pick[2*i +: 2])
        );

        assign request[i*5 +: 5] = ({5{pick[2*i]}} & port0) | ({5{pick[2*i+1]}} & port1);
        assign picked_class[i] = (pick[2*i] & head_class[2*i]) | (pick[2*i+1] & head_class[2*i+1]);
        assign pop[2*i +: 2] = pick[2*i +: 2] & {2{granted[i]}};
        assign granted[i] = grant[i] | grant[5+i] | grant[10+i] | grant[15+i] | grant[20+i];
    end

    for (o = 0; o < 5; o = o + 1) begin : g_output
        wire [4:0] contenders = {request[20+o], request[15+o], request[10+o], request[5+o], request[o]};

        // output stage: one input among those that picked this output
        rr_arbiter #(
            .N (5)
        ) u_port_arbiter (
            .clk     (clk),
            .rst_n   (rst_n),
            .request (contenders),
            .advance (take[o]),
            .grant   (grant[o*5 +: 5])
        );

        assign take[o] = |contenders;
        assign take_class[o] = |(grant[o*5 +: 5] & picked_class);
    end
endgenerate

// crossbar select for the next cycle
always @(posedge clk) begin
    if (!rst_n)
        select <= 25'd0;
    else
        select <= grant;
end

endmodule
