Partitions through placement
============================

Runs P1 to P4, the stock flow on the project's hooks: floorplan from the
synthesized area, SRAMs flush with one edge facing the logic, pins by edge,
grid, taps, scan swap after the floorplan, stitching by location after global
placement, timing-driven global and detailed placement at SS and FF. Placed
layouts are in ``pictures/``.

P1 and P2 used the first outlines: the lane at 114.97 x 115.02 um and the
parser at 112.3 x 157.4 um from its 45,572-cell netlist. The parser was then
taller than the lane, so the top's lower leg no longer lined up with the
trunk channel, and global route at the top failed (run T2). P4 gives the
parser the lane's height and takes its width from the placed area at 46%.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - dmr_lane WNS / TNS (ps)
     - -23.8 / -23.8 (P1)
     - -34.3 / -163 (P3)
   * - dmr_parser WNS / TNS (ps)
     - -275 / -31,819 (P2)
     - -201.4 / -27,814 (P4)
   * - dmr_parser outline
     - 112.3 x 157.4 um
     - 143.5 x 115.0 um, 47.5%

The worst paths are inside the RTL, not at the pins::

    dmr_parser  u_extract.header_seq[1] -> u_slots.h2_slot[2]    slack -161.80 (slow, internal)
    dmr_lane    u_drain.head_delta4[7] -> u_drain.beat_hold[248] slack -16.48 (slow, internal)

Run P5 registers the parser's ``csr_idle_limit``, ``csr_flush`` and
``pg_free`` inputs at its edge, which took 142 ps off the worst synthesis
estimate; at placement the parser goes from -201.4 to -134.3 ps (TNS -27,814
to -26,254 ps). The worst path is now only the match::

    dmr_parser  u_extract.header_seq[1] -> u_slots.h2_slot[0]    slack -134.29 (slow, internal)

The parser's match stage compares the header against every slot and picks
the earliest-closed candidate in one cycle; it needs a stage split in the
RTL. The lane's expander path meets in synthesis and loses about 20 ps to
placement.

Not checked: clock tree, hold repair, routing, DRC and LVS. Static IR drop
was estimated by the flow at the slow corner with a default activity (lane
0.30% / 0.54%, parser 1.27% / 1.44% on VDD / VSS, before the parser was
reshaped); sign-off has not measured it.

Runs P6 and P7: the RTL fixes
-----------------------------

P6 and P7 place the netlists of commit 329b6f6 on the same outlines. The
parser's match stage now compares the next header with every slot a cycle
ahead and patches the one slot that the applying header writes, so the
decision starts at registers. Extract, window and loop lost their
priority chains, and the dispatch searches its line mask in groups of eight.
Commands travel beside the records, which changes the record bus by four
wires and the lane's queue to two entries a cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - dmr_lane WNS / TNS (ps)
     - -34.3 / -163 (P3)
     - -0.1 / -0.1 (P6)
   * - dmr_lane hold (ps)
     - -0.45
     - -2.60
   * - dmr_lane placed cells, utilization
     - 19,912, 55.1%
     - 20,525, 56%
   * - dmr_parser WNS / TNS (ps)
     - -134.3 / -26,254 (P5)
     - -27.8 / -601 (P7)
   * - dmr_parser hold (ps)
     - -9.7
     - -6.7
   * - dmr_parser placed cells, utilization
     - 41,062, 48%
     - 43,378, 49%

Every remaining miss in the parser is a flop-to-pin path on the record bus or
the page events, against the 120 ps output budget::

    rec_data[364] (output)   120.00  147.79  -27.79 (VIOLATED)
    rec_data[384] (output)   120.00  144.29  -24.29 (VIOLATED)
    rec_cmd_slot[1] (output) 120.00  139.64  -19.64 (VIOLATED)

The parser's match and loop were rewritten for P7 without changing what its
ports show. Beyond the bench, the new RTL of commit 28684a6 was run through
equivalence against the synthesized netlist of the RTL before it (commit
2ee3e77), both from a reset held four cycles. The run ended without an
answer after 1,158 s: it found no run in which the two differ and no proof
that they never do, so it is not counted as a check.

The lane's last miss is in the drain expander. Not checked at this stage:
clock tree, hold repair, routing, DRC and LVS.
