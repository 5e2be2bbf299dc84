Read assembly and kinetic packer: interface
===========================================

This document gives what is seen at the ports and in the registers of ``rap``, fully enough to verify the block from
its ports. Formats of events, records and packets are in the specification (Read assembly and kinetic packer:
specification), sections Events and records, and Packets.

Ports
-----

==================  =====  =========  ===========  ==========================================================
port                dir    width      clock        use
==================  =====  =========  ===========  ==========================================================
``clk``             in     1                       core clock, 80 MHz (25 MHz in scan shift)
``rst_n``           in     1          async        core reset, active low
``ingN_valid``      in     1          ``clk``      lane N (0 to 3) offers an event
``ingN_ready``      out    1          ``clk``      lane N takes the event at this edge if valid is high
``ingN_data``       in     35         ``clk``      the event
``host_valid``      out    1          ``clk``      a beat is offered
``host_ready``      in     1          ``clk``      the framer takes the beat at this edge if valid is high
``host_data``       out    64         ``clk``      the beat
``host_last``       out    1          ``clk``      last beat of a packet
``reg_clk``         in     1                       register-port clock, 20 MHz or slower, asynchronous to ``clk``
``reg_rst_n``       in     1          async        register-port reset, active low
``reg_req``         in     1          ``reg_clk``  request, held until ``reg_ack`` rises
``reg_write``       in     1          ``reg_clk``  1 for a write, stable while ``reg_req`` is high
``reg_addr``        in     8          ``reg_clk``  register number, stable while ``reg_req`` is high
``reg_wdata``       in     32         ``reg_clk``  write data, stable while ``reg_req`` is high
``reg_ack``         out    1          ``reg_clk``  the access is done; ``reg_rdata`` is valid while it is high
``reg_rdata``       out    32         ``reg_clk``  read data
``test_mode``       in     1          static       1 in scan test: bypasses reset synchronizers, opens clock gates
``scan_en``         in     1          shift        scan shift enable
``scan_in``         in     8          shift        scan chain inputs, chains 0 to 7
``scan_out``        out    8          shift        scan chain outputs
==================  =====  =========  ===========  ==========================================================

In functional operation ``test_mode`` and ``scan_en`` are 0. All outputs of the core domain come from flops.

Ingest lanes
------------

A lane takes an event at a rising edge of ``clk`` where both ``ingN_valid`` and ``ingN_ready`` are high. The source must
hold the event and ``ingN_valid`` until it is taken. ``ingN_ready`` may be high while ``ingN_valid`` is low, and may
fall in a cycle after an event is offered. It is low during a reset, during the 256-cycle clear that follows it, while
the lane replays cancelled events, during a sweep, and from a flush write until the lane's flush sweep has ended. For a
flush written while the lane is idle, ``ingN_ready`` falls at the first ``clk`` edge after the edge at which the core
performs the write and, when no sweep step is cancelled, rises at the 262nd. A lane can take one event in every cycle,
and it sustains three in four cycles within the envelope of the specification. When a lane cancels events for a replay,
``ingN_ready`` stays low for at least two cycles, so it never reads low, high, low, high in four cycles running once the
clear has ended. It may also be low for single cycles at other times.

Host beats
----------

A beat is taken at a rising edge where ``host_valid`` and ``host_ready`` are both high. While ``host_valid`` is high and
``host_ready`` is low, ``host_valid``, ``host_data`` and ``host_last`` hold. Packets are not interleaved: the beats of
one packet leave in order and back to back whenever the framer is ready, and the next packet may start right after
``host_last``. While ``host_valid`` is low, ``host_last`` is low and ``host_data`` is undefined.

Register port
-------------

