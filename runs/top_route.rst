Top level: global route on the L outline
========================================

Runs T1 to T4. The top is placed with the partitions as hardened blocks from
their placement-stage abstracts, on the L outline with the notch blocked on
every layer for the link-layer block.

T1 used provisional abstracts at the planned sizes and reached global route
with 3,350 tracks over the derated capacity. The egress column had to grow
from the planned 12 to 16 um to 29 um, since the response buffers, drain
controller and egress registers are about 3,000 um2 of cells.

T2, with the real abstracts, failed::

    3,430 nets must cross from the notch corner to the parser's left edge,
    against 2,332 tracks; worst gcell 815%.

Three causes were found from the congestion map, the layout picture and the
router's net counts:

- The pin placer had packed each bus into a small part of its edge (the
  parser's 259 ingress pins into 14 um, the record pins into 50 um), and the
  top's pins did not face them. Pins are now spread evenly on their tracks in
  the same order on every level.
- L2's and L3's drain nets run about 260 um over the lanes on M6, where there
  are no rows, so every repair buffer on them landed in the trunk. They are
  now kept from repair and stay on M6.
- Soft blockages on the trunk and the B0 strip pushed about 700 record-bus
  and 256 ingress repeaters into the AHB column, whose wires then ran back
  along the trunk. The blockages are gone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Derated overflow
     - Worst gcell
   * - T2
     - real abstracts
     - 103,714 (failed)
     - 815%
   * - R1
     - parser at the lane's height
     - 67,310 (failed)
     - 1,607%
   * - R2
     - pins spread in matching order
     - 55,181 (failed)
     - 941%
   * - R3
     - drain nets kept on M6
     - 14,200 (failed)
     - 148%
   * - T3
     - no blockages in trunk and strip
     - 2,914, none over the raw tracks
     - 134%

From the T3 log::

    [INFO GRT-9010] 2453 gcell edges exceed the adjusted capacity by 2914 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (145.9, 131.1) (148.2, 133.4) um: 134% of what detailed routing can fill; 2.2% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 985733 um

The record bus from the parser pin to the farthest lane pin is 280.8 ps at
placement (slow corner, estimated wires) against its 550 ps budget; 264.9 ps
in B0. The top's worst setup paths at placement are ``scan_in[4]`` to L0 in
function mode, where the flow leaves scan free (-231.8 ps), and the
``eg_data`` outputs (-218 ps): top-level logic and egress placement, not the
floorplan.

B0 (T4) places with the ingress edge moved from x = 55.2 to 96.2 um; the pin
comparison passes 15 of 15 checks (ingress order kept, 789 other pins and the
five partitions at their A0 places, view hashes equal).

Open: zero overflow (DR-9's test) is not reached; the congestion picture is
the placer's RUDY estimate, not the router's own map; the notch came out at
about 55 x 119 um instead of 118 x 108, since it is what the real partition
sizes leave; clock tree, routing and sign-off have not run at the top.

Runs T5 to T9: scan, the RTL fixes and a repaired placement
-----------------------------------------------------------

T5 to T9 place the top of commits 89f924f to 329b6f6: the drain, egress,
response and counter changes, scan at the top (chains 28 and 29 on ``clk``
with about 5,930 flops each, 30 and 31 on ``hclk`` with about 50), the scan
ports timed in shift only, and the egress registers placed at their pins in
the middle 100 um of the right edge. T5 to T7 used the placement-stage
abstracts of P3 and P5, T8 and T9 those of P6 and P7.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS / TNS (ps)
     - Global route
   * - T5
     - A0, the far drains buffered, the response input stage in the trunk
     - -262.7 / -18,568
     - not run
   * - T6
     - T5 and the stock timing repair after placement
     - +34.7 / 0
     - failed: 3,814 nets against 2,272 tracks beside the parser
   * - T7
     - B0 as T6
     - 0.0 / 0
     - not run
   * - T8
     - A0, the far drains kept unbuffered on M6 again, new abstracts
     - +77.4 / 0
     - failed: 3,065 nets against 2,283 tracks beside the parser
   * - T9
     - B0 as T8
     - +61.9 / 0
     - not run

Before the repair, the long top-level wires are buffered for slew alone, and
paths such as the response input stage to its buffers read up to -600 ps;
the repair, 9 s of the stock flow, takes every endpoint to positive slack,
with the egress data registers worst (+77.4 ps in T8). The record bus reads
451.9 ps of slack from parser pin to lane pin.

Global route no longer completes. The estimated congestion map
(``pictures/cribyn_dmr_a0_congestion.png``) shows the trunk saturated over
its whole length and a hot spot where it meets the egress column. Counting
the placed cells by region in the first variant below gave 2,031 response-buffer
cells, 489 egress cells and 376 drain cells in the trunk, and 1,093 drain
cells in the B0 strip, which B0 cedes. The column holds about 12,000 cells
since the top gained its scan flops (a quarter larger than plain flops), the
skid register (632 flops) and the response input stage (1,032 flops), and the
placer spills them into the trunk rather than use the column's full height.

Six variants were tried and not adopted, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Variant
     - Global route
   * - egress pins over the full height, response input stage beside its
       buffers
     - failed: 2,697 nets against 2,290 tracks
   * - and an egress column sized at 35% (54 um), placement density 0.65
     - failed: 3,478 against 2,084
   * - and the drain controller held to the egress column by a region
     - failed: 3,484 against 1,903; placement WNS -51.1 ps
   * - T8 without the top's scan flops and chains
     - failed: 2,648 against 2,294
   * - T8 with the platform's wire estimate and no repair after placement
     - failed: 3,080 against 2,233
   * - T8 without the response input stage (an RTL copy, not committed)
     - failed: 2,381 against 1,864

Neither the top's scan flops, the wire estimate, the repair after placement
nor the response input stage is the cause (the last three variants). The cut
that fails is the parser's half of the lower leg with the trunk above it,
where the parser's abstract closes M2 to M6 and only the trunk's tracks
remain. The failed route's guides put 1,018 nets across the parser's
midline there, 779 of them driven by the placer's and resizer's repair
buffers; which buses those belong to was not traced. T3 routed the
same floorplan with about 27,500 top cells; the top now places about 43,000,
so the next step is to compare T3's and T8's buffering of the record bus and
the partitions' pin positions, and to hold the record-bus repeaters to the
trunk's M6 by layer assignment as the drains of L2 and L3 are.

Runs T10 to T12: a wider trunk, the clock tree and detailed route
------------------------------------------------------------------

Counting the placed cells by region in T8 showed where the top's logic went:
about 12,600 cells in the 14 um trunk (2,300 um2, 46% of its rows), 9,300 of
them buffers that the timing-driven placer had inserted and kept while the
cells were still heaped (``rebuffer`` cells, +15% of area in its log), and
most of the rest response-buffer flops pulled toward the far lanes' drain
pins. The short wires of that logic filled the trunk's M2 and M4 beside the
record bus. The variants below were judged at global route; all but the
last two used the placement-stage abstracts and the stock clock tree.

.. list-table::
   :header-rows: 1

   * - Variant
     - Global route
   * - 12 um trunk, the placer's early buffers not kept
     - failed: 3,175 nets against 2,229 tracks
   * - the egress logic fenced into the egress column (an inclusive region),
       with and without the early buffers
     - failed: 9,903 to 24,612 nets at the trunk's right end; the fenced
       logic's neighbours stayed in the trunk
   * - 20 um trunk
     - passed: 22,069 tracks over the derated capacity, 1 gcell edge short
   * - 24 um trunk
     - passed: 11,529 over, 140 edges short
   * - 24 um trunk, the early buffers not kept
     - passed: 12,314 over
   * - and a placement density of 0.5
     - failed: 24,825 over; longer wires
   * - 30 um trunk, the early buffers not kept
     - passed: 23,463 over
   * - 24 um trunk on the routed partitions' views
     - failed: 15,412 over, 7 edges short at the parser's corner
   * - and global placement held to 30% in the trunk
     - passed: 10,612 over, 78 edges short
   * - and global placement held to 40% in the trunk (T10)
     - passed: 6,414 over, no edge short

The adopted floorplan has a 24 um trunk, and global placement keeps the
trunk's rows to 40% density by a partial blockage that is removed before
legalization (the taps under it would fail the legalizer's checks). The
egress column then holds the response buffers: in T10 the trunk held 22,000
cells over half its rows without the limit, and the column stood a quarter
full. The trunk is twice the 12 um that the plan gives; the plan counted
5,000 top cells, and the top has about 27,000 after synthesis.

The stock clock tree at the top had 1.3 to 1.5 ns of latency and 3.2 ns of
slew at its registers. With the partitions' settings (SLVT buffers and
gates, the M5 wire estimate, a 25 ps skew bound) and the partitions' clock
pins left on the tree, it has 187 to 392 ps in T10: the tree builder reads
each partition's insertion delay from its routed view (about 150 to 200 ps
at the slow corner) and clocks the pin that much earlier. Timing is then
repaired at both corners (T10: 4,182 hold buffers).

Detailed routing of T10 left 694 faults, all on M4: a short and an
end-of-line fault at each of the 259 ingress pins, which abutted the notch's
metal obstruction, and end-of-line faults between the egress wires and the
M4 pads of the last M7 strap's stack, 2 um inside the right edge. With the
notch's metal 0.2 um short of its inner edge and no M7 strap within 4 um of
the egress pins, T11 routes with no fault. T12 is T11 on the partitions
resized to their utilization targets (runs F8 and F9).

T11's picture after detailed routing (since replaced by T18's) showed the
top's cells in the trunk, the egress column and a cluster left of the
parser (ingress buffers and part of the response logic).

