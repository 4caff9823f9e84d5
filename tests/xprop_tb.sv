`timescale 1ns/1ps

module xprop_tb;

  localparam int SHIFT_CYCLES = 32;
  localparam int LIMIT_CYCLES = 4000;

  logic spike_clk = 1'b0;
  logic spike_rst_n = 1'b0;
  logic scan_en = 1'b0;
  bit checking = 1'b0;
  bit shifting = 1'b0;
  int cycle = 0;
  int unknown_samples = 0;
  int first_unknown [string];
  int packets = 0;
  int flits = 0;
  int axon_events = 0;
  int accesses = 0;

  always #0.588 spike_clk = ~spike_clk;

  always @(posedge spike_clk)
    if (checking)
      cycle++;

  function automatic void known(string name, logic [63:0] value);
    if (!$isunknown(value))
      return;
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = cycle;
      $display("X on %s in cycle %0d after reset%s", name, cycle, shifting ? ", shifting" : "");
    end
    unknown_samples++;
  endfunction

  // 3-bit signed hops
  localparam logic [2:0] PLUS = 3'b001;
  localparam logic [2:0] MINUS = 3'b111;

  function automatic logic [33:0] flit(logic [2:0] x_hops, logic [2:0] y_hops, logic [7:0] mask,
                                       logic [3:0] cluster, logic [2:0] core, logic [7:0] neuron);
    logic [33:0] word = {x_hops, y_hops, mask, cluster, core, neuron, 4'd1, 1'b0};
    word[0] = ^word;
    return word;
  endfunction

  function automatic logic [7:0] set_of(logic [2:0] core, logic [7:0] neuron);
    return {neuron[7:5] ^ core, neuron[4:2] ^ core, neuron[1:0] ^ core[2:1]};
  endfunction

  function automatic logic [31:0] descriptor(logic [2:0] x_hops, logic [2:0] y_hops, logic [7:0] mask);
    return {1'b1, x_hops, y_hops, mask, 17'h0_0a5a};
  endfunction

  function automatic logic [31:0] subscription(logic [3:0] cluster, logic [2:0] core, logic [7:0] neuron,
                                               logic [11:0] base);
    return {1'b1, 1'b0, cluster, core, neuron, 3'd0, base};
  endfunction

  initial begin
    #(LIMIT_CYCLES * 1.176ns);
    $error("xprop: no end after %0d cycles", LIMIT_CYCLES);
    $finish;
  end

`ifndef SPIKE_HUB

  // partition: slice 2 of cluster 5
  localparam int SLICE = 2;
  localparam logic [3:0] CLUSTER = 4'd5;
  localparam logic [7:0] NEURON = 8'd9;
  localparam logic [7:0] QUIET_NEURON = 8'd10;
  localparam logic [2:0] SOURCE_CORE = 3'd6;
  localparam logic [7:0] SOURCE_NEURON = 8'h47;

  logic [2:0] slice_id = 3'(SLICE);
  logic [3:0] cluster_id = CLUSTER;
  logic core_spike_valid = 1'b0;
  logic [7:0] core_spike_neuron = '0;
  logic [3:0] core_spike_timestep = '0;
  wire core_spike_ready;
  wire core_axon_valid;
  wire [11:0] core_axon_index;
  logic core_axon_ready = 1'b1;
  wire up_valid;
  wire [33:0] up_flit;
  logic up_credit = 1'b0;
  logic down_valid = 1'b0;
  logic [33:0] down_flit = '0;
  wire down_credit;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic cfg_table = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_done;
  wire [31:0] cfg_rdata;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  core_slice dut (.*);

  always @(negedge spike_clk)
    if (checking && !shifting) begin
      known("core_spike_ready", core_spike_ready);
      known("core_axon_valid", core_axon_valid);
      known("up_valid", up_valid);
      known("down_credit", down_credit);
      known("cfg_done", cfg_done);
    end else if (checking) begin
      known("scan_out", scan_out);
    end

  always @(posedge spike_clk)
    if (checking && !shifting) begin
      packets += $sampled(up_valid) === 1'b1;
      flits += $sampled(down_valid) === 1'b1 && $sampled(down_flit[20 + SLICE]) === 1'b1;
      axon_events += $sampled(core_axon_valid) === 1'b1 && $sampled(core_axon_ready) === 1'b1;
      accesses += $sampled(cfg_done) === 1'b1;
    end

  // up tree: eight credits 32 cycles after reset, then one for each packet
  int up_wait = 0;
  int up_owed = 0;

  always @(negedge spike_clk) begin
    if (!spike_rst_n) begin
      up_wait = 0;
      up_owed = 0;
    end else begin
      if (up_wait == 32)
        up_owed += 8;
      if (up_wait <= 32)
        up_wait++;
      if (up_valid === 1'b1)
        up_owed++;
    end
    up_credit = up_owed > 0;
    if (up_owed > 0)
      up_owed--;
  end

  // down tree: sends only while the slice has handed it a credit
  int down_credits = 0;
  logic [33:0] down_queue [$];

  always @(negedge spike_clk) begin
    if (!spike_rst_n)
      down_credits = 0;
    else if (down_credit === 1'b1)
      down_credits++;
    down_valid = 1'b0;
    down_flit = '0;
    if (spike_rst_n && !shifting && down_queue.size() > 0 && down_credits > 0) begin
      down_flit = down_queue.pop_front();
      down_valid = 1'b1;
      if (down_flit[20 + SLICE])
        down_credits--;
    end
  end

  always @(negedge spike_clk)
    core_axon_ready = cycle % 4 != 3;

  task automatic table_access(bit write, bit table_select, int word, logic [31:0] data);
    int waited = 0;
    @(negedge spike_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_table = table_select;
    cfg_addr = 10'(word);
    cfg_wdata = data;
    @(negedge spike_clk);
    cfg_valid = 1'b0;
    while (cfg_done !== 1'b1 && waited < 16) begin
      @(negedge spike_clk);
      waited++;
    end
    if (waited == 16)
      $error("xprop: no cfg_done for word %0d of table %0d", word, table_select);
  endtask

  task automatic spike(logic [7:0] neuron, logic [3:0] timestep);
    @(negedge spike_clk);
    core_spike_valid = 1'b1;
    core_spike_neuron = neuron;
    core_spike_timestep = timestep;
    do
      @(posedge spike_clk);
    while ($sampled(core_spike_ready) !== 1'b1);
    @(negedge spike_clk);
    core_spike_valid = 1'b0;
    core_spike_neuron = '0;
    core_spike_timestep = '0;
  endtask

  initial begin
    logic [7:0] set;

    set = set_of(SOURCE_CORE, SOURCE_NEURON);

    repeat (6)
      @(negedge spike_clk);
    spike_rst_n = 1'b1;
    checking = 1'b1;

    // idle through the credit holdoff
    repeat (48)
      @(negedge spike_clk);

    // tables for the neurons and the set that the traffic reaches
    table_access(1, 0, 4 * NEURON + 0, descriptor(3'd0, 3'd0, 8'h04));
    table_access(1, 0, 4 * NEURON + 1, 32'd0);
    table_access(1, 0, 4 * NEURON + 2, descriptor(PLUS, 3'd0, 8'h81));
    table_access(1, 0, 4 * NEURON + 3, descriptor(3'd0, MINUS, 8'h10));
    for (int d = 0; d < 4; d++)
      table_access(1, 0, 4 * QUIET_NEURON + d, 32'd0);
    table_access(1, 1, 4 * set + 0, 32'd0);
    table_access(1, 1, 4 * set + 1, subscription(4'd3, SOURCE_CORE, SOURCE_NEURON, 12'h123));
    table_access(1, 1, 4 * set + 2, subscription(4'd7, SOURCE_CORE, SOURCE_NEURON, 12'h456));
    table_access(1, 1, 4 * set + 3, subscription(4'd3, SOURCE_CORE, SOURCE_NEURON, 12'h789));
    table_access(0, 1, 4 * set + 1, 32'd0);

    // light traffic both ways: hits, a miss and a flit for another slice
    fork
      begin
        spike(NEURON, 4'd1);
        spike(QUIET_NEURON, 4'd2);
        spike(NEURON, 4'd3);
        repeat (20)
          @(negedge spike_clk);
        spike(NEURON, 4'd4);
      end
      begin
        down_queue.push_back(flit(3'd0, 3'd0, 8'h04, 4'd3, SOURCE_CORE, SOURCE_NEURON));
        down_queue.push_back(flit(3'd0, 3'd0, 8'h04, 4'd7, SOURCE_CORE, SOURCE_NEURON));
        down_queue.push_back(flit(3'd0, 3'd0, 8'h0c, 4'd9, SOURCE_CORE, SOURCE_NEURON));
        down_queue.push_back(flit(3'd0, 3'd0, 8'h01, 4'd3, SOURCE_CORE, SOURCE_NEURON));
        repeat (10)
          @(negedge spike_clk);
        repeat (12)
          down_queue.push_back(flit(3'd0, 3'd0, 8'h04, 4'd3, SOURCE_CORE, SOURCE_NEURON));
      end
    join
    table_access(0, 0, 4 * NEURON + 2, 32'd0);
    repeat (200)
      @(negedge spike_clk);

    shifting = 1'b1;
    scan_en = 1'b1;
    scan_in = 4'b1010;
    repeat (SHIFT_CYCLES)
      @(negedge spike_clk);
    conclude();
  end

`else

  // top: cluster 5 has a neighbour on every side
  localparam logic [3:0] CLUSTER = 4'd5;
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;
  localparam string SIDES [4] = '{"north", "east", "south", "west"};
  localparam logic [7:0] NEURON = 8'd9;
  localparam logic [2:0] MESH_CORE = 3'd2;
  localparam logic [7:0] MESH_NEURON = 8'h44;

  logic fabric_clk = 1'b0;
  logic ahb_hresetn = 1'b0;
  bit fabric_checking = 1'b0;
  logic [3:0] cluster_id = CLUSTER;

  logic [3:0] in_valid = '0;
  logic [3:0] in_vc = '0;
  logic [3:0][33:0] in_flit = '0;
  wire [3:0][1:0] in_credit;
  wire [3:0] out_valid;
  wire [3:0] out_vc;
  wire [3:0][33:0] out_flit;
  logic [3:0][1:0] out_credit = '0;

  logic [7:0] spike_valid = '0;
  logic [7:0][7:0] spike_neuron = '0;
  logic [7:0][3:0] spike_timestep = '0;
  wire [7:0] spike_ready;
  wire [7:0] axon_valid;
  wire [7:0][11:0] axon_index;
  logic [7:0] axon_ready = '1;

  logic ahb_hsel = 1'b0;
  logic [16:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  logic [36:0] scan_in = '0;
  wire [36:0] scan_out;

  always #1.25 fabric_clk = ~fabric_clk;

  // the only slave on the bus; an unknown HREADYOUT is reported, not fed back
  assign ahb_hready = ahb_hreadyout === 1'b1;

`define SIDE(side, index) \
    .side``_in_valid(in_valid[index]), .side``_in_vc(in_vc[index]), .side``_in_flit(in_flit[index]), \
    .side``_in_credit(in_credit[index]), .side``_out_valid(out_valid[index]), .side``_out_vc(out_vc[index]), \
    .side``_out_flit(out_flit[index]), .side``_out_credit(out_credit[index]),
`define CORE(index) \
    .core``index``_spike_valid(spike_valid[index]), .core``index``_spike_neuron(spike_neuron[index]), \
    .core``index``_spike_timestep(spike_timestep[index]), .core``index``_spike_ready(spike_ready[index]), \
    .core``index``_axon_valid(axon_valid[index]), .core``index``_axon_index(axon_index[index]), \
    .core``index``_axon_ready(axon_ready[index]),

  spike_hub dut (
    .spike_clk(spike_clk),
    .fabric_clk(fabric_clk),
    .spike_rst_n(spike_rst_n),
    .ahb_hresetn(ahb_hresetn),
    .cluster_id(cluster_id),
    `SIDE(north, 0)
    `SIDE(east, 1)
    `SIDE(south, 2)
    `SIDE(west, 3)
    `CORE(0)
    `CORE(1)
    `CORE(2)
    `CORE(3)
    `CORE(4)
    `CORE(5)
    `CORE(6)
    `CORE(7)
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always @(negedge spike_clk)
    if (checking && !shifting) begin
      foreach (SIDES[side]) begin
        known({SIDES[side], "_in_credit"}, in_credit[side]);
        known({SIDES[side], "_out_valid"}, out_valid[side]);
      end
      for (int core = 0; core < 8; core++) begin
        known($sformatf("core%0d_spike_ready", core), spike_ready[core]);
        known($sformatf("core%0d_axon_valid", core), axon_valid[core]);
      end
    end else if (checking) begin
      known("scan_out", scan_out);
    end

  always @(posedge spike_clk)
    if (checking && !shifting) begin
      for (int core = 0; core < 8; core++)
        axon_events += $sampled(axon_valid[core]) === 1'b1 && $sampled(axon_ready[core]) === 1'b1;
      foreach (SIDES[side]) begin
        packets += $sampled(out_valid[side]) === 1'b1;
        flits += $sampled(in_valid[side]) === 1'b1;
      end
    end

  always @(negedge fabric_clk)
    if (fabric_checking && !shifting) begin
      known("ahb_hreadyout", ahb_hreadyout);
      known("ahb_hresp", ahb_hresp);
    end

  always @(posedge fabric_clk)
    if (fabric_checking && !shifting) begin
      accesses += $sampled(ahb_hready) === 1'b1 && $sampled(ahb_hsel) === 1'b1 && $sampled(ahb_htrans[1]) === 1'b1;
    end

  // neighbours: each returns eight credits per vc 32 cycles after reset and
  // one for each flit taken, and sends only on the credits it was given
  int out_wait = 0;
  int out_owed [4][2];
  int in_credits [4][2];
  logic [34:0] in_queue [4][$];

  always @(negedge spike_clk) begin
    if (!spike_rst_n) begin
      out_wait = 0;
      out_owed = '{default: 0};
      in_credits = '{default: 0};
    end else if (out_wait <= 32) begin
      out_wait++;
      if (out_wait == 32)
        out_owed = '{default: 8};
    end
    for (int side = 0; side < 4; side++) begin
      for (int vc = 0; vc < 2; vc++) begin
        if (spike_rst_n && out_valid[side] === 1'b1 && out_vc[side] === 1'(vc))
          out_owed[side][vc]++;
        if (spike_rst_n && in_credit[side][vc] === 1'b1)
          in_credits[side][vc]++;
        out_credit[side][vc] = out_owed[side][vc] > 0;
        if (out_owed[side][vc] > 0)
          out_owed[side][vc]--;
      end
      in_valid[side] = 1'b0;
      in_vc[side] = 1'b0;
      in_flit[side] = '0;
      if (spike_rst_n && !shifting && in_queue[side].size() > 0 && in_credits[side][in_queue[side][0][34]] > 0) begin
        {in_vc[side], in_flit[side]} = in_queue[side].pop_front();
        in_valid[side] = 1'b1;
        in_credits[side][in_vc[side]]--;
      end
    end
  end

  always @(negedge spike_clk)
    axon_ready[3] = cycle % 3 != 2;

  // single AHB transfers, driven half a cycle ahead of the edge that takes them
  task automatic ahb(bit write, logic [16:0] address, logic [31:0] data, output bit error);
    int waited = 0;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do
      @(posedge fabric_clk);
    while ($sampled(ahb_hready) !== 1'b1);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while ($sampled(ahb_hready) !== 1'b1 && waited < 64);
    error = $sampled(ahb_hresp) === 1'b1;
    if (waited == 64)
      $error("xprop: AHB transfer to %05h not completed", address);
  endtask

  function automatic logic [16:0] table_address(int slice, bit subscriptions, int word);
    return {3'(slice), subscriptions, 10'(word), 2'b00};
  endfunction

  task automatic table_write(int slice, bit subscriptions, int word, logic [31:0] data);
    bit error;
    ahb(1, table_address(slice, subscriptions, word), data, error);
    if (error)
      $error("xprop: ERROR response to a write of slice %0d word %0d", slice, word);
  endtask

  task automatic spike(int core, logic [7:0] neuron, logic [3:0] timestep);
    @(negedge spike_clk);
    spike_valid[core] = 1'b1;
    spike_neuron[core] = neuron;
    spike_timestep[core] = timestep;
    do
      @(posedge spike_clk);
    while ($sampled(spike_ready[core]) !== 1'b1);
    @(negedge spike_clk);
    spike_valid[core] = 1'b0;
    spike_neuron[core] = '0;
    spike_timestep[core] = '0;
  endtask

  initial begin
    logic [7:0] own_set;
    logic [7:0] mesh_set;
    bit error;

    own_set = set_of(3'd0, NEURON);
    mesh_set = set_of(MESH_CORE, MESH_NEURON);

    fork
      begin
        repeat (8)
          @(negedge spike_clk);
        spike_rst_n = 1'b1;
        checking = 1'b1;
      end
      begin
        repeat (4)
          @(negedge fabric_clk);
        ahb_hresetn = 1'b1;
        fabric_checking = 1'b1;
      end
    join

    // idle through the credit holdoff and the bridge's start
    repeat (60)
      @(negedge spike_clk);

    // egress of core 0 neuron 9: one packet home to slice 3, one east, one north
    table_write(0, 0, 4 * NEURON + 0, descriptor(3'd0, 3'd0, 8'h08));
    table_write(0, 0, 4 * NEURON + 1, 32'd0);
    table_write(0, 0, 4 * NEURON + 2, descriptor(PLUS, 3'd0, 8'h01));
    table_write(0, 0, 4 * NEURON + 3, descriptor(3'd0, PLUS, 8'h02));

    // subscriptions of slice 3 for its own cluster's core 0 and for a mesh source
    table_write(3, 1, 4 * own_set + 0, 32'd0);
    table_write(3, 1, 4 * own_set + 1, subscription(CLUSTER, 3'd0, NEURON, 12'h0a1));
    table_write(3, 1, 4 * own_set + 2, 32'd0);
    table_write(3, 1, 4 * own_set + 3, 32'd0);
    for (int way = 0; way < 4; way++)
      table_write(3, 1, 4 * mesh_set + way, way == 2 ? subscription(4'd6, MESH_CORE, MESH_NEURON, 12'h0b2) : 32'd0);

    // registers, an unaligned transfer and a clearing write
    ahb(0, 17'h1_0000, 32'd0, error);
    ahb(0, 17'h1_0002, 32'd0, error);
    if (!error)
      $error("xprop: unaligned transfer got no ERROR response");
    ahb(1, 17'h1_0004, 32'd0, error);

    // light traffic: through flits, one for the local port, drops and spikes
    fork
      begin
        in_queue[WEST].push_back({1'b0, flit(PLUS, 3'd0, 8'h00, 4'd4, 3'd1, 8'd7)});
        in_queue[NORTH].push_back({1'b0, flit(3'd0, MINUS, 8'h00, 4'd9, 3'd3, 8'd8)});
        in_queue[EAST].push_back({1'b1, flit(3'd0, 3'd0, 8'h08, 4'd6, MESH_CORE, MESH_NEURON)});
        in_queue[EAST].push_back({1'b1, flit(3'd0, 3'd0, 8'h00, 4'd6, MESH_CORE, MESH_NEURON)});
        in_queue[SOUTH].push_back({1'b0, flit(PLUS, 3'd0, 8'h00, 4'd1, 3'd4, 8'd9)});
        in_queue[WEST].push_back({1'b1, flit(3'd0, 3'd0, 8'h08, 4'd6, MESH_CORE, MESH_NEURON) ^ 34'd1});
        repeat (30)
          @(negedge spike_clk);
        repeat (6)
          in_queue[EAST].push_back({1'b1, flit(3'd0, 3'd0, 8'h08, 4'd6, MESH_CORE, MESH_NEURON)});
      end
      begin
        spike(0, NEURON, 4'd1);
        spike(0, NEURON, 4'd2);
        repeat (20)
          @(negedge spike_clk);
        spike(0, NEURON, 4'd3);
      end
      begin
        repeat (40)
          @(negedge fabric_clk);
        ahb(0, 17'h1_0004, 32'd0, error);
        ahb(0, 17'h1_0008, 32'd0, error);
        ahb(0, table_address(0, 0, 4 * NEURON + 2), 32'd0, error);
      end
    join
    repeat (200)
      @(negedge spike_clk);

    shifting = 1'b1;
    scan_en = 1'b1;
    scan_in = {37{1'b1}};
    repeat (SHIFT_CYCLES)
      @(negedge spike_clk);
    conclude();
  end

`endif

  task automatic conclude();
    $display("xprop: traffic of %0d flits in, %0d out, %0d axon events, %0d table or register accesses",
             flits, packets, axon_events, accesses);
    $display("xprop: %0d cycles after reset, %0d outputs with X, %0d samples with X",
             cycle, first_unknown.size(), unknown_samples);
    if (unknown_samples > 0)
      $error("xprop: control outputs were unknown after reset");
    $finish;
  endtask

endmodule
