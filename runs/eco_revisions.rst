ECO revisions
=============

Both ECOs were taken through their patches, their benches and their netlist scripts. The scripts first ran on the
first full pass's database (A3 at 34%) as a stand-in, then on the lanes-west database of run K7_30 (A4 at 30%), and
last on ``M7_25`` (A4 at 25%), which is the best routed database so far. No route is clean, and M7_25 ends with 108
router violations of its own, so the router figures below say only what the ECOs add. The benches and the
stand-in runs used three threads, the runs on K7_30 two and those on M7_25 four.

Benches
-------

``make eco-bench`` ran ``signoff run signoff/rap_ecoN.toml --only lock,design,bench`` on each patched copy
(``build/signoff/eco1_bench`` and ``eco2_bench``). Both pass the design check and all twelve runs, whose simulations
take 6.4 and 6.2 s together, and the workload prints ``FIGURE lane_rate_milli 750`` and a lowest free count of 58 in
both. The lock check fails in both, as it does for ``rap``, because ``signoff/rap.limits.toml`` differs from the
locked limits (those add the die-area goal of the outline).

Each new check was run on the frozen RTL with the revision's bench, and failed there:

.. code-block:: text

   ECO 2, test=directed +cases=pulse_widths
   CHECK FAILED: packet lane 0 well 0 count 64 cause 0 sequence_number 0: record 17 is 484f, expected 48cf
   ECO 1, test=host_stall
   CHECK FAILED: host stalls held the pool at 0 free pages, but no segment of under 64 records closed with cause 1
   ECO 1, test=directed +cases=pages_low_pool
   CHECK FAILED: packet lane 0 well 0 count 20 cause 0 sequence_number 0: 7 beats, the directed case has 6

The frozen RTL never closes early, so the rules for early closes were seen to fail on planted faults in the ECO 1
RTL instead: a close at fill 5 (``cause 1, but not at a page boundary``), a cause bit that ignores the end-of-read
flag (``cause 1 but the segment ended at an end-of-read event``), a threshold of 33 (``STATUS free-page count 33,
the case expects 32``) and one of 200 (``1828 packets of cause 1 below 64 records, but FREE_LOW is 133``).

In ``host_stall`` the pool fell to 11 free pages and 258 segments closed early, and ``envelope`` closed 3,921 early.
The workload never went below 58 free pages, so no segment closed early there.

Lanes-west database at 25%
--------------------------

Both revisions were made again on ``M7_25``, A4 at 25% (2,803.24 x 1,400.80 um), which is now the best routed
database. Its route ended with 108 router violations at the turned SRAMs' met4 pin edges, and its own sign-off run
(``rap_m7``) misses setup at ss by 0.058 ns on one endpoint and fails DRC (158 markers), LVS (1 short) and antennas
(629 nets). Each revision was made by ``make build/eco/layout/rap_ecoN/.../6_1_fill.odb ECO_START_ODB=...`` and
``make eco-layout-rap_ecoN`` with ``ECO_THREADS=4``, and judged by a whole ``signoff run signoff/rap_ecoN.toml -D
frozen=... -j 4`` (``build/signoff/eco1_m7`` and ``eco2_m7``). The M7_25 column below is that database's own
sign-off run and own checks.

What broke on this database
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both scripts stopped at their first step:

.. code-block:: text

   Error: rap_eco1.tcl, 9 can't read "::env(RAP_GRT_SLEW_MARGIN)": no such variable

The global route's settings now hand that stage's repair margins over from the flow's environment, which the ECO
scripts do not have. The margins are now set only where the flow gives them.

ECO 1's lane copies of ``pool_low`` went on leaves of the allocator's own clock branch, as on K7_30. On the wider
outline a copy stood up to 700 um from its leaf, so the leaf's wire slowed the clock of the allocator's registers
on it, and the copies' scan enable and scan data reached across the die:

.. code-block:: text

   fail removal/func/ss_100C_1v60: -0.072176 ns (at least 0), u_core_reset.stage3$_DFF_P_/Q to u_allocator.prefetch_count[2]$_DFF_PN0_/RESET_B
   fail slew/func/ss_100C_1v60: 411 pins over; worst eco1_lane1_pool_low_reg/SCD 2.027 ns (at most 0.75)

The allocator's registers are free-running, so a copy may join any free-running leaf of ``clk``. The script now
traces a leaf's root through the tree's delay cells as well as its buffers, so that every free-running leaf leads
back to the clock port, and each copy joins the nearest such leaf and scan chain beside its lane (flops of
``u_link_port``, ``g_lane[2].u_ingest`` and ``u_regs``). The comparison's ``nor2_4`` drove about 1,100 um of wire
to the four halfway buffers at 1.7 ns of slew, and it now drives a ``buf_12`` beside it, the sixteenth cell.

Lane 0's term takes the pages factor both true and inverted, and the script had put an ``a31oi_2`` on the pages
bits for the inverted one beside the ``a31o_2``. With both gates on it, the bypass mux of a pages bit (an
``o21ai_0``) drove 16.8 fF, and the pages bits became the latest input of the switch's clock gate:

.. code-block:: text

     3   16.8396    0.9624    0.9312    6.1547 ^ _48763_/Y (sky130_fd_sc_hd__o21ai_0)
     1    3.5832    0.1995    0.4494    6.6041 v eco1_lane0_pages_or_pool_low_n_gate/Y (sky130_fd_sc_hd__a31oi_2)
     1    2.5598    0.2471    0.2749    6.8790 ^ _48829_/Y (sky130_fd_sc_hd__nor3_1)
     1    3.2600    0.1417    0.2213    7.1003 v _48830_/Y (sky130_fd_sc_hd__nand3_1)

On M7_25 the term's output arrived at 6.879 ns, by way of another of its inputs. The inverted factor is now an
``inv_1`` on the ``a31o_2``'s output, so each pages bit gains one gate input of 2.4 fF.

The route left its violations over the new cells. The held copy keeps every other wire where it is, and a frozen
met1 wire across a new cell shuts off that cell's pins: 305 of ECO 2's 355 violations after eight rounds lay over a
new cell, and 30 rounds still ended with 288. The frozen nets whose met1 crosses a new cell are now routed again
with the ECO's own (``eco/held_routes.py``), 255 nets in ECO 2 and 28 in ECO 1. The route then ends with 146 and 9
violations, none of them over a new cell. Four more rounds took ECO 2 on to 118, but the default stays at eight.

The scripts sourced the flow's current routing settings, which add met4 blockages beside the turned SRAMs' pins. M7_25
was routed with openings of 0.5 um beside each pin, and the current settings leave 0.3 um, so 517 more blockages went
into each revision and ``signoff``'s routing check found 376 met4 spacing markers against them in both (33 on M7_25).
The blockages are not in the GDS, so DRC and LVS do not see them. The scripts now keep the database's own blockages
and leave the new ones out. Made that way, each revision's database has the same netlist and the same router
violations, and its routing check is in the table below.

ECO 1 on this database:

=====================================  ===============  ====================  ===============
figure                                 first run        leaves by the lane    inverter
=====================================  ===============  ====================  ===============
cells added                            15               16                    16
setup WNS, ss (endpoints that miss)    -0.300 ns (2)    -0.285 ns (2)         -0.207 ns (1)
removal WNS, ss                        -0.072 ns (2)    met                   met
pins over the slew limit, ss           411              345                   344
router violations on the ECO's nets    12               11                    9
=====================================  ===============  ====================  ===============

Results
~~~~~~~

The frozen check finds no change to the clock tree but ECO 1's four new sinks, and none to the pins, their order, the
outline or met5. Both revisions pass design, structure, crossings, frozen, placement, grid, macros, parasitics,
corners, clocks, sdc, constrained, exceptions, power, IR (0.49% on vccd1, as on M7_25), bench, coverage, mutants,
equivalence, gatesim and rtl, where 89 of about 27,000 compare points rest on random cycles
(``u_link_port.first_data``). Neither moves nor resizes a cell. ECO 1 removes the two cells that fed
only lane 1's old pages factor (``_50071_``, a ``nor3_1``, and the buffer ahead of it).

=====================================  ===================  ===================  ===================
figure                                 M7_25                ``rap_eco1``         ``rap_eco2``
=====================================  ===================  ===================  ===================
cells added, removed                   -                    16, 2                172, 0
cells moved, resized                   -                    0, 0                 0, 0
nets routed again                      -                    86                   553
router violations on the ECO's nets    108 (its own)        9                    146
setup WNS, ss (endpoints that miss)    -0.058 ns (1)        -0.207 ns (1)        -0.058 ns (1)
setup WNS, tt and ff                   +3.159, +4.133 ns    +3.159, +4.133 ns    +3.158, +4.132 ns
hold WNS, ss, tt and ff                +0.412, +0.194,      +0.412, +0.194,      +0.412, +0.191,
                                       +0.096 ns            +0.096 ns            +0.096 ns
shift mode, setup at ss, hold at ff    +4.893, +0.016 ns    +4.898, +0.016 ns    +4.893, +0.016 ns
worst rounded code, ss                 -                    -                    +1.891 ns
pins over the slew limit, ss           341                  344                  368
routing markers, shorts                109, 1               112, 3               169, 26
DRC markers                            158                  159                  172
LVS shorts                             1                    2                    21
nets over the antenna ratio            629                  631                  631
=====================================  ===================  ===================  ===================

The hold figures are the least slack of the hold and removal checks. No endpoint misses hold or removal in either
revision at any corner or in either mode. ECO 2 keeps M7_25's one setup miss, within 1 ps. ECO 1 takes that
endpoint 149 ps deeper: lane 0's pages bit still leaves its ``o21ai_0`` at 0.57 ns of slew with the ``a31o_2``
behind it, and the term's output arrives at 7.022 ns against 6.879 ns on M7_25.

.. code-block:: text

     2    9.2021    0.5662    0.3387    5.9570 ^ _48763_/Y (sky130_fd_sc_hd__o21ai_0)
     2    6.1217    0.0982    0.5409    6.4979 ^ eco1_lane0_pages_or_pool_low_gate/X (sky130_fd_sc_hd__a31o_2)
     1    2.9970    0.0422    0.0848    6.5827 v eco1_lane0_pages_or_pool_low_inv/Y (sky130_fd_sc_hd__inv_1)
     1    2.5615    0.2472    0.2188    6.8015 ^ _48829_/Y (sky130_fd_sc_hd__nor3_1)
     1    3.2172    0.1409    0.2205    7.0221 v _48830_/Y (sky130_fd_sc_hd__nand3_1)