The first sign-off of the routed top ran on T11 (partitions of F4 and F5),
without bench, coverage, mutants, drc and lvs::

    signoff run signoff/cribyn_dmr.toml --only lock,design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,gatesim -j 4 --out build/signoff/top-t11
    fail setup/func/SS: -0.03849 ns (at least 0), u_egress.skid_valid$_SDFF_PP0_/QN to u_egress.eg_page[6]$_DFF_P_/D; 12 of 29075 endpoints miss
    fail hold/func/FF: -0.005636 ns (at least 0), g_response[0].u_response.rdata[15]$_SDFF_PP0_/QN to g_response[0].u_response.g_entry[3].line_low[15]$_DFF_P_/SI; 43 of 29100 endpoints miss
    fail slew/func/SS: 170 pins over; worst u_egress.g_gate[3].u_skid_gate.u_icg/SE 0.853 ns (at most 0.32)
    fail slew/func/TT: 69.253 ps (at most 60), g_response[0].u_response.g_entry[3].line_low[35]$_DFF_P_/CLK; 2 of 13136 pins over
    fail drop/VDD: 1.7367 % (at most 1.5), 12.2 mV at u_parser (177.75, 57.357)
    SIGNOFF FAIL cribyn_dmr (not signed off): 14 passed; failed: equiv, rtl, structure, crossings, ir, slack, clocks, electrical, levels

