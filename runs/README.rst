Runs
====

One row for each run that decided something. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) at 1.0 GHz, from estimated wires with ideal clocks
at placement, with scan flops, clock gates, the 5% derate and the 30 ps
uncertainty in. Hold is before hold repair. Overflow is global-route
overflow over the router's derated capacity. No run has reached detailed
routing, so no DRC count exists yet. Figures that rest on the SRAMs'
typical-only models are estimates. The records beside this file give cause
and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - all
     - synthesis, no clock gating
     - met (lane, top); -177 (parser)
     -
     -
     -
     -
     - lane 28,966, parser 45,572, top 20,994 cells
     - synthesis
   * - S2
     - all
     - synthesis, inferred clock gates
     - met (lane, top); -167 (parser)
     -
     -
     -
     -
     - lane 18,157, parser 37,815, top 19,552 cells
     - synthesis
   * - P1
     - dmr_lane
     - detailed placement
     - -23.8
     - -23.8
     - -2.3
     - 46 tracks
     - not run
     - 114.97 x 115.02 um, 55.4%
     - partitions
   * - P2
     - dmr_parser
     - detailed placement, 112.3 x 157.4 um
     - -275
     - -31,819
     - -10.6
     - 0
     - not run
     - 45.1%
     - partitions
   * - P3
     - dmr_lane
     - detailed placement, pins spread
     - -34.3
     - -163
     - -0.45
     - not run
     - not run
     - 19,912 placed cells, 55.1%
     - partitions
   * - P4
     - dmr_parser
     - detailed placement, lane height
     - -201.4
     - -27,814
     - -6.5
     - not run
     - not run
     - 143.53 x 115.02 um, 41,062 placed cells, 47.5%
     - partitions
   * - P5
     - dmr_parser
     - detailed placement, control inputs registered
     - -134.3
     - -26,254
     - -9.7
     - not run
     - not run
     - 7,718 um2 of cells, 48%
     - partitions
   * - T1
     - cribyn_dmr A0
     - global route, provisional abstracts
     - -94.8
     - -9,600
     -
     - 3,350
     - not run
     - 380.1 x 228.2 um
     - top_route
   * - T2
     - cribyn_dmr A0
     - global route, real abstracts
     -
     -
     -
     - 103,714, failed
     - not run
     - 405.9 x 292.7 um
     - top_route
   * - T3
     - cribyn_dmr A0
     - global route, pins spread, drains kept on M6
     - -231.8
     - -28,938
     - 0.0
     - 2,914, none over raw tracks
     - not run
     - 409.9 x 250.3 um, 27,466 top cells
     - top_route
   * - T4
     - cribyn_dmr B0
     - placement
     - -212.1
     - -10,081
     - 0.0
     - not run
     - not run
     - 409.9 x 250.3 um, 26,545 top cells
     - top_route

The testbench runs on the RTL as of commit e7e1876 pass all ten runs at every
level; the sign-off bench figures are 968 lines per 1,000 cycles and 14 edges
from ingress to the page-buffer write. The throughput loss is the record
bus: each frame that opens a page also sends a CLEAR and, at hand-over, a
FENCE, so 64-line frames to new pages reach about 64 records in 66 cycles. CI from a clean clone of commit 0c0abb5 took about 16 minutes, mutants 8 of
them.
