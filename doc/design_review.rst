Design review
=============

The plan was read against the requirements by readers who had no part in it.
They worked concrete cases through it and reported only faults they could
show. Each row gives the failing case, its severity, what changed and the
bench run or flow run that covers it. The first round (DR) came before any RTL.
The second round (SR) came with the first RTL and is folded into the
specification in the same way.

Bench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frame 5 fills page P and closes its slot. Frame 6 for P waits for the
       slot, which may drain only once newest passes 5 + R, and nothing newer
       is parsed behind the waiting frame, so ingress stalls for good.
     - Serious
     - Newest counts every header, including one that waits. Frames merge into
       an open or closed slot of their page until it is eligible. A closed slot
       is eligible once newest is more than R past its last sequence, or after
       T idle cycles. One slot is kept in reserve and R <= NUM_SLOTS - 3.
     - Message model (deadlock); bench ``ordering``, ``eviction``
   * - DR-2
     - Page P stays open while 600 frames go elsewhere, then line 5 is written
       again. The distance is past half the sequence range, so the lane takes
       the newer write as older and drops it.
     - Serious
     - A slot closes when newest is 512 - 2R past its opening sequence, and its
       last sequence is frozen from then on (SR-3).
     - Message model at a reduced modulus; bench ``ordering`` (wrap run)
   * - DR-3
     - Expanded lines cost two writes and two reads on a lane's 256-bit port,
       so full masks use the port completely and one-lane masks get 0.25 line
       a cycle.
     - Serious
     - The page buffer holds records. A zero line uses no SRAM cycle, a
       payload of up to 32 bytes one row and a longer one two rows. The lane
       expands on the drain read. Long records on every line of a lane fill
       its port; the lane's drain holds three rows, so its reads take every
       cycle that the fills leave.
     - Bench ``workload``, ``masks``, ``mixes``
   * - DR-4
     - A three-beat window refilled one beat a cycle stalls on runs of raw
       records and never wins the cycles back. 64 records of 32 bytes plus a
       header take 65 beats.
     - Serious
     - An 8-beat prefetch refills the window by up to three beats a cycle,
       frames are packed without padding, and the throughput condition counts
       the header in the bytes per line. A burst's first header is taken in
       the step of the previous burst's last record.
     - Bench ``workload`` (FIGURE lines_per_kcycle, and the link-bound run),
       ``bursts``
   * - DR-5
     - 8-line frames each to a new page close the oldest slot on demand and
       wait for its whole drain, about 0.3 line a cycle.
     - Serious
     - Reserve slot (SR-6), overlapping drains of consecutive slots, and an
       OPEN slot closes once newest is more than R past its last sequence,
       so a page drains as soon as it is eligible.
     - Bench ``eviction`` (reserve closes), ``pages`` (8 to 20-line frames
       for new pages, rate checked)
   * - DR-6
     - After a core reset newest is lost and a late frame is accepted, and a
       beat is taken in the first reset cycle with synchronous reset.
     - Serious
     - ``in_ready`` and ``eg_valid`` are gated by the asynchronously asserted
       reset. Newest is invalid after reset. Ordering does not span a core
       reset and a page cut by it ends without ``eg_last``.
     - Bench ``resets``
   * - DR-7
     - Two pending drain reads against a five-edge round trip cap the drain at
       0.8 line a cycle.
     - Moderate
     - Each lane queues eight requests, and the top gets a request credit
       back when a response starts. Each line takes one of four entries of
       the lane's response buffer, whose credits go back to the lane when
       the line leaves, so a lane reads ahead of its entries.
     - Bench ``drain`` (egress beats per cycle), ``mixes``, ``bunched``
   * - DR-8
     - Boundary budgets of 150 + 600 + 150 ps left out uncertainty, derate,
       setup and skew, and ``in_ready`` had no budget.
     - Moderate
     - Budgets re-derived as 170 / 450 / 170 ps with 210 ps kept for
       uncertainty, derate, skew and margin (first 120 / 550 / 120; the routed
       lane needed more inside). Egress flops sit beside their pins and
       ``in_ready`` comes from a flop.
     - Partition constraints; flat timing across the levels
   * - DR-9
     - A 12 um trunk channel has about 437 M4 and M6 tracks for 548 record-bus
       wires plus clock and control.
     - Moderate
     - The bus runs on M4 and M6 in the channel and on M6 over a 30 um band
       along the upper lanes, where the top leaves out its M6 straps. Since
       run T13 the lanes' M6 strap pairs cross the band again, for the
       lanes' supply. The trunk grew to 30 um (run T21).
     - Top-level global route overflow and congestion map; not met (A0 122
       and B0 98 tracks over the derated capacity, runs T44 and B25, after
       78 and 17 on T35 and B16; the top
       grid's supply stacks share their V5 and V6 cuts among four rails
       since T25, except the three rails at each end of a run since T27)
   * - SR-1
     - A closed slot kept merging after its eligibility was latched. Frame 108
       merged, the slot drained, and frame 107 took a new slot, so the media
       got 108 and then 107.
     - Serious
     - Eligible slots no longer match a header. A frame older than the
       drained lines is then more than R behind newest and is dropped.
     - Message model; bench ``ordering``
   * - SR-2
     - Eviction by opening age closed a slot whose last sequence was recent.
       It could not drain, the next frame waited for a slot and newest stopped,
       so ingress hung.
     - Serious
     - The reserve rule closes the open slot with the oldest last sequence,
       and a stall with ``in_valid`` high never counts as idle.
     - Message model (deadlock); bench ``eviction``
   * - SR-3
     - A closed slot kept merging newer frames, so it never became eligible
       and its stored sequences wrapped.
     - Serious
     - The last sequence freezes at close. A newer frame for the page takes a
       new slot and only older ones within R merge into the closed slot.
     - Message model at a reduced modulus; bench ``ordering``
   * - SR-4
     - Flush made a slot eligible while its frame was still arriving, and
       inside the reorder window.
     - Serious
     - Flush only closes slots, at a frame boundary. Eligibility follows R or
       T, and a slot is handed over only between its frames, followed by a
       fence that every lane acknowledges after its last write.
     - Message model; bench ``flush``
   * - SR-5
     - Zero padding after the last frame of a burst read as a header with
       sequence 0, which moved newest by 424 and dropped the real frames.
     - Serious
     - At a frame boundary in the ``in_last`` beat, fewer than 16 bytes or a
       zero mask end the burst. A zero mask anywhere else is malformed.
     - Bench ``malformed``
   * - SR-6
     - Eviction only when no slot was free left partly filled pages at 830
       lines per 1,000 cycles, because drains could not overlap.
     - Serious
     - An allocation that leaves at most one slot free closes the open slot
       with the oldest last sequence, so two drains overlap.
     - Bench ``workload`` (partly filled pages), ``eviction``
