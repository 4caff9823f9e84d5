  localparam int OWN_TAGS = 16;

  logic [2:0] own_tag_cores[$];
  logic [7:0] own_tag_neurons[$];

  function automatic logic [31:0] other_core_entry(input int set, input logic [2:0] core);
    logic [2:0] other;
    other = core ^ 3'(1 + rng.below(7));
    return tag_entry(rng.chance(70), rng.chance(50), rng.next(), other, neuron_in_set(set, other), rng.next());
  endfunction

  // kinds of set, one tag each:
  //   0        wildcard entries alone, one of them storing the own cluster
  //   1 to 12  a wildcard and an exact entry of the own cluster in every ordered pair of ways, the
  //            wildcard storing the own cluster in every other pair
  //   13       a wildcard storing the own cluster beside entries of other cores
  //   14       an exact entry of another cluster below a wildcard
  //   15       an exact entry of the own cluster that is not valid, below a wildcard
  task automatic write_own_tags(input logic [3:0] own);
    tag_ways.delete();
    own_tag_cores.delete();
    own_tag_neurons.delete();
    for (int tag = 0; tag < OWN_TAGS; tag++) begin
      int set;
      int low;
      int high;
      logic [2:0] core;
      logic [7:0] neuron;
      logic [31:0] ways[4];
      do
        set = rng.below(256);
      while (listed(sets, set));
      core = rng.next();
      neuron = neuron_in_set(set, core);
      foreach (ways[way])
        ways[way] = other_core_entry(set, core);
      low = rng.below(3);
      high = low + 1 + rng.below(3 - low);
      if (tag == 0) begin
        foreach (ways[way])
          ways[way] = tag_entry(1, 1, rng.next(), core, neuron, rng.below(4081));
        ways[rng.below(4)][29:26] = own;
      end else if (tag <= 12) begin
        int wild;
        int exact;
        wild = (tag - 1) / 3;
        exact = (wild + 1 + (tag - 1) % 3) % 4;
        ways[wild] = tag_entry(1, 1, tag % 2 ? own : other_cluster(own), core, neuron, rng.below(4081));
        ways[exact] = tag_entry(1, 0, own, core, neuron, rng.next());
      end else if (tag == 13) begin
        ways[rng.below(4)] = tag_entry(1, 1, own, core, neuron, rng.below(4081));
      end else begin
        ways[low] = tag_entry(tag == 14, 0, tag == 14 ? other_cluster(own) : own, core, neuron, rng.next());
        ways[high] = tag_entry(1, 1, rng.next(), core, neuron, rng.below(4081));
      end
      foreach (ways[way]) begin
        tag_ways.push_back(ways[way]);
        write_word(1, 4 * set + way, ways[way]);
      end
      sets.push_back(set);
      own_tag_cores.push_back(core);
      own_tag_neurons.push_back(neuron);
    end
  endtask

  // every tag from all 16 source clusters in random order, back to back, with flits for other
  // slices between them
  task automatic own_lookups();
    int order[$];
    for (int i = 0; i < 16 * OWN_TAGS; i++)
      order.push_back(i);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = rng.below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      int tag;
      logic [3:0] cluster;
      logic [11:0] index;
      bit hit;
      tag = order[i] / 16;
      cluster = order[i] % 16;
      hit = set_hits(tag, cluster, own_tag_cores[tag], own_tag_neurons[tag], index);
      offer_lookup(cluster, own_tag_cores[tag], own_tag_neurons[tag], hit, index);
      if (rng.chance(20))
        u_down.send(alien_flit());
    end
  endtask

  // the cluster id changes in the last cycle of a reset, and the flits wait at its end
  task automatic reset_to_cluster(input logic [3:0] own, input int length);
    spike_rst_n = 0;
    step(length - 1);
    cluster_id = own;
    model.cluster_id = own;
    step();
    spike_rst_n = 1;
  endtask

  // at B1, flits of the own cluster skip wildcard entries, which changes the events of the B0 runs
  // wildcard (with its wrap phase), wildcard_tables, tables, reset, drops, retention and random
  // seeds 2 and 3; the other runs deliver the same events as at B0
  task automatic run_own_cluster();
    logic [3:0] owns[2];
    logic [3:0] next_owns[2];
    int lengths[2];
    owns = '{4'd0, 4'd15};
    next_owns = '{4'd15, 4'(1 + rng.below(14))};
    lengths = '{12, 1};
    foreach (owns[round]) begin
      int events_before;
      start(rng.below(8), owns[round]);
      load_tables(8, 60, 0, 0);
      write_own_tags(owns[round]);

      // lookups beside spikes and axon stalls
      events_before = events;
      hits_expected = 0;
      u_axon.ready_percent = 70;
      u_spike.gap_percent = 20;
      repeat (150)
        offer_spike();
      own_lookups();
      wait_lookups();
      check_hits($sformatf("own cluster %0d in traffic", owns[round]), events_before);
      drain("own cluster in traffic");

      // the same tables under the next cluster id, from the first cycle after a reset
      reset_to_cluster(next_owns[round], lengths[round]);
      events_before = events;
      hits_expected = 0;
      own_lookups();
      wait_lookups();
      check_hits($sformatf("own cluster %0d after a reset of %0d cycles", next_owns[round], lengths[round]),
                 events_before);
      drain("own cluster after a reset");
    end
    read_back();
  endtask
