Read assembly and kinetic packer: specification
================================================

The read assembly and kinetic packer (``rap``) takes the events of four base-caller lanes, turns each into a 16-bit
record, and collects the records of each well into segments held in on-chip SRAM. Closed segments are read out,
given a header and a CRC, and sent to the host link framer as packets of 64-bit beats. One ``rap`` serves one sensor
quadrant of 1,024 wells, 256 on each lane. The block is built flat in sky130hd and runs at 80 MHz.

This document is the reference for the RTL, the testbench and the Python reference model (``model/rap_model.py``).
The ports and registers, with the outcome of every case where requests meet, are in the interface document
(Read assembly and kinetic packer: interface). Sizes and margins are derived here.

Data flow
---------

An event enters on lane n (n = 0 to 3), is quantized and appended to the open segment of its well. Segments are
stored in pages of eight records. A page is spread over the four bank SRAMs, one 32-bit word (two records) in each
bank, all at the page's address. The link table SRAM has one entry per page, which chains the pages of a segment and
threads the free list. A segment closes at end of read, when its eighth page is full, or by a sweep. The close is
queued in the lane's completion queue. The drainer takes closed segments from the four queues in round-robin order,
walks each chain, reads the pages and hands them to the packer, and then frees the chain.

.. code-block:: text

   ingN --> ingest --> well pipe (lane SRAM) --+--> pair queue --> bank switch --> banks 0..3 --+
                            |                  +--> link writes --> link port --> link table    |
                            +--> close buffer --> completion queue --> drainer <---------------+
                                                                         |
                               allocator <-- freed chains ---------------+--> packer --> host

Events and records
------------------

An event is 35 bits, most significant field first.

======================  ========  =====================================================
field                   bits      meaning
======================  ========  =====================================================
``well``                34:27     well within the lane (lane n serves wells 256n to 256n + 255)
``base``                26:25     called base (0 = A, 1 = C, 2 = G, 3 = T)
``pulse_width``         24:13     pulse width in frames, 0 to 4095
``interpulse``          12:1      interpulse duration in frames, 0 to 4095
``end_of_read``         0         this is the last event of the read
======================  ========  =====================================================

Both durations are quantized to a 7-bit log code ``{exponent[3:0], mantissa[2:0]}``. For a duration ``d`` below 8
the exponent is 0 and the mantissa is ``d`` itself. Otherwise, with the leading one of ``d`` at bit position ``p``
(3 to 11), the exponent is ``p - 2`` and the mantissa is the three bits below the leading one, truncated. The code
decodes to ``m`` for ``e = 0`` and to ``(8 + m) << (e - 1)`` otherwise, so codes up to 15 are exact and the largest
code, 0x4F, decodes to 3840.

===========  ========  ========  =======  ==========
duration     exponent  mantissa  code     decodes to
===========  ========  ========  =======  ==========
0            0         0         0x00     0
5            0         5         0x05     5
8            1         0         0x08     8
15           1         7         0x0F     15
16           2         0         0x10     16
17           2         0         0x10     16
100          4         4         0x24     96
1000         7         7         0x3F     960
4095         9         7         0x4F     3840
===========  ========  ========  =======  ==========

The record is ``{base[1:0], pulse_width_code[6:0], interpulse_code[6:0]}``, 16 bits. The end-of-read flag is not
kept in the record. It closes the segment and is carried in the packet header as the close cause.

Pages, banks and words
----------------------

There are 512 pages. Record ``j`` of a page (0 to 7) lies in word ``k = j / 2`` of the page, even records in bits
15:0 and odd records in bits 31:16. Word ``k`` of page ``p`` is stored at address ``p`` of bank
``(k + p) mod 4``. The rotation by the page number spreads the pair writes of wells that advance in step over all four
banks, since such wells hold different pages. The drainer reads all four banks at one address and undoes the rotation.

