  localparam logic [7:0] OWN_SET = 8'hC3;
  localparam logic [2:0] OWN_CORE = 3'd3;
  localparam int OWN_SPIKES = 24;
  localparam logic [3:0] FIRST_POSITION = 4'h0;
  localparam logic [3:0] SECOND_POSITION = 4'hF;

  // ways of the own set in each slice: wildcard entries storing a random cluster (W), the first
  // position (0) or the second (F), exact entries of the first (A) and the second position (B),
  // and entries of another core (O)
  string own_layouts[8] = '{"W0FW", "0ABO", "AFOB", "OBWA", "O0OF", "BOAF", "AB0O", "OFBA"};
  logic [31:0] own_ways[8][4];

  task automatic write_own_set();
    logic [16:0] addrs[$];
    logic [31:0] values[$];
    tag_t t;
    t.core = OWN_CORE;
    t.neuron = neuron_in_set(OWN_SET, OWN_CORE);
    for (int c = 0; c < 8; c++)
      for (int way = 0; way < 4; way++) begin
        tag_t other;
        tag_t exact = t;
        tag_t wild = t;
        other.core = OWN_CORE ^ 3'(1 + $urandom_range(6));
        other.neuron = neuron_in_set(OWN_SET, other.core);
        other.cluster = 4'($urandom);
        case (own_layouts[c][way])
          "W", "0", "F": begin
            wild.cluster = own_layouts[c][way] == "0" ? FIRST_POSITION
                           : own_layouts[c][way] == "F" ? SECOND_POSITION : 4'($urandom);
            own_ways[c][way] = tag_entry(1, 1, wild, 12'h100 * 12'(c) + 12'h40 * 12'(way));
          end
          "A": begin
            exact.cluster = FIRST_POSITION;
            own_ways[c][way] = tag_entry(1, 0, exact, 12'h800 + 12'h20 * 12'(c));
          end
          "B": begin
            exact.cluster = SECOND_POSITION;
            own_ways[c][way] = tag_entry(1, 0, exact, 12'h810 + 12'h20 * 12'(c));
          end
          default: own_ways[c][way] = tag_entry($urandom_range(1), $urandom_range(1), other, 12'($urandom));
        endcase
        addrs.push_back(table_address(c, SUBSCRIPTION, 4 * int'(OWN_SET) + way));
        values.push_back(own_ways[c][way]);
      end
    // one packet for every slice of the own cluster from each spike of the neuron
    for (int d = 0; d < 4; d++) begin
      addrs.push_back(table_address(OWN_CORE, EGRESS, 4 * int'(t.neuron) + d));
      values.push_back(make_descriptor(d == 0, 0, 0, 8'hFF, 17'($urandom)));
    end
    table_write_list(addrs, values);
    foreach (addrs[i])
      table_check(addrs[i]);
  endtask

  // the test's reading against the model's, for a packet of the tag from one cluster
  function automatic void own_expect(logic [3:0] cluster, int count, ref int expected[8]);
    tag_t t;
    t.cluster = cluster;
    t.core = OWN_CORE;
    t.neuron = neuron_in_set(OWN_SET, OWN_CORE);
    for (int c = 0; c < 8; c++) begin
      logic [11:0] index;
      logic [11:0] predicted;
      flit_t f = make_flit(0, 0, 8'hFF, t.cluster, t.core, t.neuron, 4'd0);
      bit hit = set_hits(own_ways[c], t, index);
      bit predicted_hit = model.filter(c, f, 0, predicted);
      if (predicted_hit != hit || (hit && predicted !== index))
        fail($sformatf("model gives %s %03h in slice %0d for cluster %0d at %0d, the test expects %s %03h",
                       predicted_hit ? "hit" : "miss", predicted, c, cluster, cluster_id,
                       hit ? "hit" : "miss", index));
      expected[c] += count * int'(hit);
    end
  endfunction

  // the own cores' events are kept under the north input, so the mesh flits come in from the others
  function automatic int own_side(int k);
    int sides[$];
    for (int s = EAST; s <= WEST; s++)
      if (has_neighbour(s, cluster_id))
        sides.push_back(s);
    return sides[k % sides.size()];
  endfunction

  // spikes of the own core, the tag from every other cluster twice and through traffic, all
  // offered at once; then the tag from the own cluster through the mesh
  task automatic own_traffic(string what);
    int expected[8];
    int taken_before[8];
    tag_t from;
    from.core = OWN_CORE;
    from.neuron = neuron_in_set(OWN_SET, OWN_CORE);
    for (int c = 0; c < 8; c++) begin
      expected[c] = 0;
      taken_before[c] = axon_count[c];
    end
    for (int i = 0; i < OWN_SPIKES; i++) begin
      spike_t next;
      next.neuron = from.neuron;
      next.timestep = 4'(i);
      spike_queue[OWN_CORE].push_back(next);
    end
    own_expect(cluster_id, OWN_SPIKES, expected);
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 16; k++) begin
        int side = own_side(k);
        int port;
        if (4'(k) == cluster_id)
          continue;
        from.cluster = 4'(k);
        own_expect(from.cluster, 1, expected);
        offer(side, eject_flit(from, 8'hFF));
        port = random_port(side, 1);
        if (port >= 0)
          offer(side, mesh_flit(side, port));
      end
    wait_idle({what, ", in traffic"});
    from.cluster = cluster_id;
    for (int k = 0; k < 4; k++) begin
      own_expect(from.cluster, 1, expected);
      offer(own_side(k), eject_flit(from, 8'hFF));
    end
    wait_idle({what, ", own cluster from the mesh"});
    for (int c = 0; c < 8; c++) begin
      if (axon_count[c] - taken_before[c] != expected[c])
        fail($sformatf("%s: core %0d took %0d axon events, the test expects %0d", what, c, axon_count[c] - taken_before[c],
                       expected[c]));
      $display("own cluster %0d, %s: core %0d took %0d axon events, revision %s", cluster_id, what, c,
               axon_count[c] - taken_before[c], model.revision.name());
    end
  endtask

  // the hub moves under a spike reset, its cluster id changing in the cycle before the pin rises
  task automatic own_move(logic [3:0] position);
    spike_pin_low();
    repeat (20) @(posedge spike_clk);
    #0.2;
    cluster_id = position;
    model.cluster_id = position;
    spike_pin_high();
  endtask

  // at B1 the wildcard test's flit of the own cluster misses in every slice, and the stalls test
  // writes its entry for core 0 as an exact one; the other runs deliver the same events as at B0
  task automatic test_own_cluster();
    if (!checks_on) begin
      cluster_id = FIRST_POSITION;
      model.cluster_id = cluster_id;
      initial_reset();
    end else begin
      own_move(FIRST_POSITION);
      wait_link_credits("own cluster");
    end
    write_own_set();
    own_cluster_spikes = 1;
    own_traffic("first position");

    // traffic offered in the first cycle after the reset
    own_move(SECOND_POSITION);
    own_traffic("after a move");
    own_cluster_spikes = 0;
    check_credits("own cluster");
    check_counters("own cluster");
  endtask
