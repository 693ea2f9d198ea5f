Synthesis: first cell counts and clock gating
=============================================

Runs S1 and S2, synthesis of each level alone at SS with RVT, LVT and SLVT
cells, every register kept by name and polarity. S1 is from the RTL of
2026-12-22 22:39 (parser still in progress), S2 from commit bab9d20 with the
same RTL.

S1 mapped every register enable to a multiplexer. The lane came to 28,966
cells, of which 7,943 flops, mostly the 4,096 bits of the record queue with
their enable multiplexers. The parser came to 45,572 cells against 20,000
planned, and missed the clock by 177 ps on paths that start at the
``csr_idle_limit`` pins and pass about ten levels before a flop.

For S2 the synthesis script infers ICG clock gates from the enables. Their
test-enable pins come out tied low, so the layout flow joins them to
``scan_mode`` after the floorplan and removes the freed tie cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells S1
     - Cells S2
     - Clock gates S2
     - Planned
   * - dmr_lane
     - 28,966
     - 18,157
     - 1,182
     - 23,000
   * - dmr_parser
     - 45,572
     - 37,815
     - 912
     - 20,000
   * - cribyn_dmr (own cells)
     - 20,994
     - 19,552
     - 241
     - 10,000

Some lines of the S2 estimate::

    dmr_lane   Path from u_drain.head_delta4[4] to u_drain.beat_hold[62]: ... slack 0.061
    dmr_parser Path from csr_idle_limit[8] to u_slots.state[6][0]: ... slack -166.903
    cribyn_dmr Path from u_drain.remaining[10] to u_drain.remaining[46]: ... slack 1.067

The top is twice its planned size because of the per-lane response buffers,
four lines of 512 bits for each lane (8,192 flops), which four credits a lane
need. The parser is nearly twice its plan. NUM_SLOTS stays at 8: the slot
table and the sequence tables are a small part of either level, so 6 slots
would not bring them near plan. The SLVT share is 0.8% (top) to 4.5%
(parser), against the limit of 35%. The planned sizes in the specification
are corrected from these counts.

Run S3: after the timing fixes
------------------------------

S3 synthesizes commit 329b6f6. The parser's match and the top's drain,
egress and counter changes add registers, and the top gains a skid register
(632 flops) beside its egress outputs and an input register (258 flops) for
each lane's drain response.

.. list-table::
   :header-rows: 1

   * - Level
     - S2 cells
     - S3 cells
     - S3 registers
     - Size limit
   * - dmr_lane
     - 18,157
     - 18,343
     - 8,089
     - 69,000
   * - dmr_parser
     - 37,815
     - 39,741
     - 8,786
     - 60,000
   * - cribyn_dmr (own cells)
     - 19,552
     - 26,862
     - 13,136
     - 30,000

The synthesis estimate buffers no net, so its worst slack swings with one
high-fanout net (the lane's -913.6 ps is an INVx1 driving 129 loads) and is
not used to judge the RTL. The placed figures are in the partition and top
records.
