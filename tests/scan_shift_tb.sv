`timescale 1ns/1ps

module scan_shift_tb;
`include "scan_chains.svh"

  localparam time PERIOD = 10ns;
  localparam int MARGIN = 64;
  localparam int PATTERN = LONGEST_CHAIN + MARGIN;
  localparam int SHIFTS = LONGEST_CHAIN + PATTERN + MARGIN;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // only the scan ports are driven; every other input floats, since the
  // flops take SI alone while scan_en is high
`ifdef SPIKE_HUB
  spike_hub dut (
    .spike_clk(clk),
    .fabric_clk(clk),
    .spike_rst_n(1'b1),
    .ahb_hresetn(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  core_slice dut (
    .spike_clk(clk),
    .spike_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  bit pattern [CHAINS][PATTERN];
  logic seen [CHAINS][SHIFTS];

  // shifted bits and the chain's output after each number of shifts
  initial begin
    foreach (pattern[chain, bit_index])
      pattern[chain][bit_index] = 1'($urandom);

    for (int shift = 0; shift < SHIFTS; shift++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain] = shift < PATTERN ? pattern[chain][shift] : 1'b0;
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
    check();
  end

  // bits of the pattern that come out after DELAY shifts, as sent and inverted
  function automatic void compare(int chain, int delay, output int same, output int inverse);
    same = 0;
    inverse = 0;
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      if (seen[chain][bit_index + delay] === pattern[chain][bit_index])
        same++;
      if (seen[chain][bit_index + delay] === !pattern[chain][bit_index])
        inverse++;
    end
  endfunction

  task automatic check();
    int passed = 0;
    int failed = 0;
    int same;
    int inverse;
    int found;
    string polarity;
    string found_polarity;

    for (int chain = 0; chain < CHAINS; chain++) begin
      compare(chain, CHAIN_LENGTH[chain], same, inverse);
      polarity = CHAIN_INVERTS[chain] ? "inverted" : "true";
      if ((CHAIN_INVERTS[chain] ? inverse : same) == PATTERN) begin
        $display("chain %0d: %0d flops, %s, pattern out after %0d shifts: pass",
                 chain, CHAIN_LENGTH[chain], polarity, CHAIN_LENGTH[chain]);
        passed++;
        continue;
      end

      // where the pattern did come out, if anywhere
      found = -1;
      for (int delay = 0; delay + PATTERN <= SHIFTS && found < 0; delay++) begin
        compare(chain, delay, same, inverse);
        if (same == PATTERN || inverse == PATTERN) begin
          found = delay;
          found_polarity = same == PATTERN ? "true" : "inverted";
        end
      end
      if (found >= 0) begin
        $display("chain %0d: %0d flops, %s expected, pattern out after %0d shifts, %s: fail",
                 chain, CHAIN_LENGTH[chain], polarity, found, found_polarity);
      end else begin
        compare(chain, CHAIN_LENGTH[chain], same, inverse);
        $display("chain %0d: %0d flops, %s expected, %0d of %0d bits right after %0d shifts (%0d of the other polarity), pattern seen at no delay: fail",
                 chain, CHAIN_LENGTH[chain], polarity, CHAIN_INVERTS[chain] ? inverse : same, PATTERN,
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? same : inverse);
      end
      failed++;
    end

    $display("chains: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  endtask

endmodule