ECO 2's extra pins over the slew limit are its own cells' inputs and the nets that feed them, worst in lane 3,
whose source registers are spread out. There ``s1_entry[23]`` (the source's bit 11) drives the round logic's
``or4``, ``mux2`` select and ``and4`` with 108.6 fF against a limit of 102.5 fF, and those pins see 1.58 ns at ss.
``s1_entry[14]`` reaches 1.33 ns, and the unbuffered code bits ``e2`` and ``e0`` reach 1.49 and 1.09 ns at their
carry and sum gates. In lanes 0 to 2 the same code bits reach 0.79 to 0.95 ns. ECO 1's three extra pins are one net,
lane 3's pages bit (``_48228_``) with the new ``a31o_2`` on it, at 0.768 ns. The LVS shorts that the revisions add
are the router's own shorts on the ECO's nets (one short of three nets in ECO 1, 20 in ECO 2).
The routing markers and shorts in the table come from the routing check on each revision made without the new
blockages (``build/signoff/eco1_m7_fixed_routing`` and ``eco2_m7_fixed_routing``). The whole runs counted 481 and
538 markers on the first databases, 376 of them met4 spacing against those blockages. ECO 1's route left 7
spacing violations and 2 shorts on met1, and ECO 2's 96 spacing and 49 shorts, mostly on met1. ECO 2's whole run
was killed when the machine ran out of memory after gatesim, and its frozen, goals, DRC, rtl and mutants checks
were run again on their own (``build/signoff/eco2_m7_rest``), where cells added (172) and moved (0) pass their goals.
The record check fails on both revisions with an error, since ``runs/signoff.csv`` has no row for ``rap_eco1`` or
``rap_eco2`` yet.

Own checks
~~~~~~~~~~

Each own check ran on the revision's final netlist, database and SPEF, with its own build folder (``make scan-sim
NETLIST=... NETSIM_BUILD=...``, ``make four-state``, ``make -o cts clock-check RUN_WORK=... CLOCK_CHECK_ODB=...
CLOCK_CHECK_SPEF=...`` and ``make idle-power NETLIST=... ODB=... SPEF=... POWER_BUILD=... POWER_BENCH_FILES=...``).
The ``-o cts`` keeps ``make`` from building the frozen flow's own tree first, and the power bench is the
revision's own, from its patched copy. M7_25's idle power was run again the same way
(``build/power_m7``), and its clock figures are its own ``make clock-check`` logs.

==================================  ====================  ====================  ====================
check                               M7_25                 ``rap_eco1``          ``rap_eco2``
==================================  ====================  ====================  ====================
scan-sim (flops, chains)            pass (8,748, 8)       pass (8,752, 8)       pass (8,748, 8)
four-state                          pass                  pass                  pass
clk skew / insertion, ss            0.962 / 3.765 ns      0.962 / 3.765 ns      0.962 / 3.765 ns
clk skew / insertion, tt            0.539 / 2.127 ns      0.540 / 2.127 ns      0.540 / 2.127 ns
clk skew / insertion, ff            0.361 / 1.449 ns      0.361 / 1.449 ns      0.361 / 1.449 ns
read capture, worst at ff           -0.030 ns (bank 0)    -0.030 ns (bank 0)    -0.030 ns (bank 0)
idle cells / sustained cells, tt    11.114 / 76.937 mW    11.147 / 76.978 mW    11.122 / 77.048 mW
idle power                          14.45%                14.48%                14.43%
==================================  ====================  ====================  ====================

ECO 1's four copies lengthen chains 1, 2 and 3 to 1,242, 1,243 and 1,241 flops. Every read capture margin is within 2
ps of M7_25's. The idle-power check ran the workload (``+test=workload``) on the netlist, took the sustained window
from 33,794 to 183,844 ns and the idle window from 195,986 to 198,498 ns that the run prints, and timed both at tt
with the extracted SPEF. Every pin was annotated from the windows' activity (163,612 of 163,612 on M7_25, 163,670 of
163,670 on ECO 1 and 164,244 of 164,244 on ECO 2). The SRAM power in those figures rests on typical-only views and is
an estimate.


Kept sites on M7_25's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_sites.tcl`` was run on a copy of M7_25's ``3_place.odb``, followed by a detailed placement with the flow's
padding, since the placed cells inside the boxes must move out (``build/eco/sites_m7``). Logic cells average 4.90
sites, so each box is 62 sites by six rows (28.5 x 16.32 um). The legalizer moved 530 cells by 6.7 um on average
and 20.6 um at most, which raised the wire length estimate by 1.2% (2,198,136 to 2,224,193 um).

========================  ================  ========================  ============
group                     box (um)          from the centroid (um)    sites held
========================  ================  ========================  ============
allocator                 1096.6, 655.5     1.9                       366
lane 0 update             438.8, 837.8      0.8                       363
lane 0 pulse quantizer    221.3, 775.2      2.6                       366
lane 1 update             354.2, 535.8      2.3                       366
lane 1 pulse quantizer    189.5, 595.7      2.2                       366
lane 2 update             1008.3, 1044.5    0.4                       366
lane 2 pulse quantizer    1072.3, 1003.7    1.8                       366
lane 3 update             1018.4, 369.9     2.5                       366
lane 3 pulse quantizer    1047.9, 364.5     15.5                      366
========================  ================  ========================  ============

