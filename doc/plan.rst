Cribyn-DMR specification
========================

Cribyn-DMR receives compressed write-back frames from the link layer, expands
each record into a 64-byte line, merges the lines into open 4 KB pages by
sequence number, and drains finished pages to the media controller. The
far-memory appliance controller carries four receivers, one per x8 host port.
The design is built in ASAP7 for a 1.0 GHz core clock at SS (0.63 V, 100 C)
as three levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - Memories
   * - ``dmr_parser``
     - ``u_parser``
     - ingress FIFO, prefetch and window, boundary loop, extract shifter,
       header decode, slot table, dispatch
     - 4 x ``fakeregfile_64x64`` (two-port)
   * - ``dmr_lane``
     - ``u_lane0`` to ``u_lane3``
     - record queue, sequence table, page-buffer port, drain read and expander
     - 4 x ``fakeram_256x64`` (single-port)
   * - ``cribyn_dmr``
     - top
     - drain controller, egress, AHB-Lite slave and registers, clock-domain
       crossing, reset synchronizers, counters
     - none

The ports and registers are specified in the interface document. This
document covers the format, the ordering rules, the pipeline and the physical
plan.

Frames and records
------------------

Byte k of an ingress beat is ``in_data[8k+7:8k]`` and byte 0 comes first.
Frames are packed back to back, so a frame can start at any byte and span
beats. ``in_last`` marks the last beat of a burst. Every multi-byte field is
little endian.

.. list-table:: Header, 16 bytes
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 7
     - line mask, bit i for line i
   * - 8 to 13
     - page number, 48 bits
   * - 14 to 15
     - sequence, bits 9:0 (bits 15:10 are reserved and ignored)

One record follows for each set mask bit, in ascending line order, packed
without gaps. A record is a code byte and its payload.

.. list-table:: Records
   :header-rows: 1

   * - Code
     - Record
     - Bytes
   * - 0x00
     - zero line
     - 1
   * - 0x01
     - one 8-byte value, repeated in all eight words
     - 9
   * - 0x02, 0x03, 0x04
     - 8-byte base, then eight deltas of 1, 2 or 4 bytes. Word i of the line
       is the base plus delta i, sign-extended, modulo 2^64.
     - 17, 25, 41
   * - 0x05
     - raw line
     - 65

Line byte k appears on ``eg_data[8k+7:8k]``, and word i is line bytes 8i to
8i+7.

End of a burst
~~~~~~~~~~~~~~

The link layer pads the rest of the ``in_last`` beat with zero bytes. At a
frame boundary inside the ``in_last`` beat the rest of the beat is padding
when fewer than 16 bytes remain or when the eight mask bytes there are zero.
A zero mask anywhere else is malformed, so padding can never be read as a
header with sequence 0.

Malformed frames
~~~~~~~~~~~~~~~~

A frame is malformed when it has a code from 0x06 to 0xFF, a zero mask outside
the ``in_last`` beat, or when the ``in_last`` beat ends inside it. The parser
then discards everything up to and including the next ``in_last`` beat and
counts the frame once in ``FRAMES_MALFORMED``. Records already dispatched stay,
and their lines are in the page's written mask. The next frame starts at byte 0
of the beat after ``in_last``.

Ordering
--------

Sequence numbers are compared modulo 1024. Sequence a is newer than b when
(a - b) mod 1024 lies in 1 to 511, equal when it is 0, and older otherwise.
A frame is d behind newest when (newest - seq) mod 1024 = d.

The reorder window is R = 3 sequence numbers (``REORDER``), at most
NUM_SLOTS - 3. The idle limit T is the ``IDLE_LIMIT`` register, 64 cycles
after reset. The receiver relies on the link layer for four things:

- a frame arrives at most R sequence numbers out of order,
- no frame arrives after T idle cycles that follow a newer frame,
- the sequence numbers in flight span less than 512,
- two frames in flight with one sequence number are for the same page.

Newest and stale frames
~~~~~~~~~~~~~~~~~~~~~~~

Newest is invalid after a core reset. Every complete header with a nonzero
mask sets it when it is invalid or when the header's sequence is newer, and
this includes a frame that then waits for a slot. A frame more than R behind
newest is stale. Its records are parsed and dropped, none is dispatched, and
``FRAMES_STALE`` counts it.

Page slots
~~~~~~~~~~

The parser holds NUM_SLOTS = 8 page slots, each FREE, OPEN, CLOSED or HANDED,
with its page number, its written-line mask, the sequence that opened it, its
last sequence, an eligibility latch and its place in the close order. The
written mask holds the lines actually dispatched.

A header for page P with sequence s is placed by the first rule that applies:

#. Among the CLOSED slots of P that are not yet eligible and whose last
   sequence is not older than s, the one that closed first takes the frame.
