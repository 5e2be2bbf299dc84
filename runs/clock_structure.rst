Clock structure
===============

The first full pass built the clock with the stock tree builder, and its routed database gave 2.776 ns of skew and
7.187 ns of insertion at ss. The root gates sat about 2.4 ns ahead of the registers that launch their enables, so
the switch's gate enable missed setup by 3.654 ns. This record covers the trunk, taps and local trees that replace
it (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``, ``flow/clock_procs.tcl``, described under Clock tree in the flow
notes).

The first runs here are the CTS stage alone on a copy of the lanes-west placement at 36% (``G4_36``, arrangement
A4 without unit fences, placed by the flow with its timing-driven placer), at ``FLOW_THREADS`` = 4. Figures come
from the clock check's command (``scripts/check_clock_tree.tcl``, as ``make clock-check`` runs it) on each
``4_cts.odb`` with placement parasitics, and from ``report_checks`` at every root gate's ``GATE`` pin at ss in
functional mode. The SRAMs have a typical view only, so every figure here is an estimate.

Stock tree and the designed structure
-------------------------------------

Both trees below start from the same placed database. The stock one is the flow's own stage on it.

=====================================  =================  =================
figure (both modes alike)              stock tree         trunk and taps
=====================================  =================  =================
skew at ss / tt / ff                   1.788 / 1.060 /    1.394 / 0.774 /
                                       0.751 ns           0.508 ns
insertion at ss / tt / ff              5.528 / 3.189 /    4.529 / 2.554 /
                                       2.212 ns           1.735 ns
worst read capture margin (ff)         +0.061 ns          +0.011 ns
switch gate enable, setup at ss        -0.075 ns          -0.332 ns
drain gate enable, setup at ss         +0.503 ns          +0.545 ns
worst lane gate enable (lane 1)        +0.682 ns          +0.232 ns
worst hold at ff after repair          +0.098 ns          +0.087 ns
cell area after the stage              558,009 um2        555,608 um2
=====================================  =================  =================

``reg_clk`` is 0.012 ns of skew and 0.770 ns of insertion at ss in both. Read capture holds at every corner and in
both modes in both trees. The stage took 252 s (``pre_cts.tcl`` 23 s, the builder 5 s, ``post_cts.tcl`` 150 s,
repair 20 s of it). It added 113 cells of our own (3 trunk, 8 tap and 6 branch buffers, 10 side buffers, 10 leaves,
9 read-port buffers and 67 delay cells) and the builder 931.

The check's lines at ss::

  func ss_100C_1v60: clk, 8701 clock pins, insertion 3.135 to 4.529 ns (u_drainer.page_word[102]$_DFFE_PP_/CLK to g_lane[0].u_lane_sram.u_macro/clk1)
  OPEN  func ss_100C_1v60: clk skew 1.394 ns within 0.6 (signoff/pending: clock_tree)
  OPEN  func ss_100C_1v60: clk insertion 4.529 ns within 3.5 (signoff/pending: clock_tree)
  ok    func ff_n40C_1v95: g_lane[1].u_lane_sram.u_macro read capture margin 0.011 ns (macro clock 1.537, registers up to 1.428)

What limits the figures
-----------------------

A clock stage costs 0.33 to 0.47 ns at ss in this kit. The trunk to the lanes is three ``clkbuf_16`` stages (pin,
arm, tap) and reaches the taps at 1.32 to 1.41 ns. The gate adds 0.33 to 0.36 ns. The stock builder then needs three
levels below a lane's gates and five below the drainer's, whose 1,922 registers spread over 1.4 mm of the hub, so the
drainer's tree ends at 4.15 ns in the flow's own timing and every other tree is brought up to it. The taps were
balanced to the latest one, which cost the switch and drainer taps 0.2 ns each.

The read clocks set the skew. The check takes the macro's early arrival against its registers' late one over the
whole path, so the 5% derates act on the common trunk too, and it asks for 0.1 ns of hold at every corner. At ff the
clock cells take about 0.38 of their ss delay, so the 0.13 ns that the read port needs there (hold and 0.03 ns to
spare) becomes 0.8 to 1.0 ns between a read port's clock and its registers at ss. Both count in the skew. The read
registers therefore get leaves of their own ahead of their trees, and the read clocks end just under the latest
registers, which leaves the skew near that gap (1.39 ns, from the bank read registers at 3.135 ns to lane 0's read
clock at 4.529 ns). The other registers lie within 3.71 to 4.22 ns in the flow's timing.