The host drives ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` from ``reg_clk``. An access goes as follows:

#. The host raises ``reg_req`` with stable ``reg_write``, ``reg_addr`` and ``reg_wdata``.
#. The block performs the access in the core domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from
   the edge at which ``reg_ack`` rises until it falls.
#. The host drops ``reg_req``. It must not raise it again until ``reg_ack`` has fallen.
#. The block drops ``reg_ack``. ``reg_rdata`` then reads 0.

For a write, ``reg_rdata`` carries the register's value from before the write. Counter events are registered once
before they are counted: a read that the core performs at ``clk`` edge A returns the events taken at edges up to A-2,
and an event taken at A-1 is not in the value.

The port takes a request at the first ``reg_clk`` edge that sees ``reg_req`` high once the previous access has
crossed back, and ``reg_ack`` rises three ``reg_clk`` cycles after that edge. A host that raises ``reg_req`` on an idle
port therefore sees ``reg_ack`` at the fourth edge after it, and a request raised as soon as ``reg_ack`` is seen low is
taken two edges later. The specification (Register port) gives every edge of an access, also after a reset. Accesses
are performed one at a time, in order. Every register number is acknowledged. Unmapped numbers read 0, and writes to
them are ignored.

Registers
---------

==========  ==============  ======  =================================================================================
number      name            access  fields
==========  ==============  ======  =================================================================================
0x00        ID              RO      0x52415001
0x01        CONTROL         RW      bit 0 ``flush``: a write of 1 starts a host flush, and it reads 1 until the flush has completed
0x02        STATUS          RO      bit 0 a flush is running, bit 1 a sweep is running in some lane, bits 25:16 the free-page count
0x03        FREE_LOW        RO      bits 9:0 the lowest free-page count since reset or the last counter clear
0x04-0x07   EVENTS0-3       RO      events taken on lane 0 to 3, 32 bits, wrapping
0x08        PACKETS         RO      packets sent, 32 bits
0x09        BEATS           RO      beats sent, 32 bits
0x0A        SWEEPS          RO      bits 15:0 page-exhaustion sweeps started
0x0B        COUNTER_CLEAR   WO      any write clears 0x04 to 0x0A and sets FREE_LOW to the free-page count; reads 0
0x0C        SWEEP_WAIT      RW      bits 15:0, reset value 0x0100: cycles of page wait with no free page before all lanes sweep (0 acts as 1)
0x10        CENSUS0         RO      a read takes a snapshot of all nine page counts in one cycle; bits 9:0 counter range, 25:16 free list
0x11        CENSUS1         RO      from the last snapshot: bits 9:0 prefetch queue, 25:16 spare pages
0x12        CENSUS2         RO      bits 9:0 pages of open segments, 25:16 pages of closes in the close buffers
0x13        CENSUS3         RO      bits 9:0 pages of queued segments, 25:16 pages held by the drainer
0x14        CENSUS4         RO      bits 9:0 pages of freed chains not yet threaded, 25:16 the sum of all nine counts
==========  ==============  ======  =================================================================================

Fields not listed read 0. The free-page count is the pages of the counter range, the free list and the prefetch
queue. The census sum is 512 at every snapshot. With the lanes idle, the queues empty and the packer drained, the
open, closing, queued, drainer and chain counts are 0, the spare count is 16, and the prefetch count is 8, or the
free-page count when that is lower.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Events of one well on consecutive cycles, or one or two cycles apart
     - Each sees the result of the one before it. The records appear in the well's packets in the order taken.
   * - Events of different wells of one lane
     - Each well's records keep their order. Packets of one lane leave in the order in which their segments closed.
   * - Two lanes' segments ready at once
     - The drainer serves the lanes round robin. The order between lanes is free.
   * - Two lanes' pairs for one bank in one cycle
     - The bank takes one and the other waits a cycle, round robin. No record is lost, and each lane's pairs are written
       in order.
   * - Pairs of several lanes waiting for one bank
     - Each bank grants the lanes whose oldest waiting pair is for it in turn, so a pair waits for at most three grants
       to other lanes. A lane with pairs waiting is granted at least once in every four cycles, and its full pair queue
       has room again within four cycles.
   * - Two lanes wanting the last free page
     - The allocator grants one page a cycle, round robin. The other lane waits, and may be cancelled and replay.
       Its ``ingN_ready`` is low meanwhile.
   * - No page free for ``SWEEP_WAIT`` cycles while a lane waits
     - All four lanes sweep. Open segments close with cause 2 and their packets leave, and the waiting events then
       complete into new segments.
   * - A flush write while events are being taken
     - Events taken before the edge at which the core performs the write are completed and swept out. Each lane's
       ``ingN_ready`` falls within two cycles and stays low until its flush sweep ends. An event offered meanwhile waits.
   * - A flush write while a flush runs
     - No further effect. ``CONTROL.flush`` reads 1 until the running flush completes.
   * - COUNTER_CLEAR in the cycle of a counted event
     - A clear that the core performs at ``clk`` edge A clears the events taken at edges up to A-2 and the one taken at
       A-1, which is lost. An event taken at A itself is counted.
   * - A read of a counter while it counts
     - A read that the core performs at ``clk`` edge A returns the events taken at edges up to A-2. An event taken at
       A-1 is counted but not yet in the value.
   * - ``rst_n`` during an event transfer
     - ``ingN_ready`` is low from the second ``clk`` edge that sees ``rst_n`` low. An event taken at that edge is lost
       with the rest of the block's contents.
   * - ``rst_n`` during a host beat
     - ``host_valid`` is low from the second ``clk`` edge that sees ``rst_n`` low. A packet cut short is never resumed,
       and the framer must discard it. Records not yet sent are lost.
   * - ``rst_n`` during a register access
     - An access that the core had not yet performed waits, and is performed once after the reset ends. An access
       that the core performed just before the reset may still be acknowledged up to about two ``reg_clk`` cycles into
       the reset, and a write done so is lost with the core's registers.
   * - ``reg_rst_n`` during a register access
     - ``reg_ack`` and ``reg_rdata`` go to 0. A write takes effect once or not at all. The port takes the next request
       only after the reset has ended and the crossing is idle.
   * - An access in the first cycle after a reset ends
     - A register request is taken and completes normally. After a register-port reset the port takes it at the fourth
       ``reg_clk`` edge after the first one that sees ``reg_rst_n`` high. A request that is high during a core reset is
       performed at the fourth ``clk`` edge after the first one that sees ``rst_n`` high. An event waits for
       ``ingN_ready``, which rises once the lane has cleared its 256 wells.

Resets
------

===============  ======================================  ========================================
reset            minimum length at the pin               clears
===============  ======================================  ========================================
``rst_n``        8 ``clk`` cycles                        the core domain: every record, page, queue, counter and register
``reg_rst_n``    4 ``reg_clk`` cycles                    the register-port side only
===============  ======================================  ========================================

The clocks must run while a reset is low. ``reg_clk`` may stop while no register access is in progress. In test
mode the resets act directly, without the synchronizers.