Placement, size, design, grid, parasitics, corners, macros, routing,
gatesim, power, sdc, constrained and exceptions passed. The fixes that
followed, each committed: scan insertion, the unread ``ahb_htrans[0]`` and
the top's crossings listed for sign-off; one repair of slew and load on
``scan_mode`` behind the tree; and an ECO stage on the routed top
(``make top-eco``), the router's repair on extracted wires. T13 is T12 with
these: global route 6,227 tracks over the derated capacity with one gcell
edge short, no detailed-route fault, and the flow's slack on extracted
wires from -13.2 ps of hold before the ECO to +15.5 ps setup and +5.4 ps
hold after it.

Open: T13 has not been through sign-off, its GDS was not merged, and DRC
and LVS have not run at the top. The IR drop over the parser (1.74% in T11
against 1.5%) and the clock-pin slew at two response flops (69 ps at TT
against 60) have no fix yet; denser M7 straps over the parser and a tighter
leaf slew for the tree are the next changes. The B0 outline was not placed
on the new trunk. Zero global-route overflow (DR-9's test) is not reached:
T13 has 6,227 tracks over the derated capacity, none over the raw tracks
but one gcell edge.

Run B3: B0 on the 24 um trunk and the resized partitions
--------------------------------------------------------

B3 is the first B0 placement since the trunk grew to 24 um and the
partitions were resized. It places B0 of commit a9a2886 on the routed views
of F8 and F9, which make reads from the folder given as ``PARTITION_VIEWS``
on its command line, and A0 was placed beside it from the same netlist and
views for the comparisons. Neither ``plan.tcl`` nor the B0 settings changed.
Both outlines have a die of 435.672 x 270.810 um, and the notch's inner edge
lies at x = 52.982 um in A0 and at x = 96.560 um in B0, 10 um short of the
parser.

B0 fits. The pin comparison (``make top-pins``) and the floorplan check
report::

    PASS edge moved right by a tenth of the width: 43.578 um for 43.567 um
    PASS ingress order kept
    PASS other pins keep their A0 place, layer and shape: 789 pins
    PASS partitions keep master, place and orientation
    15 passed, 0 failed
    PASS B0 plain channel at the left of u_parser at most 12 um: 10.00 um
    PASS no cells of B0 in the strip: 0
    top floorplan: PASS (33 passed, 0 failed)

Every other plain channel, in both outlines, is 7.93 to 8.04 um between
partitions and at most 4.21 um to the die's edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (B0)
     - B3 (B0)
     - A0 beside B3
   * - Partitions
     - placement abstracts of P6 and P7
     - routed views of F8 and F9
     - as B3
   * - Trunk, die (um)
     - 12 um, 425.898 x 250.290
     - 24 um, 435.672 x 270.810
     - as B3
   * - Top cells with taps and end caps
     -
     - 35,516
     - 42,016
   * - Global placement: cells over the free rows, final overflow
     -
     - 39.4%, 0.099
     - 29.6%, 0.099
   * - Worst setup slack before and after the repair (ps)
     - +61.9 after
     - -168.6, +129.5
     - -271.8, +63.6
   * - Record bus slack, parser pin to lane pin (ps)
     -
     - +529.7
     - +480.5
   * - Global route after the clock tree, tracks over the derated capacity
     - not run
     - 1,169, no edge short
     - 7,849, no edge short

Without the strip's rows, B0's top logic sits closer together, and the
repair after placement met every endpoint by sizing cells alone, where A0's
repair inserted 4,819 buffers. B0's worst endpoint after the repair is
``u_drain.remaining[55]``. ``pictures/cribyn_dmr_b0_place.png`` is B3 after
placement (from ``make top-pictures``, reduced to 700 pixels and 256
colours): the strip is part of the notch at the bottom left, and the trunk
above the notch holds few cells.

To see whether B0 routes, the clock tree and global route ran on B3 with
A0's settings, as the stock flow's ``do-cts`` and ``do-grt`` steps on
``flow/cribyn_dmr-b0/finish.mk``, since ``top.mk`` has no B0 target for
them. Global route ends with every gcell edge below its raw tracks, and
its tightest gcell (111%) lies in the B0 channel at the parser's top left
corner. At global route the worst setup slack is -102.9 ps and the worst
hold slack -21.7 ps, before the ECO stage that took A0 to positive slack in
T13.

Open: B0 was not routed in detail, took no ECO, and has no GDS and no
sign-off, so its die area has not been read by sign-off either. Zero
global-route overflow is not reached in B0. ``make check-top-floorplan``
cannot run in a build without hand-off folders, since the check reads the
partitions' LEFs there, so it was run by hand with ``--lef`` on the views'
LEFs, which are identical to the hand-off ones. The strip is 4.8% of the
area of A0's L.

Runs T14 to T17: sign-off of the routed top
-------------------------------------------

T14 is the top rebuilt by ``make`` on the partitions of F8 and F9, rebuilt in
the main build with their views written one corner a session, and with the
tree aimed at 60 ps on register clock pins. Its ECO stage showed a flaw in
the stage's own report: the slack before the repair was read without the
extracted wires' resistance (+135.9 ps), while the router's repair, which
extracts for itself, read -26.5 ps and 1,776 pins over their limits. The
stage now writes the extracted SPEF and reads it back before it reports.
T13's "before" figures had the same flaw; its "after" figures did not.

The whole sign-off then ran on T15 and on T17, one run at a time, after both
partitions' whole runs had passed (``signoff run signoff/dmr_lane.toml``:
SIGNOFF PASS, 28 checks; ``dmr_parser``: SIGNOFF PASS, 28 checks; each with
bench, coverage, mutants, DRC and LVS). The failures of T15 and their causes:

