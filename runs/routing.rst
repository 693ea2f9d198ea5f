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

Outlines at the utilization targets
-----------------------------------

F4 and F5 were sized from the synthesized netlist at the targets themselves
(54% and 46%), and the clock tree, hold buffers and repairs then filled the
lane to 58% and the parser to 51%. The outline is now sized below the target
by the growth measured after route, with ``make size-<level>`` at the new
``CORE_TARGET_UTIL``. The netlists are those of commit 703958b (lane 18,495
cells, parser 39,272), a little larger than those of F4 and F5. The old
outlines were not rerun on them, so the final sizes rest on the growth
measured in F6 and F7.

The first lane outline at 50% was a square core of 443 rows, and it stopped
at the placement checks::

    FAULT macro u_arbiter.g_bank\[0\].u_ram.u_macro lies outside the core
    [ERROR FLW-0941] 4 placement checks failed.

The macro placer moves a macro's origin up to the next multiple of 48 nm, so
the page RAMs, placed flush with the core's top edge, stood 42 nm above it.
The parser's beat RAMs sit on the bottom edge and only move 36 nm into the
core. The lane's core height is now set so that its top edge is a multiple
of 48 nm, which every eighth row count gives (430, 438, 446 rows), and the
parser takes the same height.

F6 and F7 were sized at 50% and 41.5% on 446 rows. Both landed low (52.8%
and 44.5%), and each missed setup in the flow on one boundary path. The lane
missed by 1.9 ps at its ``dr_done_slot[2]`` output and the parser by 0.4 ps
at ``u_dispatch.credit_return[0]``. The growth they measured, 6% in the lane
and 7% in the parser, gave 51% and 43%, and at 51% the square lane core is
438 rows, on the grid. F8 and F9 land within 0.1 point of the targets and
close timing in the flow and in sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Sized at
     - Die (um)
     - Routed util.
     - Cells
     - Setup (ps)
     - Hold (ps)
     - DRC
   * - F4
     - dmr_lane
     - 54%
     - 114.966 x 115.020
     - 58%
     - 23,236
     - +6.5 (sign-off)
     - +7.1 (sign-off)
     - 0
   * - F6
     - dmr_lane
     - 50%
     - 119.772 x 121.500
     - 52.8%
     - 23,353
     - -1.9
     - +6.3
     - 0
   * - F8
     - dmr_lane
     - 51%
     - 119.556 x 119.340
     - 54.0%
     - 23,558
     - +4.5 (sign-off)
     - +2.8 (sign-off)
     - 0
   * - F5
     - dmr_parser
     - 46%
     - 143.532 x 115.020
     - 51%
     - 45,429
     - +6.2 (sign-off)
     - +5.7 (sign-off)
     - 0
   * - F7
     - dmr_parser
     - 41.5%
     - 154.980 x 121.500
     - 44.5%
     - 46,265
     - -0.4
     - +5.3
     - 0
   * - F9
     - dmr_parser
     - 43%
     - 152.280 x 119.340
     - 45.9%
     - 46,137
     - +2.8 (sign-off)
     - +6.6 (sign-off)
     - 0

Utilization and cells are sign-off's figures (cells, taps and macros over
the core, and placed cells without fill). Slack without a note is the
flow's own report after route, and DRC is the router's count there and
sign-off's otherwise. Sign-off ran without the bench-based checks (bench,
coverage, mutants, gatesim), and without goals, faults and record::

    signoff run signoff/dmr_lane.toml --only lock,design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels --out build/signoff/lane-outline

and the same for the parser (build/signoff/parser-outline)::

    figures: synth_cells=18495 die_area_um2=14268 core_area_um2=14011 cell_area_um2=4702.6 wire_length_um=2.4112e+05 power_mw=38.46 period_ns=1 setup_slack_ns=0.004492 hold_slack_ns=0.002785 timed_endpoints=35900 exceptions=4 excepted_endpoints=8 max_delays_ns=1
    SIGNOFF PARTIAL dmr_lane (not signed off): 23 passed; not applicable: frozen, antenna, rebuilt, levels; not run: bench, coverage, mutants, gatesim, goals, faults, record
    figures: synth_cells=39272 die_area_um2=18173 core_area_um2=17881 cell_area_um2=7212 wire_length_um=4.3106e+05 power_mw=54.976 period_ns=1 setup_slack_ns=0.002846 hold_slack_ns=0.006576 timed_endpoints=38782 exceptions=4 excepted_endpoints=8 max_delays_ns=1
    SIGNOFF PARTIAL dmr_parser (not signed off): 23 passed; not applicable: frozen, antenna, rebuilt, levels; not run: bench, coverage, mutants, gatesim, goals, faults, record

Every check that ran passed at both levels, with 0 DRC markers in the rules
that are judged and static IR drop of 0.35% (lane) and 0.57% (parser).

The margins are thin. The lane keeps +4.5 ps of setup at SS and +2.8 ps of
hold at FF, the parser +2.8 ps of setup, and F6 and F7, a little wider,
missed by less than 2 ps on a boundary path. The DRC deck ran on 36 of the
lane's 144 windows and 39 of the parser's 192, and the parser's RTL
comparison rests on random cycles for 5 of its 27,608 compare points
(``u_extract.frame_count``).

The floorplan check still holds ``CORE_TARGET_UTIL`` to the targets
themselves, so it fails on the new sizing figures (lane 0.51, parser 0.43),
while the placed utilization that it measures (51.9% and 44.2%) lies within
its 3-point tolerance. The power figure rests on the bench's
workload and on the SRAMs' typical-only models, so it is an estimate. The
top has not been placed with the new outlines, which are wider and taller
than the ones its floorplan was derived from.
