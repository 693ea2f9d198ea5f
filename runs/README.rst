Runs
====

One row for each run that decided something. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) at 1.0 GHz, from estimated wires with ideal clocks
at placement, with scan flops, clock gates, the 5% derate and the 30 ps
uncertainty in, unless a row says otherwise. Hold is before hold repair.
Overflow is global-route overflow over the router's derated capacity. DRC is
the detailed router's count, or sign-off's where the row says so. Figures that rest on the SRAMs'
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
   * - T5
     - cribyn_dmr A0
     - detailed placement, top scan, egress registers at their pins
     - -262.7
     - -18,568
     -
     - not run
     - not run
     -
     - top_route
   * - T6
     - cribyn_dmr A0
     - T5 and timing repair after placement
     - +34.7
     - 0
     - 0.0
     - failed, 3,814 nets against 2,272 tracks
     - not run
     - 425.9 x 250.3 um, 43,628 top cells
     - top_route
   * - T7
     - cribyn_dmr B0
     - as T6
     - 0.0
     - 0
     - 0.0
     - not run
     - not run
     - 42,776 top cells
     - top_route
   * - T8
     - cribyn_dmr A0
     - far drains unbuffered on M6, abstracts of P6 and P7
     - +77.4
     - 0
     -
     - failed, 3,065 nets against 2,283 tracks
     - not run
     - 425.9 x 250.3 um
     - top_route
   * - T9
     - cribyn_dmr B0
     - as T8
     - +61.9
     - 0
     - +19.1 (ideal clocks)
     - not run
     - not run
     - 425.9 x 250.3 um
     - top_route
   * - S3
     - all
     - synthesis, commit 329b6f6
     - estimate only
     -
     -
     -
     -
     - lane 18,343, parser 39,741, top 26,862 cells
     - synthesis
   * - P6
     - dmr_lane
     - detailed placement, commit 329b6f6
     - -0.1
     - -0.1
     - -2.6
     - not run
     - not run
     - 20,525 placed cells, 56%
     - partitions
   * - P7
     - dmr_parser
     - detailed placement, commit 329b6f6
     - -27.8
     - -601
     - -6.7
     - not run
     - not run
     - 43,378 placed cells, 49%
     - partitions
   * - F1
     - dmr_lane
     - routed, stock clock tree
     - -46.7
     -
     - -29.7
     - none short of tracks
     - 0
     -
     - routing
   * - F2
     - dmr_lane
     - routed, SLVT tree, RAMs off the register tree
     - -17.8 (sign-off)
     -
     - -17.5 (sign-off)
     - none short of tracks
     - 0
     - 23,651 cells, 58%
     - routing
   * - F3
     - dmr_parser
     - routed, as F2
     - -37.8 (sign-off)
     -
     - -1.7 (sign-off)
     - none short of tracks
     - 0
     - 44,960 cells, 49%
     - routing
   * - F4
     - dmr_lane
     - routed, commit 11142a7, 170 ps port shares
     - +6.5 (sign-off)
     -
     - +7.1 (sign-off)
     - none short of tracks
     - 0
     - 23,236 cells, 58%
     - routing
   * - F5
     - dmr_parser
     - routed, as F4
     - +1.8
     - 0
     - +7.7
     - none short of tracks
     - 0
     - 45,429 cells, 51%
     - routing
   * - F8
     - dmr_lane
     - routed, sized to route at 54%
     - +4.5 (sign-off)
     - 0
     - +2.8 (sign-off)
     - none short of tracks
     - 0
     - 23,558 cells, 53.98%
     - routing
   * - F9
     - dmr_parser
     - routed, sized to route at 46%
     - +2.8 (sign-off)
     - 0
     - +6.6 (sign-off)
     - none short of tracks
     - 0
     - 46,137 cells, 45.95%
     - routing
   * - T10
     - cribyn_dmr A0
     - global route, 24 um trunk held to 40%, routed views of F4 and F5, new clock tree
     - +71.0 (placement)
     - 0
     -
     - 6,414, no edge short
     - 694 (M4, at the ingress and egress pins)
     -
     - top_route
   * - T11
     - cribyn_dmr A0
     - routed, T10 with M4 kept clear at the pins
     - -38.5 (sign-off)
     -
     - -5.6 (sign-off)
     - 4,255, 10 edges short
     - 0
     - 111,130 um2 die
     - top_route
   * - T12
     - cribyn_dmr A0
     - routed, T11 on F8 and F9
     - +82.1 (placement)
     - 0
     -
     - 8,350, no edge short
     - 0
     -
     - top_route
   * - T13
     - cribyn_dmr A0
     - routed and ECO, T12 with scan_mode buffered
     - +15.5 (flow, extracted, after ECO)
     - 0
     - +5.4 (flow, after ECO)
     - 6,227, 1 edge short
     - 0
     - 46,671 top cells
     - top_route
   * - T14
     - cribyn_dmr A0
     - routed and ECO, on F8 and F9 rebuilt, tree aimed at 60 ps
     - -41.0 (flow, after ECO)
     - -151.5
     - +6.4 (flow, after ECO)
     - 7,345, 2 edges short
     - 0
     - 47,499 top cells
     - top_route
   * - T15
     - cribyn_dmr A0
     - T14 with a lane strap pair through each band, repair priced for time
     - -22.2 (sign-off)
     - -105.1
     - +4.3 (sign-off)
     - 10,470, none short
     - 0 (router); 31,530 V6 markers (sign-off)
     - 117,984 um2 die (sign-off)
     - top_route
   * - T16
     - cribyn_dmr A0
     - T15 with the lane straps in pairs every 10.64 um
     - -34.1 (flow, after ECO)
     - -835.7
     - +5.7 (flow, after ECO)
     - 9,045, 2 edges short
     - 0
     -
     - top_route
   * - T17
     - cribyn_dmr A0
     - T16 with the egress flops held at their pins, rows between the upper
       lanes, V6 cut pitch
     - +9.2 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 2,975, none short
     - 0 (router and sign-off)
     - 117,984 um2 die, 46,806 top cells
     - top_route
   * - T18
     - cribyn_dmr A0
     - T17's route with the ECO repairing scan_mode's net
     - +12.0 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 2,975, none short
     - 0 (router and sign-off)
     - 117,984 um2 die
     - top_route
   * - B3
     - cribyn_dmr B0
     - placement, 24 um trunk, routed views of F8 and F9
     - +129.5
     - 0
     -
     - 1,169 after the clock tree, no edge short
     - not run
     - 435.7 x 270.8 um, 35,516 top cells
     - top_route
   * - X1 to X12
     - cribyn_dmr A0
     - trial runs from the floorplan on T18's scripts: scan chains by clock
       gate, one repeater a record net, a 30 um trunk, record-bus limits
     - +5.2 to +23.4 (flow, after ECO, where routed)
     - 0
     - +5.3 to +10.2 (flow)
     - 1,396 to 5,387
     - 0 (router, where routed)
     - 434.700 x 276.750 um with a 30 um trunk (X12)
     - top_route
   * - T19
     - cribyn_dmr A0
     - T18's scripts with the record-bus limits (X10, commit 067b591)
     - +16.7 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 5,387, none short
     - 0 (router); 0, clock slew failed at 2 pins (sign-off)
     - 117,984 um2 die, 51,496 top cells
     - top_route
   * - T20
     - cribyn_dmr A0
     - T19 with the ECO's clock-slew step (commit 0260310)
     - +17.7 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 5,387, none short
     - 0 (router); 0 (sign-off)
     - 117,984 um2 die
     - top_route
   * - B4
     - cribyn_dmr B0
     - B0 on T19's scripts, routed to GDS; the same with T20's
     - +11.1 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 1,237, none short
     - 0 (router); 0 (sign-off)
     - 117,984 um2 die, 42,510 top cells
     - top_route
   * - Y1 to Y24
     - cribyn_dmr A0
     - trial runs on T20's scripts: scan order by clock arrival after the
       tree, hold margin, partition nets held to M6-M7, trunk height and
       density, row halo
     - +7.8 (flow, after ECO, Y19)
     - 0
     - +2.2 (flow, after ECO, Y19)
     - 404 to 6,322
     - 0 (router) without layer ranges; 109,807 and 142,727 left with them
       (Y14, Y12)
     - 434.700 x 276.750 um with a 30 um trunk
     - top_route
   * - T21
     - cribyn_dmr A0
     - scan order by clock arrival, 2 ps hold margin, 30 um trunk at 30%
       (Y19, commits 0f27e0e and c7bd5c2)
     - +10.4 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 1,148, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 48,380 top cells
     - top_route
   * - B5
     - cribyn_dmr B0
     - B0 on T21's scripts, routed to GDS
     - +12.9 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 845, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 43,332 top cells
     - top_route
   * - T22
     - cribyn_dmr A0
     - T21's route with the ECO aiming 4 ps past the constraints for hold
       (commit a2e4843)
     - +27.7 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 1,148 (T21's route), none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 49,199 top cells
     - top_route
   * - B6
     - cribyn_dmr B0
     - B5's route with T22's ECO
     - +13.1 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 845 (B5's route), none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 43,441 top cells
     - top_route
   * - Z1 to Z11
     - cribyn_dmr A0 and B0
     - trial runs on T22's scripts: the grid's via pads on the routing
       tracks, rows in B0's channel, trunk height and density, the placer's
       routability target
     - +7.9 (flow, A0, Z1)
     - 0
     - +4.0 (flow, A0, Z1)
     - A0 106 to 2,087; B0 738 (Z2) and 67 (Z3)
     - 0 (router, Z1 and Z3)
     - 434.700 x 276.750 um
     - top_route
   * - T23
     - cribyn_dmr A0
     - pads on tracks (commit 8868d68); ``make signoff`` from a clean clone
       of commit 734cb5f
     - +18.3 (sign-off)
     - 0
     - +2.3 (sign-off)
     - 194, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 47,018 top cells
     - top_route
   * - B7
     - cribyn_dmr B0
     - T23's scripts and rows in B0's channel (commit 734cb5f), the same
       clean build
     - +11.5 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 67, none short
     - 0 (router); 0 (sign-off); ``record`` failed on wire length
     - 120,303 um2 die, 41,682 top cells
     - top_route
   * - T24
     - cribyn_dmr A0
     - T23's route with the ECO aiming 6 ps past the constraints for hold
       (commit 9ba8374); not kept
     - +18.0 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 194 (T23's route)
     - 0 (router); 0 (sign-off)
     - record bus 453.5 ps in flat timing, over its 450 ps budget
     - top_route
   * - B8
     - cribyn_dmr B0
     - B7's route with the 6 ps hold margin (commit 90f13bd)
     - +12.5 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 67 (B7's route), none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 41,523 top cells
     - top_route
   * - F10
     - dmr_lane
     - F8 rebuilt with the supply vias beside page RAM pins taken out after
       detailed route (commit 749dda1); views as F8's, GDS less nine vias
     - +4.5 (sign-off)
     - 0
     - +2.8 (sign-off)
     - none short of tracks
     - 0 (router); 0 (sign-off)
     - 23,558 cells, 53.98%
     - top_route
   * - Z12 to Z22
     - cribyn_dmr A0 and B0
     - trial runs on T23's database and scripts: the grid's supply stacks
       taken out or shared by rails, with M3 or M5 bars
     -
     -
     -
     - A0 46 to 151 on T23's placement; full flows 59 to 94 (A0), 26 to
       38 (B0)
     - 31,528 'rect only' on M3 (Z20); not converging (Z21)
     -
     - top_route
   * - T25
     - cribyn_dmr A0
     - V5 and V6 shared by four rails, record limits set again in the
       routed ECO (commit 410ec99), F10's GDS; sign-off failed equivalence
       and gate-level simulation (scan tail); not kept
     - +5.9 (ECO)
     - 0
     - +4.3 (ECO)
     - 65, none short
     - 0 (router)
     - 120,303 um2 die, 48,543 top cells
     - top_route
   * - T26
     - cribyn_dmr A0
     - T25's placement, tree to GDS again with the scan tail fixed (commit
       998ff75)
     - +8.0 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 64, none short
     - 0 (router); 0 (sign-off); ``record`` failed on wire length (first run)
     - 120,303 um2 die, 48,586 top cells
     - top_route
   * - B9
     - cribyn_dmr B0
     - T26's scripts on the B0 outline (commit 998ff75), F10's GDS
     - +20.0 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 31, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 43,252 top cells
     - top_route
   * - Z23 and Z24
     - cribyn_dmr A0 and B0
     - trial runs: B9's and T26's grids solved again with sign-off's power,
       V5 and V6 copied back onto the end rails of each run (Z23); T26's
       global route with those stacks (Z24)
     -
     -
     -
     - 77 on T26's placement (Z24; 64 without)
     -
     - top cells' drop on B9 1.095% and 1.363% with three end rails (Z23)
     - top_route
   * - T27
     - cribyn_dmr A0
     - full stacks on the three end rails of each run (commit bada57c),
       ``make signoff`` from a clean clone; not kept (B10's record limits)
     - +21.0 (flow)
     - 0
     - +4.2 (flow)
     - 119, none short
     - 0 (router)
     - 120,303 um2 die
     - top_route
   * - B10
     - cribyn_dmr B0
     - T27's scripts on the B0 outline; not kept
     - -51.0 (flow, record limit)
     - -99.5
     - +6.1 (flow)
     - 11, none short
     - 0 (router)
     - ``rec_data[21]`` 474.9 ps from pin to pin
     - top_route
   * - T28
     - cribyn_dmr A0
     - the routed ECO keeps the lower record limit (commit 5a84bd6),
       ``make signoff`` from a clean clone, F10's and F9's views rebuilt
       the same
     - +43.4 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 119, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 48,079 top cells
     - top_route
   * - B11
     - cribyn_dmr B0
     - T28's scripts on the B0 outline, the same clean clone
     - +26.7 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 11, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 38,389 top cells
     - top_route
   * - Z25
     - cribyn_dmr A0 and B0
     - trial run: the open global router on T28's and B11's global-route
       DEFs with the flow's adjustments
     -
     -
     -
     - B11's placement 44 (its own capacity model); T28's stopped unfinished
     -
     -
     - top_route
   * - T29
     - cribyn_dmr A0
     - the list of cells not to use kept in the repair after placement and
       the routed ECO (commit 8215ce9), T28's netlist, work tree; not kept
     - +15.1 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 106, none short
     - 0 (router); 0 (sign-off); ``clocks`` failed (62.7 ps at TT)
     - flat timing -12.9 ps at ``eg_valid``
     - top_route
   * - B12
     - cribyn_dmr B0
     - T29's scripts on the B0 outline; not kept
     - +23.3 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 38, none short
     - 0 (router); 0 (sign-off)
     - flat timing -1.1 ps at ``eg_valid``
     - top_route
   * - T30
     - cribyn_dmr A0
     - T29's route, ECO with the output-port margin and the clock step at
       60 ps after the repair; not kept
     - -2.0 (flow)
     - -2.0
     - -3.4 (flow)
     - 106 (T29's route)
     - 0 (router)
     -
     - top_route
   * - T31
     - cribyn_dmr A0
     - T29's route, ECO with the output-port margin and the clock step at
       60 ps before the repair (commit 4bddede), work tree
     - +1.3 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 106 (T29's route), none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 47,175 top cells, none of the list
     - top_route
   * - B13
     - cribyn_dmr B0
     - B12's route with T31's ECO (commit 4bddede), work tree
     - +24.4 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 38 (B12's route), none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 40,091 top cells (flow), none of the list
     - top_route
   * - F11
     - dmr_parser
     - the mended RTL (commit 447f463), the list of cells not to use before
       the floorplan and post-placement repairs, new build folder (commit
       ffa2dd6)
     - +0.2 (sign-off)
     - 0
     - +0.8 (sign-off)
     -
     - 0 (sign-off)
     - 39,428 synthesized cells (1.5 x 20,000 planned: open), 46,202 placed
     - top_route
   * - F12
     - dmr_lane
     - the same build of the lane (commit ffa2dd6); not kept
     - +9.8 (sign-off)
     - 0
     - -0.65 (sign-off, dr_req_line[3] at FF)
     -
     -
     - 18,495 synthesized cells
     - top_route
   * - F13
     - dmr_lane
     - the router's repair on the extracted wires after detailed route
       (commit ac0acef)
     - +2.8 (sign-off)
     - 0
     - +0.9 (sign-off)
     -
     - 0 (sign-off)
     - 214 cells of the list (HB1xp67, HB2xp67)
     - top_route
   * - F14
     - dmr_lane
     - F13 with the list set before the routed repair; not kept
     - -0.15 (sign-off, dr_req_line[3] at SS)
     - -0.15
     - +5.4 (router)
     -
     -
     - none of the list
     - top_route
   * - F15
     - dmr_lane
     - F14 with a hold margin of 2 ps; not signed off
     - -11.3 (router)
     -
     - +5.5 (router)
     -
     -
     -
     - top_route
   * - F16
     - dmr_lane
     - F13's settings (commit 73cdebc); LEF, Liberty and GDS equal to F13's
     - +2.8 (sign-off)
     - 0
     - +0.9 (sign-off)
     -
     - 0 (sign-off)
     - 23,692 placed cells, 214 of the list
     - top_route
   * - T32
     - cribyn_dmr A0
     - F11 and F12, new build folder (commit ffa2dd6 to 9cc877e); not kept
     - +9.4 (flat)
     - 0
     - +2.7 (flat)
     - 127
     - 0 (router)
     -
     - top_route
   * - B14
     - cribyn_dmr B0
     - F11 and F12; not kept
     - +8.2 (flat)
     - 0
     - +6.1 (flat)
     -
     - 0 (router)
     -
     - top_route
   * - T33
     - cribyn_dmr A0
     - F11 and F13 (commit ac0acef)
     - +16.0 (flat)
     - 0
     - +4.2 (flat)
     - 78, none short
     - 0 (router)
     - sign-off clocks: 15 register clock pins at 64.1 ps at TT
     - top_route
   * - B15
     - cribyn_dmr B0
     - F11 and F13 (commit ac0acef)
     - +9.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 17, none short
     - 0 (router); 0 (sign-off)
     - 44,657 top cells, none of the list
     - top_route
   * - T34
     - cribyn_dmr A0
     - T33's route, ECO with a second buffer for a clock leaf that the
       largest one cannot drive (commit e6f039d)
     - +5.6 (router)
     - 0
     - +3.4 (router)
     - 78 (T33's route)
     - 0 (router)
     - sign-off run stopped when F14 was built
     - top_route
   * - T35
     - cribyn_dmr A0
     - T34 rebuilt on F16 (commit 73cdebc)
     - +16.4 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 78, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 48,392 top cells, none of the list
     - top_route
   * - B16
     - cribyn_dmr B0
     - B15 rebuilt on F16 (commit 73cdebc), DEF equal to B15's
     - +9.9 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 17, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 44,657 top cells, none of the list
     - top_route
   * - F17
     - dmr_lane
     - the lane drain's third row and five drain credits (RTL 624877e,
       commit 307603e), the run mixes in the sign-off list; not kept
     - -1.2 (sign-off, dr_req_slot[2] at SS)
     - -0.002
     - +9.7 (sign-off)
     -
     -
     - design check failed: 13 bench runs against at most 12
     - top_route
   * - F18
     - dmr_parser
     - the same build (commit 307603e); not kept
     - +0.2 (sign-off)
     - 0
     - +0.8 (sign-off)
     -
     - 0 (sign-off)
     - 39,428 synthesized cells
     - top_route
   * - F19
     - dmr_lane
     - F17 with the routed repair's setup margin at 3 ps (commit 9b9d61f);
       not kept
     - +0.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0 (sign-off)
     - SIGNOFF PASS, 27 checks
     - top_route
   * - T36
     - cribyn_dmr A0
     - F18 and F19, five drain credits; not signed off, not kept
     - +13.8 (router)
     - 0
     - -10.5 (router)
     - 2,879
     - 0 (router)
     - egress column 47 um, die 441.7 um wide; 791 pins over limits
     - top_route
   * - B17
     - cribyn_dmr B0
     - F18 and F19; not signed off, not kept
     - +43.1 (router)
     - 0
     - +5.4 (router)
     - 636
     - 0 (router)
     -
     - top_route
   * - F20
     - dmr_lane
     - four drain credits and the shorter round trip (RTL 46b1c2e, commit
       5cd883d); not kept
     - +5.0 (sign-off)
     - 0
     - +7.3 (sign-off)
     -
     - 0 (sign-off)
     - electrical failed: 12 pins of the scan_mode net at up to 377 ps
       of slew at SS against 320
     - top_route
   * - F21
     - dmr_parser
     - the same build (commit 5cd883d)
     - +0.2 (sign-off)
     - 0
     - +0.8 (sign-off)
     -
     - 0 (sign-off)
     - 39,428 synthesized cells (1.5 x 20,000 planned: open), 45,944
       placed
     - top_route
   * - T37
     - cribyn_dmr A0
     - F20 and F21; not signed off, not kept
     - +6.7 (router)
     - 0
     - +4.0 (router)
     - 128
     - 0 (router)
     - egress column 40 um at 38%
     - top_route
   * - B18
     - cribyn_dmr B0
     - F20 and F21; not signed off, not kept
     - +6.2 (router)
     - 0
     - +6.5 (router)
     - 8
     - 0 (router)
     -
     - top_route
   * - F22
     - dmr_lane
     - F20 with a 20% slew margin in the repair on global-route wires;
       not kept
     - +4.6 (router)
     - 0
     - +7.3 (router)
     -
     -
     - the same layout: that repair leaves the case-held net alone
     - top_route
   * - F23
     - dmr_lane
     - case analysis on scan_mode lifted in the routed repair (commit
       e31c024)
     - +4.9 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0 (sign-off)
     - 19,473 synthesized cells, 24,622 placed, 187 of the list
     - top_route
   * - T38
     - cribyn_dmr A0
     - F21 and F23; not signed off, not kept
     - +46.6 (router)
     - 0
     - +3.3 (router)
     - 135
     - 0 (router)
     - 52 pins past the library's slew limit (scan_mode's test enables in
       the egress column, up to 602 ps at SS)
     - top_route
   * - B19
     - cribyn_dmr B0
     - F21 and F23; not kept
     - +5.5 (router)
     - 0
     - +6.6 (router)
     - 35
     - 0 (router)
     -
     - top_route
   * - T39, T40
     - cribyn_dmr A0
     - T38's route with a split test-mode net, and with a 100 ps clock slew
       limit in the repair (B20 and B21 on B19's route); not kept
     - +42.2, +46.6 (router)
     - 0
     - +3.2, +3.3 (router)
     - 135
     - 0 (router)
     - 62 and 52 pins past the library's slew limit
     - top_route
   * - T41
     - cribyn_dmr A0
     - T38's route, the routed repair with the nets of the partitions' pins
       kept (commit 876e7a1)
     - +8.1 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 135, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 43,295 top cells; cells' IR 1.508% and 1.696%
     - top_route
   * - B22
     - cribyn_dmr B0
     - B19's route with T41's ECO (commit 876e7a1)
     - +14.2 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 35, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 40,228 top cells (flow)
     - top_route
   * - F24
     - dmr_lane
     - the RTL of db29d31: eight drain requests, entry credits on
       ``dr_credit``
     - +10.7 (sign-off)
     - 0
     - +8.1 (sign-off)
     -
     - 0 (sign-off)
     - 19,748 synthesized cells, 25,192 placed, none of the list
     - top_route
   * - F25
     - dmr_parser
     - the RTL of db29d31: burst-start header, settled close
     - +4.3 (sign-off)
     - 0
     - +8.0 (sign-off)
     -
     - 0 (sign-off)
     - 41,010 synthesized cells (1.5 x 20,000 planned: open), 48,528
       placed
     - top_route
   * - T42
     - cribyn_dmr A0
     - F24 and F25; not signed off, not kept
     - +6.3 (router)
     - 0
     - -1.0 (router)
     - 1,339
     - 0 (router)
     - 5,437 hold buffers at the tree's repair, 4,825 on shift hops between
       response-buffer entries
     - top_route
   * - B23
     - cribyn_dmr B0
     - F24 and F25; not kept
     - +22.2 (router)
     - 0
     - +4.6 (router)
     - 543
     - 0 (router)
     -
     - top_route
   * - T43
     - cribyn_dmr A0
     - the scan order by leaf net within a tile (commit 7d5447c); quick
       sign-off of slack, electrical and clocks only, not kept
     - +9.4 (router)
     - 0
     - +7.0 (router)
     - 1,131
     - 0 (router)
     - the drain in the egress column, 4,700 response-buffer cells along
       the trunk
     - top_route
   * - B24
     - cribyn_dmr B0
     - as T43; not kept
     - +11.9 (router)
     - 0
     - +6.3 (router)
     - 575
     - 0 (router)
     -
     - top_route
   * - Z26 to Z29
     - cribyn_dmr A0
     - trial runs to global route on copies of the flow: the top RTL of
       46b1c2e (Z26), a 16-line order queue (Z27), the credits back at the
       egress pop (Z28), both returns registered in the drain (Z29)
     - -116, -, -, - (global route)
     -
     -
     - 89, 962, 576, 1,291
     -
     - the drain in the column in Z27 to Z29, in the trunk in Z26
     - top_route
   * - Z30
     - cribyn_dmr A0
     - trial run: the drain's slot tables held in the trunk from 80 um
       through global placement
     - -170.9 (global route); +8.4 (router, after the routed repair)
     -
     - +7.3 (router)
     - 122
     - 0 (router)
     - the drain in the trunk, the response buffers in the column
     - top_route
   * - Z31
     - cribyn_dmr B0
     - trial run to global route: B0 with the tables 50 um right of the
       notch edge (B25 takes 20 um; at A0's 80 um B0's first global route
       ended 1,055 over, 162 gcell edges short)
     -
     -
     -
     - 662
     -
     -
     - top_route
   * - T44
     - cribyn_dmr A0
     - F24 and F25, the drain's slot tables held in the trunk from 80 um
       (commit 68e56a3)
     - +11.8 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 122, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 42,655 top cells; cells' IR 1.409% and 1.343%
     - top_route
   * - B25
     - cribyn_dmr B0
     - as T44, the tables from 20 um right of the notch edge (commit
       b3d83f6)
     - +9.8 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 98, none short
     - 0 (router); 0 (sign-off)
     - 120,303 um2 die, 39,287 top cells (flow); cells' IR 1.289% and
       1.136%
     - top_route

The whole sign-off runs of F8 and F9, rebuilt by ``make handoff-dmr_lane``
and ``make handoff-dmr_parser`` on commit a9a2886 and signed off with the
configurations of commit f2c67a0, end in SIGNOFF PASS with 28 checks each (``runs/top_route.rst``, runs T14 to T17). F6 and F7, the
first sizing pass, are in the routing record. The bench's
twelve runs pass in sign-off's bench group at every level on commit 9995cc0
(CI from a clean clone, about 14 minutes);
the sign-off bench figures are 984 lines per 1,000 cycles and 14 edges from
ingress to the page-buffer write. ``signoff.csv`` beside this file is written
by ``signoff run --record`` and holds the figures that the sign-off check
``record`` compares against; it is not edited by hand.