- IR drop 2.68% (VDD) and 4.75% (VSS) at ``u_lane2``. Counted with the
  lanes' own power (38.5 mW each), the top's grid was weak at the lanes: the
  lanes' 0.12 um M5 pins carry little current along their length, and the
  top left its M6 straps out of the 30 um record-bus band, so the lane's
  edge was fed along 30 um of pin. The project's IR check (``make
  check-top-ir``) read up to 11% on T13.
- Slew of 0.62 ns at 179 pins at SS, and 46.16 fF on a lane pin with a
  46.08 fF limit: the drains of L3 ran 335 um over L2 on M6 with no
  repeater, because the channels between the upper lanes had no rows and
  the nets were held from repair.
- Setup -22.2 ps at 9 endpoints, from ``eg_ready`` to the egress output
  flops. Those flops were moved beside their pins after global placement,
  which left their input logic some 180 um away in the trunk.
- 31,530 V6 spacing markers (45 nm) in the top grid's stacked vias.
- No row for the top in ``runs/signoff.csv`` yet.

The fixes, judged at the floorplan with the IR check and at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route (tracks over derated)
     - Slack after the ECO, setup / hold (ps)
     - IR check, worst (%)
   * - T14
     - rebuilt on F8 and F9, tree aimed at 60 ps
     - 7,345, 2 edges short
     - -41.0 / +6.4
     -
   * - T15
     - one lane strap pair through each band, repair priced for time
     - 10,470, none short
     - -17.6 / +5.1
     - 4.07
   * - T16
     - lane straps in VDD and VSS pairs every 10.64 um, through the band
     - 9,045, 2 edges short
     - -34.1 / +5.7
     - 1.41
   * - T17
     - and the egress flops held at their pins through global placement,
       rows in the upper lanes' channels, V6 cut pitch 0.34 x 0.08 um
     - 2,975, none short
     - +10.2 / +5.3
     - 1.41

Holding the egress flops at their pins also took the egress logic out of the
trunk, which is most of T17's drop in overflow. Flat timing on T17 (``make
flat-timing``, each level's final netlist and SPEF) reads +9.9 ps setup at
SS and +5.3 ps hold at FF in both modes. Its record-bus figure, from the
parser's last cell to the first cell in the lane, is 557.7 ps against the
plan's 450 ps: the path meets timing by about 200 ps, so the repair left
the bus on small buffers, and the figure also counts the wires inside both
partitions.

The whole sign-off of T17 (commit 5688c33, ``signoff run
signoff/cribyn_dmr.toml --record``, which also wrote the top's first rows of
``signoff.csv``)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 23 pins over; worst load_slew93075/A 0.4819 ns (at most 0.32), g_response[0].u_response.g_entry[0].u_gate_high.u_icg/SE 0.4818 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.7836 % (at most 1.5), 33.5 mV at u_lane0 (324.612, 61.602)
            fail drop/VSS: 4.7383 % (at most 1.5), 33.2 mV at u_lane2 (196.932, 206.929)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 247 of the die's 1232 windows; --seed draws others
    PASS  levels       2 of 2 items passed
    figures: ... die_area_um2=1.1798e+05 ... power_mw=229.28 period_ns=1 setup_slack_ns=0.009183 hold_slack_ns=0.001332 ...
    SIGNOFF FAIL cribyn_dmr (not signed off): 26 passed; failed: ir, electrical; open: goals

The slew is on ``scan_mode``, which case analysis holds at 0 in the flow, so
the routed repair left its net alone; the ECO stage now lifts the case while
it repairs (run T18). The IR figure is the sign-off solver's, which loads each
lane's 38.5 mW at the node on each of its M5 pins nearest the lane's centre;
the project's check reads 1.41% at most on the same layout (``make
check-top-ir``). DRC ran on a fifth of the die's windows, as the command
draws them.

T18 is T17's route with that ECO (commit f7a1b30; ``make top-eco top-final``
from T17's filled route reproduces the ECO database bit for bit). Its whole
sign-off::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.7836 % (at most 1.5), 33.5 mV at u_lane0 (324.612, 61.602)
            fail drop/VSS: 4.7383 % (at most 1.5), 33.2 mV at u_lane2 (196.932, 206.929)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    OPEN  goals        1 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: ... die_area_um2=1.1798e+05 ... power_mw=229.28 period_ns=1 setup_slack_ns=0.012039 hold_slack_ns=0.001358 ...
    SIGNOFF FAIL cribyn_dmr (not signed off): 28 passed; failed: ir; open: goals

That run began before the ``ir`` row was added to ``signoff/pending``, so it
counted the item as failed. The whole run again on the same layout, with the
configurations of commit 7337a15::

    OPEN  ir           0 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN cribyn_dmr (not signed off): 28 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults

Flat timing on T18 reads +11.2 ps setup at SS and
+5.3 ps hold at FF in both modes, with the record-bus figure unchanged at
557.7 ps. The project's IR check reads 1.41% at most.

Open: zero global-route overflow (2,975 tracks over the derated capacity,
none over the raw tracks), the record-bus budget in flat timing, and the
sign-off solver's IR figure (a tool limitation, see ``signoff/pending``).
B0 was placed on the final scripts but not routed or signed off.

``pictures/cribyn_dmr_a0_route.png`` is now T18 after routing (``make
top-route-picture``), ``pictures/cribyn_dmr_a0_congestion.png`` the global
route's congestion map of T17 and T18 (one route), and
``pictures/cribyn_dmr_a0_place.png`` and ``cribyn_dmr_b0_place.png`` both
outlines after placement on the final scripts (``make top-pictures``).

Runs T19 and B4: the record-bus budget, B0 routed, and trial runs X1 to X12
----------------------------------------------------------------------------