#. An OPEN slot of P takes the frame, and its last sequence becomes s when s is
   newer.
#. The lowest FREE slot is opened for P with s as its opening and last
   sequence. A clear command for that slot goes to every lane ahead of the
   frame's records.
#. Otherwise the frame waits, and ingress stalls, until a slot is returned.

Eligible and HANDED slots never take a frame. A frame is stale when
(newest - s) mod 1024 lies in R + 1 to 512. The settled and age closes below
are checked against the newest that the header sets, before the frame is
placed. An OPEN slot closes, and its last sequence is frozen from then on,
when:

- its written mask is full,
- a flush is requested (every OPEN slot closes at the next frame boundary,
  after the frame in progress, also one that waits for a slot),
- an allocation leaves at most one slot FREE (the reserve rule, so that two
  drains can overlap),
- newest is more than R past its last sequence (the slot has settled),
- newest is 512 - 2R = 506 or more past its opening sequence,
- T idle cycles have passed.

Under the reserve rule the OPEN slot with the oldest last sequence, other
than the one just opened, closes. Of several with that sequence, the
lowest-numbered closes.

Slots that close in one cycle enter the close order by slot index. At a
flush, a slot that the frame in progress fills, or that the reserve rule
closes at that frame's allocation, may close in the same cycle as the flushed
slots.

A CLOSED slot becomes eligible, and stays so, once newest is more than R past
its last sequence, or at the idle timeout, so a settled slot is eligible as
it closes. Flush never makes a slot eligible,
so a drain never starts inside the reorder window. The earliest-closed
eligible slot is handed to the top first, never ahead of an earlier-closed
slot of the same page, and only when no frame in progress is merging into it.
Since eligible slots take no frame, the last condition is a guard that the
rules never need. At hand-over the parser sends a fence for the slot to every
lane, behind all of the slot's records, and the page event to the top. A slot
whose written mask is empty goes straight back to FREE. The top returns a
HANDED slot once the page's last beat has left.

The hand-over also waits in every cycle in which a header waits to be
matched or is being placed into an OPEN or CLOSED slot, whichever slot that
is. Frames that follow one
another into such slots can therefore hold an eligible page back until the
run of frames ends: in the run ``ordering`` a page eligible at cycle 2,930
was handed over at cycle 5,122, at the end of a run of one-line frames. No
rule is broken, but the drain then waits as well.

A cycle is idle when ``in_valid`` is low, the parser holds no unparsed bytes
and no frame is in progress. A stall with ``in_valid`` high is not idle. A T
of 0 turns the idle rule off.

Why these rules hold
~~~~~~~~~~~~~~~~~~~~

A slot is eligible only when newest is more than R past its last sequence, so
every frame older than its lines is already stale when the drain starts, and a
later frame for the page is newer than every drained line. Freezing the last
sequence at close bounds how long a slot can wait, and closing at 506 past the
opening sequence keeps every stored sequence within half the range.

The settled close is a throughput rule. A page whose frames have stopped
drains as soon as it is eligible, so when every frame is for a new page the
drain always has pages ahead of it and the slots come back at the rate that
the pages leave. Frames for one page that are at most R sequence numbers
apart still merge. A frame that comes later than that opens a new slot, and
the page leaves again, after the first slot.

The message model (Protocol models, Message model) checks ownership, data,
order and deadlock at four slots, R = 1 and a modulus of 8, and what it found
is folded in above:

- A CLOSED slot that is already eligible must not take a frame. Without this
  rule a slot waiting behind the head of the close order was matched across
  half the sequence range.
- R = NUM_SLOTS - 2 deadlocks: the head of the close order stays within R of
  newest while a frame waits for a slot and newest cannot move. The limit
  R <= NUM_SLOTS - 3 is therefore needed.
- The reserve rule is not needed for deadlock freedom in the model. It is a
  throughput rule, so that two drains can overlap. The settled close, also a
  throughput rule, is in the model but reaches no new state at its sizes.
- A frame sent after T idle cycles that follow a newer frame reaches the media
  after newer data, and no check inside the receiver can see it. This is the
  second link-layer assumption above.

The models do not run at full size, do not count idle cycles, and leave out
the record-bus credits, the lane queue, the drain requests, backpressure and
core reset. The testbench covers these.

Lines within a page
~~~~~~~~~~~~~~~~~~~

Each lane keeps, for every slot and each of its 16 lines, a written bit, the
record code and the stored sequence. A record is written when its line is not
yet written in the slot or its sequence is newer than or equal to the stored
one. An equal sequence is a replay and writes the same data again. An older
record is dropped and counted in ``RECORDS_STALE``.

Pipeline
--------