Each revision's script then ran on that copy as far as its placement (``ECO_PLACE_ONLY=1``, which stops before the
fill and the route). Every box was free after ``remove_fillers``, and each cell went to its own group's box. Left to
the legalizer from the nearest point of the box, as the script first did, 6 of ECO 1's 11 boxed cells and 51 of ECO
2's 172 ended outside their boxes, because at 25% there is free room just outside a box as often as inside it. The
script now packs each group's cells into the box's free sites, nearest the point that each cell wants, and then
all 11 and all 172 lay inside.

That dry run also showed that ECO 1's boxes are in the wrong places for its cells. Each lane's term gate lies 110 to
240 um from its lane's update box (lane 0's at 702.9, 856.8 um, its box at 438.8, 837.8 um), and the free-count bits
that the comparison reads lie about 480 um from the allocator's box. Packed into the boxes, the ``a31o_2`` gates
would have taken the pages bits there and back on the update's slowest path. A cell whose point lies more than 50 um
from its box now stays at its point. With that rule ECO 1 places none of its cells in the boxes, and ECO 2 packs 118
of its 172 (33 in each of lanes 0 to 2 and 19 in lane 3). The rest are the round logic beside each lane's
``s1_entry`` registers, and in lane 3 also that beside ``replay_slot`` and four sums whose code registers are spread
out. No dry run was timed, and no revision has been routed from a database with the boxes.

Lanes-west database at 30%
--------------------------

Both scripts were run on K7_30's ``6_final.odb`` by ``make build/eco/layout/rap_ecoN/.../6_1_fill.odb
ECO_START_ODB=...`` and ``make eco-layout-rap_ecoN``, and each revision was judged by ``signoff run
signoff/rap_ecoN.toml -D frozen=... --only design,bench,equiv,frozen,goals,structure,placement,parasitics,slack,rtl
-j 2`` (``build/signoff/eco1_k7`` and ``eco2_k7``). The frozen figures are those of K7_30's own sign-off run.

Routing the ECO's nets
~~~~~~~~~~~~~~~~~~~~~~

The stand-in's route step did not carry over. On K7_30 the detailed router stopped at once:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2629.82, 1301.33) end=(2630.74, 1300.5), layer met4 on net clock_read_port_32_net

The wire is not diagonal. Where a path turns at a point that carries an extension, the router's reader pairs the
start of one segment with the end of the next. 862 nets of K7_30 have such a turn. With those nets routed again, the
router read the database, but it then routed the whole die afresh from the new global route, and its first round
ended with 629,485 violations, against 49,374 after the first round of K7_30's own route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 629485.
   Short            78140      1 275964      7  82818      5  30141

The ECO's nets are therefore routed in a copy of the database in which every other routed net is a special net of the
same shapes (``eco/held_routes.py``, ``eco/route_held.tcl``). Both routers leave special nets alone and take them as
obstacles, so only the new nets and those whose pins changed are routed, in eight rounds. The routed wires come back
into the ECO's own database as encoder calls. Reading the routed DEF back whole was tried first and left 26,373 nets
open, because OpenROAD's DEF reader keeps the upper layer after a via that a path takes downwards. The other wires of
K7_30 are not touched, the turns with an extension included.

ECO 1
~~~~~

