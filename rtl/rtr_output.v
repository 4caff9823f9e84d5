module rtr_output #(
    parameter LOCAL = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        xbar_valid,
    input  wire        xbar_class,
    input  wire [33:0] xbar_flit,
    input  wire        take,
    input  wire        take_class,
    input  wire [1:0]  out_credit,
    output reg         out_valid,
    output reg         out_vc,
    output reg  [33:0] out_flit,
    output wire        available0,
    output wire        available1
);

// output register
always @(posedge clk) begin
    if (!rst_n)
        out_valid <= 1'b0;
    else
        out_valid <= xbar_valid;
end

always @(posedge clk) begin
    out_vc <= xbar_class;
    out_flit <= xbar_flit;
end

// downstream credits
generate
    if (LOCAL) begin : g_local
        // one queue in the down tree, whose credit comes from a register
        credit_counter u_credit (
            .clk       (clk),
            .rst_n     (rst_n),
            .credit    (out_credit[0]),
            .take      (take),
            .available (available0)
        );

        assign available1 = available0;
    end else begin : g_mesh
        // credits from the link are registered before use
        reg [1:0] credit_q;

        always @(posedge clk) begin
            if (!rst_n)
                credit_q <= 2'd0;
            else
                credit_q <= out_credit;
        end

        credit_counter u_credit0 (
            .clk       (clk),
            .rst_n     (rst_n),
            .credit    (credit_q[0]),
            .take      (take & ~take_class),
            .available (available0)
        );

        credit_counter u_credit1 (
            .clk       (clk),
            .rst_n     (rst_n),
            .credit    (credit_q[1]),
            .take      (take & take_class),
            .available (available1)
        );
    end
endgenerate

endmodule