A page write carries a byte mask. A pair of records is written with mask 1111, and a single record left pending when
a segment closes is written alone with mask 0011 as a half word. Bits that a segment never wrote are never read.

Lane word
---------

Each lane SRAM (256 words of 32 bits) holds one word per well.

==========  ========  ====================================================================
field       bits      meaning
==========  ========  ====================================================================
open        31        the well has an open segment; all other fields are valid only when set
tail        30:22     tail page of the open segment
fill        21:19     records in the tail page less one, counting the pending record
pending     18:3      the pending record; it is valid when the tail page holds an odd number of records (fill even)
pages       2:0       pages of the segment less one
==========  ========  ====================================================================

After a reset each lane writes zero to its 256 words before it accepts an event (256 cycles), so every well starts
closed. The segment's head page is not in the word. It is found by the drainer's walk.

Link entry
----------

=============  ========  ===================================================================
field          bits      meaning
=============  ========  ===================================================================
link           31:23     for a page in a segment, the page before it; for a free page, the next free page
head           22        the page is the first of its segment (its link is then meaningless)
index          21:19     position of the page in its segment, 0 to 7
lane           18:17     owning lane
well           16:9      owning well
spare          8:0       written as zero
=============  ========  ===================================================================

A segment's chain runs backwards, from the tail to the head. A page's entry is written once, when the lane takes the
page for a well: ``{link = previous tail, head = (index == 0), index, lane, well}``. The lane never needs the head page,
and the drainer gets the tail from the completion queue.

Segments
--------

The update of an event with record ``r`` works on the well's word ``w``.

* Closed well (``open = 0``): the lane takes a spare page ``s``, writes its link entry with ``head = 1`` and
  ``index = 0``, and sets ``{open = 1, tail = s, fill = 0, pending = r, pages = 0}``.
* Open well with a full tail page (``fill = 7``): the lane takes a spare page ``s``, writes its link entry with
  ``link = tail`` and ``index = pages + 1``, and sets ``{tail = s, fill = 0, pending = r, pages = pages + 1}``. Pages are
  therefore allocated lazily, when the first record of a page arrives.
* Open well otherwise: ``fill`` is incremented. When the new fill is odd the pair ``{r, pending}`` (``pending`` in bits
  15:0) is written to word ``fill / 2`` of the tail page. When it is even, ``r`` becomes the pending record.

After the update the segment closes when the event has ``end_of_read`` set (cause 0) or when the tail page is now full
and is the eighth page (``fill = 7`` and ``pages = 7``, cause 1). The 64th record of a read that also ends the read
closes with cause 0. A pending record is then written as a half word
into word ``fill / 2``. The well's word is written back with ``open = 0``. A segment therefore holds 1 to 64 records and
one to eight pages, and every page but the last is full.

A sweep closes a well's open segment with cause 2 in the same way, writing any pending record as a half word.

A close is queued in the lane's completion queue only after every bank write and link write of that segment has been
performed, because the drainer may start on the entry in the next cycle. The lane keeps each close in a two-entry
close buffer, with the number of the lane's pair writes and link writes still ahead of it. The counts fall as the
bank switch and the link port perform those writes, and the close moves into the queue when both are zero.

Completion-queue entry (25 bits):

==========  ========  ========================================
field       bits      meaning
==========  ========  ========================================
tail        24:16     tail page
pages       15:13     pages less one
last        12:10     records in the tail page less one
cause       9:8       0 end of read, 1 eight pages, 2 sweep, 3 pool low (second revision only)
well        7:0       well within the lane
==========  ========  ========================================

The record count of the segment is ``8 * pages + last + 1``. Each lane has its own queue of ``CQ_DEPTH`` entries,
held in flip-flops behind the queue's own clock gate. The plan was 32, with 16 to 48 accepted after trial synthesis.
The first synthesis gave 36,615 cells at 32 and 34,771 at 25, so we set ``CQ_DEPTH`` to 25, which comes nearest the
planned 35,000 cells. The rate does not depend on it.

