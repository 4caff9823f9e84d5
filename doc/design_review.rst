Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a concrete failing case. A second round worked further cases through the
plan (S1 to S4). Rows B1a to B1e are the failing cases of stepping B1
(Interface, section Stepping B1). The column "covered by" names the bench run
or own test that shows the fix. Bench runs are named by their plusargs
(``test=resets`` is the run ``+test=resets``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core holds its axon port off. Ejection flits fill both VCs of a mesh
       input, and through traffic on that input stops.
     - high
     - The VC of a flit is fixed by its class at every hop. VC1 carries only
       flits that leave through the next router's local port, so a stalled
       core fills only VC1. S2 limits the claim.
     - hub ``test=stalls``
   * - R2
     - Separate VC and switch allocation cycles, or four credits against a
       seven-cycle credit loop, cap one VC at half rate. The local ports have
       one channel each.
     - high
     - Allocation in one cycle with the credit taken at the grant, 8 flits per
       VC against a 7-cycle loop, and local ports at one flit a cycle each
       way.
     - hub ``test=workload`` (``mesh_rate`` on one VC), hub ``test=local``
   * - R3
     - A slice drops bad-parity flits without returning their credits, and
       after as many errors as its queue is deep the cluster's ejection hangs.
     - high
     - The down tree checks parity and drops and counts bad flits and flits
       with an empty mask. A slice drops nothing and returns one credit for
       every flit it takes.
     - hub ``test=errors``, slice ``test=drops``
   * - R4
     - Rates counted over 1,000 cycles from the first offer reach only 0.995.
     - medium
     - Each rate window opens at the first output.
     - slice and hub ``test=workload``
   * - R5
     - Core ports registered on both sides of the boundary deliver
       ``axon_ready`` two cycles late and overwrite axon events.
     - medium
     - Core ports pass through the top with buffers only. The slice registers
       them and follows valid/ready at its own boundary.
     - slice and hub ``test=stalls``
   * - R6
     - A spike reset of one hub in mid-traffic loses credits, restarts its
       counters full and overruns its neighbours. A flit in the first cycle
       after reset is lost in the synchronizer.
     - high
     - Credit counters reset to zero and each receiver hands out its credits
       after its own reset. Flits in flight at a reset are lost.
     - hub ``test=resets``
   * - R7
     - A transfer in the first cycle after the fabric reset is lost while the
       slave's own synchronizer still holds it in reset.
     - high
     - ``ahb_hresetn`` is HRESETn, synchronous to ``fabric_clk``, and the
       slave uses it directly.
     - hub ``test=resets``
   * - R8
     - A fabric reset in mid-handshake clears the bridge's address and data
       while the spike side samples them. An access during a spike reset waits
       for ever.
     - medium
     - The bridge's address and data registers have no reset and change only
       while the handshake is idle. Accesses during a spike reset get ERROR.
     - hub ``test=resets``
   * - R9
     - A flit that would leave the mesh or turn back blocks a VC for good.
     - medium
     - The router knows its position from the cluster id, and drops and
       counts such flits.
     - hub ``test=errors``
   * - R10
     - The planned units add up to far fewer cells than 185,000, and
       ``EGRESS_DEPTH`` cannot make up the difference.
     - medium
     - The first synthesis counts each unit, ``EGRESS_DEPTH`` is set within
       its range, and the planned size is corrected rather than padded.
     - first synthesis run record
   * - R11
     - The kit's SRAM model ORs each write into the stored word, so a
       read-merge-write can never clear a bit.
     - high
     - The project's own SRAM model with a plain write is the macro's model in
       every simulation.
     - slice ``test=tables``
   * - S1
     - Hubs leave reset some cycles apart. A receiver that hands out its
       credits before its sender leaves reset loses them, and the link runs
       at part rate or hangs.
     - high
     - A receiver waits 32 cycles after its own reset before handing out
       credits. The reset assertions and releases of neighbours may each
       differ by at most 16 cycles, and the shared reset lasts at least 17
       cycles.
     - own test ``mesh_pair`` (both orders, and a 17-cycle shared reset into
       hubs 16 cycles apart), Murphi credit model
   * - S2
     - A VC0 flit one hop before a stalled cluster waits for a VC1 credit at
       the head of its VC and blocks VC0 traffic behind it. If cores also
       wait for their spike port before taking axon events, the mesh can
       deadlock.
     - high
     - The interface no longer promises that a stalled core never blocks
       through traffic. It states the real behaviour and requires that a core
       keeps taking axon events while its spike port is held off.
     - own test ``mesh_pair`` (row with a stalled core), hub ``test=stalls``
       (a packet for a stalled core holds up its row's egress), Murphi credit
       model
   * - S3
     - After a fabric reset in mid-access, the old access's acknowledge
       completes a new access, which is then never performed.
     - high
     - The spike side raises ``busy`` as soon as it takes a request. After a
       fabric reset the fabric side raises no request until it has seen the
       spike side idle on 8 consecutive cycles.
     - hub ``test=resets``
   * - S4
     - A spike reset clears a cluster id held in a register, so the hub
       routes and tags packets as cluster 0 until software restores it.
     - medium
     - The cluster id is a static input of ``spike_hub``, tied at chip level.
     - hub ``test=resets``
   * - B1a
     - A packet of the own cluster hits a wildcard entry in a lower way than
       its exact entry, and is delivered at the wildcard's axon base plus its
       cluster instead of the exact entry's base.
     - high
     - A wildcard entry takes no part in the lookup of a packet whose source
       cluster equals ``cluster_id``, so the exact entry of the own cluster
       wins in whichever way it is.
     - slice ``test=wildcard`` (its B1 part, all 12 ordered pairs of a
       wildcard and an exact way), hub ``test=local +then=wildcard`` (slices
       1 to 3 and 5 to 7)
   * - B1b
     - A wildcard entry whose stored cluster field equals the own cluster is
       read as an entry of that cluster, and hits the own cluster's packets.
     - high
     - The stored field takes no part in a wildcard compare. The packet's
       source cluster is compared with ``cluster_id`` alone, and the
       entry misses.
     - slice ``test=wildcard`` (a wildcard storing the own cluster alone, in a
       set of wildcards and in every other pair), hub ``test=local
       +then=wildcard`` (slices 0, 1, 4 and 6 at cluster 0, slices 0, 2, 4,
       5 and 7 at cluster 15), ``bench-b1-fault`` (a filter that reads the
       stored field)
   * - B1c
     - A set that holds wildcard entries alone delivers an event for a packet
       of the own cluster.
     - high
     - With no exact entry of the own cluster in the set, the packet misses.
     - slice ``test=wildcard`` (a set of four wildcards), hub ``test=local
       +then=wildcard`` (slices 0 and 4, spikes of the own cores and flits of
       the own cluster from the mesh)
   * - B1d
     - After a hub is moved under a reset, its first packets are compared
       with the cluster id from before the reset.
     - medium
     - ``cluster_id`` is static: it does not change while the hub runs nor in
       the first cycle after a reset ends. The own-cluster flag is formed
       from it for every lookup, so the first lookup after a reset sees the
       id that the reset ended with.
     - slice ``test=wildcard`` (the id changed in the last cycle of resets of
       12 cycles and one cycle, lookups offered in the first cycle after),
       hub ``test=local +then=wildcard`` (moved from cluster 0 to 15, traffic
       offered in the first cycle after the reset)
   * - B1e
     - One bit of the cluster compare is lost or stuck, so a remote cluster
       that differs from the own one in that bit is taken as the own one.
     - medium
     - All four bits of the packet's source cluster are compared with all
       four bits of ``cluster_id``.
     - slice ``test=wildcard`` (clusters 0 and 15 with sources 0 to 15), hub
       ``test=local +then=wildcard`` (clusters 0 and 15), ``bench-b1-fault``
       (each bit of ``cluster_id`` stuck at 0 and at 1)
