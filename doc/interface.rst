Cribyn-DMR interface
====================

This document gives what is seen at the ports and registers of
``cribyn_dmr``, and the outcome wherever two requests meet on one address or
resource. The frame format, the slot rules and the ordering rules are in the
specification, sections Frames and records and Ordering. Every figure that the
testbench checks is given here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - ingress beat accepted when both are high
   * - ``in_data``
     - in
     - 256
     - clk
     - beat, byte k on bits 8k+7:8k
   * - ``in_last``
     - in
     - 1
     - clk
     - last beat of a burst
   * - ``eg_valid``
     - out
     - 1
     - clk
     - egress line valid
   * - ``eg_ready``
     - in
     - 1
     - clk
     - egress line accepted when both are high
   * - ``eg_data``
     - out
     - 512
     - clk
     - the expanded line, byte k on bits 8k+7:8k
   * - ``eg_page``
     - out
     - 48
     - clk
     - page number
   * - ``eg_line``
     - out
     - 6
     - clk
     - line index within the page
   * - ``eg_mask``
     - out
     - 64
     - clk
     - written-line mask of the page, the same on every beat of the page
   * - ``eg_last``
     - out
     - 1
     - clk
     - last written line of the page
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     - test mode and shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32 each
     -
     - scan chains, shift mode only

Ingress
-------

A beat transfers on a rising ``clk`` edge with ``in_valid`` and ``in_ready``
high. ``in_valid``, ``in_data`` and ``in_last`` must stay stable while
``in_valid`` is high and ``in_ready`` low. ``in_ready`` may fall without a
transfer. ``in_ready`` is low during a core reset and in the first cycle of it.

Egress
------

A line transfers on a rising ``clk`` edge with ``eg_valid`` and ``eg_ready``
high. While ``eg_valid`` is high and ``eg_ready`` low every egress output holds.
A page is one beat for each set bit of ``eg_mask``, in ascending line order,
and ``eg_last`` marks the last one. Pages leave in the order in which their
slots were handed over: the earliest-closed eligible slot first, never ahead
of an earlier-closed slot of the same page. A zero line
leaves as 64 zero bytes. ``eg_valid`` is low during a core reset and in the
first cycle of it, and a page cut by the reset never gets its ``eg_last``.
A HANDED slot is FREE again two ``clk`` edges after its page's last beat
transfers. With the ingress idle and ``eg_ready`` high, an eligible page's
first beat is offered within 64 ``clk`` cycles of the later of its
eligibility and the previous page's last beat.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two frames for one page
     - Both merge into the page's OPEN slot when the page has one and the
       second comes within R sequence numbers of the first. The page leaves
       once, with both frames' lines. A later second frame finds the slot
       closed and eligible and opens a new one.
   * - One line written twice
     - The record with the newer sequence wins in either order of arrival. An
       equal sequence (a replay) writes again. An older record is dropped and
       counted in ``RECORDS_STALE``.
   * - A frame for a CLOSED page
     - It merges when its sequence is not newer than the slot's frozen last
       sequence. A newer frame opens a second slot for the page, which leaves
       after the first.
   * - A frame for a page that is eligible, handed over or draining
     - It opens a new slot. It is newer than every line of the draining page,
       because older frames are already stale.
   * - Flush during traffic
     - Every OPEN slot closes at the next frame boundary, after the frame in
       progress, also one that waits for a slot. A slot that this frame
       fills, or that the reserve rule closes at its allocation, may close in
       the same cycle. Slots that close in one cycle enter the close order by
       slot index. The slots drain by the R or T rule.
   * - Eligibility while a frame merges
     - The hand-over waits for the end of that frame.
   * - Core reset during an AHB access to a core register
     - The access ends with an ERROR response. When the core answered before
       the fabric side saw the reset, it ends instead with OKAY and the value
       read before the reset, and a write answered this way is undone by the
       reset.
   * - Counter clear and increment in one cycle
     - The counter reads 1 afterwards (the increment counts after the clear).
   * - ``IDLE_LIMIT`` written while the idle counter runs
     - The new limit applies from the second cycle after it reaches the
       core. The count is not restarted.

Registers
---------

The slave answers word accesses (``ahb_hsize`` = 2) at word addresses. Any
other size, and any unmapped address, gets an ERROR response. Writes to
read-only registers are ignored with an OKAY response. Bits that the table
does not name read as 0, and writes to them are ignored. A transfer that gets
ERROR has no effect. A read of a RW register in the data phase of a write to
it returns the written value.