The well pipeline
-----------------

An event accepted from the ingest skid register in cycle 0 goes through the lane's pipeline as follows.

=======  ==================================================================================
cycle    step
=======  ==================================================================================
1        the well is presented to the lane SRAM's read port; both quantizers run
2        the read data is registered
3        update: registered word, same-well bypass, spare, queue space; drives the write-back,
         the pair queue, the link write and the close buffer, all captured at the end of the cycle
4        the bank switch arbitrates and registers the bank write
5        the bank captures the pair
=======  ==================================================================================

A pair therefore reaches its bank at the end of the fifth cycle after its second event, within the six cycles that the
requirements allow, when no other lane wants that bank.

The SRAM registers its inputs at the rising edge and gives read data after the falling edge. A read captured at edge
``e`` sees every write captured before ``e``, and a write captured at ``e`` itself gives undefined read data. An update
in cycle ``t`` writes back at the edge that ends cycle ``t``. The event updating in cycle ``t`` had its read captured at
the edge that ended cycle ``t - 2``, so the updates of cycles ``t - 1`` and ``t - 2`` are not in its read data. The
update therefore compares its well with those two updates' written words and takes the newer match, else the read
data. Because the update stage never holds an event, this window is always exactly those two updates.

An update that cannot complete is cancelled without any write. The causes are: no spare page when one is needed, a
full pair queue when a pair or half word must be written, a full link-write queue when a page is taken, and a full
close buffer when the segment closes. The cancelled event and the two younger ones behind it (in cycles 1 and 2) go
to the lane's three-entry replay buffer, oldest first, and are replayed from cycle 1 once the cause has cleared. A
cancelled event costs three cycles. ``ingN_ready`` is low while the replay buffer holds events, and new events are
taken from the skid only when it is empty.

The bank switch
---------------

Each lane pushes its pairs and half words into its own four-entry queue in the bank switch. Only the head of each
queue competes, so a lane's writes reach the banks in the order of its updates. In every cycle each bank's arbiter
grants one of the lanes whose queue head is for that bank: the first one after the lane that it granted last, in the
order 0, 1, 2, 3, 0. After a reset each arbiter starts as if it had granted lane 0 last. The granted pair is
registered into the bank's write inputs and captured by the bank at the next edge.

A queue head therefore waits for at most three grants to other lanes, and a lane whose queue is not empty is granted
at least once in every four cycles. When all four lanes contend for one bank, each lane gets every fourth grant. A
lane sees its queue full in the cycle after the push that fills it, and has room again in the cycle after a grant.
For example, if every lane pushes three pairs for one bank in cycles 0 to 2 and one pair for another bank in cycle 3,
each lane has one of its first three pairs granted by cycle 4, so a pair that it pushes in cycle 5 or later finds
room.

Spare pages
-----------

Each lane keeps a queue of four spare pages granted ahead by the allocator. One spare covers a single allocation. With
twelve wells that reach a page boundary in the same round, a single spare would cost three cycles for each of eleven
allocations of a round, which brings a lane to 0.72 events per cycle. With four spares and the allocator's grant of
one page per cycle, four lanes in step lose about 16 cycles in each 128-cycle round period, which leaves the lane at
about 0.86 events per cycle of capacity, above the 0.75 that is required.

The allocator
-------------

The allocator owns the free list (its head and length), a counter of the pages never used since reset, and an
eight-entry prefetch queue. It grants at most one page per cycle, round robin over the lanes whose spare queues have
room, from the prefetch queue.

