Grown outline
=============

Since no arrangement routed at 46%, we grew A3 at 2:1. Session time allowed one round, so we ran two steps side by
side instead of small steps in turn: 34% (2,626 x 1,311 um) and 30% (2,682 x 1,338 um) starting utilization. The
netlist had the packer fix and ``CQ_DEPTH`` at 25 (34,819 cells, 362,399 um2), on four threads each.

================  ============  ============  ===========  ==============  =============================
run               WNS placed    WNS at tree   hold (ff)    free-core use   global route (15 extra rounds)
================  ============  ============  ===========  ==============  =============================
A3, 46%           +0.225 ns*    +0.225 ns     +0.091 ns    67.2%           GRT-0116, overflow 126,553
A3, 34%           +1.304 ns     +0.057 ns     +0.100 ns    50.1%           GRT-0116, overflow 62,845
A3, 30%           +1.324 ns     +0.015 ns     +0.099 ns    44.4%           GRT-0116, overflow 48,969
================  ============  ============  ===========  ==============  =============================

\* the 46% row is the trial netlist with ``CQ_DEPTH`` at 32 (see the record Floorplan trial).

.. code-block:: text

   34%  Total   732474   533408   72.82%   17 / 14 / 62845
   30%  Total   817905   504250   61.65%   16 / 14 / 48969
   [ERROR GRT-0116] Global routing finished with congestion.

Growing the outline took the overall track usage from 97% to 62%, but the overflow fell only from 126,553 to 48,969, so the
cause is not the total of tracks. We sorted the gcells of the two-round estimate at 34% by their place: 13,780 of the
15,129 overflowing gcells with no capacity lie more than 10 um inside a macro, where met1 to met4 are blocked, and
all of them are horizontal. The router pushes nets straight across macros because the way round is full. Two
examples from the 34% run:

- ``net16216`` joins a buffer at x = 331 um to ``addr1[1]`` of lane 0's SRAM at x = 861 um. The lane SRAM has its
  read address on its east edge and its write address on its west edge, so the lane's logic must reach both sides of
  a 480 um macro.
- ``net17352`` is a scan-chain link from a drainer flop in the channel between banks 0 and 1 to a buffer in the next
  channel. The chains are stitched in strips of the core by location, so consecutive flops sit in different
  channels with a bank between them.

The congestion picture (``img/grown_u34_rudy.png``) shows the spine between the two macro rows full from end to end
at 34% as well, while the channels between the banks are half used. Every lane's traffic runs along the spine: the
ingest pins on the west edge, the pair buses to four banks, the page reads and the host pins on the east edge.

What follows, for the next round:

- the lane SRAMs turned so that both address edges face a channel that the lane's logic reaches without going round
  the macro, or the lane logic split by port;
- scan chains stitched within each placement region, so that no chain link crosses a macro;
- the lane logic kept in its own column (placement regions), so the spine carries only the buses that must cross;
- then the outline grown again in small steps, from 34%.

The working outline stays at 34% until then, and ``signoff/pending`` lists the starting utilization with this
figure. Both runs met placed timing at the slow corner with scan, clock gates, derates and uncertainty in.