The switch's enable comes from the lanes' update stage. Its gate can be no later than its own tree allows (four
levels, 2.3 ns at ss), and the path misses by 0.332 ns after repair. The stock tree, which gave the gate a later
clock, missed by 0.075 ns. The lane gates' enables come from the ``ingN_valid`` ports, whose 5.5 ns input delay counts
from the mean register arrival.

Not run or not checked at 36%
-----------------------------

- The placed database of arrangement A4 with fences did not reach placement (its global placement stopped twice), so
  the fence handling (``regroup.tcl`` ahead of every legalization) ran only where there are no regions.
- The tree was not routed, and no figure here comes from extracted parasitics. ``signoff`` was not run on it.
- The targets of 0.6 ns skew and 3.5 ns insertion at ss were still missed there, and the switch's gate enable missed
  setup.

The 30% placement
-----------------

The next placement of A4 grows the outline to 30% with a placement density of 0.50 and no unit fences, so cells
spread over more of the channels than at 36%. The runs below take its placed database (``C4_30``, copied from the
main build's ``H4_30``) through the CTS stage alone, with ``FLOORPLAN_ARRANGEMENT`` = A4, ``UNIT_FENCES`` = none
and four threads. Each figure comes from ``make clock-check``'s script on the run's ``4_cts.odb`` with placement
parasitics, or from ``report_checks`` there in functional mode, one corner a session. Shift mode gives the same
clock figures as functional mode in every run. The SRAMs have a typical view only, so every figure is an estimate.

Attempt 1: the structure as it was
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``C4_30`` is the flow of the 36% runs unchanged. The taps lie wider apart, so the west arm and the drainer's
tap need a second ``clkbuf_16`` on their arm, and those taps reach 1.49 to 1.63 ns against 1.12 to 1.29 ns for the
others. Balancing the taps then took the drainer's tap past the latest one, to 1.74 ns. Below its gate, the
drainer's tree needs five levels for 1,820 registers over 1.6 mm, and ends at 4.16 to 4.44 ns. Every tree is
brought up to it, and the read clocks sit another 0.9 ns after their read registers::

  func ss_100C_1v60: clk, 8701 clock pins, insertion 3.406 to 4.763 ns (u_drainer.page_word[111]$_DFFE_PP_/CLK to g_lane[0].u_lane_sram.u_macro/clk1)
  FAIL  func ff_n40C_1v95: g_lane[1].u_lane_sram.u_macro read capture margin -0.028 ns (macro clock 1.592, registers up to 1.521)

The read capture miss at ff is the check's reading as it stood then, which ignored the data path. The flow's own
timing had the port at +0.030 ns before repair and legalization moved it. Skew is 1.357 ns and insertion 4.763 ns
at ss, and the switch's gate enable misses setup by 0.115 ns.

Attempt 2: read capture on the data path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. In attempt 1 the skew is the gap between the read registers (3.39 to 3.71 ns in the flow's timing) and
their SRAM's read clocks (up to 4.763 ns). The check wanted that gap, because it took the read data as lost at
the macro's clock pin itself. The data still has to travel from ``dout1`` to the register, and every read
register's data path can be timed.

Change. The clock check now finds, for each read data bit, the shortest path to each register that takes it
(``report_checks -path_delay min -through``) and credits it: the margin is the macro's early clock plus that
path, less the register's late clock and its 0.1 ns hold. The flow drops the read leaves and the read-clock delay.
Each ``clk1`` joins its readers' tree like a ``clk0``, as a leaf of its own where no leaf is within 150 um, and
after the trees are balanced, delay cells (``dlygate4sd1_1``, ``dlygate4sd3_1``) go in front of each read register
whose margin is under 0.03 ns at either corner. They are kept from the repair (``set_dont_touch``). Run
``C4_30_a2`` put in 281 of them.

The lane SRAMs' read registers take ``dout1`` straight into their D pins, so they got most of the cells. Setup on
the read paths sampled in attempt 1 had 2.7 to 4.5 ns to spare at ss, and the macro's clock now comes earlier.

Skew falls to 0.650 ns and insertion to 4.623 ns at ss. What is left of the skew is the spread inside lane 2's
queue tree (652 registers over 670 x 620 um, with part of it four levels deep, 3.97 to 4.43 ns), and insertion is
still the drainer's and switch's trees.

Attempt 3: cloned gates and parallel arms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause. In attempt 2 the latest trees are those of the two gates whose registers spread widest: the drainer's (gate
clock 1.77 ns, registers 4.16 to 4.44 ns, five levels, 1.6 mm wide) and the switch's (1.93 ns, then 4.04 to
4.28 ns, four levels, 1.4 mm wide). A clock stage costs 0.33 to 0.57 ns at ss, so each level matters. The trunk
adds a second arm stage for the far taps, and the tap balancing added 0.25 ns to the drainer's tap.