The prefetch queue is refilled in this order: from a freed chain handed over by the drainer, then from the counter
(pages 0 to 511 in turn after reset), then by a pop from the free list. A pop reads the link entry of the free list's
head on link port 1 and takes two cycles. A freed chain of ``c`` pages (tail first, as the walk found it) goes into the
prefetch queue as far as there is room. The remaining pages still form a chain ending at the segment's head page, so
they are threaded onto the free list with one write on link port 0: the head page's link is set to the old free-list
head, and the first remaining page becomes the new head. That write has priority on port 0. The allocator starts no
pop until two edges after the write has been captured, so a pop never reads a stale link. A freed chain is not
threaded while a pop is in flight either, because the popped page's link would then be read from the old head and the
page would have two owners. The prefetch queue takes one page a cycle, so a freed chain enters it page by page while
there is room, and the remainder is threaded when the queue is full.

After a reset every lane asks for four spares, and the round robin starts at lane 1. Pages 0 to 11 therefore go to
lanes 1, 2, 3 and 0 in turn, and the first three pages of lane n are equal to n + 3 modulo 4 (lane 1 takes pages 0, 4
and 8 first). Word k of each of them lies in bank (k + n + 3) mod 4, which lets a test aim the pairs of every lane at
one bank. The last four of the first sixteen grants do not follow this rotation.

The free-page count is the number of pages in the counter range, the free list and the prefetch queue. Pages in the
lanes' spare queues are not counted. It is reported in ``STATUS`` and its lowest value since the last counter clear in
``FREE_LOW``.

Page-exhaustion sweep
---------------------

When a lane has been cancelling an update for want of a spare page, with a free-page count of zero, for ``SWEEP_WAIT``
cycles in a row, the allocator starts the sweep in all four lanes. A lane counts as waiting only while it is not
sweeping and no start is reaching it, so one exhaustion starts one sweep at any ``SWEEP_WAIT``. A lane that sweeps
first withdraws its in-flight events into the replay buffer (they are cancelled as for a stall), then runs wells 0 to
255 through its empty pipeline.
Each sweep step reads a well's word and, if the well is open, closes the segment with cause 2. Sweep steps never need a
page. A step that meets a full pair queue or close buffer is cancelled like an event, and the sweep counter is set back
to its well, since the withdrawn events fill the replay buffer. The step is issued again in the first cycle in which
every cause that cancelled it has cleared, and reaches the update three cycles later. The sweep issues one step a cycle,
so with no step cancelled it takes 256 cycles, and each cancelled step adds four cycles and one more for each cycle that
it waits. When ``sweep_start`` meets an update, that update is cancelled with the two younger events, as for a stall, so
at most three events are withdrawn. They replay once the last sweep step has left the update stage. A lane that is
already sweeping ignores a new start.

The wait count restarts at each start. A lane that still waits for a page when the sweep of the other lanes has
ended can therefore start another sweep after ``SWEEP_WAIT`` more cycles, which closes the segments opened since the
first one. That costs packets but loses nothing.

The sweep runs in all lanes because the pages may be held by other lanes that have gone quiet, and it runs behind the
withdrawal because an event waiting for a page would otherwise block the sweep behind it and nothing would close.

Host flush
----------

Writing 1 to ``CONTROL.flush`` starts a flush in all four lanes, for the end of an acquisition. Each lane holds
``ingN_ready`` low, completes every event that it has accepted (the skid register, the pipeline and the replay buffer),
and then sweeps all 256 wells as above. If those events wait for pages, the page-exhaustion sweep frees them and they
complete before the flush sweep starts. ``ingN_ready`` returns when the lane's flush sweep has ended. ``CONTROL.flush``
reads 1 until every lane has ended its flush sweep and every closed segment has left through the host port (the
queues, the drainer and the packer are empty). A flush written while one is running has no further effect.

For a flush written while the lanes are idle, ``ingN_ready`` falls at the first ``clk`` edge after the edge at which
the core performs the write, and the sweep starts at the second. With no step cancelled, the update of well 255 ends
at the 261st edge and ``ingN_ready`` rises at the 262nd. Events still in the lane move the start of its sweep by the
cycles that they take to complete.

Every record accepted before the flush write leaves the block before ``CONTROL.flush`` reads 0.

The drainer
-----------