Latency counts clock edges from the ingress transfer of the beat that holds a
record's last byte to the first page-buffer write of that line, with empty
queues and no backpressure. The bound is 15.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - ingress register in the parser
   * - 2, 3
     - FIFO write and read (bypassed when the FIFO is empty)
   * - 4
     - window register
   * - 5
     - boundary loop and shifter stage 1
   * - 6
     - shifter stage 2 and record register
   * - 7
     - dispatch register at the parser's edge
   * - 8
     - lane input register
   * - 9
     - sequence table read
   * - 10
     - compare and write register
   * - 11
     - first page-buffer write

The bench measures 14 edges with the latency stamps (run ``latency``):
every beat passes the prefetch register before the window, and the slot
match takes two stages, so the parser spends three edges more than the table
gives. The bound of 15 still holds.

Throughput
~~~~~~~~~~

The receiver expands one line a cycle, which needs one record a cycle from the
parser. Ingress carries 32 bytes a beat and every frame adds a 16-byte header,
so the condition is stated as ingress bytes per line, header included, of at
most 32 over the measured window. The 8-beat prefetch absorbs runs of raw
records. Records of exactly 32 bytes in 64-line frames take 65 beats for 64
lines, so there the link itself limits the rate to 985 lines per 1,000 cycles.

The boundary loop takes one record a cycle together with the header that
follows it. A burst's first header follows the previous burst's last record
at the start of the next beat, and the loop takes it in that record's step
when the beat is already in the window, so a new burst costs no step of its
own. Only after an idle gap, or when the previous burst's last beat filled
the window, is a burst's first header decoded alone.

Clears and fences travel beside the records on the record bus (interface
document, Record bus), so a fence costs no record cycle, and the first record
of a frame that opens a slot can go out in the cycle of the slot's clear.

Page-buffer port
~~~~~~~~~~~~~~~~

Each lane moves one 256-bit row a cycle through its four SRAMs, and at one line
a cycle it receives a line every fourth cycle. A zero line costs no port cycle,
a record with a payload of up to 32 bytes costs one write and one read, and a
delta-4 or raw record two of each, so no mix asks a port for more than its
cycles, but long records on every line of a lane leave it no spare cycle. Fill
has priority over drain reads. The lane's drain holds three rows, so both
reads of a long record can be granted while the previous long record waits to
be expanded, and the reads take every cycle that the fills leave. With full
masks, delta-4 records on even lines and delta-1 records on odd lines (29.25
bytes a line), every delta-4 record lands in lane 0 or 2, whose ports are then
busy in every cycle, and the block reaches 1,000 lines per 1,000 cycles
(bench run ``mixes``). A mask that sends most lines to one lane is limited by
that lane's port to one line in four cycles for long records and one in two
for short ones, measured to the page-buffer write. Such pages leave the egress
more slowly, because the drain's reads wait behind the fills: 364 lines per
1,000 cycles for delta-1 records and 202 for raw records (bench run
``mixes``, lane 1, eg_ready high).

Drain
~~~~~

The top drains HANDED slots in the order they were handed over. A slot's drain
starts once all four lanes have acknowledged its fence, which they do after
their last write for the slot. The top reads the written lines in ascending
order from the lanes and starts the next slot in the cycle after the previous
slot's last read request. Egress carries one line a beat.

Two credit loops pace the reads (interface document, Drain port):

- Each lane queues up to 8 requests, and the top gets a request credit back
  when the line's response starts. The loop from a request to the start of
  its response is about 8 cycles with no fills in the way, so 8 credits let a
  lane read one line a cycle.
- Each line holds one of the lane's 4 response buffer entries in the top from
  the cycle it is sent until it leaves, and the entry's credit reaches the
  lane 2 cycles later, in time to send a line in that cycle. This loop is 5
  cycles for a line of two beats and 4 for a zero line, so a lane sends up
  to 0.8 lines a cycle, or one zero line a cycle.

A lane therefore reads ahead of its response buffer entries, and its reads
fill every port cycle that the fills leave. At most 32 lines are between
request and egress over all lanes, which is the depth of the top's order
queue. Lines bunched in two lanes, with one line in two cycles for each of
them, leave at one line a cycle (bench run ``bunched``).

Each lane's response flops drive its response buffer entries straight, over
up to 300 um of wire from the far lanes to the egress column, so a line can
leave in the cycle after its last beat arrives. The egress takes a line on
flop state alone. The egress output register has a skid register beside it,
so a line leaves the response buffers on a registered condition and
``eg_ready``, which arrives 500 ps into the cycle, only steers the two
registers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.0 ns
     - core, top edge centre
   * - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - fabric, short outer edge

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
asserted asynchronously and released through a two-flop synchronizer in each
level. ``in_ready`` and ``eg_valid`` are gated by the synchronized reset, which
falls with ``rst_n``, so no beat is taken or offered in the first reset cycle.
A page cut by a core reset ends without ``eg_last``, and ordering does not span
a core reset. During a fabric reset the core runs on with the last written
control values.