Change. ``pre_cts.tcl`` halves each gate's registers across the longer side of their bounding box until every
part spans at most 600 um and holds at most 700 registers, and clones the gate for each part after the first.
Each clone takes the gate's ``GATE`` and ``SCE`` nets and a tap of its own at its part. Free-running registers
are split the same way onto branch buffers. The switch's gate got 10 clones, the drainer's 3, the register
block's 2, lane 2's queue gate 2 and the lane gates of lanes 0 and 1 one each (19 in all), for 33 taps. The
arms no longer chain buffers: at the junction, one ``clkbuf_16`` drives each run of five taps in order of
distance on its own wire, so every tap is two stages from the pin. The taps are no longer balanced. In
``post_cts.tcl`` an SRAM pin's own leaf is a ``clkbuf_16`` beside its gate, the trees and those leaves are
balanced in one pass, and each round of ``delay_to`` is timed after ``detailed_placement``. Legalizing cells that
were put in on top of each other had moved a chain by up to 0.125 ns after it was balanced. A delay cell is now
added only where it passes the target by no more than 0.03 ns, since a late tree costs insertion and an early
one only skew.

Run ``C4_30_a3`` meets both targets at every corner and in both modes::

  ok    func ss_100C_1v60: clk skew 0.314 ns within 0.6
  ok    func ss_100C_1v60: clk insertion 3.457 ns within 3.5
  ok    func ff_n40C_1v95: g_bank[3].u_bank_sram.u_macro read capture margin 0.037 ns (macro clock 1.195, u_drainer.page_word[113]$_DFFE_PP_ clock 1.314, data path 0.256)

The taps reach 1.15 to 1.54 ns, and below the gates the builder made two or three levels. The latest tree before
balancing is the drainer's first clone (481 registers, 3.21 to 3.43 ns). The 42 trees end within 3.14 to 3.46 ns.
Smaller trees and less hold repair leave the stage with 68 fewer cells than attempt 1, clones and 203 read data
delay cells included. ``signoff run signoff/rap.toml --only equiv,structure,crossings`` on this ``4_cts.odb``,
with ``files.odb`` pointed at it and ``files.synth`` at the synthesized netlist of this placement, passed all
three (6, 7 and 8 items), and ``--early`` on it passed lock, placement (taps), constrained, sdc and exceptions.

Figures of the three attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ===================  ===================  ===================
figure                                attempt 1            attempt 2            attempt 3
                                      (``C4_30``)          (``C4_30_a2``)       (``C4_30_a3``)
====================================  ===================  ===================  ===================
skew at ss / tt / ff                  1.357 / 0.730 /      0.650 / 0.405 /      0.314 / 0.237 /
                                      0.474 ns             0.291 ns             0.178 ns
insertion at ss / tt / ff             4.763 / 2.676 /      4.623 / 2.632 /      3.457 / 2.015 /
                                      1.817 ns             1.804 ns             1.389 ns
worst read capture, ss / tt / ff      +0.353 / +0.119 /    +0.319 / +0.124 /    +0.228 / +0.104 /
(present check)                       +0.022 ns            +0.033 ns            +0.037 ns
setup at ss, switch gate enable       -0.115 ns            -0.097 ns            +0.980 ns
setup at ss, drainer gate enable      +1.306 ns            +1.305 ns            +0.605 ns
setup at ss, worst lane gate enable   +0.178 ns (lane 1)   +0.373 ns (lane 1)   +0.124 ns (lane 0)
setup at ss, queue and counter gates  +5.853 ns or more    +5.853 ns or more    +4.215 ns or more
worst setup at ss (TNS)               -0.115 (-0.115) ns   -0.097 (-0.097) ns   +0.124 (0) ns
worst hold after repair, ff / ss      +0.099 / +0.389 ns   +0.069 / +0.389 ns   +0.100 / +0.318 ns
hold buffers                          444                  329                  123
own clock cells                       122                  108                  156 (19 clones)
read data delay cells                 0                    281                  203
builder's buffers and dummy loads     1,789                1,789                1,828
cells and area added by the stage     2,380, 39,480 um2    2,529, 40,709 um2    2,312, 39,467 um2
stage time                            243 s                351 s                327 s
====================================  ===================  ===================  ===================