The drainer takes the head entry of the four completion queues in round-robin order, one segment at a time, and walks
its chain into one of eight page lists. A walk reads ``pages`` link entries on link port 1, from the tail towards the
head, one every two cycles, since each read's address is the previous read's data. A one-page segment needs no read.
The page list holds the segment's pages head first once the walk is done.

Eight page lists let the walker run up to seven segments ahead of the one streaming. The case that needs them is a
lane whose queue alternates eight-page segments (14 cycles of walk, 18 beats) with one-page segments (3 beats). With
two lists, the walk of the next long segment can start only when the short one starts streaming, and the host idles
for about 11 cycles each time. With four lanes in step the queue heads come as four long segments and then four short
ones, so four lists still leave the next long walk waiting behind three short packets. The workload run showed idle
gaps of 10 to 40 cycles there, a lowest free count of 0 and a lane rate of 745 on one seed. With eight lists the
walk of a long segment starts while the long packet eight places ahead still streams.

Streaming reads the pages head first. A page read presents the page to the four banks' read ports at once, registers
the 128 bits at the next edge, and undoes the bank rotation. It is issued only when the packer has room for it, at most
one every two cycles, and its data reaches the packer three cycles after the read is issued. The segment's header
descriptor goes to the packer in list order, and page reads do not wait for the packer to take it, so the packer keeps
headers and pages in order in its buffers. After the last page's data is registered and the header has been taken,
the drainer hands the page list to the allocator as a freed chain. A queue entry is taken at most every second
cycle.

The packer starts a packet only when the first page of its segment is in its buffer. The pages of a segment are read
back to back once its walk has ended, so a packet's beats then leave without a gap while the framer is ready.

Packets
-------

A segment of ``n`` records leaves as one packet of ``1 + ceil((16n + 32) / 64)`` beats. Beat 0 is the header.

==========  ========  ================================================================
field       bits      meaning
==========  ========  ================================================================
sync        63:56     0xA5
lane        55:54     lane
well        53:46     well within the lane
count       45:39     records in the packet, 1 to 64
cause       38:37     close cause, as in the completion-queue entry
zero        36:32     zero
sequence    31:16     number of earlier packets of this lane since reset, modulo 65536
zero        15:0      zero
==========  ========  ================================================================

Records follow without gaps, four to a beat, the first in bits 63:48. The CRC-32 takes the 32 bits after the last
record, most significant bit first, and the rest of the last beat is zero. ``host_last`` is set on the last beat.

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, bits reflected in and out, initial value 0xFFFFFFFF, final
XOR 0xFFFFFFFF). It covers the header and the records as a byte stream, each beat's bytes from bits 63:56 down, so
it equals ``zlib.crc32`` of those bytes. Over the ASCII string "123456789" it gives the usual check value 0xCBF43926.

Packets of one well leave in the order of their records. Packets of one lane leave in the order in which its
segments closed. The order between lanes is set by the drainer's round robin and is free.

Register port
-------------

The register port has its own clock, ``reg_clk`` (20 MHz, asynchronous to ``clk``), and a four-phase handshake. The
host holds ``reg_req`` with stable ``reg_write``, ``reg_addr`` and ``reg_wdata``. The block performs the access in the
core clock domain, raises ``reg_ack`` with ``reg_rdata`` valid, the host drops ``reg_req``, and the block drops
``reg_ack``. The request crosses to ``clk`` as a level through a two-flop synchronizer and the acknowledge returns the
same way. The read data is held in a core-side register without reset while the acknowledge is high, and is
registered in ``reg_clk`` when the synchronized acknowledge rises. The register map is in the interface document.

Each step of an access happens at a fixed edge. Below, an edge sees a level that was there before it, and edges are
rising edges.

==========================================  =========================================================================
step                                        edge
==========================================  =========================================================================
the port takes the request                  the first ``reg_clk`` edge that sees ``reg_req`` high while the port is
                                            open