``make signoff`` from a clean clone of commit 20cfef4, with an empty build
folder, rebuilt every level and ran every step: 25 passed and one failed,
the flat-timing check on the record bus (557.7 ps against 450 ps), in
71 minutes. Each level was rebuilt to the same figures as before: the top's
global route again ended 2,975 tracks over, and its whole sign-off gave the
same figures as T18 (setup +12.0 ps, hold +1.4 ps, 229.28 mW) and the same
verdict, SIGNOFF OPEN with ir and goals open. From the clone, sign-off's
``lock`` check had no lock folder to compare and counted as not applicable,
so each level reports one check fewer there (27).

The partitions' timing views were checked against the rule that each corner
be written in a session of its own: the lane's fast view gives 141 ps from
``clk`` to ``dr_rdata[237]`` at the smallest load, its slow view 235 ps, and
the flow writes each corner in a run of its own (``make views-LEVEL``).
Sign-off's ``ir`` item was tried again on this run: it reads 4.7836% at
u_lane0 and 4.7383% at u_lane2, as before, so its 'tool:' row stays.

Causes read off T18's global route and placement:

- The overflow is horizontal, in the trunk between x = 160 and 340 um, on M4
  (1,218 tracks), M6 (1,189) and M2 (531); the vertical layers stand at
  9 to 20% use. Across the cut at x = 240 um inside the trunk, the route's
  guides hold 632 horizontal runs of the top's own nets (M2 279, M4 210, M6
  143) and 421 of record nets.
- The top has about 7,000 hold buffers. 6,775 chains of them sit on scan
  shift hops (QN to SI) between flops behind different clock gates, whose
  branches of the tree stand up to 35 ps apart; the chains are stitched by
  location alone, and the response buffers' 32 clock gates each hold 256
  flops spread along the trunk.
- The record bus from the parser's pin to L0's and L1's pins takes 556 and
  557 ps on six BUFx2 and HB1xp67 stages (``make top-record-report``). Its
  paths meet the clock by about 200 ps, so nothing in the flow asked for a
  faster bus.

Trial runs, each from the floorplan on T18's scripts with one change,
judged at global route and, where it looked useful, after route and ECO
(overflow over the derated capacity; none was over the raw tracks):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - After ECO (setup / hold, ps)
     - Outcome
   * - X1
     - scan chains walk each clock gate's flops together
     - 4,483
     -
     - hold buffers on shift hops from 6,775 chains to 56, but about 3,500
       more setup buffers on the longer shift wires; not adopted
   * - X2
     - one BUFx16f above the parser's pin drives each record net, kept from
       repair
     - 2,906
     - -78 before ECO
     - far lane pins at 430 ps of slew against 320; not adopted
   * - X3
     - X2 and chains ordered by clock gate within each 10 um stretch
     - 3,438
     -
     - not adopted
   * - X4, X5
     - X2 with a 30 um trunk, without and with X3's chains
     - 1,435 and 1,396
     -
     - the slew of X2 remains
   * - X6
     - X3's chains alone
     - 3,642
     - +21.1 / +10.2
     - 1,274 shift hops with hold buffers; not adopted, overflow higher
   * - X7
     - X3's chains and a 30 um trunk
     - 2,195
     - +23.4 / +7.5
     - not adopted
   * - X8, X9
     - record-bus limits set before global placement (with X3's chains in
       X9)
     - 4,450 and 3,275
     - X9: +13.0 / +8.1, 47 pins at or over their limits
     - the limits reached global placement alone, since the later stages
       read the floorplan's constraints file: the bus came out at 663 ps
   * - X10
     - record-bus limits set at the floorplan, 10 ps margin
     - 5,387
     - +8.6 / +5.3
     - bus 440.5 ps pin to pin, flat timing passes; adopted as T19
   * - X11
     - X10 with a 30 um trunk
     - 2,246
     - +5.2 / +5.3
     - bus 451.7 ps
   * - X12
     - X11 with a 25 ps margin
     - 2,769
     - +14.3 / +5.6
     - bus 432.4 ps, but flat setup -4.8 ps at ``eg_valid``; die
       434.700 x 276.750 um (+2.0%)

X10's change is committed: each record path from the parser's pin to each
lane pin it reaches gets a ``set_max_delay`` in the flow alone, worked out
at the end of the floorplan as the budget less 10 ps plus the parser's
clock-to-pin delay and the lane's setup (``flow/cribyn_dmr/record_budget.tcl``,
2,152 limits; seven parser pins reach no checked lane pin). The repair
then speeds the bus, at the cost of more buffers in the trunk: the top has
51,496 cells after the ECO against 46,806 on T17, and global route ends
5,387 tracks over the derated capacity against 2,975. A 30 um trunk (X11,
X12) brings the overflow back to 2,246 to 2,769 with the limits in place,
for 2% more die area; it was not adopted in this round, since zero
overflow was not reached either way and X12 missed flat timing at the
egress port by 4.8 ps.