Reset lengths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must cover
   * - ``rst_n``
     - 16 ``clk`` cycles (8 ``hclk`` cycles)
     - the fabric side sees the core reset through its synchronizer (up to 3
       ``hclk`` edges) and drops a pending request (1 more) before the core's
       request synchronizer is released, 2 + 2 ``clk`` edges after ``rst_n``
       rises; every core flop has a synchronous reset, so one cycle clears the
       pipelines
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - one ``hclk`` edge resets the fabric flops and the synchronizer releases
       two edges later; the core side holds no fabric state

Both resets may be applied together from any state. A beat offered through a
core reset transfers by the fourth ``clk`` edge after ``rst_n`` rises (two
synchronizer stages, then the ready flop). An address phase at the first or
second ``hclk`` edge after ``hresetn`` rises gets a two-cycle ERROR response,
and from the third edge on, accesses behave normally. After ``rst_n`` rises,
accesses to core registers get ERROR and STATUS bit 0 reads 1 for up to two
``clk`` plus three ``hclk`` edges. A fabric reset during an
access to a core register abandons it. The core then either completes the
access, and a write may take effect, or never sees it.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns with
``scan_mode`` and ``scan_en`` at 1. ``scan_mode`` holds the synchronized resets
inactive.

Sizes
-----

The first synthesis set the sizes, and the timing fixes and RTL changes
since then moved them to those below (sign-off's size check on runs F24,
F25 and T43; the flops from synthesis). Every register enable is
an ICG clock gate, which took the lane from 28,966 cells to about 18,000. We
keep NUM_SLOTS at 8: the slot table and the sequence tables are a small part
of either partition, and 6 slots would not bring a level near its first
estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized cells
     - Flops
     - Reason for the difference
   * - ``dmr_lane``
     - 23,000
     - 19,748
     - 8,394
     - clock gates replace the queue's enable multiplexers; the drain's
       third row adds 256 flops
   * - ``dmr_parser``
     - 20,000
     - 41,010
     - 8,925
     - the prefetch and window (12 beats of 256 bits with their per-byte
       classes and mask counts) and the match logic of the slot table
   * - ``cribyn_dmr`` (own cells)
     - 10,000
     - 24,765
     - 12,104
     - four credits a lane need four 512-bit response buffers a lane
       (8,192 flops); the egress skid register (632 flops) keeps the
       late ``eg_ready`` off the wide registers' enables

The block holds about 4 x 19,473 + 39,428 + 24,765 = 142,085 cells after
synthesis; the routed partitions hold 24,624 (lane) and 46,202 (parser)
cells with the clock trees and repair buffers, fill, taps and macros aside.

Floorplan
---------