the core performs the access                the third ``clk`` edge after that one: one edge for each synchronizer
                                            stage, then the access
``reg_ack`` rises with ``reg_rdata`` valid  the third ``reg_clk`` edge after the ``clk`` edge of the access
``reg_ack`` falls, ``reg_rdata`` is 0       the first ``reg_clk`` edge that sees ``reg_req`` low
the core drops its acknowledge              the third ``clk`` edge after the ``reg_clk`` edge at which ``reg_ack``
                                            rose, since the request falls at that edge
the port is open again                      the second ``reg_clk`` edge after the first one that follows that drop
==========================================  =========================================================================

With ``clk`` at 80 MHz and ``reg_clk`` at 20 MHz, three ``clk`` edges take at most 37.5 ns, less than a ``reg_clk``
cycle. ``reg_ack`` therefore rises exactly three ``reg_clk`` cycles after the edge that took the request, and the
port is open again from the third ``reg_clk`` edge after the one at which ``reg_ack`` rose. For example, a host that
raises ``reg_req`` just after an edge has it taken at the next edge and sees ``reg_ack`` four edges after it raised the
request. A host that raises the next request as soon as it sees ``reg_ack`` low has it taken two edges later.

The resets move the first two steps. The request synchronizer is reset with the core's handshake flops, so its first
stage takes a request no earlier than the second ``clk`` edge after the first one that sees ``rst_n`` high. A request
that waits through a core reset is therefore performed at the fourth ``clk`` edge after that first edge. After a
register-port reset the port is open from the fourth ``reg_clk`` edge after the first one that sees ``reg_rst_n``
high. The reset lasts at least four ``reg_clk`` cycles, so by then the core side has dropped the acknowledge of any
access that the reset cut short.

The request synchronizer and the crossing's acknowledge flop run on the free-running core clock. The counters and the
register file behind them are on a root clock gate that opens on the synchronized request, on any counter event, and
while the acknowledge is high.

Resets
------