T19 is the top rebuilt with the record-bus limits (commit 067b591; ``make
top-clean`` and the top's targets reproduce X10 bit for bit). Flat timing
passes in full: +9.2 ps setup at SS and +5.3 ps hold at FF in both modes,
and the record bus at 441.5 ps from the parser's last cell to the lane's
first cell (440.5 ps pin to pin). Scan shift passes on all 32 chains, the
project's IR check reads 1.412% at most, and the SLVT share is 5.6% at the
top and 11.4% for the block. Its whole sign-off (``signoff run
signoff/cribyn_dmr.toml --record``)::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 60.596 ps (at most 60), g_response[0].u_response.g_entry[1].line_high[198]$_DFF_P_/CLK; 2 of 13136 pins over
            fail slew/shift/TT: 60.596 ps (at most 60), g_response[0].u_response.g_entry[1].line_high[198]$_DFF_P_/CLK; 2 of 13136 pins over
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.7836 % (at most 1.5), 33.5 mV at u_lane0 (324.612, 61.602)
            fail drop/VSS: 4.7383 % (at most 1.5), 33.2 mV at u_lane2 (196.932, 206.929)
    PASS  drc          3 of 3 items passed
    figures: ... die_area_um2=1.1798e+05 ... power_mw=230.31 period_ns=1 setup_slack_ns=0.016697 hold_slack_ns=0.004671 ...
    SIGNOFF FAIL cribyn_dmr (not signed off): 26 passed; failed: clocks; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

The two pins hang on one BUFx6f leaf buffer whose net spans 45 um; the tree
builder had judged it on estimated wires (76.5 ps at SS once extracted). The
ECO stage now upsizes any clock buffer whose registers see more than 70 ps
at SS on the extracted wires and routes its nets again (commit 0260310). On
T19 it took that buffer to BUFx8 and rerouted two nets, with the ECO's slack
unchanged (+8.6 / +5.3 ps): run T20.

B4 is B0 on the same scripts, routed to GDS with ``make top-b0-floorplan
top-b0-place top-b0-grt top-b0-route top-b0-eco top-b0-final``: global
route 1,237 tracks over the derated capacity, none over the raw tracks, ECO
+6.1 / +6.9 ps, 42,510 top cells, no router fault. The ECO's clock step
finds nothing to upsize there, and B0's final DEF is the same byte for byte
with and without it. The project's IR check on B0's DEF reads 1.412% at
most. Its whole sign-off (``signoff run signoff/cribyn_dmr-b0.toml
--record``, with the pending rows for B0's ir and goals written from an
``--only power,ir`` run first)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.7836 % (at most 1.5), 33.5 mV at u_lane0 (324.612, 61.602)
            fail drop/VSS: 4.7383 % (at most 1.5), 33.2 mV at u_lane2 (196.932, 206.929)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 247 of the die's 1232 windows; --seed draws others
    OPEN  goals        1 of 2 items passed
    figures: ... die_area_um2=1.1798e+05 ... power_mw=228.25 period_ns=1 setup_slack_ns=0.011073 hold_slack_ns=0.006569 ...
    SIGNOFF OPEN cribyn_dmr-b0 (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its ``record`` check wrote B0's first rows of ``signoff.csv`` and so had
nothing to compare.

T20's whole sign-off (``signoff run signoff/cribyn_dmr.toml --record``, the
configurations and pending rows of commit dff67ae)::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.7836 % (at most 1.5), 33.5 mV at u_lane0 (324.612, 61.602)
            fail drop/VSS: 4.7383 % (at most 1.5), 33.2 mV at u_lane2 (196.932, 206.929)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        1 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=1.1798e+05 ... power_mw=230.31 period_ns=1 setup_slack_ns=0.017672 hold_slack_ns=0.00467 ...
    SIGNOFF OPEN cribyn_dmr (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

On T20 the project's checks read: flat timing +9.1 ps setup at SS and
+5.3 ps hold at FF in both modes, record bus 441.5 ps (440.5 ps pin to pin
to L0, 430.8 to L1, 404.5 to L3, 222.8 to L2); scan shift 32 of 32 chains
intact, 49 to 6,517 flops, 54,264 scan flops in all; SLVT share 5.6% at the
top and 11.4% for the block; IR 1.412% at most; top floorplan 25 of 25 and
pin comparison of A0 and B0 15 of 15 (on T19's and B4's placements, which
T20 keeps).

``pictures/cribyn_dmr_a0_route.png`` is T20 after routing,
``cribyn_dmr_b0_route.png`` B4 after routing (``make top-route-picture``),
``cribyn_dmr_a0_congestion.png`` T19's global-route congestion map (T20's
route is T19's), and ``cribyn_dmr_a0_place.png`` and ``cribyn_dmr_b0_place.png``
the placements of T19 and B4 (``make top-pictures``).

Open: zero global-route overflow (T20 5,387 and B4 1,237 tracks over the
derated capacity, none over the raw tracks) and the sign-off solver's IR
figure (a tool limitation, see ``signoff/pending``); the throughput goal.

Runs T21 and B5: scan order by clock arrival, a 2 ps hold margin, a 30 um trunk, and trial runs Y1 to Y24
---------------------------------------------------------------------------------------------------------

Causes read off T20, whose global route ended 5,387 tracks over the derated
capacity, all of it in the trunk (y = 120 to 147 um), worst above the
parser's right half (x = 220 to 280 um):

- Of the top's 51,496 cells, 11,296 were hold cells, and 10,126 of them led
  to the SI pin of a scan flop: they padded scan shift hops. At the tree's
  repair, after the scan-enable hold misses were mended, the worst hold
  slack was -7.9 ps and the total -342 ps, yet 8,520 endpoints were under the
  10 ps repair margin (the constraints already hold the clock's 10 ps hold
  uncertainty), and 7,414 hold cells went in. Every padded hop joined flops
  on different leaves of the tree, almost all behind different clock gates,
  whose late and early arrivals differ by the derate over the unshared part
  of the tree as well as by skew.
- Across the cut at x = 240 um inside the trunk, the route's guides held 497
  horizontal runs of record nets (170 on M2, 196 on M4), 104 of drains, 107
  of other partition outputs and 352 of the top's own nets; the drain,
  egress and response logic sits there at about 30% cell density.

Trial runs, judged at global route (overflow over the derated capacity;
none was over the raw tracks) and, where marked, after detailed routing.
"From T20" means from T20's placement; the others start at the floorplan.
Hold cells are those that the tree's repair inserted:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Overflow
     - Outcome
   * - Y1
     - from T20: chains ordered again by clock arrival after the tree
       (``scan_order.tcl``), 10 ps hold margin
     - 6,774
     - 5,110
     - hops clocked over 5 ps later at capture: 803 as stitched, 55
       reordered
   * - Y2
     - Y1 with the tree builder allowed to copy clock gates
     - 6,774
     - 5,110
     - the same tree; no effect
   * - Y3
     - 30 um trunk and Y1's order, 10 ps margin
     - 6,514
     - 4,053
     -
   * - Y4
     - from T20: 2 ps hold margin, chains as stitched
     - 6,464
     - 5,365
     -
   * - Y5
     - from T20: 2 ps margin and Y1's order
     - 3,786
     - 3,264
     - detailed route ends with no violation
   * - Y6, Y7
     - Y5's tree with the record nets held to M6-M7, or M4-M7
     - 3,786
     - 3,966 and 3,310
     - global route alone
   * - Y8
     - Y5's tree with every net from a partition output held to M6-M7
     - 3,786
     - 2,816
     - 3,172 of the 6,554 nets leave the range somewhere
   * - Y9
     - from T20: 2 ps margin, each leaf buffer's flops walked together,
       leaves in 20 um tiles
     - 222
     - 6,322
     - 32 mm more wire, in long shift hops along the trunk
   * - Y10
     - from T20: 2 ps margin, each leaf's flops together within 10 um tiles
     - 1,853
     - 4,437
     -
   * - Y11
     - 24 um trunk, 2 ps margin, Y1's order, partition nets on M6-M7
     - 3,211
     - 1,579
     -
   * - Y12
     - Y11 with a 30 um trunk
     - 2,906
     - 614
     - detailed routing did not close: 142,727 violations left (M6 and M7
       shorts, V6 cut spacing), the router stopped; a higher limit on the
       global router's rounds changes nothing (it ends after 26 rounds)
   * - Y13
     - Y11 with a 36 um trunk
     - 3,625
     - 3,223
     -
   * - Y14
     - Y12 with the partition nets on M5-M7
     - 2,402
     - 738
     - detailed routing did not close: 109,807 violations left
   * - Y15
     - Y14 with a 0 ps hold margin
     - 1,705
     - 1,406
     -
   * - Y16
     - Y14 with a 24 um trunk
     - 2,238
     - 1,543
     -
   * - Y17
     - Y12 with the trunk's rows at 30% in global placement
     - 2,935
     - 404
     - not routed: the layer ranges had failed detailed routing
   * - Y18
     - 30 um trunk, 2 ps margin, Y1's order, no layer ranges, trunk at 40%
     - 2,992
     - 3,006
     -
   * - Y19
     - Y18 with the trunk at 30%
     - 5,094
     - 1,148
     - detailed route ends with no violation; adopted as T21
   * - Y20
     - Y19 with a 24 um trunk
     - 2,195
     - 3,561
     -
   * - Y21
     - Y19 with the partition nets on M5-M7
     - 3,358
     - 437
     - not routed, for Y12's and Y14's reason
   * - Y22, Y23
     - Y19 with another placement seed set in the environment
     - 5,094
     - 1,148
     - the same layout as Y19: the setting did not reach the placer
   * - Y24
     - T21's scripts with rows kept 2 um (was 0.5 um) from the partitions'
       top and bottom edges
     - 3,501
     - 965
     - within the spread of neighbouring settings; not adopted

Holding the partition nets to M6 and M7 gave the lowest global-route
figures, but every such layout failed detailed routing: each repeater of
these nets in the trunk needs a via stack from M1 to M6, and the vias and
M6 wires that the global router counts as fitting do not fit. That change
was dropped. The figures move by a factor of two between neighbouring
settings (Y12 and Y13, Y18 and Y19), and no second draw of one setting could
be made (Y22, Y23), so each figure is one draw and the spread is not known.

Adopted (commits 0f27e0e and c7bd5c2): the scan order by clock arrival
after the tree, hold repair to 2 ps past the constraints at the tree and in
the routed ECO, the 30 um trunk and the trunk's rows at 30% in global
placement. T21 is Y19 carried through route, ECO and finishing on those
commits' scripts (the worktree of Y19 differs from them in comments only):
global route 1,148 tracks over the derated capacity, none over the raw
tracks; detailed route with no violation; the ECO starts at -34.1 ps setup
and -14.9 ps hold on extracted wires (143 hold misses, on shift hops, for
which it inserts 2,051 hold cells) and ends at +7.8 ps and +2.2 ps, with no
router violation after it. The top has 48,380 cells (T20: 51,496), 7,151 of
them hold cells (T20: 11,296). The die is 434.700 x 276.750 um =
120,303 um2 (T20: 117,984 um2).

B5 is B0 on the same scripts (``make top-b0-floorplan top-b0-place
top-b0-grt top-b0-route top-b0-eco top-b0-final``): global route 845 tracks
over the derated capacity (B4: 1,237), now mostly vertical, in the B0
channel and at the notch's top corner (x = 80 to 120 um, y = 108 to
126 um); the ECO goes from +21.4 / -2.5 ps to +8.2 / +3.7 ps, 43,332 top
cells, no router violation.

The project's checks on T21 and B5 (on main's build, commit c7bd5c2):
flat timing passes in both modes, +9.0 ps setup at SS and +2.2 ps hold at
FF, shift setup +348.5 ps, record bus 437.3 ps from the parser's last cell
to the lane's first cell (pin to pin 436.9 ps to L3, 433.1 to L0, 393.7 to
L1, 247.5 to L2, ``make top-record-report``); scan shift 32 of 32 chains
intact, 49 to 6,517 flops, 54,264 scan flops; SLVT share 7.9% at the top
and 12.0% for the block; the top's IR drop 1.412% at most on A0 and on B0;
top floorplan 25 of 25 (A0 notch 53.090 x 123.340 um, B0 notch 96.560 x
123.340 um, strip 43.470 um); pin comparison of A0 and B0 15 of 15.

