Routing trials on the lanes-west floorplan
==========================================

The first A4 route at 30% (``G4_30``, density 0.70, stock tree) overflowed the global route by 5,405, and its
detailed route was stopped after eight rounds with 5,537 violations. We read its congestion map and overflow
markers before changing anything. Of the 3,969 global-route cells over 100%, 2,289 lay inside an SRAM, up to
170 um from its edge, and the rest in the lane band and the west of the hub channel, where the cells sat at the
placement target. The channels outside that blob read 30 to 60% and held no cells. Every run here is arrangement
A4 without unit fences, from the keepdc synthesis, at ``FLOW_THREADS`` = 4.

Spread placement and obstructions (``H4_30``, ``H4_32``)
---------------------------------------------------------

Three changes went into one run, each from the first route:

- Placement target 0.50 in place of 0.70, so that the 42% of the free core that the placed cells need spreads
  over the empty channels.
- Routing obstructions on met3 and met4 over every SRAM but a 2 um ring at its edge, so that no route crosses a
  macro.
- Each macro's side edges set against the global router's 6.9 um grid (``flow/macro_place.tcl``), since a grid
  cell that a macro edge cuts counts only its free part. The lane SRAMs' edges had 0.9 to 1.8 um free, and now
  have 4.6 to 5.0 um, the turned banks' 5.5 to 5.7 um. The turned rows keep their y, since their supply strips
  must line up under the shared met5 straps (``flow/pdn.tcl`` stopped with PDN-0108 when the lane row moved
  2.4 um down).

==============================  ==============  ==============  ==============
figure                          ``G4_30``       ``H4_30``       ``H4_32``
==============================  ==============  ==============  ==============
outline                         30%             30%             32%
placement target                0.70            0.50            0.55
setup after the tree (ss)       +0.018 ns       -0.115 ns       -
global-route overflow           5,405           6,575           15,939
cells over 100%                 3,969           5,094           -
wirelength                      3.98 m          4.38 m          4.43 m
cell area after the tree        557,561 um2     566,767 um2     -
==============================  ==============  ==============  ==============

The spread placement made things worse. The cells filled the band between the bank rows and the channels
between the north banks, and the wirelength grew by 10%. The obstructions changed nothing: the SRAMs' own LEFs
already block met1 and met2 whole and nearly all of met3 and met4 (one met4 rectangle covers 116.58 to 597.8 um
of the 683.1 um bank), so a route over a macro was overflow before as well. The router still cut across the
south banks, now in vertical stripes from the band to the 22 um strip that their read data faces. The
obstructions and the 0.50 target were taken out again. The grid alignment stays, since it costs nothing and
the first route overflowed at those edges.

.. image:: img/h4_30_overflow.png
   :width: 100%

Designed clock tree and a routability-driven placer (``I4_30``, ``J4_30``)
---------------------------------------------------------------------------

Back at 0.70, two runs went side by side from the same floorplan (grid-aligned macros). ``I4_30`` is the flow
as it stood, now with the designed clock structure (runs/clock_structure.rst) in place of the stock tree.
``J4_30`` adds the global placer's routability mode (``GPL_ROUTABILITY_DRIVEN``), which inflates cells where
its own congestion estimate is high. The flow had it off, after a flat block with SRAMs routed without it.

==============================  ==============  ==============  ==============
figure                          ``G4_30``       ``I4_30``       ``J4_30``
==============================  ==============  ==============  ==============
clock tree                      stock           designed        designed
routability mode                off             off             on
setup after the tree (ss)       +0.018 ns       +0.021 ns       +0.047 ns
setup at global route (ss)      -1.697 ns       -1.460 ns       -1.827 ns
hold at global route (ff)       -0.314 ns       -0.097 ns       -0.071 ns
global-route overflow           5,405           6,802           3,162
met1 / met2 / met3 / met4       1,445 / 2,309   -               800 / 1,304
                                / 1,098 / 553                   / 703 / 355
wirelength                      3.98 m          4.04 m          4.15 m
cell area after the tree        557,561 um2     557,308 um2     563,841 um2
global placement                -               11.6 min        12.1 min
==============================  ==============  ==============  ==============

The routability mode more than halved the overflow for 2.6% more wire and half a minute of placement, so it
is on in the flow (``RAP_ROUTABILITY``, default 1 in the Makefile). ``I4_30`` overflowed more than ``G4_30``;
its floorplan differs by the macros' moves of up to 3 um and its tree by the trunk and taps, and we did not
separate the two. ``I4_30`` was stopped at the start of its detailed route, and ``J4_30`` went on to route.

What is left in ``J4_30`` sits at the mouths of the 80 um channel between the lane columns and of the 52 um
channels between the turned banks, where the placer had put logic, and at the link table's corner on the
spine. The soft blockages of narrow channels were limited to channels under 40 um, so the next floorplan
(``K4_30``) caps every channel under 90 um, as the first routes' notes suggested for channels between SRAMs.

.. image:: img/j4_30_overflow.png
   :width: 100%

Channels capped and the router's met1 and met2 capacity (``K4_30``, ``K5_30``)
-------------------------------------------------------------------------------