The placed database holds 42,625 cells and 527,287 um2 of standard cells. Attempts 2 and 3 ran while other jobs
kept the machine's load near 10, so their stage times are high by an unknown amount. The ``reg_clk`` tree is 0.013
ns of skew and 0.801 ns of insertion at ss in all three.

What limits the figures now
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion is 0.043 ns inside its cap at ss, on placement parasitics. The path to the latest registers is the
port and the pin's buffer (0.44 ns), an arm driver (0.38 to 0.57 ns, the far east ones driving 1.3 mm),
the tap (0.27 to 0.36 ns), the gate (0.32 ns) and two or three builder levels of 0.35 to 0.45 ns each. The
tightest enable is lane 0's, from ``ing0_valid`` at +0.124 ns, whose input delay counts from the mean register
arrival.

The size of the parts was chosen by runs, with the balancing of those runs, before its last changes. Parts of
800 um gave skew 0.580 ns and insertion 3.817 ns, because lane 2's queue tree stayed whole and four levels deep.
Parts of 400 um and 160 registers made 114 taps, and the loaded arm drivers took the taps to 1.30 to 1.90 ns
(insertion 3.668 ns). Parts of 500 um and 320 registers gave 3.647 ns.

Not run or not checked at 30%
-----------------------------

- Nothing here is routed or extracted. The margin of 0.043 ns on insertion is small against what routed wires can
  change, which was not measured. The trunk's wires are long and on met3 in the estimate.
- Clock-pin slew at tt, which ``signoff``'s clocks check holds to 150 ps, was read on each database but is not part
  of the targets here: 268 pins over in attempt 1 (worst 573 ps), 29 in attempt 2 (321 ps) and 44 in attempt 3
  (285 ps, at the link table's ``clk1``). Eleven of the 44 are SRAM clock pins on leaves of their own, and the rest
  are registers of the lanes' completion queues and the register block.
- The check's data path term was seen to fail twice: on the placed database, which has no tree (11 FAIL lines at
  ss, with the command that ``make clock-check-fail`` now runs), and on attempt 3's database with its 203 read data
  cells taken out, where the four lane SRAMs fail at ff by -0.160 to -0.227 ns.
- ``signoff``'s slack, clocks and electrical checks were not run on these databases, and the 36% placement was not
  run again with the new structure.

Gate enables after global route
-------------------------------

Run ``L5_30`` takes the main build's routability-driven placement (``K5_30``, arrangement A4 at 30%, no unit fences)
through the CTS and GRT stages of this structure. After the tree its setup was +0.069 ns at ss on placement
parasitics, but timed on the global route (``estimate_parasitics -global_routing``, one corner a session) setup
fell to -3.140 ns (TNS -48.82 ns). The ``GATE`` pins of 16 of the 25 gates missed, down to -2.227 ns, and the
``SCE`` pins of the drainer's gates down to -3.140 ns. Every figure here is an estimate, because the SRAMs have a
typical view only.

Cause. ``pre_cts.tcl`` moves each gate to its tap and gives each clone the gate's own enable and test enable nets,
so after the tree one net runs to taps up to a millimetre apart. Nothing after that step repaired those nets, and
their drivers were still the ones that placement had sized for a single gate. Already in the placement estimate the
drivers broke the SDC's 0.75 ns slew limit (41 gate pins over it), and the global route, which takes such nets
around the SRAM obstructions, made them 2.2 to 2.6 times as heavy::

  place18194/X (sky130_fd_sc_hd__buf_2)   fanout 6   0.354 pF  slew 2.680 ns   (4_cts, placement)
  place18194/X (sky130_fd_sc_hd__buf_2)   fanout 6   0.788 pF  slew 5.934 ns   (5_1_grt)
  u_drain_gate.u_cell_clone2/SCE  slew 6.202 ns, library setup time 1.604 ns, slack -3.140 ns

