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