``K4_30`` is ``J4_30`` with every channel under 90 um capped by a soft blockage. Its lane channels came out
clean, but the total rose to 3,972, with the router cutting through bank 2 in vertical stripes to reach the
read data in the 22 um strip under the south banks, and through the link table's and bank 0's corners. We read
the detailed route of ``J4_30`` at the same time: after six rounds 3,580 violations were left, and 3,004 of them
(84%) lay over an SRAM (761 over bank 0, 695 over lane 3, 648 over the link table), where there are no tracks.
The global router had put those wires there because it counted too few tracks in the channels beside them.

The layer adjustments of met1 and met2 (0.45 and 0.35, from a flat block with six SRAMs) reserve more of
those layers than the detailed router needs here. ``K5_30`` is the global route of ``K4_30``'s database again
with 0.35 and 0.25:

==============================  ==============  ==============
figure                          ``K4_30``       ``K5_30``
==============================  ==============  ==============
met1 / met2 adjustment          0.45 / 0.35     0.35 / 0.25
global-route overflow           3,972           1,125
met1 / met2 / met3 / met4       1,068 / 1,580   245 / 363
                                / 943 / 381     / 431 / 86
cells over 100%                 -               831 (375 in an SRAM)
wirelength                      4.15 m          4.00 m
setup at global route (ss)      -1.071 ns       -
==============================  ==============  ==============

The stripes through bank 2 are gone, and what is left sits where the band between the bank rows meets the
hub (the link table's south-west corner and bank 2's north-west corner) and under the channel between banks 0
and 1. ``K5_30`` went on to the detailed route with these settings, and ``J4_30``'s route was left running
beside it.

.. image:: img/k5_30_overflow.png
   :width: 100%

Detailed routes
---------------

``J4_30``'s detailed route (twelve threads) left, round by round, 45,389, 24,320, 21,232, 8,381, 4,493, 3,580,
3,335, 3,131, 2,940, 2,685 and 2,469 violations, about 5 minutes a round at first and 3 later. The rounds after
the sixth took off 6 to 8% each, and the route had no end in sight within the 64 rounds that it was then
allowed, so it was stopped after its eleventh round to give the cores to ``K5_30``. ``K5_30`` started from
more (49,374 and 27,955 after its first two rounds), since its global route packs met1 and met2 tighter.

