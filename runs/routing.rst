Partitions from the clock tree to GDS
=====================================

Runs F1 to F5 take the lane and the parser from placement through the clock
tree, timing repair at both corners, global and detailed route, fill and the
GDS merge (``make final-<level>``), then write the routed LEF and one Liberty
view per corner, each corner in a session of its own and from the SDC without
driving cells (``make views-<level>``). Slack is from the flow's own report on
the extracted database unless a sign-off run is named.

Clock tree
----------

The first lane tree (F1) used the stock RVT buffers and hung the page RAMs'
clock pins on the nearest leaf. Each RAM clock pin loads 25 fF, so the RAMs
were clocked 80 ps after the registers, and hold repair ran into the
buffer limit (4,588 buffers). From F2 on, the tree is built without the RAMs,
with SLVT buffers and clock gates and a skew bound of 25 ps, and each RAM then
gets a buffer of its own off the register tree. The insertion delay fell from
about 310 ps to 170 ps at the slow corner, and with it the derates that come
off every port path.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Setup (ps)
     - Hold (ps)
   * - F1
     - dmr_lane
     - stock tree, RAMs on the leaves
     - -46.7
     - -29.7
   * - F2
     - dmr_lane
     - SLVT tree and gates, RAMs off the register tree, port buffers kept
     - -17.4
     - -17.4
   * - F3
     - dmr_parser
     - as F2
     - -52.1
     - -2.4
   * - F4
     - dmr_lane
     - RTL of commit 329b6f6, 170 ps port shares, port buffers restored
     - -14.1
     - +9.2
   * - F5
     - dmr_parser
     - as F4
     - +1.8
     - +7.7

F2 and F3 left nearly every miss on the boundary. In the lane the record-bus
inputs had 120 ps from pin to flop with an earliest arrival at the clock
edge, and the 5% derates on the insertion delay come off both the setup and
the hold check, so no input register could meet both (sign-off: setup
-17.8 ps, hold -17.5 ps, 410 and 308 endpoints). The parser missed on its
``csr_idle_limit`` inputs and ``rec_data`` outputs (-37.8 ps). The
specification now gives each partition 170 ps and the record bus its real
earliest arrival (Boundary timing), and F4 and F5 meet in sign-off.

Sign-off
--------

``signoff run signoff/dmr_lane.toml --record`` on F4 (build/signoff/lane-full)
and the same for the parser on F5 (build/signoff/parser-full)::

    dmr_lane    setup_slack_ns=0.006525 hold_slack_ns=0.007062
    SIGNOFF FAIL dmr_lane (not signed off): 26 passed; failed: mutants
    dmr_parser  setup_slack_ns=0.006172 hold_slack_ns=0.005662
    SIGNOFF FAIL dmr_parser (not signed off): 26 passed; failed: mutants

Structure, crossings, equivalence, electrical, clocks, routing, DRC, LVS,
power and IR pass at both levels. The mutant checks draw 30 mutants in each
partition's own modules; their results stand in ``signoff/pending``. The
flow reads the lane's ``dr_rzero`` output 20 ps worse than sign-off, because
the router derates the output reference pin's clock early at setup and
sign-off late; on inputs the two agree within 1 ps.

Other figures of F4 and F5:

.. list-table::
   :header-rows: 1

   * - Figure
     - dmr_lane (F4)
     - dmr_parser (F5)
   * - Core cells after route
     - 23,236
     - 45,429
   * - Utilization (cells, taps, macros)
     - 58%
     - 51%
   * - Detailed-route violations
     - 0
     - 0
   * - ``scan_en`` tree
     - 478 buffers, 8,087 pins, fanout 55 at most, slew 161 ps
     - 548 buffers, 8,784 pins, fanout 32 at most, slew 135 ps
   * - Clock insertion delay, slow / fast (ps)
     - 169.7 / 109.0
     - 169.6 / 110.1

Not done here: fill beyond filler cells (the platform has no metal fill
rules), antenna repair beyond the stock step (the kit has no antenna rules),
and the top, which is not yet routed with these views. Both partitions sit
above their utilization targets (lane 54%, parser 46%).