The stand-in script joined the early close with the update's new fill, taken from the D pins of
``bypass_newer_word[21:19]``, and fed the joined flag to every load of the end-of-read flag. On K7_30 the new fill
reaches those pins 8.30 to 10.02 ns into the cycle at ss (lanes 0, 2 and 3, from K7_30's extracted parasitics), while
the end-of-read flag leaves its register at 5.29 ns and the close's own inputs arrive at 6.99 to 7.40 ns. The flag
goes on through the stall logic to the switch's clock gate, whose frozen slack is already -1.219 ns, so the joint
would have put 3 ns or more on paths that already miss, as it did on the stand-in.

The close already has the eight-page term ``open && fill == 6 && pages == 7``, formed from factors of the bypassed
word in one gate of each lane. ``eco/close_term.py`` finds that gate in the netlist by simulating the gates on random
words, and names the pins through which the pages bits enter it. Those pins move to ``pages == 7 || pool_low`` from an
``a31o_2`` (and its ``a31oi_2`` complement where a pages factor enters inverted), whose inputs are the pages bits at
the bypass mux. So the close cause, the replay buffer and every other load stay as they were, and the only new gate
sits on the pages bits, which reach the term ahead of the fill bits. Each lane keeps its own copy of ``pool_low``
beside the term, on the allocator's clock root and in the nearest scan chain of that root.

============  ============  =================  ====================================  =======================
lane          term gate     pins moved         slack through the gate, frozen (ss)   inverted pins moved
============  ============  =================  ====================================  =======================
0             ``nand3_1``   B                  -0.825 ns                             C of the ``nor3`` at A
1             ``nand4_1``   A                  +0.599 ns                             -
2             ``nand4_1``   C, D               -0.533 ns                             -
3             ``nand4_1``   B, D               -1.001 ns                             -
============  ============  =================  ====================================  =======================

The slacks are from our own timing of K7_30 with its sign-off parasitics, and every one of those paths ends at the
switch's clock gate. In lane 1 the pages factor was a ``nor3`` of its own, which then drove nothing and was removed.
The script adds 15 cells: the comparison (2), and in each lane the register, a buffer halfway to it and the
``a31o_2``, with the ``a31oi_2`` in lane 0. On the patched synthesis, where no gate forms the old term,
``close_term.py`` stops with ``lane 0: 0 gates compute the eight-page term``.

ECO 2
~~~~~

Two changes were needed on K7_30. Its synthesis keeps every register of the RTL, and so it keeps ``s1_entry``'s
quantized bit, which always loads 0 and which the stand-in's synthesis had removed. The equivalence check takes each
register as a free input, so the raw test, which took a new event in s1 as raw, differed from the patched RTL on all
28 code registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 284 s
           fail registers: 28 of 8754 registers' next states differ from the synthesised netlist: g_lane[0].u_well_pipe.s2_record[10], ...

Where that register exists, the raw test is now the inverted quantized bit of the entry that the read stage takes
(a ``mux2i_1`` on ``s1_valid`` in place of the ``or2b_1``).

On K7_30 lane 2's truncated ``m1`` reaches ``s2_record[8]`` with 2.04 ns of slack at ss, since a placement buffer
drives 375 fF of wire on its way. The stand-in's increment put a buffer and two ``and4`` ahead of the XOR of the top
bits, and lane 2's ``s2_record[13]`` then missed setup by 0.412 ns (``[12]`` by 0.354 and ``[11]`` by 0.013 ns):

.. code-block:: text

     1  374.5936    2.8494    1.9466   13.0524 ^ place12214/X (sky130_fd_sc_hd__buf_2)
     1    4.9964    0.4826    1.2729   14.3253 v _34170_/Y (sky130_fd_sc_hd__a21oi_1)
     4   69.6787    0.3068    0.6750   15.0003 v eco2_lane2_code1_buffer/X (sky130_fd_sc_hd__buf_2)
     3   14.1302    0.1609    0.6159   15.6162 v eco2_lane2_low_four_and/X (sky130_fd_sc_hd__and4_1)
     1   38.1587    0.3487    0.6781   16.2943 v eco2_lane2_carry6_and/X (sky130_fd_sc_hd__and4_1)
     1    3.6393    0.1757    0.4025   16.6967 v eco2_lane2_sum6/X (sky130_fd_sc_hd__xor2_1)

The script now times the truncated code at ``s2_record[13:7]`` when the start database has its parasitics beside it
(``6_final.spef``). A code bit with less than 3 ns of slack is buffered by a ``buf_4`` and enters each carry last, in
an ``and2`` beside the sum, so it passes two gates after its buffer. The other bits' products come first, the first
four of them in one shared gate. On K7_30 only lane 2's ``m1`` qualifies (2.315 ns with the flow's parasitics), which
costs three more cells, and lane 2's ``s2_record[13]`` meets setup by 0.415 ns.

Results
~~~~~~~

Both revisions pass design, bench (all twelve runs), structure, placement, frozen, equivalence and rtl, and goals
but for the die area of the outline, which both keep from K7_30. The frozen check finds no change to the clock tree
but ECO 1's four new sinks, none to the pins, their order, the outline or met5, and no moved cell:

.. code-block:: text

   rap_eco1  PASS  equiv   6 of 6 items passed   cells_added 15, cells_moved 0, cells_removed 1, nets_rerouted 56
   rap_eco2  PASS  equiv   6 of 6 items passed   cells_added 175, cells_moved 0, cells_removed 0, nets_rerouted 311

=====================================  ================  ================  ================
figure                                 K7_30             ``rap_eco1``      ``rap_eco2``
=====================================  ================  ================  ================
cells added, removed                   -                 15, 1             175, 0
cells moved, resized                   -                 0, 0              0, 0
nets rerouted                          -                 56                311
router violations on the ECO's nets    -                 73                526
routing markers, nets shorted          2,548, 106        2,615, 133        2,933, 297
setup WNS, ss (endpoints that miss)    -1.884 ns (4)     -1.885 ns (4)     -1.884 ns (4)
setup WNS, tt and ff                   +3.125, +3.916    +3.125, +3.916    +3.124, +3.916
setup at the switch's clock gate, ss   -1.219 ns         -1.242 ns         -1.226 ns
setup at lane 2's clock gate, ss       -0.247 ns         -0.247 ns         -0.275 ns
worst rounded code, ss                 -                 -                 +0.415 ns
hold WNS, ss                           -0.177 ns (9)     -0.177 ns (9)     -0.177 ns (9)
hold WNS, tt                           -0.208 ns (20)    -0.208 ns (20)    -0.208 ns (20)
hold WNS, ff                           -0.139 ns (22)    -0.139 ns (22)    -0.139 ns (22)
removal WNS, tt                        -0.012 ns (1)     -0.012 ns (1)     -0.012 ns (1)
setup WNS, shift mode, ss              +0.846 ns         +0.833 ns         +0.842 ns
=====================================  ================  ================  ================