``place18194`` drives the test enable of the drainer's gate, its four clones and the register block's counter gate.
``place13351`` (the drainer's enable, 0.761 pF) and the ``nand4_4`` that drives lane 1's gate and its four clones
(0.351 pF) were alike.
The launching registers are clocked at 3.2 to 3.3 ns like the others. On the drainer's second clone the logic up to
the last driver took 0.55 ns longer at global route, and the last driver and its net 3.65 ns longer, so the loss
lies in the shared nets.

Change. After the SDC is read again in ``post_cts.tcl``, the enable and test enable nets of every gate, with two
levels of logic ahead of them, get ``repair_design`` with 50% slew and capacitance margins. All other nets are held
with ``dont_touch`` meanwhile, so the repair stays on those 109 nets (``repair_nets`` in ``clock_procs.tcl``). In a
trial session on the old database the 12 other slew misses of the placement estimate were still there afterwards.
The switch's enable is different. It met on placement parasitics and missed by 0.712 ns at global route before
the change, and by 0.727 ns in the first run with it, because its path (about 35 cells from lane 3's update stage to
the switch's gate in the east) comes out 0.8 to 0.9 ns slower there, spread over all its stages. The timing repair
after the tree therefore holds every ``GATE`` pin to the period less 0.8 ns by a ``set_max_delay``, which is taken out
again after the repair. The repair started at -0.823 ns on the switch's gate, and the whole setup repair then
removed two buffers, added three and resized six cells. An intermediate run that also limited the enable wires to
300 um (``-max_wire_length``) put five repeaters on the switch's enable and made its last stretch 0.9 ns slower, so
that limit was dropped.

========================================  ====================  ====================
figure                                    before                after
                                          (L5_30 as given)      (this change)
========================================  ====================  ====================
CTS, setup at ss (TNS)                    +0.069 (0) ns         +0.070 (0) ns
CTS, hold at ss / ff                      +0.402 / +0.100 ns    +0.402 / +0.100 ns
CTS, setup at ff                          +4.073 ns             +4.073 ns
CTS, worst gate enable at ss              +0.219 ns             +0.868 ns
CTS, slew misses at ss (on gate pins)     68 (41)               12 (0)
GRT, setup at ss (TNS)                    -3.140 (-48.82) ns    -0.196 (-13.61) ns
GRT, hold at ss / ff                      -0.119 / -0.256 ns    -0.076 / -0.223 ns
GRT, setup at ff                          +3.037 ns             +3.899 ns
GRT, worst ``GATE`` / ``SCE`` at ss       -2.227 / -3.140 ns    +0.108 / +1.524 ns
GRT, ``GATE`` pins missing setup at ss    16 of 25              0 of 25
GRT, slew misses at ss (on gate pins)     736 (46)              704 (0)
GRT overflow                              946                   1,037
cells, cell area                          60,532, 565,414 um2   60,567, 566,075 um2
CTS / GRT stage time                      298 / 437 s           315 / 440 s
========================================  ====================  ====================

The enable repair adds 34 buffers and resizes 42 cells, and the stage ends with 35 cells more. The clock is
untouched, and ``make clock-check``'s script gives the same figures on both ``4_cts.odb`` files, in both modes::

  ok    func ss_100C_1v60: clk skew 0.579 ns within 0.6
  ok    func ss_100C_1v60: clk insertion 3.331 ns within 3.5
  ok    func ff_n40C_1v95: g_bank[0].u_bank_sram.u_macro read capture margin 0.030 ns (macro clock 1.160, u_drainer.page_word[1]$_DFFE_PP_ clock 1.272, data path 0.242)

Skew is 0.579 / 0.364 / 0.258 ns and insertion 3.331 / 1.921 / 1.323 ns at ss / tt / ff, and ``reg_clk`` 0.014 ns
and 0.818 ns at ss. Read capture holds at every corner, 0.030 ns at ff being the least. Run 2 ran at
``FLOW_THREADS`` = 3 with the machine's load at 10 to 13, so its stage times are high by an unknown amount.

Still missing at global route, and not from the gates:

- Reset recovery under the ``set_max_delay`` bound at ss, -0.20 ns (was -0.24 ns), at ``u_regs``, lane 1's well
  pipe and the drainer.
- Four data endpoints at ss, ``g_lane[1].u_well_pipe.open_pages[9]`` worst at -0.18 ns (the same before) and
  ``u_regs.lane_events[28]`` at -0.06 ns.
- Hold at ff on ``g_lane[1].u_well_pipe.read_word[28]``'s scan input, -0.223 ns (-0.256 ns before). In both runs
  the capture clock comes late because the leaf net of lane 1's third clone that reaches the register grew from
  0.191 pF on placement parasitics to 0.375 pF at global route (0.367 pF after the change), and the net from its
  tap from 0.081 to 0.297 pF (0.301 pF). Why these clock nets grew
  was not examined (they are held to met3 and met4, which the SRAMs obstruct). The clock check above reads placement
  parasitics, so its skew and insertion do not include that growth.

Not run or not checked:

- The tt corner was timed only by the clock check. The flow's figures are ss and ff.
- Nothing was detail routed or extracted, so the margins of 50% and 0.8 ns rest on the global route of this one
  placement. ``signoff`` was not run on these databases.
- The overflow rose from 946 to 1,037 (985 in the intermediate run). That route is allowed to end congested and was
  not studied further, so how much of the rise comes from the 35 added cells is not known.
- 704 slew misses remain at global route on other nets, as before. The repair after the tree does not look at them.

Clock-pin slew at the global route
----------------------------------

The global route of ``M4_25`` (A4 at 25%, attempt 3's structure, from the main build) meets the clock targets on
placement parasitics, but on its global-route parasitics 36 register clock pins are over the 150 ps at tt that
``signoff``'s clocks check allows, and 46 over the 130 ps that we aim at. A probe that lists the pins over 150 ps
at tt by their driver (SRAM pins included) gives::

  driver clkbuf_2_1__f_g_lane[1].u_lane_gate.gclk_clone4/X sky130_fd_sc_hd__clkbuf_16 : 7 pins over
  driver clkbuf_2_2__f_g_lane[1].u_lane_gate.gclk_clone4/X sky130_fd_sc_hd__clkbuf_16 : 11 pins over
  driver clkbuf_2_3__f_g_lane[1].u_lane_gate.gclk_clone4/X sky130_fd_sc_hd__clkbuf_16 : 6 pins over
  driver clkbuf_2_0__f_g_lane[1].u_lane_gate.gclk_clone4/X sky130_fd_sc_hd__clkbuf_16 : 5 pins over
  driver clkbuf_2_2__f_clock_free_link_6_net/X sky130_fd_sc_hd__clkbuf_16 : 8 pins over

Cause. Lane 1's fourth gate clone clocks 29 registers. 28 of them lie within 200 x 55 um, and one
(``read_word[28]``) stands beside the lane SRAM, 309 um away across an empty band. The part therefore spans
505 x 473 um, inside the 600 um of the cluster rule, and the builder laid its grid over that whole box::

  [INFO CTS-0023]  Original sink region: [(571130, 107380), (1075750, 580660)].

The clone's first buffer and its four leaf buffers ended in the band, 300 to 500 um from the registers, so a leaf
of 7 registers within 71 x 52 um gave 241 ps at tt with its buffer 394 um away. The free-running branches
``clock_free_link_6``, ``clock_free_regs`` and ``clock_free_regs_2`` are spread the same way (598 x 158 um with a
167 um gap, 189 x 340 um with 272, and 520 x 468 um with 335).

Fix on the routed database. ``route_eco.tcl`` now runs ``clock_leaves.tcl`` ahead of its hold cells. It takes
every leaf with a register clock pin over 180 ps at ss (130 ps at tt, derived in the flow notes), splits off the
registers that stand more than 150 um from the leaf's buffer, and gives each group of them a ``clkbuf`` of its
own, driven from the net that feeds the leaf's buffer (``split_leaves`` in ``clock_procs.tcl``). We tried it on a
copy of ``M4_25``'s ``5_1_grt.odb`` with a driver that runs the step, legalizes only the new cells, routes
globally again and times the result with global-route parasitics. The step found 46 pins on 7 leaves and added 8
buffers (four ``clkbuf_16`` for 3 to 14 registers, four ``clkbuf_2`` for 1 or 2), and 19 nets were routed again.
Skew and insertion come from ``make clock-check``'s script in functional mode, one corner a session, on placement
parasitics as the Makefile runs it and on a SPEF of the global route. Slack is read one corner a session on the
global route.

============================================  ======================  ======================
figure (``M4_25``, global route)              before                  after
============================================  ======================  ======================
register clock pins over 150 / 130 ps at tt   36 / 46                 0 / 0
worst register clock pin slew at tt           0.241 ns                0.120 ns
SRAM clock pins over 150 ps at tt             14 (worst 0.838 ns)     13 (worst 0.838 ns)
skew at ss / tt / ff, placement parasitics    0.282 / 0.195 /         0.379 / 0.232 /
                                              0.136 ns                0.150 ns
insertion at ss / tt / ff, placement          3.374 / 1.963 /         3.471 / 2.000 /
                                              1.353 ns                1.366 ns
skew at ss / tt / ff, global route            0.742 / 0.483 /         unchanged
                                              0.385 ns
insertion at ss / tt / ff, global route       3.719 / 2.173 /         unchanged
                                              1.548 ns
registers alone at ss, global route           2.977 to 3.331 ns       2.977 to 3.396 ns
worst read capture at ff, global route        +0.004 ns               +0.004 ns
worst setup at ss / hold at ff                +0.379 / +0.058 ns      +0.379 / +0.056 ns
============================================  ======================  ======================

The moved registers' clocks changed by -0.129 to +0.150 ns at ss. The latest registers afterwards are three of
``u_regs``, which were not moved. Their leaf hangs on ``clknet_0_clock_free_regs_2_net``, which now also carries
the wires to two new buffers (0.068 pF before, 0.151 pF after), and that made them 0.150 ns later. Hanging the
new buffers from the leaf itself, one stage further down, was worse: 3.652 ns of insertion at ss on placement
parasitics, and 7 pins still over.

On the global route the skew and insertion at ss already miss before the step, 0.742 and 3.719 ns, and the step
does not change them. Both come from the SRAM clock pins that have a ``clkbuf_16`` of their own: the latest pin is
``g_bank[3]``'s ``clk1``, whose wire gives 0.838 ns of slew at tt. The registers alone stay within 0.418 ns and
3.396 ns at ss.

Fix in the tree stage. Two changes were tried on a copy of ``M4_25``'s ``3_place.odb`` through the CTS and GRT
stages, with two threads. These runs were made from this checkout, whose global route stage does not repair
timing again, so only their clock figures compare with ``M4_25``.

- ``T4_25b``: ``pre_cts.tcl`` also cuts a cluster at any gap over 150 um along its longer side, and keeps the
  largest part on the gate. This made 28 taps, with single-register clones of the switch's gate and of lane 1's
  gate. A gap only along the longer side missed the register block's branch, where 11 registers lie within 46 x
  68 um and a twelfth some 300 um off to the side, and all 12 were over 150 ps at tt on the global route. This
  change was dropped.
- ``T4_25c``: ``post_cts.tcl`` runs ``split_leaves`` on every leaf right after the builder, with no slew
  threshold, before the trees are mapped and balanced. The cluster rule is unchanged. It added 19 buffers.

============================================  ======================  ======================
figure                                        ``M4_25``               ``T4_25c``
============================================  ======================  ======================
pins over 150 / 130 ps at tt, global route    36 / 46 (0.241 ns)      0 / 0 (0.122 ns)
skew at ss / tt / ff, placement parasitics    0.282 / 0.195 /         0.362 / 0.265 /
                                              0.136 ns                0.203 ns
insertion at ss / tt / ff, placement          3.374 / 1.963 /         3.376 / 1.974 /
                                              1.353 ns                1.367 ns
registers alone at ss, global route           2.977 to 3.331 ns       2.979 to 3.314 ns
skew and insertion at ss, global route        0.742 / 3.719 ns        0.756 / 3.735 ns
worst read capture at ff, global route        +0.004 ns               +0.022 ns
cells after the tree, taps aside              45,446                  45,466
global route overflow                         89                      99
============================================  ======================  ======================

On ``T4_25c``'s global route the routed-database step still finds 5 register pins over 180 ps at ss, all on one
compact leaf of lane 3 (122 ps at tt), and leaves them alone, since none stands more than 150 um from its buffer.

Not run or not checked:

- ``M4_25``'s detailed route was still running, so ``route_eco.tcl`` was not run on it, and nothing here is
  extracted. The whole script ran on a copy of ``K7_30``'s routed database (A4 at 30% with attempt 1's read
  leaves) with ``detailed_route`` and ``check_antennas`` stubbed, in 87 s. With extracted parasitics it found 263
  register pins over 180 ps at ss on 16 leaves and added 14 clock buffers and 107 hold cells, with 122 nets to
  route again. Its figures after that mean nothing without the route. Even so, 103 pins stayed over 150 ps at
  tt on five read leaves of that older structure. Their registers lie close to the leaf's buffer, and the slew
  comes from a 700 um wire to the delay chain of an SRAM clock on the same leaf, which the step leaves in place.
- The tt figures come from sessions with the tt Liberty alone. ``signoff`` was not run on any of these databases,
  and shift mode was not checked.
- The factor of 1.4 between ss and tt rests on the kit's clock buffer tables and on one global route. On
  ``T4_25c`` it flagged pins at 122 ps at tt.
- A leaf whose registers lie close to its buffer gets nothing from the step, whatever else breaks the bound:
  its own load, or a far load that is not a register.
- The SRAM clock pins on leaves of their own are up to 0.838 ns at tt on the global route and set skew and
  insertion there. ``signoff``'s slew check leaves macro pins out, but the targets count them.

Idle power on the 25% route
---------------------------

``make idle-power`` gives 14.93% on ``M4_25``'s final database with its extracted SPEF (idle cells 11.663 mW
against 78.143 mW sustained, at tt), 0.07 points under the specification's limit. The check now also splits each
window's standard-cell power by class of instance (``power/power_classes.tcl``, in the same OpenSTA session and on
the same annotation as the ratio). The clock network is found by walking down from the ``clk`` and ``reg_clk`` nets
to the register clock pins and the SRAMs, and each cell on it is labelled with the root gate or free-running
branch above it. Cells hanging directly on the trunk's nets (delay cells, dummy loads and SRAM leaves) count with
their own class in the first table and with the trunk in the second. The run reused the workload simulation of the
main build, whose model key (``7cede315f741fa33``) is the one that this checkout and ``M4_25``'s netlist give, so
only the two windows' power was taken again (about 3 minutes). Every pin of both windows is annotated. The SRAMs
have a typical view only, so the figures are estimates.