T21's whole sign-off (``signoff run signoff/cribyn_dmr.toml --record``,
on commit c7bd5c2's layout, with ``signoff/pending`` as committed with this
record)::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.7836 % (at most 1.5), 33.5 mV at u_lane0 (324.612, 61.602)
            fail drop/VSS: 4.7383 % (at most 1.5), 33.2 mV at u_lane2 (196.932, 212.881)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 247 of the die's 1232 windows; --seed draws others
    OPEN  goals        1 of 2 items passed
    figures: ... die_area_um2=1.203e+05 ... power_mw=229.85 period_ns=1 setup_slack_ns=0.010356 hold_slack_ns=0.000532 ...
    SIGNOFF OPEN cribyn_dmr (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

Hold holds by 0.5 ps at sign-off, against 2.2 ps in the flow's ECO and in
flat timing: with the 2 ps repair margin there is little left for the
difference between the flow's extraction and sign-off's. The ``ir`` item
reads the same figures as on T20, so its 'tool:' row stands. A first try
ran the A0 and B0 sign-offs side by side; the machine ran out of memory and
both ended without a verdict, so each whole run now goes alone.

B5's whole sign-off (``signoff run signoff/cribyn_dmr-b0.toml --record``,
run alone after T21's)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.7836 % (at most 1.5), 33.5 mV at u_lane0 (324.612, 61.602)
            fail drop/VSS: 4.7383 % (at most 1.5), 33.2 mV at u_lane2 (196.932, 212.881)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 247 of the die's 1232 windows; --seed draws others
    OPEN  goals        1 of 2 items passed
    figures: ... die_area_um2=1.203e+05 ... power_mw=228.93 period_ns=1 setup_slack_ns=0.012891 hold_slack_ns=0.003514 ...
    SIGNOFF OPEN cribyn_dmr-b0 (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

The mutation check passed its bars (26 of 30 and 14 of 20 needed) on T21
and B5 with two survivors, the same as on T20 and B4:

- ``read_data`` in the register crossing with ``!acknowledge`` stuck at 1,
  which reloads the read data for as long as the request is seen. The
  ``registers`` run now reads the ingress stamp while a held beat is let go
  a few core cycles into the request, and the interface document states
  that the value is taken in the request's first core cycle (commit
  e0fb614). Sign-off's bench and mutation checks at the top, run again on
  that commit (``--only bench,mutants``), pass with this mutant caught; the
  bench group passes at the lane and the parser too.
- ``over`` in the parser's boundary loop with ``last_present`` stuck at 1.
  The mutation is on one gate, for a record that ends at byte 28 of its
  first beat, whose compare against the end of the last beat is false for
  every beat. An equivalence proof with the open synthesis tool (induction,
  990 of 990 points) shows the copy with that gate mutated equal to the RTL;
  sign-off's own proof did not decide within its time, so it stays a
  survivor. The same mutation on every instance of the term is caught by 11
  of the 12 runs. This is the case that the plan lists as one no run can
  check.

Runs T22 and B6: the ECO's hold margin
--------------------------------------

T21 held by 2.2 ps in the flow's ECO and in flat timing but by only 0.5 ps
at sign-off, so the routed ECO now aims 4 ps past the constraints for hold
(the tree's repair keeps 2 ps). On T21's route (``make top-eco top-final``,
commit a2e4843) the ECO's rounds end at:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO setup / hold (ps)
     - Top cells
     - Sign-off setup / hold (ps)
   * - T21 (2 ps)
     - +7.8 / +2.2
     - 48,380
     - +10.4 / +0.5
   * - T22 (4 ps)
     - +25.7 / +4.1
     - 49,199
     - +27.7 / +2.5
   * - B5 (2 ps)
     - +8.2 / +3.7
     - 43,332
     - +12.9 / +3.5
   * - B6 (4 ps)
     - +6.9 / +4.6
     - 43,441
     - +13.1 / +4.5

The router leaves no violation after either ECO. T22's whole sign-off
(``signoff run signoff/cribyn_dmr.toml --record``)::

    PASS  slack        42 of 42 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.7836 % (at most 1.5), 33.5 mV at u_lane0 (324.612, 61.602)
            fail drop/VSS: 4.7383 % (at most 1.5), 33.2 mV at u_lane2 (196.932, 212.881)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        1 of 2 items passed
    figures: ... die_area_um2=1.203e+05 ... power_mw=229.9 period_ns=1 setup_slack_ns=0.027685 hold_slack_ns=0.002492 ...
    SIGNOFF OPEN cribyn_dmr (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

Its mutation check, now with the ``registers`` run of commit e0fb614,
catches 29 of 30 and 20 of 20, with the parser loop's ``over`` gate as the
one survivor. The project's checks on T22: flat timing +32.8 ps setup at SS
and +3.9 ps hold at FF in both modes, record bus 423.4 ps (423.2 ps pin to
pin, to L0), scan shift 32 of 32 chains intact, SLVT share 7.8% at the top
and 12.0% for the block, IR 1.412% at most on A0 and B0. T22 and B6 keep
T21's and B5's placement and global route, so the floorplan, pin and
overflow figures are theirs. B6's whole sign-off (``signoff run
signoff/cribyn_dmr-b0.toml --record``, run alone after T22's) ends in
SIGNOFF OPEN with 27 checks passed and the same two open, ir (4.7836% and
4.7383%) and goals; 228.94 mW.