No endpoint misses setup, hold or removal in either revision that K7_30 does not miss, at any corner or in either
mode. Three of K7_30's own misses are deeper, all on paths that the ECOs do not touch. Lane 3's pair signal on the
path to the switch's clock gate carries 0.93 fF more in ECO 1 (50.22 against 49.29 fF), where the held copy routed
lane 1's new ``pool_low`` wire beside it with 1.34 fF of coupling, which costs 23 ps. In ECO 2 lane 2's clock gate
enable (``ing2_valid`` through a ``nand4_1``) gains 0.7 fF and 28 ps. The router violations are those that the
held copy's route ends with after eight rounds (55 shorts and 18 spacing in ECO 1, 418 and 108 in ECO 2), every one
on an ECO net. K7_30's own 1,026 are not counted again. ``signoff``'s routing check, run on its own on each
revision (``build/signoff/eco1_k7_routing`` and ``eco2_k7_routing``), finds no open net in either, and 67 and 385
markers more than on K7_30, nearly all of them met1 and met2 shorts where the new wires cross K7_30's own crowded
channels:

.. code-block:: text

   rap_eco1  fail shorts: 133 shorts: _05988_ to eco1_lane1_pool_low on met1 at 538.200 566.610 um, ...
   rap_eco2  fail shorts: 297 shorts: eco2_lane1_new_round to net19820 on met1 at 204.010 569.330 um, ...

``make scan-sim NETLIST=...`` passes on both revisions' netlists: every chain shifts its bits through in order, with
8,752 flops in ECO 1, whose four copies of ``pool_low`` lengthen chains 1 and 2 by two flops each (to 1,242 and
1,244), and 8,748 in ECO 2.

Free sites for the ECOs
~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_sites.tcl`` keeps sites for about 60 cells beside the allocator, each lane's update and each pulse-width
quantizer (design review R29). It runs after global placement, as the hook ahead of the resizer, and places a box of
six rows at the centroid of each group's registers: all of the allocator's, the update stage's (``s3_*``, the bypass
words and the read word) for ECO 1, and the quantizer's output ``s2_record[13:7]`` for ECO 2, since the quantizer has
no register of its own. A box that would meet a macro, its halo, a blockage or another box moves outwards in steps
of half its width and two rows. The boxes are held by fixed ``fill`` cells, because a placement blockage over the
taps inside it fails the placement check, and the box list stays in the block's property ``eco_sites``. Every
later legalization takes fixed cells as obstacles, so the boxes should stay free until an ECO's ``remove_fillers``
frees them with the rest of the fill, but only the first legalization was run here. ``place_new_cells`` then starts
each new cell of a group at the nearest point of that group's box.

The width comes from the design's own cells: logic cells average 4.85 sites, so 60 of them with a quarter more for
the spread of widths and the taps in the box take 61 sites in each of six rows (28.1 x 16.32 um, 366 sites). The
script ran on a copy of K5_30's ``3_place.odb`` (A4 at 30%, the placement that K7_30 was routed from), followed by
the detailed placement of the flow:

========================  =================  ========================  ============
group                     box (um)           from the centroid (um)    sites held
========================  =================  ========================  ============
allocator                 1078.7, 633.8      2.5                       359
lane 0 update             410.3, 786.1       1.2                       360
lane 0 pulse quantizer    305.9, 748.0       0.3                       360
lane 1 update             452.6, 538.6       0.6                       357
lane 1 pulse quantizer    280.6, 573.9       0.8                       360
lane 2 update             983.5, 952.0       0.6                       360
lane 2 pulse quantizer    852.8, 829.6       27.6                      296
lane 3 update             965.5, 359.0       0.6                       357
lane 3 pulse quantizer    727.3, 584.8       0.6                       360
========================  =================  ========================  ============

The sites held are those of the box less the taps in it. Lane 2's quantizer box had to move 27.6 um to clear an
obstacle, and holds fewer. The placement check passed, no cell but taps overlapped a box, and the legalizer moved 587 cells by 6.0 um
on average and 18.2 um at most, which raised the wire length estimate by 1.2% (2,153,913 to 2,180,243 um). The flow
now runs the script as the hook ahead of the placement's resizer (``PRE_RESIZE_TCL`` in ``flow/config.mk``), and the
place stage's key holds it.

K7_30 has no kept sites, so the ECO scripts placed their cells at their anchors there. With the box list of K5_30's
placement given to ECO 1 on K7_30 in a placement-only run, 11 of its 15 cells started in their boxes, the four
halfway buffers being the others.

Stand-in database
-----------------

These runs were made before the lanes-west database existed, on the first full pass's ``6_final.odb``, with the
scripts as they were then. ECO 1's script of these runs joined the early close with the update's new fill, and the
section Lanes-west database at 30% gives why that misses and the script that replaced it.

ECO 2
~~~~~

The script adds 43 cells in each lane: the round bit and the top code of both sources of the read stage (ten cells
each), a buffer of ``s1_valid``, the two source muxes, the raw-entry gate and the increment enable, four buffers of
the truncated code, and seven carries and seven sums.

The first version followed the plan's outline: a round-bit select on the truncated exponent, a 7-bit incrementer and
the saturation, 29 cells a lane, each cell placed at the centre of all the pins of its nets. Its equivalence proof
passed, but setup at ss failed by 16.318 ns on lane 3's ``s2_record[10]``:

.. code-block:: text

   9  143.5044  3.7723  3.3114  15.5705 v _30265_/Y (sky130_fd_sc_hd__o21ai_0)
   1  634.6068  5.9422  5.0776  23.4540 v eco2_lane3_replay_select_round/X (sky130_fd_sc_hd__mux4_1)

Lane 3's registers are spread over 800 um, and the scan links and far loads of each net pulled the cells apart. The
truncated code's drivers, sized for one D pin, got nine loads. The round bit and the saturation now come from the
durations in the source registers, beside them, so the increment is enabled before the code settles. The rest sits
beside ``s2_record``, each code bit passes one carry gate and one XOR, and the bits with three or more loads get a
buffer beside their driver.

==================================  ==========  ==========  ============  ==========  ==========
figure                              frozen      exponent    durations     anchored    final
==================================  ==========  ==========  ============  ==========  ==========
cells added                         -           116         164           172         172
worst slack at ``s2_record[13:7]``  -           -16.318 ns  -1.053 ns     -0.698 ns   +0.418 ns
setup WNS, ss                       -3.654 ns   -16.318 ns  -3.660 ns     -3.668 ns   -3.669 ns
endpoints missing setup, ss         107         135         114           113         109
hold WNS, ss                        -0.306 ns   -0.307 ns   -0.303 ns     -0.305 ns   -0.305 ns
==================================  ==========  ==========  ============  ==========  ==========

The columns are the versions in turn: the round bit selected by the truncated exponent, the round bit and top code
taken from the durations, every cell placed beside the registers that it serves, and the code buffers moved beside
their drivers. With the buffers beside ``s2_record``, lane 3's ``o21ai_0`` driving ``s2_record[9]``'s code bit still
had 52 fF of wire to reach them, at a slew of 2.8 ns.

The frozen column is ``signoff``'s slack check on the stand-in database (``build/signoff/frozen_timing``). The two
endpoints that the final database adds are ``u_link_port.second_data[93]`` and ``[95]``, whose nets the detailed
route moved. The worst path is the frozen one, from lane 2's well pipe to the switch's clock gate.