``K5_30``'s route, bounded at 30 rounds, then left 49,374, 27,955, 25,948, 9,058, 3,715, 2,252, 1,534, 1,257, 1,109,
1,026, 883, 812, 724 and 720 violations. After its fifth round 91% of them lay in the channels, 550 of 2,252 in one
150 um square where the band between the bank rows meets the hub (the link table's south-west corner). The later
rounds took 5 to 9 minutes each and off 1 to 13%, so it could not end within the session, and it was stopped after
its fourteenth round. ``K7_30`` is the same database routed for ten rounds (``ROUTE_CLOSED`` = 0,
``ROUTE_END_ITERATION`` = 9), which the router repeats exactly at any thread count (``K5_30`` at twelve threads and a
copy at eight gave the same first two rounds), for the sign-off below.

Sign-off of the ten-round route (``K7_30``)
-------------------------------------------

``K7_30`` ended its tenth round with 1,026 router violations and went through the hold stage unchanged (the route
did not end clean), the finish and a whole ``signoff`` run, then the project's own checks. The database is built
from the sources of commit ``93851e2``, with the clock structure of that commit (one tap and one gate per unit, the
read clocks behind delay). The net renaming in the hold stage (139 clock nets named as their cells) is what let the
equivalence and structure checks read the netlist.

.. code-block:: text

   SIGNOFF FAIL rap (not signed off): 21 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks,
   electrical, goals

``record`` failed because setup and wire length moved from the recorded first A4 route, so a second run wrote the
new figures with ``--record``.

==============================  ==============================  ==============================
figure                          first A4 route (``G4_30``)      ten rounds (``K7_30``)
==============================  ==============================  ==============================
global-route overflow           5,405                           1,125
router violations (own count)   5,537 after 8 rounds            1,026 after 10 rounds
router markers (signoff)        -                               2,548 (1,540 of them met3 area)
DRC markers (KLayout deck)      1,815                           2,468 (1,539 m3.6, 788 m4.1)
LVS shorts                      73                              35
wires on SRAM inner met1        774 lane, 355 bank              0 lane, 82 bank
antenna nets                    797                             717 (no repair yet)
setup WNS, ss / tt / ff         -3.591 / +2.944 / +3.760 ns     -1.884 / +3.125 / +3.916 ns
setup endpoints missing, ss     46 (TNS -16.95 ns)              4 (TNS -3.93 ns)
hold WNS, ss / tt / ff          -0.206 / -0.223 / -0.186 ns     -0.177 / -0.208 / -0.139 ns
port skew, ss                   0.796 ns (135 registers)        0.763 ns (3 registers)
clock pin slew, tt              315 ps (27 pins)                714 ps (252 pins)
clk skew / insertion, ss        2.988 / 6.756 ns                2.000 / 5.673 ns
IR drop                         0.49%                           0.50%
power, workload, tt             162.0 mW                        164.1 mW
idle power                      13.17%                          13.55%
cell area without fill          537,699 um2                     545,732 um2
==============================  ==============================  ==============================

The worst setup path is still a root gate's enable (lane 3's completion queue to the drainer's gate, -1.884 ns),
and the hold misses are scan paths into the register block's census snapshot (``SCD``) and the drainer's read
address. The m3.6 markers (met3 under its minimum area) and the m4.1 markers lie along the macro edges where the
unfinished route reaches the SRAM pins, and the remaining shorts cluster where the band between the bank rows meets
the hub. ``make scan-sim``, ``make four-state`` and ``make idle-power`` pass; ``make clock-check`` is open on skew
and insertion at ss and fails read capture at ff on lane 3 (-0.004 ns) and the link table (-0.024 ns) with this
tree. The clock structure with cloned gates and read capture on the data path (run record Clock structure) came
after this database and is not in it.

Not done: a route that ends clean, and so the antenna repair, the hold stage's delay cells and the ECO revisions on
this database.

Grown outline with the cloned-gate tree
---------------------------------------

The clock structure with cloned gates (run record Clock structure) left 1,037 of overflow on ``K5_30``'s placement,
still where the band between the bank rows meets the hub. The outline was then grown at 2:1 in one round of three
runs side by side from synthesis, each with the settings of ``K5_30`` and the new tree, and the two smaller outlines
with the stock timing repair at global route (``RAP_GRT_REPAIR`` = 1), since the tree stage's estimate had left the
reset max-delay paths and a scan hold path under a cloned gate short at ``L5_30``'s global route.

==============================  ==============  ==============  ==============
figure                          ``M4_27``       ``M4_25``       ``M4_23``
==============================  ==============  ==============  ==============
starting utilization            27%             25%             23%
die (um)                        2,762.76 x      2,803.24 x      2,851.08 x
                                1,379.04        1,400.80        1,425.28
repair at global route          no              yes             yes
global-route overflow           127             89              104
met2 / met3 / met4              67 / 49 / 11    70 / 15 / 4     56 / 32 / 13
wirelength                      3.79 m          3.90 m          3.72 m
setup at global route (ss)      -0.286 ns       +0.056 ns       +0.068 ns
hold at global route (ff)       +0.044 ns       +0.100 ns       +0.101 ns
cell area after the route       570,926 um2     583,817 um2     582,728 um2
==============================  ==============  ==============  ==============

The growth is small (1.5% to 5% a side), but the hub channel and the band gain 60 to 150 um and 25 to 70 um, and
the junction of band and hub is clean in all three. What overflow is left lies in the global-route cells along
the upper edges of the south row's macros, where their pins are. ``M4_25``'s repair at global route took setup
from -0.588 ns on 198 endpoints (census snapshot inputs, reset pins of lane 1's well pipe) to +0.056 ns by 28
resizes, one buffer and one clone, and added 46 hold buffers. ``M4_25`` was taken on, the smallest outline whose
timing closed at global route with the least overflow.

.. image:: img/m4_25_overflow.png
   :width: 100%

Pins across the turned SRAMs' edges
-----------------------------------

``M4_25``'s first detailed route left 36,620, 17,744, 15,662, 3,022, 707, 593, 577, 560 and 558 violations in its
first nine rounds, the last four rounds taking off almost nothing. 390 of the 558 were NS Metal on met4, all at
seven x positions, each the side edge of a turned SRAM (x = 87.40, 484.69, 563.50, 960.79 for the lanes, 1,371.72,
1,840.92 and 2,310.12 for the link table and banks 0 and 1), and 121 more were met4 spacing errors on the same
edges. ``K5_30`` and ``K7_30`` had the same 394, which the router's report lists and the kit's deck counts as m4.1.
A turned SRAM's met4 pins cross its side edge as stubs of 1.06 x 0.38 um, across met4's direction, and the
router reached each one by a vertical met4 wire on the edge:

.. code-block:: text

   met4 pin  g_lane[1].u_lane_sram.u_macro/din0[6]   (483.84, 362.44) - (484.90, 362.82)
   met4 wire                                         (484.69, 362.63) - (484.99, 365.65)
   violation type: NS Metal   bbox = (484.6900, 362.6300) - (484.9000, 362.8200) on Layer met4

A met4 blockage 1 um wide outside each such edge took the NS Metal markers from 415 to 1 after the first round,
but the router then reached the pins by vias at their outer ends, whose met4 ran into the blockage and whose met3
into the macro's own met3 obstruction 0.62 um inside the edge: 917 violations after nine rounds, 700 of them met3
and met4 shorts at the same edges. The blockage is now open for 0.5 um above and below each pin, so that every pin
keeps a straight exit and room for the via at its end, while a wire along the edge is still blocked.

With the blockage opened in front of each pin, ``M4_25``'s third route (the tree stage of commit ``a4ddebb``, which
gives distant leaf registers buffers of their own) left 36,524, 17,447, 15,813, 2,741, 531 and 278 violations in its
first six rounds and 244 after sixteen, then rose to 327 by the thirtieth as the router's later rounds traded
shorts for spacing. NS Metal fell from 390 to 84, and what is left (met3 spacing to the macro's own obstruction, met4
NS Metal and shorts) still sits on the same edges. The SRAM views frame every macro with a met3 obstruction 0.62 um
inside its edge, where the macros' GDS has no met3 closer than 1.36 um, so a via onto a pin's end had no room for its
met3. The views now have that frame cut back to 1.36 um, and the floorplan, which copies them into its database, is
keyed on them (``M6_25``, not finished at this writing).

Sign-off of the 25% route (``M4_25``)
-------------------------------------

``M4_25`` ended with 327 router violations, so the hold stage passed it unchanged, and it went through the finish
and a whole ``signoff`` run (``build/signoff/rap_m4``, six threads), built from the sources of commit ``a4ddebb``
with ``flow/pre_grt.tcl`` of ``005322b``.

.. code-block:: text

   SIGNOFF FAIL rap (not signed off): 19 passed; failed: grid, ir, slack, clocks, record; open: routing, antenna, drc,
   lvs, electrical, goals

``slack`` and ``clocks`` failed only because their rows in ``signoff/pending`` had nothing left to list: every setup,
hold, recovery and removal check passes at every corner in both modes, and so do port skew and clock pin slew.
``grid`` and ``ir`` failed on 888 supply pins of the tree stage's 222 read-capture delay cells, which are dont_touch,
so ``global_connect`` had passed over them. The hold stage now joins them on both of its paths.

==============================  ==============================  ==============================
figure                          ten rounds at 30% (``K7_30``)   25% (``M4_25``)
==============================  ==============================  ==============================
global-route overflow           1,125                           82
router violations (own count)   1,026 after 10 rounds           327 after 30 rounds
router markers (signoff)        2,548                           1,457 (1,192 met3 area)
DRC markers (KLayout deck)      2,468                           1,386 (1,192 m3.6, 178 m4.1,
                                                                16 m4.2)
LVS shorts                      35                              5 (at lane SRAM pin edges)
antenna nets                    717                             631 (no repair: route not clean)
setup WNS, ss / tt / ff         -1.884 / +3.125 / +3.916 ns     +0.139 / +3.188 / +4.104 ns
hold WNS, ss / tt / ff          -0.177 / -0.208 / -0.139 ns     +0.372 / +0.132 / +0.077 ns
removal, worst (shift, ff)      -0.012 ns (tt)                  +0.009 ns
port skew, ss                   0.763 ns (3 registers)          0.191 ns (none over)
clock pin slew, tt              714 ps (252 pins)               122 ps (none over)
clk skew / insertion, ss        2.000 / 5.673 ns                0.657 / 3.700 ns
clk skew / insertion, tt        1.181 / 3.268 ns                0.444 / 2.172 ns
clk skew / insertion, ff        0.847 / 2.269 ns                0.362 / 1.553 ns
slew over 0.75 ns at ss         1,274 pins                      288 pins
power, workload, tt             164.1 mW                        165.8 mW
cell area without fill          545,732 um2                     559,880 um2
==============================  ==============================  ==============================

The skew and insertion figures are ``scripts/check_clock_tree.tcl`` on the final database with its SPEF, one corner a
session. At ss both are set by bank 3's read clock (3.700 ns against registers from 3.043 ns), whose leaf of its own
stood beside its tree's head, 530 um from the pin and round the macro: 0.30 pF of wire and 1.195 ns of slew at the
pin, the worst of the 288 slew misses. Such leaves now get a clkbuf_8 every 350 um toward the pin. The 1,192 m3.6
markers are met3 jogs between a via from met2 and a via to met4 (0.585 x 0.33 um, 0.19 um2 against 0.24), which the
router neither counts nor patches; ``flow/min_area.py`` finds 1,193 of them in this database and patches 1,191 within
spacing (two have no room); ``signoff``'s routing check on that patched copy counts 1 met3 area marker where it
counted 1,192, and the same spacing and short markers as before. ``make scan-sim`` and ``make four-state`` pass on
this netlist, and ``make idle-power`` passes at 14.93% (idle cells 11.66 mW against 78.14 mW sustained, at tt with
the extracted parasitics), 0.07 points under the limit and 1.38 over ``K7_30``'s. The free-running branches and
their registers take 70% of the idle figure (run record Clock structure, Idle power on the 25% route).

Sign-off of ``M6_25``
---------------------

``M6_25`` is ``M4_25``'s synthesis and floorplan again, with the SRAM clock leaves' repeaters in the tree stage
(commit ``1823296``) and the supply pins of dont_touch cells joined in the hold stage (``9d96c93``). Its make had
started before the met3 patches joined the hold stage's recipe, so it has none, and its SRAM views were the ones
that synthesis had written into its database, so the met3 frame was still 0.62 um: synthesis is now keyed on the
views, and ``M7_25`` runs from synthesis with both. The route went as ``M4_25``'s (36,773 after the first round,
242 after seventeen, 327 after thirty, 83 NS Metal on met4). A whole ``signoff`` run with ``--record``
(``build/signoff/rap_m6``, eight threads) wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL rap (not signed off): 21 passed; failed: grid; open: routing, antenna, ir, drc, lvs, electrical,
   goals