=============================  =======  ==============  ==============  =============
class                          cells    sustained (mW)  idle (mW)       share of idle
=============================  =======  ==============  ==============  =============
clk trunk and taps             39       1.373           1.373           11.8%
root gates and clones          24       0.191           0.053           0.5%
trees below the gates          849      16.612          0.000           0.0%
free-running branches          154      4.071           4.071           34.9%
delay cells in the trees       70       0.343           0.233           2.0%
CTS dummy loads                775      2.359           0.361           3.1%
SRAM clock leaves              13       0.726           0.077           0.7%
``reg_clk`` tree               16       0.063           0.063           0.5%
registers on gated trees       7,728    23.435          0.026           0.2%
registers, free-running        955      4.433           4.094           35.1%
registers on ``reg_clk``       65       0.063           0.062           0.5%
read capture delay cells       222      0.299           0.000           0.0%
hold buffers                   117      0.054           0.019           0.2%
other logic                    34,642   24.124          1.233           10.6%
standard cells                          78.143          11.663          100%
=============================  =======  ==============  ==============  =============

Leakage is 0.195 uW of the idle figure at tt (0.107 uW of it in the logic), so it does not matter here. By clock
group, in idle:

============================================================  =========  =========  ==============
group                                                         registers  tree (mW)  registers (mW)
============================================================  =========  =========  ==============
link port and allocator (``clock_free_link``, 9 parts)        639        2.870      2.474
lanes' ingest (``clock_free_lane0`` to ``clock_free_lane3``)  292        1.328      1.530
register block (``clock_free_regs``, 3 parts)                 24         0.321      0.090
``reg_clk``                                                   65         0.063      0.062
trunk, with the cells on its nets                             0          1.597      0
the eleven gates with their clones                            7,728      0.053      0.026
============================================================  =========  =========  ==============