Utilization counts cells, taps and macros over the core. Each partition's
core is sized from its synthesized cells (flops at their scan twins' size),
taps and macros, with a core margin of 0.54 um (two rows). The clock tree,
hold buffers and repairs then add about 6% to that area in the lane and 7%
in the parser, so the lane is sized at 51% and the parser at 43%. After
route they stand at 54.0% and 45.9% (runs F8 and F9). The lane's core is 438
rows tall, which puts its top edge on the 48 nm grid that the page RAMs are
placed on.

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - Die (um)
     - Placed
     - Macros
   * - ``dmr_lane``
     - 54%
     - 119.556 x 119.340
     - 51.9%
     - 4 x ``fakeram_256x64`` along the top edge, in facing pairs
   * - ``dmr_parser``
     - 46%
     - 152.280 x 119.340
     - 44.2%
     - 4 x ``fakeregfile_64x64`` along the bottom edge, in facing pairs

The parser has the lane's height, so the lower leg lines up with the trunk
channel. Every SRAM sits flush with the partition edge with its pins (all on
the macro's left side, M4) facing the logic, so the outer macros are MY or R0
by side. Lane record pins run along the whole bottom edge on M5 with ``clk``
and ``rst_n`` at the centre, drain and counter pins on the right edge on M4,
scan on the left. Parser ingress pins run over the left edge on M4 and M6,
record pins along the top edge in the lanes' order, page-event and counter
pins on the right.

The top is an L around the link-layer block's notch at the bottom left. From
the partition sizes and the channels:

- width: AHB column 12 um, three lanes of 119.556 um with 8 um between them,
  and an egress column of 40 um, 434.700 um in all on the site grid. The
  column was sized for the 4,637 um2 of response, drain and egress cells of
  commit 447f463 (flops counted at their scan twins' size) at 42% over the
  die's height, and is kept so that the outline stays; the cells of the
  present RTL take 4,261 um2 of it, 38%;
- height: the lower leg of 119.340 um partitions with 2 um above and below
  it, the 30 um trunk channel, the upper lanes and a 4 um top margin,
  276.750 um in all (1,025 rows);
- the B0 strip is a tenth of the width, 43.470 um on the site grid, and the
  notch is what the lower leg leaves once the strip and the 10 um B0 channel
  are set aside, 53.090 x 123.340 um.

The trunk is 2.5 times the 12 um first planned. It holds the record bus, the
clock trunk and the top's own logic, which came to about 27,000 cells after
synthesis where the plan counted 5,000. At 12 um global routing needed 3,065
tracks beside the parser against 2,283 (run T8); at 24 um the top routed
(runs T10 to T20) with 2,975 to 5,387 tracks over the router's derated
capacity. At 30 um, with the trunk's rows held to 30% density in global
placement, the scan chains ordered by clock arrival once the tree stands and
hold repaired to 2 ps past the constraints, global route ended 1,148 tracks
over (run T21). Most of that was the top grid's own doing: the via stacks
from the rails to the M7 straps left an M4 and an M6 pad off the routing
tracks on every rail, each blocking two tracks. With the pads on the tracks
global route ends 194 tracks over (run T23), and B0 ends 67 over once its
channel beside the notch holds the ingress buffers (run B7). The remaining
stacks still took the horizontal tracks beside each strap; with V5, V6 and
the M6 pad shared by four rails, each rail keeping its stack up to M5 and an
M5 bar joining the four, A0 ended 64 tracks over (run T26) and B0 31 (run
B9). The three rails at each end of a run keep their own stacks, since the
rows beside the partitions' pin edges hold the bus buffers and draw the most
current; on T26's placement that costs 13 tracks (run Z24). A0 ended 119
tracks over (run T28) and B0 11 (run B11); with the list of cells not to use
kept in the top's repairs, A0 ended 106 (run T29) and B0 38 (run B12), and on
the build of the mended RTL A0 ended 78 (runs T33 to T35) and B0 17 (runs
B15 and B16). On the RTL of db29d31, whose drain credit loops reach the
egress column, the drain's slot tables are held in the trunk's left part
through global placement, so that the response buffers keep the column, and
A0 ends 122 (run T44) and B0 98 (run B25), still short of zero. With every
stack above V2 taken out of the trunk
T23's placement still ends 46 over (run Z14), which is the trunk's own
demand.

The egress pins take the middle 100 um of the right edge, beside the trunk,
and each egress output register sits at its pin.

The sign-off die area (``die_area_um2``) is the bounding box of the A0
outline, 434.700 x 276.750 um = 120,303 um2 with the partitions of runs F8
and F9 and the 30 um trunk, which sign-off measured on runs T21 and T22 (the 24 um
trunk of runs T15 to T20 gave 435.672 x 270.810 um = 117,984 um2). The A0
outline is derived from the partitions' sizes and these channels at the RTL
freeze. B0 keeps the box and moves only the notch's inner edge:

.. list-table::
   :header-rows: 1

   * - Outline
     - Notch (um)
     - Left of the parser
     - Ingress pins
     - Other pins and partitions
   * - A0
     - 53.090 x 123.340
     - the B0 strip, with rows for the top's cells, and the 10 um B0
       channel
     - on the notch's inner edge at x = 53.090 um
     -
   * - B0
     - 96.560 x 123.340
     - the 10 um B0 channel, with rows for the ingress buffers
     - moved right by 43.470 um, in the same order
     - at their A0 places and orientations

The strip is 5,362 um2, 4.7% of the area of A0's L (113,755 um2), against
the requirements' "about 6% of its area". With the strip at a tenth of the
width, the two figures agree only for a notch about 155 um tall, and the
notch is the lower leg's 123.340 um, so the strip meets the width and misses
the area: 4.7% against about 6%. B0's ingress buffers
stand in its 10 um channel beside their ports, as A0's stand in the strip.
Run B9 routes B0 to GDS on the final scripts (``make top-b0-final``). The trunk has 1,926
horizontal tracks on M2, M4 and M6 (1,489 after the router's derating), and
the 30 um M6 band along the upper lanes adds the rest of the 1,886 tracks
that the router counts for the 552 record-bus wires and the 270 drain wires
of L3.

The 8 um channels between the upper lanes hold rows. The drains of L2 and L3
leave their lanes' right edges and cross the lanes to their right to the
response buffers, and on the resized lanes L3's drain wires reached 335 um
with no repeater (run T15: 0.62 ns of slew at the slow corner). The rows
give them repeaters where they leave their lanes. The channels' width is
not counted against the 12 um limit on plain channels.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The lanes route M2 to M5 with M1 and M2 rails and M5 straps, supply pins on
M5. The parser routes M2 to M6 with supply pins on M6. The top routes to M7,
with M6 straps over the lanes and M7 straps everywhere, supply pins on M7.
The top's rails join the M7 straps through via stacks whose M3 to M6 pads
sit on the routing tracks (two cuts on each via, 0.288 um apart), so that
each pad takes one track of its layer. Inside a run of rails between two
partitions, four rails share one V5 and V6 stack through an M5 bar, and the
three rails at each end of the run keep their own. Static IR drop is shared as 1.5% of VDD for each partition and 1.5% for the
top, at 4 mW per 256x64 and 2 mW per 64x64 SRAM.

The lanes' M5 pins are 0.12 um wide, so they carry little current along
their length, and the top must reach them often. Its M6 straps over each lane
come in VDD and VSS pairs every 10.64 um, which is the lane's height over 11,
so a pair lies 0.6 um inside both the record-pin edge and the far edge. The
pairs cross the record-bus band too. Without straps in the band the lane's
edge was fed along 30 um of pin alone, and the top's grid lost up to 11% of
VDD to the lanes (run T13). The drop is judged by the project's own check
(``make check-top-ir``), which spreads each partition's current over its pin
shapes and adds the partition's own drop from its sign-off run. It reads
1.41% at most on run T17. The sign-off command's solver loads each hardened
block's whole current at one line through its centre, so its figure at the
top stands open with that reason.

Clocks
~~~~~~

``clk`` enters at the top edge centre and runs down into the trunk channel,
which passes every partition's clock pin at the centre of its edge. Each
partition builds its own tree, with the SRAM clock pins on the register tree,
and the top balances to the partitions' insertion delays from their timing
views. ``hclk`` serves only the AHB column.

Boundary timing
---------------

Each budget is the period less uncertainty (30 ps), setup, 5% derate and skew
between the levels' registers. Port delays count from the mean clock arrival
at the registers. Flat timing takes that mean over every register of the
block, the partitions' included, which lay 38.9 ps before the top's own mean
at SS on run T29; the top's routed ECO therefore aims its output ports on
``clk`` 40 ps past their written delays (run T31).

.. list-table::
   :header-rows: 1

   * - Crossing
     - Budget at SS (ps)
     - Port delay in the partition's constraints (ps)
   * - partition flop to pin
     - 170
     - 800 (1000 - 170 - 30)
   * - top-level record bus, parser pin to the farthest lane pin
     - 450
     -
   * - partition pin to flop, setup included
     - 170
     - 800
   * - drain response, lane pin to the response buffer flops in the egress
       column, setup included
     - 620
     -
   * - uncertainty, derate, skew between levels, margin
     - 210
     -
   * - ingress pin to parser flop (after 400 external)
     - 450
     - 520
   * - ``in_ready`` parser flop to pin (after 400 external)
     - 450
     - 520
   * - egress flop to pin, flops within 20 um of their pins (after 500
       external)
     - 200
     -

The partitions' shares grew from 120 to 170 ps and the top's from 550 to
450 ps once the routed lane showed that an input register could not meet
setup and hold at once in 120 ps: the 5% derates on the clock insertion delay
come off both checks. The record bus measured 280.8 ps at the top (run T3)
on estimated wires, but 557 ps once routed (T18): its paths meet the clock
by about 200 ps, so the repair had left it on small buffers. The top's flow
therefore gives each record path a path delay limit of its own, worked out
at the end of the floorplan so that the pin-to-pin delay meets the budget
less 10 ps; sign-off keeps the plain constraints. On T19 the bus takes
440.5 ps from the parser's pin to the farthest lane pin (``make
top-record-report``) and 441.5 ps from the parser's last cell to the lane's
first in flat timing.
Its earliest arrival at a lane pin is 40 ps after the mean clock arrival,
since the parser's record-bus flops change their outputs at least 70 ps after
its own at the fast corner and the levels may be 30 ps apart. Every other
input may change at the clock edge.

The clock-domain crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``.

Scan
----

Every flop is a scan flop, swapped after the floorplan and stitched by
location after global placement, and every clock gate is opened by
``scan_mode``. At the top, once the clock tree stands, each chain keeps its
flops and ends and is walked again in 10 um tiles, the flops of one leaf net
together and the leaves by clock arrival, so that few shift hops cross a
leaf and need hold cells (run T43: 2,616 hold buffers at the tree's repair,
against 5,437 with the order by arrival alone on T42). The lanes have 6
chains each, the parser 4 and the top 4 (two
on ``hclk``), wired straight to the 32 top-level scan pins. No chain changes
clock, so none needs a lockup latch, and no chain ends on a synchronizer's
first stage. A lane chain holds 1,398 or 1,399 flops and a parser chain
2,230 or 2,231 (scan shift on runs F24 and F25). The top's two core-clock
chains hold 6,091 and 6,092 flops (the response buffers are most of them) and
its two fabric chains 49 and 50 (T44). Every chain but the fabric ones is longer than the 1,000
first planned, which lengthens the test but changes nothing in function.

Verification
------------

The self-checking testbench drives the top's ports only and compares every
egress beat, counter and AHB response with a reference model of the rules
above. Its runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - sustained frames at up to 32 ingress bytes per line with runs of raw
       records and partly filled pages; prints ``FIGURE lines_per_kcycle`` and
       gives the power activity; a phase at exactly 32 bytes per line is
       reported against the link's bound of 985; a phase of one 32-line
       frame a burst fails below 984 lines per 1,000 cycles
   * - ``latency``
     - one record into an idle design; prints ``FIGURE
       ingress_to_write_cycles`` from the latency stamps and fails over 15;
       ``INGRESS_STAMP`` must move by the cycles between two transfers; the
       bound again for a record whose allocation starts the reserve close
       with six slots held
   * - ``masks``
     - backpressure on both sides, sparse masks, and masks that send every
       line to one lane, for each lane; the one-lane rate, from the first
       beat to the last page-buffer write, fails above 4 cycles a line for
       long records and 2 for short ones, plus the latency bound; sixteen
       new pages on one lane back to back, twice the slots, so that pages are
       handed over while the lane's queue is full, bring every record of the
       backlog to egress, each page also taking a newer frame over the same
       lines
   * - ``ordering``
     - reorder within R, replay, late frames beyond R, same-page rewrite after
       close, sequence wrap past 1,024 against one page, a late frame after
       eligibility, the frequently written page
   * - ``eviction``
     - one page per frame, and the reserve rule with egress held: three
       pages held and three open ones ranked by last sequence, then two new
       pages, each of which must close the open page with the oldest last
       sequence, in a fixed round and 24 random ones, each checked by the
       egress order
   * - ``flush``
     - flush during traffic and in the middle of a frame, idle tail
   * - ``malformed``
     - unknown codes, truncated frames, zero masks outside the last beat,
       padding after the last frame, an unknown code four beats before the
       burst's ``in_last`` beat, and aborts while the frame's header waits
       for a slot, which must all drain at the idle timeout
   * - ``alignment``
     - a record of each code ending at each byte of a beat, while the parser
       runs behind ingress: the next frame's header right after it, a zero
       mask wholly before the ``in_last`` beat, the ``in_last`` beat ending
       inside the record or exactly at its end, and a one-line frame before
       the padding; the first case again with gaps before every ingress beat,
       so that a record often ends in a beat the parser has not yet taken;
       the header of a frame of one to six lines at every byte of a beat
   * - ``registers``
     - every register, reset values, read-only writes, unmapped addresses and
       sizes, counter clear against an increment, counter reads while lines
       leave (between the counts at the address phase and at the response),
       the ingress stamp read while a held beat is let go a few core cycles
       into the request (the value of the request's first core cycle),
       crossing accesses back to back or a few cycles apart, and a SCRATCH
       read in the data phase of a write to it
   * - ``resets``
     - each reset alone in mid-traffic, a core reset at eight successive
       cycles of a page draining at one line a cycle, so that it falls
       between the two beats of every lane's lines, both at their minimum
       length from a random start and from mid-traffic with a crossing read
       in flight, a
       core reset in each cycle of a crossing read and write, a fabric reset
       in each cycle of either, a beat offered through every core reset, and
       accesses in the first cycle after each reset
   * - ``drain``
     - drain rate with many pages closed (full, zero and partly filled
       pages), where full pages must leave at one line a cycle with
       ``eg_ready`` high, pages whose lines all go to one lane, which keep
       that lane's drain requests queued, zero lines all in one lane, which
       must leave at 900 lines per 1,000 cycles or more, and fixed
       ``eg_ready`` patterns
   * - ``slots``
     - the slot rules at each slot index from 0 to 5: a one-line frame that
       opens the slot with an older frame of its page right behind it, late
       frames that merge into the earliest-closed of two slots of a page
       (also with the earlier one at the higher index), a newer frame for an
       open page right after a stale header 506 to 511 behind newest, and a
       jump of newest that makes a page's second slot eligible before its
       first; a second frame 3 sequences after the first, which merges, and
       4 after, which opens a second slot (the settled close), also across
       the wrap. At each slot index from 0 to 7 it also sends a page whose
       lines 16 to 31 and 48 to 63 and whose other lines take sequences two
       apart (each group in turn the newer), after which a frame between the
       two for the newer group must be dropped in every lane, and a one-line
       frame that completes and closes an open page at a newer sequence,
       with a frame at that sequence right behind it that must merge into the
       closed slot; seven full frames of one page in a row, and a slot handed
       back and taken again by the same page or by another one that closes
       later, which must leave in close order
   * - ``mixes``
     - the egress rate with delta-4 records on even lines and delta-1 on odd
       lines, and with 48-line delta-1 frames of random masks for new pages,
       each failing below 984 lines per 1,000 cycles; prints the egress rate
       of one-lane pages
   * - ``bunched``
     - the egress rate, failing below 984, with four frames a burst for new
       pages whose lines bunch in fewer lanes: lanes 0 and 1 (delta-1), even
       lines (repeated values), lane 0 and each other line with probability
       one half, 32 random lines, 48 random lines of random codes, and about
       three lines in four with delta-4 and delta-1 records in turn
   * - ``pages``
     - the egress rate, failing below 984, with sixteen frames a burst for
       new pages of lines 0 to 7, 0 to 15 and 0 to 19
   * - ``bursts``
     - the egress rate, failing below 984, with one frame a burst of lines 0
       to 31 and of lines 0 to 47

The runs ``bunched``, ``pages`` and ``bursts`` count egress beats over 12,000
cycles after 2,000 of warm-up for each stream, with ``eg_ready`` high, and
fail when ``in_valid`` is low in any cycle of the window. These three and
``mixes`` run in CI and in ``make signoff``, outside the sign-off list, which
the locked limits hold to twelve runs.

The workload's phase at exactly 32 bytes per line is printed and not
checked. Its window of 1,000 cycles reads 992 lines per 1,000 cycles, above
the link's bound of 985, so the window is too short to measure the link's
rate.

The message model's counterexamples are not bench cases yet: the frame for
an eligible slot across the wrap needs a slot held eligible while newest moves
about 506 sequences on, which the ``ordering`` run does not build; the hang at
R = NUM_SLOTS - 2 cannot arise at R = 3 with 8 slots; and a frame sent after
the idle timeout that follows a newer one breaks a link-layer assumption, so
the bench never sends it.

The hand-over guard for an earlier-closed slot of the same page acts only
when one header moves newest from within R of that slot's last sequence to
512 or more past it. Otherwise the earlier slot is eligible no later than the
newer one and leaves first by the close order. Such a jump breaks the link
layer's span of less than 512 sequences, but the slot rules still fix the
order, so the ``slots`` run sends one.

Some logic cannot be told apart at the ports under the rules above, so no
run can check it:

- A record that ends inside the beat holding its code byte can never run
  past the ``in_last`` beat, so the boundary loop's over-length terms for
  those codes and positions have no case. Their compare of the record's end
  against the end of the ``in_last`` beat is false for every beat.
- The page-buffer port enable only gates the macros. An extra read lands in
  a row that the drain never captures, and a write in reset goes to a line
  whose written bit is clear, so the line is written again before any read.
- A lane writes a record's decision flags into its queue entry. A write in a
  cycle without a decision goes to the entry that the sequence table takes
  next, which its own decision overwrites before the entry reaches the head.
- A short record that is written as two rows costs one port cycle. The
  second row is half 1 of the line, which the drain never reads for a short
  record, and the one-lane rate of short records (about 1.1 cycles a line)
  stays well inside its bound of 2.
- The boundary loop's fit compare of a zero-length record at byte 18 is
  used only when a beat is in the window, where it is already true.
- The slot table's stale check takes its sequence difference from a carry
  chain, and a stuck carry-propagate term changes the difference for some
  pairs of sequences but never the stale decision (all 2^20 pairs of newest
  and header sequence were tried).
- The counters' registered clear is zero from the second reset cycle on,
  and a clear in the first reset cycle meets counters that their own reset
  holds at zero with increments that are reset too, so whether the clear
  register is reset cannot be seen.

RTL freeze
----------

The RTL is frozen at commit db29d31, the last change to ``rtl/``. An RTL
change needs a reason from a sign-off report, a review finding or a failing
test, and the commit that makes the change names that reason. Coverage and
the mutant draws run in CI at the top, whose bench holds every module.

Within the requirement's condition every measured stream leaves above the
984 lines per 1,000 cycles that the bench requires: 992 in the workload
(993 in the sign-off bench), 1,000 with delta-4 records held in two lanes, 999 for 48-line frames of new
pages (``mixes``), 999 to 1,000 with lines bunched in fewer lanes
(``bunched``), 1,000 for pages of 8 to 20 lines (``pages``) and 1,000 with one
frame a burst (``bursts``). In the workload's window of 1,000 cycles the
egress takes no line in 8 cycles, and in each of them the drain holds a slot
whose fences all four lanes have acknowledged and is issuing its reads, so
those lines are still on their way from the lanes.
