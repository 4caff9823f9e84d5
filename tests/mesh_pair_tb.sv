module mesh_pair_tb;
  import hub_model_pkg::*;

  localparam int HUBS = 4;
  localparam int ROW = 1;
  localparam int RESET_WIDTH = 17;
  localparam int RESET_SKEW = 16;

  real period_ns = 1.176;
  logic spike_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [HUBS-1:0] spike_rst_n = '0;
  logic ahb_hresetn = 1'b0;

  // what each hub sees at its sides
  logic [HUBS-1:0][3:0] in_valid;
  logic [HUBS-1:0][3:0] in_vc;
  logic [HUBS-1:0][3:0][33:0] in_flit;
  wire [HUBS-1:0][3:0][1:0] in_credit;
  wire [HUBS-1:0][3:0] out_valid;
  wire [HUBS-1:0][3:0] out_vc;
  wire [HUBS-1:0][3:0][33:0] out_flit;
  logic [HUBS-1:0][3:0][1:0] out_credit;

  // the bench's neighbours on every side that is not linked to another hub
  logic [HUBS-1:0][3:0] edge_valid = '0;
  logic [HUBS-1:0][3:0] edge_vc = '0;
  logic [HUBS-1:0][3:0][33:0] edge_flit = '0;
  logic [HUBS-1:0][3:0][1:0] edge_credit = '0;

  // link h joins the east side of hub h to the west side of hub h + 1
  logic [HUBS-2:0] link_on = '0;

  wire [HUBS-1:0][7:0] axon_valid;
  wire [HUBS-1:0][7:0][11:0] axon_index;
  logic [HUBS-1:0][7:0] axon_ready = '1;

  logic [HUBS-1:0] ahb_hsel = '0;
  logic [16:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [HUBS-1:0] ahb_hreadyout;
  wire [HUBS-1:0] ahb_hresp;
  wire [HUBS-1:0][31:0] ahb_hrdata;
  int ahb_target = 0;

  assign ahb_hready = ahb_hreadyout[ahb_target];

  for (genvar h = 0; h < HUBS; h++) begin : row
    spike_hub hub (
      .spike_clk(spike_clk),
      .fabric_clk(fabric_clk),
      .spike_rst_n(spike_rst_n[h]),
      .ahb_hresetn(ahb_hresetn),
      .cluster_id(4'(ROW * 4 + h)),
      .north_in_valid(in_valid[h][0]),
      .north_in_vc(in_vc[h][0]),
      .north_in_flit(in_flit[h][0]),
      .north_in_credit(in_credit[h][0]),
      .north_out_valid(out_valid[h][0]),
      .north_out_vc(out_vc[h][0]),
      .north_out_flit(out_flit[h][0]),
      .north_out_credit(out_credit[h][0]),
      .east_in_valid(in_valid[h][1]),
      .east_in_vc(in_vc[h][1]),
      .east_in_flit(in_flit[h][1]),
      .east_in_credit(in_credit[h][1]),
      .east_out_valid(out_valid[h][1]),
      .east_out_vc(out_vc[h][1]),
      .east_out_flit(out_flit[h][1]),
      .east_out_credit(out_credit[h][1]),
      .south_in_valid(in_valid[h][2]),
      .south_in_vc(in_vc[h][2]),
      .south_in_flit(in_flit[h][2]),
      .south_in_credit(in_credit[h][2]),
      .south_out_valid(out_valid[h][2]),
      .south_out_vc(out_vc[h][2]),
      .south_out_flit(out_flit[h][2]),
      .south_out_credit(out_credit[h][2]),
      .west_in_valid(in_valid[h][3]),
      .west_in_vc(in_vc[h][3]),
      .west_in_flit(in_flit[h][3]),
      .west_in_credit(in_credit[h][3]),
      .west_out_valid(out_valid[h][3]),
      .west_out_vc(out_vc[h][3]),
      .west_out_flit(out_flit[h][3]),
      .west_out_credit(out_credit[h][3]),
      .core0_spike_valid(1'b0),
      .core0_spike_neuron(8'h00),
      .core0_spike_timestep(4'h0),
      .core0_spike_ready(),
      .core0_axon_valid(axon_valid[h][0]),
      .core0_axon_index(axon_index[h][0]),
      .core0_axon_ready(axon_ready[h][0]),
      .core1_spike_valid(1'b0),
      .core1_spike_neuron(8'h00),
      .core1_spike_timestep(4'h0),
      .core1_spike_ready(),
      .core1_axon_valid(axon_valid[h][1]),
      .core1_axon_index(axon_index[h][1]),
      .core1_axon_ready(axon_ready[h][1]),
      .core2_spike_valid(1'b0),
      .core2_spike_neuron(8'h00),
      .core2_spike_timestep(4'h0),
      .core2_spike_ready(),
      .core2_axon_valid(axon_valid[h][2]),
      .core2_axon_index(axon_index[h][2]),
      .core2_axon_ready(axon_ready[h][2]),
      .core3_spike_valid(1'b0),
      .core3_spike_neuron(8'h00),
      .core3_spike_timestep(4'h0),
      .core3_spike_ready(),
      .core3_axon_valid(axon_valid[h][3]),
      .core3_axon_index(axon_index[h][3]),
      .core3_axon_ready(axon_ready[h][3]),
      .core4_spike_valid(1'b0),
      .core4_spike_neuron(8'h00),
      .core4_spike_timestep(4'h0),
      .core4_spike_ready(),
      .core4_axon_valid(axon_valid[h][4]),
      .core4_axon_index(axon_index[h][4]),
      .core4_axon_ready(axon_ready[h][4]),
      .core5_spike_valid(1'b0),
      .core5_spike_neuron(8'h00),
      .core5_spike_timestep(4'h0),
      .core5_spike_ready(),
      .core5_axon_valid(axon_valid[h][5]),
      .core5_axon_index(axon_index[h][5]),
      .core5_axon_ready(axon_ready[h][5]),
      .core6_spike_valid(1'b0),
      .core6_spike_neuron(8'h00),
      .core6_spike_timestep(4'h0),
      .core6_spike_ready(),
      .core6_axon_valid(axon_valid[h][6]),
      .core6_axon_index(axon_index[h][6]),
      .core6_axon_ready(axon_ready[h][6]),
      .core7_spike_valid(1'b0),
      .core7_spike_neuron(8'h00),
      .core7_spike_timestep(4'h0),
      .core7_spike_ready(),
      .core7_axon_valid(axon_valid[h][7]),
      .core7_axon_index(axon_index[h][7]),
      .core7_axon_ready(axon_ready[h][7]),
      .ahb_hsel(ahb_hsel[h]),
      .ahb_haddr(ahb_haddr),
      .ahb_htrans(ahb_htrans),
      .ahb_hwrite(ahb_hwrite),
      .ahb_hsize(ahb_hsize),
      .ahb_hwdata(ahb_hwdata),
      .ahb_hready(ahb_hready),
      .ahb_hreadyout(ahb_hreadyout[h]),
      .ahb_hresp(ahb_hresp[h]),
      .ahb_hrdata(ahb_hrdata[h]),
      .scan_en(1'b0),
      .scan_in(37'd0),
      .scan_out()
    );
  end

  int failures = 0;
  bit skewed_assertion = 0;
  longint cycle = 0;
  int low_cycles [HUBS];
  int since_rise [HUBS];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) spike_clk = ~spike_clk;
  end

  initial begin
    #0.37;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  function automatic void fail(string text);
    failures++;
    $display("FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  always @(posedge spike_clk)
    if (failures >= 10)
      $fatal(1, "mesh pair: stopped after %0d errors", failures);

  always @(posedge spike_clk) begin
    cycle <= cycle + 1;
    for (int h = 0; h < HUBS; h++) begin
      low_cycles[h] <= spike_rst_n[h] ? 0 : low_cycles[h] + 1;
      since_rise[h] <= !spike_rst_n[h] ? 0 : (since_rise[h] < 100000 ? since_rise[h] + 1 : since_rise[h]);
    end
  end

  // a hub and its bench neighbours leave reset two cycles after its pin
  function automatic bit in_reset(int h);
    return !spike_rst_n[h] || since_rise[h] < 2;
  endfunction

  function automatic bit linked(int h, int side);
    if (side == EAST)
      return h < HUBS - 1 && link_on[h];
    if (side == WEST)
      return h > 0 && link_on[h - 1];
    return 0;
  endfunction

  function automatic int peer_of(int h, int side);
    return side == EAST ? h + 1 : h - 1;
  endfunction

  always_comb begin
    for (int h = 0; h < HUBS; h++)
      for (int s = 0; s < 4; s++)
        if (linked(h, s)) begin
          in_valid[h][s] = out_valid[peer_of(h, s)][opposite(s)];
          in_vc[h][s] = out_vc[peer_of(h, s)][opposite(s)];
          in_flit[h][s] = out_flit[peer_of(h, s)][opposite(s)];
          out_credit[h][s] = in_credit[peer_of(h, s)][opposite(s)];
        end else begin
          in_valid[h][s] = edge_valid[h][s];
          in_vc[h][s] = edge_vc[h][s];
          in_flit[h][s] = edge_flit[h][s];
          out_credit[h][s] = edge_credit[h][s];
        end
  end

  // expected flits by exit (hub * 4 + side) and by entry ((hub * 4 + side) * 2 + vc)
  logic [34:0] expect_q [16][32][$];
  logic [11:0] axon_expect [HUBS][8][$];
  int expected = 0;
  hub_model tables [HUBS];
  string problem = "";

  function automatic void inject(int h, int s, flit_t f);
    int entry = (h * 4 + s) * 2 + ((hop_x(f) == 0 && hop_y(f) == 0) ? 1 : 0);
    int hub = h;
    int in_port = s;
    flit_t current = f;
    for (int step = 0; step < HUBS + 2; step++) begin
      route_t r = route(current, in_port, 4'(ROW * 4 + hub));
      if (r.drop) begin
        problem = $sformatf("bench sends a flit %09h that hub %0d drops", f, hub);
        return;
      end
      if (r.port == LOCAL) begin
        for (int c = 0; c < 8; c++)
          if (r.flit[20 + c]) begin
            logic [11:0] index;
            if (tables[hub].filter(c, r.flit, 0, index)) begin
              axon_expect[hub][c].push_back(index);
              expected++;
            end
          end
        return;
      end
      if (linked(hub, r.port)) begin
        hub = peer_of(hub, r.port);
        in_port = opposite(r.port);
        current = r.flit;
      end else begin
        expect_q[hub * 4 + r.port][entry].push_back({r.vc, r.flit});
        expected++;
        return;
      end
    end
  endfunction

  // bench neighbours as senders

  flit_t send_queue [HUBS][4][$];
  int send_credit [HUBS][4][2];
  int link_credit [HUBS][4][2];

  always @(posedge spike_clk) begin
    for (int h = 0; h < HUBS; h++)
      for (int s = 0; s < 4; s++) begin
        edge_valid[h][s] <= 1'b0;
        for (int v = 0; v < 2; v++)
          if (in_credit[h][s][v] === 1'b1) begin
            if (linked(h, s)) begin
              // a credit that reaches a hub still in reset is lost, which only a skewed assertion allows
              if (in_reset(peer_of(h, s)) && !skewed_assertion)
                fail($sformatf("hub %0d sent a credit to hub %0d while that hub was in reset", h, peer_of(h, s)));
              if (!in_reset(peer_of(h, s)) || !skewed_assertion)
                link_credit[peer_of(h, s)][opposite(s)][v]++;
            end else if (!in_reset(h)) begin
              send_credit[h][s][v]++;
            end
          end
        if (in_reset(h) || linked(h, s)) begin
          send_credit[h][s][0] = 0;
          send_credit[h][s][1] = 0;
        end else if (send_queue[h][s].size() > 0) begin
          flit_t f;
          int v;
          f = send_queue[h][s][0];
          v = (hop_x(f) == 0 && hop_y(f) == 0) ? 1 : 0;
          if (send_credit[h][s][v] > 0) begin
            void'(send_queue[h][s].pop_front());
            send_credit[h][s][v]--;
            edge_valid[h][s] <= 1'b1;
            edge_vc[h][s] <= 1'(v);
            edge_flit[h][s] <= f;
            inject(h, s, f);
          end
        end
      end
  end

  // a flit that reaches a hub after its reset and before its first credit on that link overruns
  // the credits it hands out
  bit credit_seen [HUBS][4];

  always @(posedge spike_clk)
    for (int h = 0; h < HUBS; h++)
      for (int s = 0; s < 4; s++)
        if (in_reset(h)) begin
          credit_seen[h][s] = 0;
          if (skewed_assertion && linked(h, s))
            for (int v = 0; v < 2; v++)
              link_credit[h][s][v] = 0;
        end else if (linked(h, s)) begin
          if (in_valid[h][s] === 1'b1 && !credit_seen[h][s])
            fail($sformatf("hub %0d took a flit on its %s side before handing out credits there", h, side_name(s)));
          if (in_credit[h][s] != 2'b00)
            credit_seen[h][s] = 1;
        end

  // bench neighbours as receivers, taking every flit at once

  int recv_avail [HUBS][4][2];
  int recv_owed [HUBS][4][2];
  int recv_initial [HUBS][4][2];
  int recv_wait [HUBS][4];
  int exit_count [HUBS][4];
  int link_flits [HUBS];
  longint exit_first [HUBS][4];
  longint exit_last [HUBS][4];

  always @(posedge spike_clk) begin
    for (int h = 0; h < HUBS; h++)
      for (int s = 0; s < 4; s++) begin
        logic [1:0] credit;
        credit = 2'b00;
        if (linked(h, s)) begin
          recv_wait[h][s] = 0;
          if (s == EAST && out_valid[h][s] === 1'b1)
            link_flits[h]++;
        end else if (in_reset(h)) begin
          for (int v = 0; v < 2; v++) begin
            recv_avail[h][s][v] = 0;
            recv_owed[h][s][v] = 0;
            recv_initial[h][s][v] = VC_DEPTH;
          end
          recv_wait[h][s] = 0;
        end else begin
          if (out_valid[h][s] === 1'b1) begin
            int v;
            bit found;
            v = out_vc[h][s] === 1'b1 ? 1 : 0;
            if (recv_avail[h][s][v] == 0)
              fail($sformatf("hub %0d sent on %s vc %0d without a credit", h, side_name(s), v));
            else
              recv_avail[h][s][v]--;
            recv_owed[h][s][v]++;
            found = 0;
            for (int e = 0; e < 32 && !found; e++)
              if (expect_q[h * 4 + s][e].size() > 0 && expect_q[h * 4 + s][e][0] === {out_vc[h][s], out_flit[h][s]}) begin
                void'(expect_q[h * 4 + s][e].pop_front());
                expected--;
                found = 1;
              end
            if (!found)
              fail($sformatf("unexpected flit %09h vc %0b from hub %0d %s", out_flit[h][s], out_vc[h][s], h,
                             side_name(s)));
            if (exit_count[h][s] == 0)
              exit_first[h][s] = cycle;
            exit_count[h][s]++;
            exit_last[h][s] = cycle;
          end
          if (recv_wait[h][s] < CREDIT_HOLDOFF)
            recv_wait[h][s]++;
          else
            for (int v = 0; v < 2; v++)
              if (recv_initial[h][s][v] > 0) begin
                recv_initial[h][s][v]--;
                credit[v] = 1'b1;
              end else if (recv_owed[h][s][v] > 0) begin
                recv_owed[h][s][v]--;
                credit[v] = 1'b1;
              end
          for (int v = 0; v < 2; v++)
            if (credit[v])
              recv_avail[h][s][v]++;
        end
        edge_credit[h][s] <= credit;
      end
  end

  // cores

  bit axon_stall [HUBS][8];
  int axon_count [HUBS][8];

  always @(posedge spike_clk) begin
    for (int h = 0; h < HUBS; h++)
      for (int c = 0; c < 8; c++) begin
        if (axon_valid[h][c] === 1'b1 && axon_ready[h][c] && !in_reset(h)) begin
          axon_count[h][c]++;
          if (axon_expect[h][c].size() == 0 || axon_expect[h][c][0] !== axon_index[h][c])
            fail($sformatf("unexpected axon event %03h at hub %0d core %0d", axon_index[h][c], h, c));
          else begin
            void'(axon_expect[h][c].pop_front());
            expected--;
          end
        end
        axon_ready[h][c] <= !axon_stall[h][c];
      end
  end

  // configuration

  task automatic ahb_write(int h, logic [16:0] addr, logic [31:0] data);
    int waited = 0;
    // bus signals change a little after the edge, since an initial process has no non-blocking update
    @(posedge fabric_clk);
    #0.1;
    ahb_target = h;
    ahb_hsel[h] = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel[h] = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 17'($urandom);
    ahb_hwdata = data;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < 200);
    if (ahb_hresp[h] !== 1'b0 || waited >= 200)
      fail($sformatf("write of %05h in hub %0d failed", addr, h));
    else
      tables[h].table_write(addr, data);
  endtask

  // steps

  function automatic flit_t flit_to(int x, int y, logic [7:0] mask, int number);
    return make_flit(x, y, mask, 4'hF, 3'(number >> 12), 8'(number), 4'(number >> 8));
  endfunction

  task automatic release_hubs(int releases[HUBS], logic [HUBS-1:0] active);
    int latest = 0;
    spike_rst_n = '0;
    repeat (10) @(posedge spike_clk);
    for (int h = 0; h < HUBS; h++)
      for (int s = 0; s < 4; s++)
        for (int v = 0; v < 2; v++)
          link_credit[h][s][v] = 0;
    for (int h = 0; h < HUBS; h++)
      if (active[h] && releases[h] > latest)
        latest = releases[h];
    for (int t = 0; t <= latest; t++) begin
      @(posedge spike_clk);
      #0.2;
      for (int h = 0; h < HUBS; h++)
        if (active[h] && releases[h] == t)
          spike_rst_n[h] = 1'b1;
    end
    repeat (80) @(posedge spike_clk);
    check_held($sformatf("releases %p", releases), active);
  endtask

  task automatic check_held(string what, logic [HUBS-1:0] active);
    for (int h = 0; h < HUBS; h++)
      if (active[h])
        for (int s = 0; s < 4; s++)
          for (int v = 0; v < 2; v++) begin
            int held = linked(h, s) ? link_credit[h][s][v] : send_credit[h][s][v];
            if (linked(h, s) && !active[peer_of(h, s)])
              continue;
            if (held != VC_DEPTH)
              fail($sformatf("%s: hub %0d %s side holds %0d credits on vc %0d", what, h, side_name(s), held, v));
          end
  endtask

  // the shared reset at its shortest, reaching each hub after its own delay, in mid-traffic. flits and
  // credits in flight are lost, so the scoreboard starts again once every hub is in reset
  task automatic skewed_pulse(int delays[HUBS]);
    int latest = 0;
    real rate_east;
    real rate_west;
    for (int h = 0; h < HUBS; h++)
      if (delays[h] > latest)
        latest = delays[h];
    for (int i = 0; i < 400; i++) begin
      send_queue[0][WEST].push_back(flit_to(3, 1, 8'h01, i));
      send_queue[3][EAST].push_back(flit_to(-3, -1, 8'h01, 2048 + i));
    end
    repeat (150) @(posedge spike_clk);
    skewed_assertion = 1;
    for (int t = 0; t <= latest + RESET_WIDTH; t++) begin
      @(posedge spike_clk);
      #0.2;
      for (int h = 0; h < HUBS; h++) begin
        if (t == delays[h])
          spike_rst_n[h] = 1'b0;
        if (t == delays[h] + RESET_WIDTH)
          spike_rst_n[h] = 1'b1;
      end
      if (spike_rst_n == '0) begin
        for (int h = 0; h < HUBS; h++)
          for (int s = 0; s < 4; s++) begin
            send_queue[h][s].delete();
            for (int e = 0; e < 32; e++)
              expect_q[h * 4 + s][e].delete();
          end
        for (int h = 0; h < HUBS; h++)
          for (int c = 0; c < 8; c++)
            axon_expect[h][c].delete();
        expected = 0;
      end
    end
    repeat (80) @(posedge spike_clk);
    skewed_assertion = 0;
    check_held($sformatf("%0d-cycle reset, delays %p", RESET_WIDTH, delays), '1);
    fork
      stream(0, WEST, 3, 1, 3, NORTH, 300, rate_east);
      stream(3, EAST, -3, -1, 0, SOUTH, 300, rate_west);
    join
    drain("skewed reset");
    $display("%0d-cycle reset, delays %p: %0.3f flits a cycle east, %0.3f west", RESET_WIDTH, delays, rate_east,
             rate_west);
    if (rate_east < 1.0 || rate_west < 1.0)
      fail("row traffic below one flit a cycle after a skewed reset");
  endtask

  task automatic stream(int from_hub, int from_side, int x, int y, int to_hub, int to_side, int count,
                        output real rate);
    exit_count[to_hub][to_side] = 0;
    for (int i = 0; i < count; i++)
      send_queue[from_hub][from_side].push_back(flit_to(x, y, 8'h01, i));
    for (int waited = 0; waited < 3000 && exit_count[to_hub][to_side] < count; waited++)
      @(posedge spike_clk);
    if (exit_count[to_hub][to_side] < count)
      fail($sformatf("hub %0d %s delivered %0d of %0d flits", to_hub, side_name(to_side),
                     exit_count[to_hub][to_side], count));
    rate = real'(count - 1) / real'(exit_last[to_hub][to_side] - exit_first[to_hub][to_side]);
  endtask

  task automatic drain(string what);
    int waited = 0;
    while (expected != 0 && waited < 3000) begin
      @(posedge spike_clk);
      waited++;
    end
    if (expected != 0)
      fail($sformatf("%s: %0d flits or events not delivered", what, expected));
  endtask

  initial begin
    automatic int pair_skews[$] = '{0, 5, 16, -1, -5, -16};
    automatic int row_releases[3][HUBS] = '{'{0, 16, 32, 48}, '{48, 32, 16, 0}, '{16, 0, 16, 0}};
    for (int h = 0; h < HUBS; h++)
      tables[h] = new();
    repeat (4) @(posedge fabric_clk);
    #0.1;
    ahb_hresetn = 1'b1;

    // two hubs in columns 1 and 2, released up to 16 cycles apart in both orders, while the others stay in reset
    link_on = 3'b010;
    foreach (pair_skews[i]) begin
      int releases[HUBS];
      real rate_east;
      real rate_west;
      releases[0] = 0;
      releases[1] = pair_skews[i] < 0 ? -pair_skews[i] : 0;
      releases[2] = pair_skews[i] < 0 ? 0 : pair_skews[i];
      releases[3] = 0;
      release_hubs(releases, 4'b0110);
      fork
        stream(1, WEST, 2, 0, 2, EAST, 600, rate_east);
        stream(2, EAST, -2, 0, 1, WEST, 600, rate_west);
      join
      drain("pair");
      $display("pair, hub 2 released %0d cycles after hub 1: %0.3f flits a cycle east, %0.3f west", pair_skews[i],
               rate_east, rate_west);
      if (rate_east < 1.0 || rate_west < 1.0)
        fail("pair traffic below one flit a cycle");
    end

    // a row of four, neighbours released 16 cycles apart
    link_on = 3'b111;
    for (int p = 0; p < 3; p++) begin
      real rate_east;
      real rate_west;
      release_hubs(row_releases[p], 4'b1111);
      fork
        stream(0, WEST, 3, 1, 3, NORTH, 600, rate_east);
        stream(3, EAST, -3, -1, 0, SOUTH, 600, rate_west);
      join
      drain("row");
      $display("row, releases %p: %0.3f flits a cycle east, %0.3f west", row_releases[p], rate_east, rate_west);
      if (rate_east < 1.0 || rate_west < 1.0)
        fail("row traffic below one flit a cycle");
    end

    // the shortest reset with neighbours 16 cycles apart, each hub first and last
    skewed_pulse('{0, RESET_SKEW, 0, RESET_SKEW});
    skewed_pulse('{RESET_SKEW, 0, RESET_SKEW, 0});

    // a stalled core in hub 3 holds up VC0 traffic for it in hub 2, and traffic queued behind it
    begin
      automatic logic [7:0] set = 8'h2B;
      logic [7:0] neuron;
      int link_at;
      int behind_at;
      int through_at;
      neuron[7:5] = set[7:5] ^ 3'd6;
      neuron[4:2] = set[4:2] ^ 3'd6;
      neuron[1:0] = set[1:0] ^ 2'd3;
      ahb_write(3, table_address(2, SUBSCRIPTION, 4 * int'(set)), make_entry(1, 4'hF, 3'd6, neuron, 12'h2A0));
      for (int w = 1; w < 4; w++)
        ahb_write(3, table_address(2, SUBSCRIPTION, 4 * int'(set) + w), make_entry(0, 4'hF, 3'd6, neuron, 12'h2A0));
      axon_stall[3][2] = 1;
      for (int i = 0; i < 150; i++) begin
        send_queue[0][WEST].push_back(make_flit(3, 0, 8'h04, 4'hF, 3'd6, neuron, 4'(i)));
        send_queue[0][WEST].push_back(flit_to(2, -1, 8'h01, i));
      end
      for (int i = 0; i < 500; i++)
        send_queue[2][SOUTH].push_back(flit_to(0, 2, 8'h01, 4096 + i));
      repeat (300) @(posedge spike_clk);
      link_at = link_flits[2];
      behind_at = exit_count[2][SOUTH];
      through_at = exit_count[2][NORTH];
      repeat (100) @(posedge spike_clk);
      $display("stall: in the last 100 cycles hub 2 sent %0d flits south (queued behind), %0d north (through)",
               exit_count[2][SOUTH] - behind_at, exit_count[2][NORTH] - through_at);
      if (link_flits[2] != link_at)
        fail("hub 2 still sends to hub 3 while its core is stalled");
      if (exit_count[2][SOUTH] != behind_at)
        fail("traffic queued behind the stalled packets still moves");
      if (exit_count[2][NORTH] - through_at < 100)
        fail("through traffic in hub 2 held up by a core of hub 3");
      axon_stall[3][2] = 0;
      drain("core stall");
      $display("stall released: %0d events at hub 3 core 2, nothing lost", axon_count[3][2]);
    end

    if (problem != "")
      fail(problem);
    if (failures != 0)
      $fatal(1, "mesh pair: FAIL with %0d errors", failures);
    $display("mesh pair: PASS");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "mesh pair: watchdog expired at cycle %0d", cycle);
  end

endmodule