What dominates is the free-running part of ``clk``. Its branches and the 955 registers on them take 8.165 mW, 70% of
the idle figure, and the link port and allocator alone 5.344 mW. The trunk runs as long as any branch does and adds
1.373 mW. Every gate is shut through the idle window, so the gated trees, their registers and the read capture cells
cost nothing, the SRAM clock leaves take 0.077 mW, and the gates and their clones draw only what their own clock pins
take (0.053 mW for all 24). Whether the 1.38 points over ``K7_30`` come from the parts and split leaves of the
free-running branches cannot be said, since ``K7_30`` was not broken down.

A gate on the link port and allocator's branch, shut while the lanes are empty and no segment is being freed, would
remove up to 5.3 mW and bring the ratio to about 8.1% if the sustained figure stayed as it is. Moving the lanes'
ingest registers behind the lane gates would remove up to 2.9 mW (11.3%). Both change the RTL and the clock plan and
need the same review as the plan. The SRAM clock leaves offer nothing in idle.

Not checked or weak:

- Register clock pins are not split from the rest of the registers' power. OpenSTA gives no power by pin, a
  ``set_power_activity`` of 0 on the register clock pins left the registers' power unchanged, and
  ``set_case_analysis 0`` on them crashed OpenROAD (signal 11 in ``Power::findActivity``). In idle the free-running
  registers' outputs barely move (0.113 mW switching), so nearly all of their 4.094 mW is clock-pin internal power.
- The 1.233 mW of other logic in idle (0.864 mW of it switching) was not broken down further.
- The idle window is 2.5 us, about 200 ``clk`` cycles.
- The classes of the SRAM leaves, dummy loads, delay, read capture and hold cells rest on the names that the flow
  gives them. The check fails when a class is empty, but a renamed cell would only move to another class.
- The workload simulation was not run again for this record.