Core registers are read through a request and acknowledge handshake across
the clock domains, so an access to them takes several ``hclk`` cycles with
``ahb_hreadyout`` low. The core side takes the register's value once, in the
first core cycle in which it sees the request, so a counter reads what it
held then and later counts in the same access do not show.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x444D5201
     - fabric
     - design identifier
   * - 0x004
     - CONTROL
     - WO, reads 0
     - 0
     - core
     - bit 0 FLUSH and bit 1 CLEAR_COUNTERS, each a one-cycle pulse on write
   * - 0x008
     - IDLE_LIMIT
     - RW
     - 64
     - core
     - bits 15:0, idle cycles T before an idle drain, 0 turns the rule off
   * - 0x00C
     - STATUS
     - RO
     - 1 in a core reset, 0 after a fabric reset alone (not reset by
       ``hresetn``)
     - fabric
     - bit 0, the core is in reset as seen on ``hclk``
   * - 0x010
     - FRAMES
     - RO
     - 0
     - core
     - frames accepted into a slot
   * - 0x014
     - FRAMES_STALE
     - RO
     - 0
     - core
     - frames dropped as more than R behind newest
   * - 0x018
     - FRAMES_MALFORMED
     - RO
     - 0
     - core
     - malformed frames
   * - 0x01C
     - RECORDS_STALE
     - RO
     - 0
     - core
     - records dropped by the lanes as older than the stored line
   * - 0x020
     - LINES_OUT
     - RO
     - 0
     - core
     - egress beats accepted
   * - 0x024
     - PAGES_OUT
     - RO
     - 0
     - core
     - egress beats with ``eg_last`` accepted
   * - 0x028
     - SCRATCH
     - RW
     - 0
     - fabric
     - free for software
   * - 0x02C
     - INGRESS_STAMP
     - RO
     - 0
     - core
     - core cycle count at the last ingress transfer
   * - 0x030
     - WRITE_STAMP
     - RO
     - 0
     - core
     - core cycle count at the last page-buffer write of a record's first row,
       in any lane

Counters are 32 bits and wrap. The core cycle count is 0 at the third
``clk`` edge after ``rst_n`` rises, and CLEAR_COUNTERS leaves it and the
stamps alone. With one record in flight, WRITE_STAMP - INGRESS_STAMP + 1 is
the ingress-to-write latency in edges, counting the edge of the ingress
transfer as the first.

Record bus
----------

Inside ``cribyn_dmr`` the parser passes records and page commands to the four
lanes on the record bus ``rec_``, which is registered at both ends. A record
goes to lane (line mod 4) only, and a command goes to every lane. One record
and one command can share a cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rec_valid``
     - to lanes
     - 4
     - a record for lane i on bit i
   * - ``rec_data``
     - to lanes
     - 520
     - record code on bits 7:0, payload byte k on bits 8k+15:8k+8
   * - ``rec_line``
     - to lanes
     - 6
     - line of the record in its page
   * - ``rec_slot``
     - to lanes
     - 3
     - page slot of the record
   * - ``rec_seq``
     - to lanes
     - 10
     - sequence of the record's frame
   * - ``rec_cmd_valid``
     - to lanes
     - 1
     - a command for every lane
   * - ``rec_cmd_code``
     - to lanes
     - 1
     - 0 clear (``CMD_CLEAR``), 1 fence (``CMD_FENCE``)
   * - ``rec_cmd_slot``
     - to lanes
     - 3
     - page slot of the command
   * - ``rec_credit``
     - to parser
     - 4
     - one pulse for each freed queue entry of lane i

Each lane queues up to LANE_QUEUE = 8 entries and passes one a cycle to its
sequence table. The parser starts with 8 credits for each lane. A record
spends one credit of its own lane, a command one credit of every lane, and a
record beside a command needs two in its lane.

When a record and a command arrive together, the lane queues a clear ahead of
the record and a fence behind it. The parser keeps two rules:

- A fence for slot k is sent only when no record of slot k is left to send,
  so in every lane it follows all of the slot's records. The lane reports the
  fence on ``dr_done_valid`` once every entry ahead of it is written.
- A clear for slot k is sent before the first record of the frame that opened
  the slot, in an earlier cycle or in the same one.

Drain port
----------

Each lane has its own drain port to the top, registered at both ends. The top
requests the written lines of a HANDED slot in ascending order, and the lane
answers each request in order with a line of two 256-bit beats, low half
first, or with one zero pulse for a zero line.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``dr_req_valid``
     - to lane
     - 1
     - a drain request
   * - ``dr_req_slot``
     - to lane
     - 3
     - page slot of the request
   * - ``dr_req_line``
     - to lane
     - 4
     - line within the lane (the page's line divided by 4)
   * - ``dr_credit``
     - to lane
     - 1
     - one pulse for each freed response buffer entry
   * - ``dr_rvalid``
     - to top
     - 1
     - a response beat on ``dr_rdata``
   * - ``dr_rzero``
     - to top
     - 1
     - a zero line, in place of two beats
   * - ``dr_rdata``
     - to top
     - 256
     - half of the expanded line
   * - ``dr_done_valid``
     - to top
     - 1
     - a fence reached the lane's page buffer
   * - ``dr_done_slot``
     - to top
     - 3
     - page slot of that fence

A lane queues up to DRAIN_REQUESTS = 8 requests. The top starts with 8
request credits for each lane and gets one back when a response starts. Each
line, a zero line too, takes one of the lane's DRAIN_CREDITS = 4 entries in
the top's response buffer until it leaves the egress. The lane starts with 4
entry credits, spends one for each line it sends and gets one back with each
``dr_credit`` pulse.