``signoff`` on the final database (``build/signoff/eco2_netlist``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        5 of 5 items passed
   cells_added 172, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 304

The equivalence check proves the edited netlist equal, register by register, to the patched RTL synthesized as the
frozen RTL was. The clock tree, pins, pin order, outline and met5 have no change. The rtl check fails on the same two
registers and eight mask pins as the frozen database does (``u_link_port.write_data[17]`` and ``[18]``), and finds
no other difference. Structure, placement, design and bench pass.

ECO 1
~~~~~

ECO 1 first let the early close carry a cause of its own (3). The close cause and the close path are shared in the
netlist, so the patch keeps cause 1 and the host tells an early close by its count, which leaves the change to the
close condition alone.

The first netlist version compared the free-page count in the allocator and sent the result across the die into
each lane's one-cycle update, as the RTL then did. It added 16 cells and its equivalence proof passed. Timed in a
run that still had two gates driving nothing, setup at ss failed by 14.116 ns on 2,388 endpoints:

.. code-block:: text

   4  263.2048  4.4121  3.4976  11.4701 ^ eco1_pool_low_nor/Y (sky130_fd_sc_hd__nor2_2)
   1  672.8308  2.6905  2.4446  13.9147 ^ eco1_lane2_pool_low_buffer/X (sky130_fd_sc_hd__buf_4)

The patch now registers the comparison (``pool_low``), so the early close follows the count of the cycle before. The
script makes a copy of that register in each lane, on the nearest leaf of the core clock, with its reset, and enters
it in the scan chain ahead of the nearest flop of that clock, so the comparison crosses the die in the cycle before.
Each copy lengthens a scan chain by one flop. The lane's close test joins the copy with the update's new fill, from
the D pins of ``bypass_newer_word[21:19]``, and moves the close logic's loads of ``s3_end_of_read`` to the joined
flag. The final version adds 20 cells: the comparison (2), and in each lane the register, a buffer halfway to it,
the test and the joined flag, and in lanes 0 and 1 the cause bit with the early close taken out.

ECO 1 does not meet timing. The new fill is late in the update (11.7 ns at ss in lane 3, where the end-of-read
flag that it joins comes straight from its register), and the update's path to the switch's clock gate is the one
that the frozen database already misses by 3.654 ns:

.. code-block:: text

   2  149.8861  1.1358  1.1322  11.6780 ^ place15294/X (sky130_fd_sc_hd__buf_2)
   1   95.1463  1.4127  1.7466  13.4246 ^ eco1_lane3_page_close_and/X (sky130_fd_sc_hd__and4_1)
   2   71.3826  0.3543  0.9370  14.3616 ^ eco1_lane3_close_flag_or/X (sky130_fd_sc_hd__or2_4)

A version that tested the three words that the bypass chooses from, straight from their registers, did no better:
the read-data registers stand beside the lane SRAM, far from the update, and with the test as a second load lane 2's
``read_word[19]`` drove 825 fF.

==================================  ==========  ==========  ============  ==========
figure                              frozen      first       word test     final
==================================  ==========  ==========  ============  ==========
cells added                         -           16          40            20
setup WNS, ss                       -3.654 ns   -14.116 ns  -9.091 ns     -8.730 ns
endpoints missing setup, ss         107         2,388       1,414         2,375
hold WNS, ss                        -0.306 ns   -0.308 ns   -0.308 ns     -0.309 ns
==================================  ==========  ==========  ============  ==========

``signoff`` on the final database (``build/signoff/eco1_netlist``) passes equiv, frozen (with the four copies of
``pool_low`` listed as the clock tree's new sinks), goals (20 cells added, none moved, 62 nets rerouted), structure,
placement, design and bench. The rtl check fails on the frozen database's own two registers and eight mask pins.

Detailed route
~~~~~~~~~~~~~~

=====================  ================  ==========  ==========
router violations      frozen route      round 0     round 1
=====================  ================  ==========  ==========
ECO 2                  56,177            58,974      57,926
ECO 1                  56,177            59,094      56,769
=====================  ================  ==========  ==========

The frozen route ended its sixth round with 56,177 violations. The ECO's route starts by checking the whole die, and
its rounds then work on the old violations too. A run with three rounds after the first had done 30% of the die in
its last round after 13 minutes, where each of the others took under four minutes, so it was stopped, and the
default is one round after the first. The increases of 1,749 and 592 violations have not been traced to the new nets.

What was not run
----------------

On M7_25 every check of ``signoff`` ran on both revisions, and so did the project's own checks. No dry run of the
kept sites was timed, no revision has been routed from a database that carries them, and ``make signoff`` has not
run the revisions. On K7_30 and the stand-in the antenna, DRC, LVS, clocks, electrical, power and IR checks,
gatesim, coverage and mutants were not run.

Revisions on the clean 25% database (``M9n_25``)
------------------------------------------------

Both revisions were made by ``make eco-signoff-rap_eco1`` and ``-rap_eco2`` from ``M9n_25``'s final database, the
first with a clean route and with the ECO site boxes (run record Routing trials), at ``ECO_THREADS`` = 3 and side by
side. ``signoff`` ran on each (runs ``rap_eco1`` and ``rap_eco2``), and again with ``--record`` after the pending rows
were brought to these figures (``rap_eco1_rec``, ``rap_eco2_rec``).

ECO 2 packed 132 of its 172 cells into the quantizer boxes (33 of 43 in each lane's), and left 40 at their own points,
more than 50 um from a box. ECO 1 packed none: its lane term gates and its comparison lie more than 50 um from the
update and allocator boxes, which are placed by those units' registers and not by the cells that ECO 1 changes.

=========================================  ======================  ======================  ======================
figure                                     ``M9n_25``              ``rap_eco1``            ``rap_eco2``
=========================================  ======================  ======================  ======================
cells added / removed / moved              --                      16 / 1 / 0              172 / 0 / 0
nets routed (the ECO's and released)       --                      56                      308
setup at ss / tt / ff                      +0.068 / +3.386 /       +0.003 / +3.386 /       +0.067 / +3.386 /
                                           +4.145 ns               +4.145 ns               +4.145 ns
hold at ss / tt / ff                       +0.318 / +0.134 /       +0.318 / +0.134 /       +0.318 / +0.134 /
                                           +0.081 ns               +0.081 ns               +0.081 ns
equiv, rtl, frozen, bench                  pass                    pass                    pass
router markers (shorts)                    0                       3 (1)                   37 (12)
DRC markers                                0                       0                       11 (m1.2, m2.2)
LVS shorts                                 0                       1                       12
antenna nets                               2                       4                       6
pins over slew at ss                       246                     252                     263
=========================================  ======================  ======================  ======================

Every other ``signoff`` check passes on both, and both keep the clock tree, the pins, their order, the outline and
the met5 layer of ``M9n_25``. ECO 1's setup at ss is 3 ps: its new gate sits on lane 3's update path to the switch's
clock gate, 65 ps deeper than ``M9n_25``'s own worst. What the revisions add on top of ``M9n_25``'s own open items comes
from their held routes: met1 shorts and spacing beside the new cells, which the frozen routes held as special nets
crowd, and antenna ratios on nets that the ECO scripts route after the antenna repair without repairing them.

With the pending rows at these figures, both recorded runs give SIGNOFF OPEN: ECO 1 with routing, antenna, LVS,
electrical and the die-area goal open, ECO 2 with DRC as well.

``make scan-sim`` and ``make four-state`` pass on both revisions (ECO 1 has 8,752 flops), and ``make clock-check``
gives ``M9n_25``'s own figures (skew 0.785 ns and insertion 3.572 ns at ss, bank 0's read capture -0.007 ns at ff).
``make idle-power`` on each revision's extracted layout at tt, with the revision's own bench and the workload run's
windows (sustained 33,794 to 183,844 ns, idle 195,986 to 198,498 ns), gives 14.94% on ECO 1 and 14.90% on ECO 2
(``M9n_25`` 14.90%, limit 15%); ECO 1's run annotated 163,965 of 168,221 pins. The SRAM power in these ratios is an
estimate.

``make views`` built the hand-off views of ``M9n_25`` and, with ``VIEWS_DESIGN`` and ``VIEWS_ODB``, of both revisions
(GDS, LEF abstract, netlists, Liberty and SPEF at each corner, the SDC of each mode), and its read-back check passed
the LEF and each corner's Liberty on all three.
