Floorplan trial
===============

We took the three arrangements of the specification's outline (A1, A2, A3 in the flow's notes) through placement and
the clock tree, side by side on four threads each, and then to global route. The netlist was the first full
synthesis with ``CQ_DEPTH`` at 32: 36,615 cells and 385,619 um2 of standard cells, which gave a 2,531 x 1,268 um
die (aspect 1.997) and a starting utilization of 45.99%.

Placement and the tree met timing within the 5% that the trial allows at the slow corner, with scan flops, clock
gates, derates and uncertainty in. Global routing did not converge in any arrangement. With 15 rip-up rounds and
congestion allowed, the router's final report gave (the flow's notes, Physical flow, have the per-layer figures):

=============  =======  ===========  ===============
arrangement    usage    overflow     wire length
=============  =======  ===========  ===============
A1             103.4%   154,830      5.61 m
A2             95.0%    129,605      5.23 m
A3             97.3%    126,553      5.33 m
=============  =======  ===========  ===============

Before those runs ended we also measured each placement with a two-round global route on the same layer adjustments
(met1 0.45, met2 0.35, met3 and met4 0.1), which ranks them the same way:

.. code-block:: text

   A1  Total   578177   620266   107.28%   58 / 38 / 206220
   A2  Total   581278   547653    94.22%   30 / 20 / 162570
   A3  Total   578215   560940    97.01%   28 / 20 / 146356
       (resource, demand, usage, max H / max V / total overflow)

=============  ============  ============  ==========  ================  ==============  ===============
arrangement    WNS at tree   TNS at tree   hold        wire length       usage           total overflow
=============  ============  ============  ==========  ================  ==============  ===============
A1             -0.115 ns     -0.21 ns      +0.097 ns   5.62 m            107%            206,220
A2             -0.301 ns     -0.30 ns      +0.096 ns   5.04 m            94%             162,570
A3             +0.225 ns     0.00 ns       +0.091 ns   5.16 m            97%             146,356
=============  ============  ============  ==========  ================  ==============  ===============

The congestion pictures (the placement's wire-density estimate, ``img/trial_A*_rudy.png``) show why. Every
arrangement fills the spine between the two macro rows from end to end, and the channels between the banks are
nearly as full. The demand is spread over the whole free area rather than piled at one mouth, so no change of
arrangement alone brings it under the capacity: the best one still asks for 94% of all met1 to met4 tracks that the
adjustments leave, and detailed routing needs well under that.

A3 has the least overflow in both measurements and the best slack, and its wide channels beside the lane SRAMs carry their read and write
buses with room to spare. A2 has the shortest wire, because its allocator, switch and drainer sit in the middle, but
its central region and the spine's west mouth (all 148 ingest pins) overflow more. We chose A3.

Since none of the three routes at 46%, the plan's fallback applies: the chosen arrangement grows at 2:1 until it
routes, and the outline stays open in ``signoff/pending`` with its figure. The record Grown outline gives the grown runs.