Both resets are active low and asynchronous at their pins. Each is sampled by a two-flop synchronizer in its domain,
so it is asserted and released only at clock edges, and the clock must run while the reset is low. The handshake flops
of the domain (``ingN_ready``, ``host_valid``, the crossing's request or acknowledge, and ``reg_ack``) are cleared at
the second edge of the domain's clock that sees the reset pin low, and the rest of the domain at the third, so a
transfer completed at the second edge has been captured before the logic behind it is reset. ``ingN_ready`` and
``host_valid`` are therefore low from the second ``clk`` edge that sees ``rst_n`` low, and an event taken at that edge
is lost. No port accepts a transfer while the logic behind it is in
reset. In test mode the synchronizers are bypassed and the pins drive the resets directly.

``rst_n`` alone resets the core domain. Every record, page and queue entry in the block is lost, the counters and
registers of the core domain return to their reset values, and each lane clears its 256 well words (256 cycles) before
it raises ``ingN_ready``. ``host_valid`` is low from the second ``clk`` edge that sees ``rst_n`` low. A register
access that the core had not yet performed is performed once the core domain is out of reset, because the crossing's
request is still high.
An access that the core performed just before the reset may still be acknowledged during it, and a write done so is
lost with the rest of the domain. The register-port side is not reset.

``reg_rst_n`` alone resets the register-port side: the request to the core side drops, ``reg_ack`` and ``reg_rdata``
return to zero, and the port accepts no request until the reset has ended and the core side's acknowledge has fallen.
A write in progress takes effect once or not at all. The core domain, its registers and its traffic are not affected.

=============  =====================================  ==============================================
reset          minimum length at the pin               reason
=============  =====================================  ==============================================
``rst_n``      8 ``clk`` cycles (100 ns)              two synchronizer stages, the handshake edge and the domain edge, with margin
``reg_rst_n``  4 ``reg_clk`` cycles (200 ns)          two synchronizer stages, the handshake edge and the side's edge
both           the longer of the two                   each domain needs its own
=============  =====================================  ==============================================

The first access after a reset may start in the first cycle after the reset ends at the pin. An event offered then
waits for ``ingN_ready``, which rises after the 256-cycle clear; a register request is taken at once.

Clocks and gating
-----------------

=============  ================  ===============================================
clock          period            use
=============  ================  ===============================================
``clk``        12.5 ns           core; 40 ns in scan shift
``reg_clk``    50 ns or longer   register-port side (20 MHz or slower); 40 ns in scan shift
=============  ================  ===============================================

Root clock gates (``rap_clock_gate``, the kit's gated clock cell with its test enable) stop each lane's pipeline, the
bank switch, the drainer with the packer, and the register block's counters when they are idle. Each completion queue
has its own gate, open only in a cycle with a push or a pop, because the queues hold about half of the block's flops.
In test mode every gate is enabled. A buffered trunk runs from the ``clk`` pin to taps at the lanes and at the
gated units of the hub. A gate whose registers spread wide is cloned, one copy at each cluster of its registers
with a tap of its own, and the copies share its enable. Each gate sits at its tap, so its enable is timed against
a clock one local tree earlier than the registers that launch it, and the gate's delay counts against the 3.5 ns
insertion-delay cap. Skew must be within 0.6 ns over every register and macro clock pin.

Each SRAM port has its own clock pin. Port 0's clock joins the tree of its writer (the lane, or the switch for a
bank), so a bank is written while the drainer's gate is shut. Port 1's clock joins the tree of its read registers.

An SRAM gives its read data after the falling edge and starts to lose it soon after the next rising edge, the edge at
which the read register captures it. The macro's Liberty times the data from the falling edge, so static timing does
not see this race. Each macro's read clock pin is therefore on the same gated tree as its read registers, and where
the read data would reach a register too soon, delay cells on its data path make up the difference. A project
check compares the latest clock arrival at each read register, plus its hold time, with the earliest arrival at the
macro's clock pin plus the shortest data path from the macro to that register, at every corner.

Scan
----

There are eight chains: chains 0 to 6 on ``clk`` and chain 7 on ``reg_clk``, stitched by placement. No chain ends on a
synchronizer's first stage. In scan shift (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 25 MHz. The scan
ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched in the layout.

Sustained rate and envelope
---------------------------

The block sustains three events per four cycles on every lane for reads of at least 64 records, with at most 12 wells
per lane holding open segments, interleaved in any order. The rate holds over a long run. Meanwhile ``ingN_ready``
may hold a source back, and no bound is given on the events that a source must keep, since lanes in step reach their
page boundaries together. A segment of ``n`` records takes ``ceil(n / 8)`` pages and
``1 + ceil((16n + 32) / 64)`` beats. A read of 64 to 67 records is one 64-record segment (8 pages, 18 beats) and one of
up to three records (1 page, 3 beats). Over 65 records that is 9 pages, and over 67 records 21 beats.

==============================  =====================================  ============  ======
resource                        demand at 0.75 events per lane-cycle   capacity      load
==============================  =====================================  ============  ======
lane SRAM read and write        0.75 each per lane                     1 each        75%
bank writes                     1.5 pairs over four banks              4             38%
page reads (drainer)            0.42 pages                             0.5           83%
link port 1                     walk 0.37, pops when recycling is short 1            < 60%
link port 0                     page writes 0.42, frees 0.05           1             < 50%
host beats                      0.94                                   1             94%
==============================  =====================================  ============  ======

The page pool must carry the peak. Forty-eight open segments of up to eight pages hold 384 pages. Closed segments
waiting for the host, in the queues and the drainer's eight page lists, take up to 64 at 94% host load. The lanes'
spare queues hold 16 and the prefetch queue 8. Together that is 472 of 512 pages, which leaves the 32-page margin of the
second revision's early close and 8 more. The sustained workload prints the lowest free-page count that it saw: 56 to
68 over 24 seeds of the workload run.

Outside the envelope (more wells with open segments, or shorter reads) segments are shorter, the lanes see back
pressure through ``ingN_ready``, and the page-exhaustion sweep may run. No record or page is lost in any case.

Floorplan
---------

The outline is a 2:1 rectangle. Starting utilization is the standard-cell area of the synthesized netlist (before
scan, taps, the tree and repair) over the core area that the macros leave free. The nine macros take 2.186 mm2, about
three quarters of the core at the specification's 46%. They block met1 to met4, so every wire runs in the channels
between them, in the spine between the two macro rows, or in the strips between the core and the die's edge, and only
met1 and met3 run west to east.

We place the lane SRAMs in the west and the banks and the link table in the east (arrangement A4). The four lane SRAMs
are turned and stand in two columns, flush with the core's top and bottom, with the lane band between the rows. Each
lane SRAM's read data faces an outer channel and its write data the 80 um channel between the columns, so the write
ports of all four lanes meet there. East of the lanes lies the hub channel, where the switch, the link port, the
allocator and the register block sit between the lanes' buses and the banks' write ports. The link table and banks 0
and 1 are turned along the north edge, and banks 2 and 3 stand upright along the south edge, 22 um above it, with
their read data in that edge channel. Neighbouring turned macros face each other with like edges, so one channel holds
the read ports of the link table and bank 0 and the next the write ports of banks 0 and 1. The ingest pins of lanes 0
and 1 are on the west edge beside their SRAMs, those of lanes 2 and 3 beside the band. The register, test, clock and
reset pins are on the south edge under the hub channel, and the host pins on the east edge.

Before an arrangement runs, ``make cut-table`` gives its cut table: for each west-east cut where both macro rows stand,
the nets that must cross it (counted from the units' connectivity in the RTL) against the met1 and met3 tracks there
after the global router's adjustments, for each channel mouth the macro pins that leave through it against its
vertical tracks, and for each 32-bit macro edge the channel it faces. An arrangement whose worst cut needs more than
80% of its tracks is not run. The tables of the three lanes-west arrangements at 46% (run record Lanes-west floorplan)
give 147% to 164%. Their worst cut is the column where the link table stands over the first upright bank, where 165 um
of spine, edge channel and strips give 486 tracks, and the hub's logic does not fit in its channel, so none was run at
46%. The outline was grown at 2:1 instead, and the run record gives the overflow at each step.

Every channel under 90 um carries a soft placement blockage, so it holds wires and repair buffers but no logic: the
80 um channels between the lane columns, the 52 um channels between the turned banks, the 60 um strip west of the
lanes, the strips at the east edge and the 20 um gap between banks 2 and 3. Each macro is moved by up to seven sites
so that its side edges cut the global router's 6.9 um grid with at least 4.6 um free outside, where the routes to
that edge's pins run. The placer's target density is 0.70, with its routability mode on, and the global router
counts 65% of the met1 tracks, 75% of met2 and 90% of met3 and met4. With these and the cloned-gate clock tree, the
global route overflows by 1,037 at 30%, where the band between the bank rows meets the hub channel, and by 127, 89
and 104 at 27%, 25% and 23%, only along the pin edges of the south row. At 25%
(2,803.24 x 1,400.80 um) the hub channel and band are 99 um and 46 um wider than at 30% (run record Routing trials).
The outline is 27.02% (2,751.72 x 1,373.60 um), the smallest that closed once the constant registers were gone (run
record Outline walk-down).

A turned SRAM's met4 pins cross its side edges as stubs of 1.06 x 0.38 um, across met4's direction. Beside each such
edge a met4 blockage 1.5 um deep keeps the router from running met4 along the edge, open for 0.3 um above and below
each pin, and the SRAM views' met3 obstruction is cut back from 0.62 um to 1.36 um inside those edges, where the
GDS's own met3 begins, so that a via from met3 fits at each pin's end.