``grid`` failed only on its stale pending row (its supply pins are all joined now). ``ir`` could not run: the feed
points in ``signoff/rap.sources.toml`` were those of the 30% outline's straps. Written again from the 25% floorplan,
they give 0.50% (8.94 mV) on vccd1 and 0.48% on vssd1, worst at the link table, in a run of ``grid`` and ``ir``
alone on the same database (``build/signoff/rap_m6_ir``, both pass).

==============================  ==============================  ==============================
figure                          ``M4_25``                       ``M6_25``
==============================  ==============================  ==============================
router markers (signoff)        1,457 (1,192 met3 area)         1,420 (1,153 met3 area)
DRC markers (KLayout deck)      1,386                           1,347 (1,153 m3.6, 176 m4.1,
                                                                18 m4.2)
LVS shorts                      5                               4
antenna nets                    631                             629
supply pins on no net           888                             0
setup WNS, ss / tt / ff         +0.139 / +3.188 / +4.104 ns     +0.027 / +3.178 / +4.087 ns
hold WNS, ss / tt / ff          +0.372 / +0.132 / +0.077 ns     +0.409 / +0.155 / +0.075 ns
removal, worst (shift, ff)      +0.009 ns                       +0.011 ns
port skew, ss                   0.191 ns                        0.194 ns
clock pin slew, tt              122 ps                          120 ps
clk skew / insertion, ss        0.657 / 3.700 ns                0.604 / 3.648 ns
clk skew / insertion, tt        0.444 / 2.172 ns                0.342 / 2.069 ns
clk skew / insertion, ff        0.362 / 1.553 ns                0.233 / 1.419 ns
read capture, worst at ff       met                             -0.003 ns (bank 0)
slew over 0.75 ns at ss         288 pins                        318 pins (worst a repair
                                                                buffer's input, 1.047 ns)
capacitance over, ss            0                               1 (lane 1 dout1[9], 29.09 fF)
power, workload, tt             165.8 mW                        165.9 mW
cell area without fill          559,880 um2                     560,158 um2
==============================  ==============================  ==============================

The repeaters took bank 3's read clock off the latest arrival, and at ss the latest is now bank 3's write clock
(3.648 ns), so skew and insertion at ss are still just over. Bank 0's read clock now arrives 3 ps too early at ff
for its earliest read register, which the read-capture step had met at the placement. The slew misses at ss are
now mostly the inputs of repair buffers on long nets (72 ``place`` and 22 ``wire`` cells among the worst), which
the routed database's parasitics make slower than the global route's estimate, and which no repair after the route
treats yet. ``make scan-sim`` and ``make four-state`` pass on this netlist; ``make clock-check`` (both modes, every
corner) fails read capture at ff and is open on skew and insertion at ss.

Sign-off of ``M7_25``
---------------------

``M7_25`` ran from synthesis with the views' met3 frame cut back to 1.36 um and the met3 patches after the hold
stage (commit ``c5f4f6a``), everything else as ``M6_25``. Its global route overflowed by 58, and its detailed route
left 37,585, 18,187, 16,453, 3,397, 382, 114 and 89 violations in its first seven rounds, 71 at its best and 108
after its thirtieth round, all on met4: no met3 spacing error is left at the pin edges. What remains is 74 NS Metal
and 33 spacing errors against the met4 blockage, most on the west edges of the turned macros. The hold stage passed
the route unchanged, and ``min_area.py`` patched all 1,173 met3 islands. A whole ``signoff`` run with ``--record``
(``build/signoff/rap_m7``, twelve threads) wrote ``runs/signoff.csv``.

.. image:: img/m7_25_overflow.png
   :width: 100%

.. code-block:: text

   SIGNOFF FAIL rap (not signed off): 21 passed; failed: macros, slack; open: routing, antenna, drc, lvs, electrical,
   goals

``macros`` failed because ``build/flow/views`` still held the SRAM views written before the met3 frame was cut back,
while the database had the new ones; with the views written again, a run of ``macros`` alone passes
(``build/signoff/rap_m7_macros``). ``slack`` failed on one endpoint at ss.

==============================  ==============================  ==============================
figure                          ``M6_25``                       ``M7_25``
==============================  ==============================  ==============================
global-route overflow           109                             58
router violations (own count)   327                             108
router markers (signoff)        1,420 (1,153 met3 area)         109 (74 NS Metal, 33 spacing)
DRC markers (KLayout deck)      1,347                           158 (152 m4.1, 4 m4.2, 2 m1.1)
LVS shorts                      4                               1
antenna nets                    629                             629
setup WNS, ss / tt / ff         +0.027 / +3.178 / +4.087 ns     -0.058 / +3.159 / +4.133 ns
hold WNS, ss / tt / ff          +0.409 / +0.155 / +0.075 ns     +0.412 / +0.194 / +0.096 ns
removal, worst (shift, ff)      +0.011 ns                       +0.016 ns
port skew, ss                   0.194 ns                        0.262 ns
clock pin slew, tt              120 ps                          137 ps
clk skew / insertion, ss        0.604 / 3.648 ns                0.962 / 3.765 ns
clk skew / insertion, tt        0.342 / 2.069 ns                0.539 / 2.127 ns
clk skew / insertion, ff        0.233 / 1.419 ns                0.361 / 1.449 ns
read capture, worst at ff       -0.003 ns (bank 0)              -0.030 ns (bank 0)
IR drop                         0.50%                           0.49%
slew over 0.75 ns at ss         318 pins                        341 pins
power, workload, tt             165.9 mW                        164.5 mW
idle power                      14.94%                          14.45%
cell area without fill          560,158 um2                     555,052 um2
==============================  ==============================  ==============================

The setup miss (-0.058 ns) is lane 0's well pipe to the switch's clock gate, the path that was the worst with
margin on the earlier databases; no setup repair runs after the route yet. The clock figures at ss got worse: the
SRAM read clocks' own leaves with their repeater chains now span 2.803 ns (bank 0) to 3.765 ns (link table), since
the tree stage balanced them on placement parasitics and the routed chains came out 0.1 to 0.2 ns apart from that,
which also takes bank 0's read clock 30 ps too early for read capture at ff. ``make scan-sim``, ``make four-state``
and ``make idle-power`` (14.45%) pass on this netlist; ``make clock-check`` fails read capture at ff and is open on
skew and insertion at ss.

Repairs on ``M7_25``'s routed database
--------------------------------------

The route-eco stage (``flow/route_eco.tcl``) now also balances the SRAM clock pins on leaves of their own against
the registers on the extracted route (``flow/sram_clocks.tcl``), and can run the resizer's slew, capacitance and
setup repair there. It was tried on a copy of ``M7_25``'s ``5_route_drt.odb`` with ``ROUTE_ECO_FORCE`` = 1, since
that route ended with 108 violations, at four threads. Run ``E1`` had the resizer's repair on, run ``E2`` ran the
stage as it now stands, without it. Figures come from ``signoff run signoff/rap.toml --only slack,electrical,clocks``
on the stage's database (``build/signoff/eco_m7_before``, ``eco_m7_after`` and ``eco_m7_e2``) and from the clock
check's script on the database with the stage's own SPEF, one corner a session. The SRAMs have a typical view
only, so every figure here is an estimate.

The route
~~~~~~~~~

The first attempt routed the changed nets in place. The router stopped with DRT-1010 on 70 nets within its first
round, on wires that are orthogonal in the database, which is the reader fault that the ECO revisions met on
``K7_30``. With every net that holds a wire extension routed again as well (992 more), it read the database and then
routed the whole die afresh::

   [INFO DRT-0199]   Number of violations = 489666.
   Short                0      0  71351      5 222707      2  53796      3  18132

The stage now routes the changed nets as the ECO revisions do, in a copy where every other route is a special net,
and encodes their wires into its database. In ``E1`` the 1,638 changed nets ended the copy's eight rounds with 825
violations (16,543 after the first). Making the nets whose met1 or met2 wires pass within a micron of a moved cell
routable as well (4,151 more) was worse at every round (35,908 after the first, 1,503 after the seventh, against
931), so it was taken out again.

The antenna repair then met the route's own 611 antenna nets, which ``post_drt.tcl`` never repaired on this
unfinished route. ``repair_antennas`` stopped in the global router (GRT-0232), and its diodes were legalized with the
wider reach. Two more held routes (611 and 31 nets) left 7 nets over the antenna rule.

SRAM clock pins
~~~~~~~~~~~~~~~

Fifteen of the eighteen SRAM clock pins are on leaves of their own. The other three share a leaf with registers
and are left alone. On the extracted route the registers of ``clk`` lie within 2.893 to 3.357 ns at ss,
so each pin is kept within 2.807 to 3.443 ns. Five pins were moved, the same in both runs:

=============================  ======================  ==========================================================
pin                            before (ss, ff margin)  change
=============================  ======================  ==========================================================
bank 0 ``clk1``                2.806 ns, -0.031 ns     ``clkdlybuf4s15_1`` ahead of the leaf
lane 0 ``clk1``                3.109 ns, +0.044 ns     ``clkbuf_1`` ahead of the leaf
lane 1 ``clk1``                3.158 ns, +0.031 ns     ``clkbuf_2`` ahead of the leaf
lane 2 ``clk1``                3.218 ns, +0.041 ns     ``clkbuf_2`` ahead of the leaf
link table ``clk1``            3.768 ns, +0.496 ns     three repeaters to ``clkbuf_16`` (3.443 + 0.084 ns), then
                                                       the leaf driven from ``clock_tap_link_1_net``, ahead of
                                                       ``clock_free_link_1`` and its two delay cells, and a
                                                       ``clkdlybuf4s15_1`` ahead of it
=============================  ======================  ==========================================================

The link table's read clock has no delay cells of its own, and upsizing its repeaters took it only to 3.527 ns. The
three delay stages that it shared with the link port's registers cost 0.96 ns at ss, so its leaf now takes the tap
ahead of them and gets 0.43 ns back from a cell of its own.

The resizer
~~~~~~~~~~~

In the stage's session the resizer ran to the end on the extracted parasitics, with none of the earlier stops. It
added 142 buffers and resized 400 cells, and the stage's own timing read setup +0.113 ns and 47 pins over the slew
limit before the route. Once routed and extracted, ``E1`` read -1.366 ns and 379 pins. The buffers that
``repair_design`` puts on long nets are sized for pins alone, since their new nets have no parasitics until the route
(EST-0027), and placement estimates under the extracted ones stop the resizer (EST-0104)::

   wire20599/X                             0.08    0.21   -0.12 (VIOLATED)
   g_bank[3].u_bank_sram.u_macro/addr0[6]    0.75    5.07   -4.32 (VIOLATED)

Of the 379 slew misses, 194 are pins of such ``wire`` buffers and 32 of ``load_slew`` ones. The repair therefore
stays off unless ``ROUTE_ECO_RESIZE`` = 1.

Figures
~~~~~~~

``E2`` put in the five delay cells above, upsized three repeaters and changed 15 nets, which its held route left
with 5 violations. Its antenna repair then met the route's own 628 antenna nets, as in ``E1``, and left 12. The
stage took 995 s in ``E2`` and 3,404 s in ``E1``.

=====================================  ===================  ===================  ===================
figure                                 ``M7_25`` route      ``E1`` (resizer)     ``E2`` (stage)
=====================================  ===================  ===================  ===================
setup WNS (TNS) at ss, signoff         -0.063 (-0.063) ns   -0.749 (-9.974) ns   -0.070 (-0.070) ns
endpoints missing setup at ss          1                    65                   1
slew over 0.75 ns at ss, signoff       355 pins             389 pins             632 pins
capacitance over at ss, signoff        0                    106                  4
clk skew, ss / tt / ff                 0.962 / 0.539 /      0.598 / 0.339 /      0.555 / 0.310 /
                                       0.361 ns             0.230 ns             0.214 ns
clk insertion, ss / tt / ff            3.768 / 2.129 /      3.465 / 1.975 /      3.415 / 1.942 /
                                       1.450 ns             1.354 ns             1.336 ns
read capture, worst, ss / tt / ff      +0.141 / +0.009 /    +0.328 / +0.106 /    +0.328 / +0.106 /
                                       -0.031 ns            +0.032 ns            +0.032 ns
read capture at ff, own leaves only    -0.031 ns (bank 0)   +0.077 ns (lane 1)   +0.064 ns (lane 1)
cells added / resized                  --                   147 / 400            5 / 3
nets routed again (changed, antenna)   --                   1,638, 611, 31       15, 628, 45
router violations of the held routes   108 (the route)      825, 324, 51         5, 256, 54
antenna nets (check_antennas)          628                  7                    12
=====================================  ===================  ===================  ===================

The clock check passes at every corner in both runs, in both modes. Its worst read capture after the stage is lane 3
at ff (+0.032 ns), whose read clock shares a leaf with registers. In ``E1`` the skew at ss is 2 ps inside its limit:
bank 3's write clock, which the stage left at 3.405 ns, reads 3.465 ns once routed and extracted, and
``u_packer.slot_data[479]`` moved from 2.893 to 2.867 ns. In ``E2`` the same pins read 3.415 and 2.860 ns.

The setup miss of ``E2`` is the route's own (lane 0's well pipe to the switch's clock gate), 7 ps worse. Of its
632 slew misses, 337 are the ``DIODE`` pins of the antenna repair's diodes, which sit on the slow nets and each count
as one more pin. The stage's own timing counts 245 other pins, against 250 before. Lane 2's ``dout1[22]`` went over
its capacitance limit (41.79 fF) through the antenna repair's rerouting.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Neither run is a clean route, so the antenna repair worked on the route's own 628 nets, which ``post_drt.tcl``
  repairs on a route that ends clean. The held routes' violations are counted in their own sessions only. The
  routing, DRC, LVS and antenna checks of ``signoff`` were not run on either database.
- The stage sourced ``pre_grt.tcl`` of the main line, whose met4 openings beside the SRAM pins are narrower than those
  that ``M7_25`` was routed with, so the copy carries both sets of blockages.
- Hold was read only in the stage's own timing (+0.066 ns at ff in ``E2``), with the flow's functional SDC.
- The tt read-capture estimate that the stage uses was not compared with the check beyond these two runs.
- No fix for the resizer's buffers was tried: a wire-load model for the new nets, sizing alone, or buffers made in
  the database with an estimate of their wires.

Sizing on the clean-checkout run's route
----------------------------------------

On the route of the clean-checkout run (run record Full run from a clean checkout) ``signoff`` found setup at ss
missed by 0.078 ns at the switch's clock gate and 114 pins over the 0.75 ns slew limit at ss. The route-eco stage
now repairs both by sizing alone (``flow/route_sizing.tcl``, ``ROUTE_ECO_SIZE`` = 1 by default), between the SRAM
clocks and the hold cells. No net is made, so the extracted parasitics stay valid for every net that the repair
times, which the resizer's buffers broke in ``E1`` above. Runs ``S1`` to ``S3`` each took a copy of that route's
``5_route_drt.odb`` and ran the stage with the sizing at four threads, then ``flow/min_area.py`` as ``make
route-eco`` does (but for ``S1``). ``S1`` ran an earlier draft that took only the pins over the slew limit, and
``S2`` and ``S3`` the script as committed. The column "stage alone" is the stage without sizing, as the main line
ran it on the same route. The figures come from ``signoff run signoff/rap.toml --only
slack,electrical,clocks,routing`` on each result (``build/signoff/r1_before``, ``r1_base``, ``r1_size1``,
``r1_size2`` and ``r1_size3``). The SRAMs have a typical view only, so every timing figure here is an estimate.

Setup
~~~~~

The stage's own timing reads the route faster than ``signoff``: the clock gate's path read +0.041 ns there, and
-0.078 ns in ``signoff``. With ``test_mode`` and ``scan_en`` free, as the flow's SDC leaves them, the stage's worst
path was ``test_mode``'s recovery path into the packer's reset pins (-0.181 ns), which no mode of sign-off times.
The setup repair therefore holds both pins low, as the functional mode does, and aims at 0.2 ns. ``repair_timing``
with the size-up move alone upsized two cells (``_50108_`` from ``nand2_4`` to ``nand2_8``) and read +0.224 ns::

   route_eco: setup sizing, 2 cells upsized, setup 0.041 to 0.224 ns at ss (functional)

A probe in a session of its own read the same slack again after reading the SPEF anew, so the resizer kept the
extracted parasitics of the resized cells' nets.

Slew
~~~~

``S1`` upsized the drivers of the pins over the limit itself, as the stage counts them (85 pins, 15 drivers).
``signoff`` then still found 46 pins over, since its extraction reads slower. ``S3`` takes every pin over 90% of the
limit (0.675 ns), 306 pins on 29 drivers, and each driver took one step::

   route_eco: slew round 1, 306 pins over 0.675 ns or the capacitance limit, 29 drivers, 29 steps up
   route_eco: slew round 2, 26 pins over 0.675 ns or the capacitance limit, 1 drivers, 0 steps up

The 306 pins include the antenna diodes on these nets, up to 55 on one SRAM address net. Sizing cannot meet these:

- ``u_packer.slot_data[420]``'s scan input and the 11 diodes on its net (``net20092``, 1.05 ns in ``signoff``) are
  driven by ``wire20094``, already a ``buf_16``, from about 930 um away. The wire's own delay sets the slew, so a
  buffer on the net is needed.
- ``input193/A`` and the 12 diodes on ``ing1_valid``'s net (0.718 ns in the stage) are driven from the port.
- Three SRAM address pins went over after the sizing, because the stage's antenna repair comes later and routes the
  route's own antenna nets again: bank 3's ``addr0[2]`` got 11 diodes there, and ``addr0[5]`` (55 diodes, ``buf_12``)
  rose from 0.708 to 0.929 ns. Lane 2's ``addr1[1]`` fell from 0.882 to 0.766 ns after its driver went from
  ``buf_4`` to ``buf_6``.

Figures
~~~~~~~

``S2`` ran the same script as ``S3`` but for the stage's closing list of pins, and its figures were equal to the
last digit. ``signoff`` reads ``slack`` as failed on ``S1`` and ``S3`` only because nothing fails under the pending
row for the route's setup miss any more.

=====================================  ===============  ===============  ===============  ===============
figure                                 route            stage alone      ``S1``           ``S3``
=====================================  ===============  ===============  ===============  ===============
slew pins taken by the sizing          --               --               over 0.75 ns     over 0.675 ns
setup WNS (TNS) at ss                  -0.078           -0.081           +0.051 ns        +0.056 ns
                                       (-0.123) ns      (-0.134) ns
endpoints missing setup at ss          2                2                0                0
setup WNS at tt / ff                   +3.072 /         +3.069 /         +3.070 /         +3.069 /
                                       +4.080 ns        +4.055 ns        +4.055 ns        +4.054 ns
hold WNS at ss / tt / ff (func)        +0.377 / +0.142  +0.377 / +0.136  +0.377 / +0.140  +0.377 / +0.136
                                       / +0.047 ns      / +0.044 ns      / +0.046 ns      / +0.044 ns
hold WNS at ff (shift)                 +0.023 ns        +0.023 ns        +0.023 ns        +0.023 ns
pins over the slew limit at ss         114              210              46               15
pins over capacitance at ss            0                0                0                0
cells resized by the sizing            --               --               16               30
nets routed again (changed, antenna)   --               15, 128, 4       48, 128, 4       76, 129, 3
router violations of the held routes   15 (the route)   4, 15, 0         12, 16, 0        18, 14, 0
router markers (signoff)               14               25               33 (met3 area    31
                                                                         left out)
shorts (signoff)                       1                5                9                11
clk skew / insertion at ss             0.447 / 3.080    0.440 / 3.074    0.434 / 3.076    0.440 / 3.075
                                       ns               ns               ns               ns
stage run time                         --               --               846 s            842 s
=====================================  ===============  ===============  ===============  ===============

The stage alone, with its antenna repair of the route's own 128 antenna nets, nearly doubled the slew misses of
the route (114 to 210). The sizing runs ahead of that repair and still took them to 15. Setup, hold and the
clocks are met at every corner in ``S3``, and the capacitance worst stays an SRAM output pin (lane 1's
``dout1[25]``, 25.4 of 27.56 fF), which no sizing reaches.

The cost is in the route. The 61 more nets of the resized cells left 18 violations in their held route against 4,
and ``signoff`` finds 11 met1 shorts against 4 for the stage alone. Eight of them are new, and each has a net of
that route (``_02997_``, ``net18126`` twice, ``_11222_``, ``bank_write_addr[13]`` twice, ``net19370`` and
``g_lane[1].u_well_pipe.s3_valid``).

The stage's closing figure at ss reads -0.453 to -0.455 ns in all three runs of the stage. It is a path from ``rst_n``
through the test-mode reset bypass to a diode that the stage's antenna repair put on the packer's reset net
(``ANTENNA_3421``), an endpoint of the SDC's bound on ``rst_n``. Both pins are free in the flow's SDC; in
``signoff`` the functional mode blocks that path and shift mode met it.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The shorts that the held route leaves on the resized cells' nets are not repaired. A second held route of the
  nets with violations, or sizing that keeps a cell in place, were not tried.
- The sizing runs before the antenna repair, which then loaded three SRAM address nets again. Sizing after the
  antenna repair would need another legalization and held route, and was not tried.
- DRC, LVS, antenna, power and IR were not run on these databases, and ``make clock-check`` was not run.
- The stage's own extraction reads 0.113 ns faster than ``signoff``'s at the clock gate, and the setup margin of
  0.2 ns rests on that one path. The cause of the gap was not found.
