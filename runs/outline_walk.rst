Outline walk-down
=================

Release 1.2 closed at 25% (2,803.24 x 1,400.80 um, 3,926,779 um2). No smaller outline had run with the fixes that
closed it (review R42), so A4 was run again at smaller dies with the present flow: the constant registers out of the
RTL (R44), buffers beside the SRAM inputs and the late slew pass of the route repairs (R47), and the wider clock and
hold margins (R46). Each outline is given as a die area (``DIE_UM2``), and every run used four threads up to the global
route. The runs also give the cells by class that review R43 asks for.

Runs
----

``A4`` is the flow of commit ``fa30eaf`` (release 1.2's, with the old netlist) built again on this machine at 25%, to
global route in the main checkout and on to GDS in a checkout of that commit, with eight threads for the route.
``T1`` is ``A4``'s placement taken through the tree and global route with the SRAM input buffers. ``K0`` kept the
timing-driven placer's repair virtual (its ``-keep_resize_below_overflow`` at 0). ``W30``, ``W28`` and ``W27`` are the
walk-down, on the netlist of commit ``05d9fde`` (35,642 cells, 376,634 um2), from commit ``e37e15d`` and, for the
tree stage of ``W27`` and later stages, ``6ddbad0``.

=====  ==============  ===========================  =======================  ==========  ==========  ==========
run    die (um2)       die (um)                     stage reached            WNS (ns)    hold (ns)   overflow
=====  ==============  ===========================  =======================  ==========  ==========  ==========
A4     3,926,779       2,803.24 x 1,400.80 (25%)    GDS                      +0.224      +0.018      0
K0     3,926,779       same                         placement, stopped       -           -           -
T1     3,926,779       same                         global route             +0.080      +0.089      0
W30    3,640,000       2,703.42 x 1,346.40 (30%)    global route             -0.239      -0.034      1,275
W28    3,720,000       2,729.64 x 1,362.72 (28%)    global route             -0.923      +0.074      363
W27    3,780,000       2,751.72 x 1,373.60 (27%)    global route             -0.027      -0.165      153
=====  ==============  ===========================  =======================  ==========  ==========  ==========

Slack is the stage's own figure at ss after the stage's repairs, hold the stage's at ff, from placement parasitics up
to the tree and from the global route's estimate after it (``summary.txt`` of each run). The utilization in brackets
is the starting utilization of the walk-down's netlist.

K0 was stopped after 16 minutes in the placer's first timing point, which had taken seconds in ``A4`` with the repair
kept; the virtual repair is too slow to use here.

Cells by class
--------------

``scripts/cell_classes.tcl`` on each stage's database (um2). "Inputs" are the SRAM input buffers.

===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
class        A4 place     A4 tree      A4 grt       T1 grt       W27 place    W27 tree     W27 grt      W30 grt
===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
synthesized  384,185      384,185      384,185      384,185      376,634      376,634      376,634      376,634
scan         52,269       52,269       52,106       -            51,061       51,061       50,911       50,780
sizing       20,624       21,184       24,970       -            17,379       17,852       21,849       20,224
taps         24,163       24,163       24,163       24,163       21,523       21,523       21,523       19,296
tree         0            34,303       34,303       -            0            32,285       32,285       31,416
hold         0            751          961          -            0            861          1,429        1,874
inputs       0            0            0            3,093        0            3,040        3,040        2,958
diodes       0            0            8,396        6,903        0            0            6,066        5,363
ports        2,556        2,561        2,459        -            2,636        2,636        2,554        2,606
repair       54,156       54,774       62,968       -            51,556       52,025       63,092       62,929
other        4,084        5,345        5,418        -            4,023        5,888        5,932        5,653
total        542,037      579,535      599,928      594,732      524,812      563,806      585,315      579,734
===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

T1's total is the stage report's cell area, and its diodes come from the diode count times the cell's area. Of A4's
8,075 repair buffers at placement, 7,136 (44,505 um2) are the timing-driven placer's, from its first timing point at
an overflow of 0.63, and 937 (9,612 um2) the resize step's long-wire repeaters. Of the placer's, 2,263 drive one load,
2,172 five to sixteen and 732 more, and 1,762 are driven by another of them. The tree's 763 dummy loads take 7,854 um2.

The walk-down's netlist saves 7,551 um2 against release 1.2's, and the smaller outline saves taps and tree. Repair at
placement falls from 54,156 um2 at 25% to 51,556 at 27% and 49,832 at 30%, but the global route's repair brings each
run back to about 63,000 um2. At the global route the cells stand at 585,315 um2 at 27%, against 599,928 for A4 at
25%, still about 85,000 um2 over the budget near 500,000 um2 of review R26.

SRAM input buffers
------------------

``T1`` repeats ``A4`` from its placement with the buffers of ``flow/sram_inputs.tcl``. There were 412 inputs whose
drivers stood over 150 um away, of 505, and the farthest 1,256 um (bank 0's ``addr1[4]``). 376 of the buffers stand
within 30 um of their pins after legalization and the rest within 210 um, where the pin faces a narrow channel or an
edge flush with the core's.

==================================  =========  =========
at the global route                 A4         T1
==================================  =========  =========
antenna nets before the repair      574        648
diodes                              3,355      2,761
diodes on nets into SRAM inputs     1,114      207
nets with ten diodes or more        94         80
most diodes on one net              55         32
antenna nets after the repair       2          0
setup after the tree (ns)           +0.588     +0.588
cell area at the global route       595,874    594,732
==================================  =========  =========

A stubbed run of the route repairs on ``T1``'s global route, with the routers left out and a slew target of 0.45 ns so
that the late pass had work, stopped with ODB-0370 where a repeater moved the load of an SRAM input buffer, which is
dont_touch. The repeater now frees such a load for its move, and the stubbed run then ended, with both late passes.

Overflow
--------

The overflow of the walk-down stands where the east band between the bank rows meets the hub, at the link table's
south-west corner and bank 2's north-west corner, and at the top of the 20 um gap between the upright banks 2 and 3.
Both grow as the outline shrinks, since the band loses height (about 230 um at 25%, 204 at 27% and 178 at 30%) while
the bank pins on both its edges stay.

.. code-block:: text

   W27  met1 39   met2 44   met3 51   met4 19    total 153
   W28  met1 110  met2 62   met3 130  met4 61    total 363
   W30  met1 540  met2 206  met3 462  met4 67    total 1,275

.. image:: img/outline_walk_w27_overflow.png
   :width: 100%

Route of W27
------------

W27's overflow of 153 was small enough to try the detailed route (eight threads, commit ``6ddbad0``). The route
ended clean after ten rounds, from 39,864 violations in the first (39,312 on release 1.2), and the antenna rounds took
80 nets to 0 in four. The repairs then read setup at -0.091 ns and 118 pins over the slew limit at ss on the
extracted route. Sizing brought the functional setup from +0.039 to +0.255 ns and left 38 pins over 0.75 ns, 14
repeaters went on 17 long nets and 17 delay cells before hold endpoints, and the in-place route of their 279 nets
ended with no violation after 29 rounds. The first antenna round after that stopped the stage:

.. code-block:: text

   route_eco: the in-place route of 279 nets (210 unrouted) ended with 0 violations
   antenna: repairs round 1, check_antennas returned 2
   [ERROR DRT-0352] Input route guides are congested.

The antenna repair routes its diodes' nets with its own incremental global route, which flags its guides as
congested where the global route overflowed, and the detailed router refuses flagged guides. The first antenna rounds
had passed because their diodes stood elsewhere. The repair now runs with ``-allow_congestion``, as the global
route's does (commit ``c744e51``), and W27's route stage was started again with twelve threads, after 1 h 46 min
lost. Its first rounds repeated the first route's counts (39,864, 20,444, 19,698, ...), and it ended clean again, but
the stage had not ended when the session stopped, which ended it.

Route of W27 to GDS (run ``rc``)
--------------------------------

``make signoff`` ran in a fresh checkout of the candidate commit ``2166650``, which makes W27's die the default
(``DIE_UM2`` = 3780000), with ``build/`` a link to an empty folder, four threads up to the global route and twelve
for the route. Two later commits landed in its checkout before the stages that read them ran: the notch fill
(``9ef2974``) while it placed, and the ECO sizing by slack (``aaf4933``) while it routed; no stage before them reads
their files. Its stages up to the tree equal W27's placement (the same instances, masters and places at
``3_place``), but the tree placed some cells elsewhere, and the route differed from its first round (39,950
violations against W27's 39,864).

.. code-block:: text

   synth 81 s, floorplan 52 s, place 1210 s, cts 304 s, grt 621 s, route 5011 s, route-eco 64 s, final 233 s
   stage 5_1_grt    setup WNS  -0.027 ns (slow), hold -0.165 ns (fast), cell area 581330 um2, overflow 153
   stage 6_final    setup WNS  -0.060 ns (slow, test inputs free), hold 0.071 ns (fast), cell area 582932 um2

The route ended clean after twelve rounds, the antenna rounds took 74 nets to 0 in four, and the repairs read
setup at -0.088 ns and 100 pins over the slew limit at ss before them. Sizing brought the functional setup to
+0.260 ns, 14 repeaters went on 17 long nets and 16 delay cells before hold endpoints; the two late passes resized
7 cells and left 2 pins over 0.75 ns in the stage's own extraction. The notch fill found no notch, and 1,648 met3
islands got their patches.

``signoff`` (run ``rc/rap``): SIGNOFF FAIL, 26 checks passed, among them DRC, LVS, routing, antenna, IR, rtl,
equiv, gatesim and the bench; setup +0.042 ns at ss.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst wire19841/A 1.209 ns (at most 0.75), clock_tap_drain_2/A 0.8219 ns
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_lane[3].u_lane_sram.u_macro/dout1[19] 28.97 fF (at most 27.56)
           fail slew/func/tt_025C_1v80: 1 pins over; worst wire19841/A 0.8493 ns (at most 0.75)
   FAIL  slack        47 of 48 items passed
           fail removal/shift/ff_n40C_1v95: -0.001212 ns (at least 0), reg_rst_n to u_regs.reg_rdata[29]$_DFFE_PN0P_/RESET_B
   FAIL  record       19 of 23 items passed   (release 1.2's records: cell, core and die area)
   OPEN  goals        die area

The own checks: ``scan-sim`` passed (8,564 flops in 8 chains), ``four-state`` passed, ``idle-power`` read 13.92%
(limit 15%), and ``clock-check`` failed at ss on skew (0.789 ns) and insertion (3.628 ns, bank 2's read clock), and
at every corner found no read register behind the link table (review R61, R62).

* ``clock_tap_drain_2/A``: one driver of the trunk's east arm carried the taps at 517, 924 and 1,241 um from the
  channel on 1,806 um of route (0.42 pF); its own output read 0.632 ns and the far tap 0.764 ns in the flow.
* ``wire19841/A``: ``net15376`` runs 490 um down the 20.7 um gap between the upright banks 2 and 3 to a ``buf_16``
  at the core's bottom, and the repeater found no place 10 um clear of both banks.
* ``dout1[19]``: 128 um to its read-capture delay cell, with one diode; 26.14 fF in the flow's extraction.
* The removal check from ``reg_rst_n`` runs through the test-mode reset bypass, which the functional SDC leaves
  untimed for hold, so no hold repair saw it; it stood at +0.025 ns on release 1.2.
* Bank 2's read clock carried a ``clkbuf_2`` that the route repairs added for read capture, timed on the
  extraction before the in-place route; the final extraction read it 0.3 ns later than planned.

Both revisions, made from this database with the present scripts:

* ECO 1 stopped in ``make signoff`` in its close-term search: lane 2 of this netlist forms the eight-page term as
  the A inputs of an ``a41oi_1``, which no gate's output carries. With the search extended to a group of a gate's
  inputs, ECO 1 made again from the same database in another checkout (run ``rc_eco1``) routed clean in one held
  pass, sized lane 1's new gate to an ``a31o_4`` by slack, and gave SIGNOFF FAIL with 27 checks passed, DRC, LVS,
  routing, frozen and equivalence among them: setup at ss -0.309 ns from lane 1's ``s3_bypass_older`` through the
  new gate to the switch's cloned clock gate, where the ECO's own timing had read +0.014 ns (review R63), besides
  the frozen database's electrical and removal misses.
* ECO 2 (run ``rc/rap_eco2``): 172 cells added, held route clean, SIGNOFF FAIL with 27 checks passed; setup +0.031
  ns at ss; it fails on the frozen database's electrical and removal misses alone.

Cells by class on its final database (``scripts/cell_classes.tcl``, um2; the final database does not separate
sizing from the synthesized cells): synthesized and sized 398,516, scan 50,911, taps 21,523, tree 32,434 (1,762
cells), hold 1,429, SRAM inputs 3,040, diodes 6,544 (2,615 cells), ports 2,554, repair 63,346 (8,277 cells), other
6,620; 586,917 in all, without fill.

Release 1.2's flow on this machine
----------------------------------

The ``A4`` route is the third route of release 1.2's flow, after the two machines before. Its route ended clean after
nine rounds, from 39,120 violations in the first, and its repairs with no router violation, but ``signoff`` on its GDS (run ``base25``) failed its routing check on four met1 spacing
markers on one logic net at (2,668.4, 648.9) um, in the east band:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 563 s
           fail rules/Metal_Spacing/met1: 4 in .../routing/violations.txt: net16741 at 2668.408 648.885 um, ...
   FAIL  drc          3 of 4 items passed, 865 s
           fail rule/m1.2: 2 of 'm1.2 : min. m1 spacing : 0.14um' at (2668.41, 648.98) in rap, (2668.41, 648.99) in rap

The markers lie where two ``nand2_1`` cells abut, and no step of the route stage named either cell or the net. The
route stage's router had ended with no violation after the repairs' in-place route and the antenna rounds. The run
gave SIGNOFF FAIL with 27 checks passed, among them electrical (so the SRAM pin of review R47 met its limit on this
route), slack at every corner (setup +0.069 ns, hold +0.023 ns), LVS, antenna, IR, rtl, equiv, gatesim and the record
check (23 of 23).

The cause is a notch in the net's own met1. The router had stepped a segment of ``net16741`` 10 nm below its track
to reach a ``nand2_1`` input and back, and the step left a gap 20 nm wide and 10 nm deep between that input's L1M1
pad and the on-track segment beside it:

.. code-block:: text

   NEW met2 ( 2665930 653310 ) M1M2_PR ( 2668230 * ) M1M2_PR ( * 648890 ) M1M2_PR ( * 648880 )
        ( 2668495 * ) ( * 648890 ) ( 2668690 * ) ...                  (6_final.def, the met1 part of the path)
   m1.2 edge pair (2668.425,648.95;2668.425,648.96)/(2668.405,649.005;2668.405,648.95)   (signoff's DRC)

The router's checker has no notch rule. Of the 2,136 steps of at most 25 nm between touching segments of one net on
this route, this is the only one beside a pad that leaves a gap under the spacing. The route-eco stage now finds such
notches with KLayout on the database written as DEF and fills each in its net's route (review R59,
``flow/notch_fill.py``). On this route's ``5_route.odb`` it found the one notch and filled it; the finish stage then
ran again on the patched database (run ``NF``), and ``signoff --only routing,drc`` on its GDS passed both (run
``nf_drc``, 917 and 828 s).

W27 with the fixes (run ``W27b``)
---------------------------------

``W27b`` takes ``rc``'s placement (the same keys up to placement) through the tree, global route, route and finish
with the fixes of reviews R60 to R62, in a checkout of the candidate branch with those commits (four threads up to
the global route, twelve for the route).

The tree's trunk now has three east drivers, the last with the tap at 1,241 um alone, and the drain taps came out
at 1.362 to 1.483 ns at the tree stage (1.477 to 1.500 before). The global route overflowed by 154. The route ended
clean from 40,514 violations in its first round, and the antenna rounds took 79 nets to 0 in four.

.. code-block:: text

   route_eco: before setup -0.450 ns (slow), hold 0.062 ns (fast), 0.347 ns (slow)
   route_eco: registers of clk at 3.014 to 3.587 ns at ss, SRAM clock pins kept within 3.087 to 3.400 ns
   route_eco: 8 buffers beside SRAM outputs over 85% of their capacitance limit
   route_eco: reg_rst_n's input buffer input211 from clkdlybuf4s15_1 to clkdlybuf4s25_1
   route_eco: 225 cells added (0 clock buffers, 178 early-leaf and 6 SRAM clock delay cells, 13 repeaters, 0 clock repeaters), 90 resized, 0 removed
   route_eco: second SRAM clock balance, 107 cells added, 0 resized, 0 removed
   route_eco: second SRAM clock balance, setup -0.378 ns (slow), hold -0.004 ns (fast), 0.203 ns (slow)
   route_eco: slew sizing, 2 cells upsized, 8 pins left over 0.615 ns and 2 over 0.750 ns, setup 0.206 ns at ss (functional)

The finish then stopped on PSM-0069: the setup sizing had made ``wire19421`` a ``probec_p_8``, a probe cell whose
supply the grid does not reach, since the route stage's session applies no dont_use list. The repairs now apply the
platform's list (commit ``62e0f67``), and the route stage was started again. Two figures above stand
against the limits whatever that route gives: the latest register already lies at 3.587 ns at ss, over the 3.5 ns
insertion limit (3.443 ns on ``rc``), and the second balance left hold at -0.004 ns at ff with no hold round after
it. On the database that the finish wrote before its report stopped, the latest register is lane 1's
``replay_slot[14]`` at 3.636 ns (3.208 ns on ``rc``). The second balance had found lane 1's read clock 0.025 ns
late and taken its leaf's input from the lane gate's own output, ahead of three cells of its chain, then found it
0.746 ns early and put a ``clkdlybuf4s50_1`` ahead of the leaf, beside the SRAM about 400 um away; the gate then
drove that wire, and its output reads 0.441 ns of slew at ss against 0.109 on ``rc``. Both are open (review R65).

W27 with the dont_use list and the late spare (runs ``W27c``, ``W27d``)
-----------------------------------------------------------------------

``W27c`` ran the route stage again with the repairs' dont_use list (fourteen threads) and was stopped after its first
round, 40,514 violations as in ``W27b``, to take the late spare of review R65 as well. ``W27d`` then ran the route
stage and the finish with both (fourteen threads, 46 minutes for the route stage), from commit ``60ba4c8`` of the
branch ``release-w27b`` (the candidate with this session's flow commits, the same files as ``main``'s ``8aeab8e``
apart from the flow notes and records). The route repeated ``W27b``'s
rounds, and the repairs' first balance read the registers of ``clk`` at 3.014 to 3.587 ns at ss again, before any
SRAM clock change. The second balance left lane 1's read clock as it was (0.040 ns late, within the spare) and
changed nothing else; hold stayed at +0.072 ns at ff. The notch fill found and filled one notch (``net12823``,
met1, 90 x 30 nm). No probe cell remained.

.. code-block:: text

   stage 5_route    setup WNS  -0.112 ns (slow, test inputs free), hold 0.071 ns (fast), cell area 583010 um2, overflow 154
   stage 6_final    setup WNS  -0.370 ns (slow, test inputs free), hold 0.070 ns (fast), cell area 583010 um2

``signoff`` on its GDS (run ``W27d``): SIGNOFF FAIL with 25 checks passed. Slack passed at every corner and mode,
the shift-mode removal among them (setup +0.190 ns at ss, hold +0.044 ns); LVS, antenna, IR, gatesim, rtl and equiv
passed; electrical failed on the trunk alone, routing on two markers and DRC on six:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst clock_tap_drain_2/A 0.9683 ns (at most 0.75), clock_east_2/X 0.873 ns (at most 0.75)
   fail rules/Metal_Spacing/met3: 1 in .../routing/violations.txt: inst:g_bank[2].u_bank_sram.u_macro and net18375 at 2003.775 448.460 um
   fail rules/NS_Metal/met1: 1 in .../routing/violations.txt: net15413 at 834.935 540.125 um
   fail rule/m1.1: 4 of 'm1.1 : min. m1 width : 0.14um' at (1032.94, 896.13) in rap, (1033.04, 896.11) in rap, (834.93, 540.12) in rap and 1 more
   fail rule/m1.2: 2 of 'm1.2 : min. m1 spacing : 0.14um' at (1032.98, 896.10) in rap, (1032.98, 895.97) in rap

``make clock-check``: skew and insertion at ss failed (0.608 and 3.579 ns, ``u_packer.slot_data[211]``), and passed
at tt (0.377 and 2.072 ns) and ff (0.259 and 1.430 ns); every SRAM's read capture passed, the link table's
included. ``make idle-power``: 14.01%.

So the trunk's reach rule did not help: the far tap's driver, ``clock_east_2``, now drives the 1,241 um wire alone,
and its own output reads 0.873 ns at ss in signoff (``clock_east_1``'s read 0.632 ns on ``rc``, with three taps);
the drain_2 tap's registers came 0.19 ns later than on ``rc``, which is the insertion miss. The met3 marker stands in
the gap between banks 2 and 3, where the repeater of ``net15376`` now stands 1 um from bank 2's edge. The met1
width and spacing markers at (1033.0, 896.1) and (834.9, 540.1) were not read further; the notch fill looks for
notches only, not for met1 narrower than its width. The own checks ``scan-sim`` and ``four-state`` and the
revisions were not run on ``W27d``.

What W27d's misses came from
----------------------------

Read on ``W27d``'s databases (no new run):

* **The far tap.** ``clock_east_2_net`` runs 3,167 um in the final DEF for a tap 1,241 um along the spine: from the
  junction down the channel to y 34 um at the core's south edge, east along it to x 2,738 um, north along the east
  edge and back west to the tap. Its extracted wire reads 792 ohm and 0.57 pF at ss. The global route had already
  made that detour (98 guides); its rip-up rounds send the trunk's nets, which may use met3 and met4 alone, round
  the congestion of the lane band. A global route of the same ``4_cts.odb`` with the trunk's six nets alone
  (``set_nets_to_route``) gives 621, 159, 904, 545, 945 and 1,249 um where the full route gives 628, 159, 1,139,
  1,228, 1,987 and 3,298 um, so four of the six arms had detoured (review R67). The placement estimate of the tree
  stage, which times the trunk straight on met3, had put the drain_2 tap's registers among the rest (3.022 to 3.079
  ns). Letting the clock nets use met5 as well was tried on the same database: the east arm still took 1,732 um, and
  the global route's overflow rose from 171 to 5,904, so that was not pursued.
* **The met3 marker.** It is not the repeater's: the met3 rectangle beside bank 2 at (2004.32, 448.46) is a
  min-area patch of ``net18375`` that ``min_area.py`` widened to 0.745 um, 0.35 um from bank 2's obstruction. That
  keeps met3's 0.3 um spacing, but the technology LEF's spacing table asks 0.4 um beside a shape 3 um wide or more,
  which the router's checker in ``signoff``'s routing check applies (review R66).
* **The met1 markers.** Both come from the router's wires as the database holds them, and the route's own check
  passed them. On ``net15413`` at (834.90, 540.09) a horizontal wire ends and a vertical one starts at a point
  without extension, so neither covers the outer corner: the two wires overlap in a 70 x 70 nm square (NS Metal in
  ``signoff``'s routing check, m1.1 in its DRC). On ``net15400`` a run starts at (1032.93, 896.07) without extension
  with a 10 nm step; the DEF reader that writes the GDS joins such a short end segment into the next ("Joining path
  ... because of short-edged begin or end segments" in the merge log) and leaves a 40 x 60 nm pocket against the
  cell's met1 (m1.1 and m1.2). The final database holds 2 such turns and 4 such ends; a KLayout width and notch
  check of met1 to met4 read on the final DEF found the 3 met1 width markers, and none once the route-eco step had
  patched them (review R66).

W27 with the trunk routed first (run ``V1``)
--------------------------------------------

``V1`` ran W27 again from ``W27d``'s tree database (the stages up to the tree were unchanged) with the trunk's
guides from a route of its own (R67), the min-area patch keeping the wide spacing from shapes 3 um wide, the
route-eco step's patches of turns and short ends (R66), and the hold rounds after the second SRAM clock balance
and the rule against rewiring a leaf onto a register net (R65): branch ``val27``, commits ``f26aea8`` to
``14c4e2c`` with the candidate's die, four threads to the global route and fourteen from the route on.

* Global route: overflow 154 as before. The trunk's nets got their own guides: 621, 159, 904, 545, 945 and 1,249
  um, where this run's full route gave 628, 159, 1,070, 1,028, 1,428 and 3,533 um. In the final DEF they run 585,
  143, 870, 497, 929 and 1,423 um (``clock_east_2_net``: 3,167 um on ``W27d``).
* Route: 40,897 violations in the first round and none after ten (``W27d``: 40,514). The repairs' first balance
  read the registers of ``clk`` at 2.787 to 3.335 ns at ss (3.014 to 3.587 on ``W27d``). The second balance added
  6 cells, and the hold round after it one delay cell. The route-eco step patched 9 turns and short ends; min-area
  patched 1,688 met3 islands.

.. code-block:: text

   stage 5_route    setup WNS  -0.024 ns (slow, test inputs free), hold 0.086 ns (fast), cell area 581765 um2, overflow 154
   stage 6_final    setup WNS  -0.248 ns (slow, test inputs free), hold 0.088 ns (fast), cell area 581765 um2

``signoff`` on its GDS (run ``V1``): SIGNOFF FAIL with 27 checks passed. Electrical passed at every corner, and so
did DRC, LVS, antenna, slack (setup +0.172 ns at ss, +2.949 at tt, +4.012 at ff; hold +0.085 ns at ff functional,
+0.044 ns in shift mode), IR, gatesim, rtl and equiv. Routing failed on one marker, the same met3 spacing beside bank
2 at (2003.78, 448.46); record failed on the new die's figures and goals stayed open on the die area. The min-area
patch had kept 0.35 um again: bank 2's obstruction is given as strips 0.14 to 2.5 um wide, narrow one by one, which
the router's checker reads as one wide shape. Macro obstructions now count as wide whatever their strips' width
(commit ``df36083``), and the same patch then stands 0.43 um off.

``make clock-check`` passed at every corner in both modes: skew and insertion 0.547 and 3.407 ns at ss, 0.300 and
1.930 ns at tt, 0.201 and 1.323 ns at ff; the worst read capture margin +0.080 ns (lane 0 at ff).

Release run of W27, first route (run ``rel1``)
-----------------------------------------------

``make signoff`` in a fresh worktree of the release branch at ``0e1627b`` (``main``'s ``c6fe776`` with W27's die as
the default, its power feed points and pending rows), with ``build/`` a link to an empty folder, four threads to the
global route and fourteen for the route (``ROUTE_THREADS=14 SIGNOFF_THREADS=12 ECO_THREADS=6``). The min-area fix of
``V1`` (``df36083``) was taken into the branch (``3718cbe``) while the route ran, before the route-eco stage read it.
Stage times: synth 86 s, floorplan 57, place 1,099, cts 280, grt 731, route 4,388, route-eco 74, final 161. Every
stage up to the global route repeated ``V1``'s figures; the route's first round did not (40,895 violations against
40,897), and it ended clean after 13 rounds.

The repairs' second SRAM clock balance found lane 1's read clock 0.053 ns late, just over the late spare, and fed its
leaf from ``g_lane[1].u_lane_gate.gclk``, ahead of ``clock_read_24`` and two delay cells, then put a
``clkdlybuf4s50_1`` ahead of the leaf for being 0.769 ns early. The rule of R65 had looked for registers on that net
itself, and the gate's output feeds its tree, not registers. The hold round after the balance timed its cells unwired
and found nothing; the extraction after their route read -0.002 ns at ff, and the finish's report 0.000 ns.
``signoff`` then failed hold at ff in both modes (-0.004 ns, ``g_lane[1].u_ingest.out_data[2]`` to
``g_lane[1].u_well_pipe.s1_entry[1]``, 5 endpoints) with every other check it had reached passed, electrical
included; the run was stopped there. Fix (``4a48960``): a leaf is fed from the net ahead of its chain only where that
net feeds the chain alone, and the hold rounds run once more on the final extraction, their cells routed in place.
The release run then went on in the same folder from the route stage, at ``617e449`` (run ``rel2``).

W28 with the present flow (run ``W28e``)
----------------------------------------

W28 (``DIE_UM2`` = 3720000, 2,729.64 x 1,362.72 um) ran again from synthesis with the flow of ``ce02981`` (four
threads) while the release run routed, and was stopped at the start of its route, since the release run needed the
machine. The global route overflowed by 371 (363 with the earlier flow), met1 105, met2 68, met3 143, met4 55, at the
same band mouths. The trunk has ten arm drivers on this outline; their own route gave the far east arm 1,283 um where
the full route gave 102 guides.

.. code-block:: text

   stage 3_place    setup WNS   1.067 ns (slow), hold 0.061 ns (fast), cell area 523756 um2
   stage 4_cts      setup WNS   0.068 ns (slow), hold 0.100 ns (fast), cell area 566568 um2
   stage 5_1_grt    setup WNS  -0.587 ns (slow), hold 0.079 ns (fast), cell area 589905 um2, overflow 371

Release run of W27 (run ``rel2``)
---------------------------------

The same ``make signoff`` went on in the same folder from the route stage, at ``617e449`` (stages up to the global
route up to date, same keys). Stage times: route 3,966 s, route-eco 82, final 178; the whole call took 169 min 48 s,
the revisions and all checks included. The route repeated ``rel1``'s rounds (40,895 violations in the first, none
after 13). The second SRAM clock balance left lane 1's read clock 0.053 ns late ("the net ahead of its chain,
``g_lane[1].u_lane_gate.gclk``, has 1 other loads"), added 5 cells, and hold stayed at +0.086 ns at ff, so the hold
rounds on the final extraction had nothing to do. The route-eco step patched the turns and short ends as on ``V1``.

.. code-block:: text

   stage 5_1_grt    setup WNS  -0.850 ns (slow, test inputs free), hold 0.061 ns (fast), cell area 580387 um2, overflow 154
   stage 6_final    setup WNS  -0.222 ns (slow, test inputs free), hold 0.084 ns (fast), cell area 581703 um2

Within ``make signoff``, ``signoff`` failed only the record check on the frozen design and on ECO 1 (the committed
records were release 1.2's die and netlist), and on ECO 2 electrical and record. The own checks passed on the frozen
design: ``make clock-check`` at every corner and mode (0.556 and 3.401 ns at ss, 0.305 and 1.926 at tt, 0.210 and
1.321 at ff; worst read capture +0.047 ns, bank 0 at ff), ``make scan-sim`` (8,564 flops in 8 chains), ``make
four-state`` and ``make idle-power`` (13.96%). The runs ``rap_record``, ``rap_eco1_record`` and ``rap_eco2_record``
(``signoff run --record`` on the same databases, beside the revisions) wrote ``runs/signoff.csv`` (commit
``9d05ee3``):

.. code-block:: text

   SIGNOFF OPEN rap (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rap_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL rap_eco2 (not signed off): 28 passed; failed: electrical; open: goals; not applicable: rebuilt, levels, faults, record

Setup at ss +0.208, +0.118 and +0.206 ns; hold at ff +0.087, +0.088 and +0.072 ns (functional) and +0.043 ns in
shift mode on all three. ECO 1 added 18 cells and removed one; ECO 2 added 172. The own checks on each revision,
with build folders of their own, passed: ``clock-check`` (ECO 1 0.555 and 3.401 ns at ss, ECO 2 0.552 and 3.397),
``scan-sim``, ``four-state`` and ``idle-power`` (14.00% and 13.95%). ``make views`` built and read back the frozen
design's and ECO 1's views.

ECO 2's electrical miss is R45's again: 31 pins over 0.75 ns at ss, worst 1.17 ns at ``eco2_lane3_carry6_and/D``
and ``eco2_lane3_sum5/A``, on ``g_lane[3].u_well_pipe.read_record[12]``, which the frozen ``_29567_`` drives; the
script had sized it from ``o21ai_0`` to ``o21ai_2`` for its new load 270 um away (the rule took twice the size at
most). The rest are the Q pins of ``s1_entry[23]`` in lanes 0, 2 and 3 and ``replay_slot[35]`` in lane 3 (up to
1.06 ns), which the script left as they were since it never sized registers, and two more ``o21ai_2`` drivers (0.89
and 0.76 ns). The script now sizes a frozen driver beyond 100 um of its farthest new load to the size that reaches
it, registers included (commit ``0289f0d``). ECO 2 has not been made again with it in this record; its row stands in
``signoff/pending``.

ECO 2 was then started again from the same frozen database with that script (``make eco-signoff-rap_eco2``, eight
threads). It sized the far drivers, registers included: for example lane 2's ``s1_entry[23]`` from ``sdfxtp_1`` to
``sdfxtp_4`` for a new load 274 um away. The legalizer placed 14 of these registers again, among them leaves of the
frozen clock tree, and the held route was left with one violation after each of ten passes, the release halo
widening each time. The run was stopped there without a verdict.

ECO 2 with buffers beside far frozen drivers
--------------------------------------------

A frozen driver now keeps its size and place (commit ``7ce98c2``). A combinational gate of the smallest size goes to
the next size in place, which keeps its width. The new loads beyond a frozen driver's reach go to a new buffer placed
at the driver, sized to reach the farthest of them (``buf_4`` at least), and the legalizer puts the buffer beside it.
ECO 2 made again on ``rel2``'s frozen database with six threads (run ``rel2_eco2b``) logged:

.. code-block:: text

   eco: g_lane\[2\].u_well_pipe.s1_entry\[23\]$_DFF_P_ (sdfxtp_1) hands its 3 new loads beyond 100 um, the farthest 274 um away, to a buf_4 beside it
   eco: _29567_ (o21ai_1) hands its 1 new loads beyond 100 um, the farthest 270 um away, to a buf_4 beside it
   eco: 20 frozen drivers of the new cells' inputs sized up in place, 15 given a buffer for their far new loads
   eco: 187 cells added, 0 cells removed, 187 nets added, 367 nets to route

Its held route needed ten of its twelve passes (257, 199, 198, 170, 115, 50, 10, 5, 2 and 0 violations) and two
antenna passes. ``signoff`` then met every electrical limit at every corner (worst slew 0.605 ns at ss, lane 0's
``addr0[5]``, a frozen pin) and failed only on the pending row ``rap_eco2:electrical``, under which nothing failed
any more. Setup at ss read +0.201 ns and hold at ff +0.086 ns. The row was removed (``58e5689``).

Release run from a clean checkout (run ``rel3``)
------------------------------------------------

``make signoff ROUTE_THREADS=14 SIGNOFF_THREADS=12 ECO_THREADS=6`` ran in a clean checkout of ``7ce98c2`` with
``build/`` a link to an empty folder, from 10:37 to 13:59. Stage times: synth 71 s, floorplan 39, place 1,178, cts
253, grt 927, route 3,814, route-eco 53, final 134. The global route overflowed by 154, as on ``rel2``. The detailed
route's first round had 40,932 violations (``rel2``: 40,895) and none after 14 rounds, and the in-place routes of the
repairs ended clean.

.. code-block:: text

   stage 5_1_grt    setup WNS  -0.850 ns (slow, test inputs free), hold 0.061 ns (fast), cell area 580387 um2, overflow 154
   stage 6_final    setup WNS  -0.258 ns (slow, test inputs free), hold 0.086 ns (fast), cell area 581665 um2

``signoff`` passed the record check on all three designs against ``rel2``'s figures, so this route repeats release
1.3's within the check's 2%. The frozen design and ECO 1 gave SIGNOFF OPEN on the die-area goal alone, and ECO 2 the
same FAIL on the stale pending row as ``rel2_eco2b``. ECO 1 added 18 cells and removed one, and its held route was
clean after four passes (2, 1, 1, 0, the last with the nets beside the one marker left released). ECO 2 made the same 15 buffers and 20 sizes as on ``rel2``, and its held route was clean
after five passes (311, 99, 7, 1, 0). The record runs at ``58e5689`` on the same databases wrote
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN rap (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rap_eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN rap_eco2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

=================================  ================  ================  ================
figure                             ``rap``           ``rap_eco1``      ``rap_eco2``
=================================  ================  ================  ================
setup at ss / tt / ff (ns)         +0.203 / +2.889   +0.161 / +2.889   +0.205 / +2.889
                                   / +3.968          / +3.968          / +3.967
hold at ff, functional / shift     +0.087 / +0.044   +0.086 / +0.044   +0.082 / +0.044
worst slew at ss (ns)              0.612             0.611             0.612
clk skew / insertion at ss (ns)    0.548 / 3.399     0.547 / 3.398     0.549 / 3.402
worst read capture (ns, ff)        +0.088            +0.088            +0.088
idle power                         13.97%            14.01%            13.96%
cells placed (um2)                 560,142           560,401           561,849
=================================  ================  ================  ================

The own checks (``make clock-check``, ``scan-sim``, ``four-state`` and ``idle-power``) passed on all three, on each
revision with build folders of its own. The worst read capture margin is the check's own figure, +0.088 ns for bank
0 at ff, against +0.047 ns on ``rel2``: bank 0's read clock arrives 1.134 ns at ff here and 1.085 ns there, since the
repairs' SRAM clock balance found it 0.007 ns early on this route and put a ``clkbuf_1`` ahead of its leaf. Two margins stay thin on both routes: the clock insertion at ss (3.40 of
3.5 ns) and hold in shift mode at ff (+0.044 ns). ECO 2's held route needed ten of its twelve passes on ``rel2``'s
route and five on this one, so its convergence still depends on the base route. No run on another machine was made
for this release (review R47).

W28: where the overflow stood
-----------------------------

Read on ``W28e``'s global route and on ``rel3``'s (no new run). The congestion report's markers, split by the
capacity of their gcells (capacity 0 is a macro's edge):

=====================================  ===========  ===========
overflow in the report                 ``rel3``     ``W28e``
=====================================  ===========  ===========
total (markers)                        111 (102)    307 (288)
on real capacity                       54           137
band above the upright banks' gap      1            104
(x 1,880 to 1,990, y 380 to 720)
band's west mouth                      42           33
(x 1,290 to 1,600, y 400 to 700)
=====================================  ===========  ===========

.. figure:: img/outline_walk_w28_overflow.png

   Overflow markers of ``W28e``'s global route (``flow/images.tcl``)

So W28's extra overflow stands in one column of the band, above the 20.7 um gap between banks 2 and 3. On A4 that
gap holds bank 2's write address and controls on one face and bank 3's read address on the other, and the column
above it holds their SRAM input buffers, the drainer's read registers and the packer's slot registers, which gather
at the four banks' centroid. The band there is 192 um tall on W28 against 203 um on W27.

W28 with bank 2 mirrored (run ``W28m``)
---------------------------------------

Arrangement A8 is A4 with bank 2 mirrored (``MX`` for ``R180``): its write address and controls face the hub,
where the switch stands, its write data and mask move 272 um west along its top edge, and its read address moves
to the gap, near the drainer. The cut table at W28 (``make floorplan cut-table``, units fenced) takes the band's
column over banks 0 and 2 from 494 to 451 nets and the gap's mouth from 16 pins to 12; every cut stays under 60% of
its tracks on both. The plan's review (design review R68, R69) set the gate for the detailed route. ``W28m`` ran at
four threads from commit ``06a7ad5``, on the same netlist as ``W28e``.

.. code-block:: text

   stage 3_place    setup WNS   1.719 ns TNS      0.00 ns (slow), hold   0.073 ns (fast), cell area 518840 um2
   stage 4_cts      setup WNS   0.090 ns TNS      0.00 ns (slow), hold   0.100 ns (fast), cell area 558152 um2

=====================================  ===========  ===========  ===========
global route                           ``W28e``     ``W28m``     ``W28m``,
                                                                 every SRAM
                                                                 input buffered
=====================================  ===========  ===========  ===========
overflow (met1 / met2 / met3 / met4)   371 (105 /   272 (22 /    200 (30 /
                                       68 / 143 /   54 / 150 /   46 / 63 /
                                       55)          46)          61)
report, on real capacity               137          50           40
band above the gap                     104          6            11
band's west mouth                      33           8            4
setup repair at the stage              -0.587 ns    met          met
hold repair at the stage               +0.079 ns    stopped      stopped
=====================================  ===========  ===========  ===========

.. figure:: img/outline_walk_w28m_overflow.png

   Overflow markers of ``W28m``'s global route with every SRAM input buffered, drawn over its tree database

The column above the gap cleared, and the west mouth did not fill as the review feared. The stage then stopped in
its hold repair both times, on bank 2's read address: 57 endpoints over, worst -0.677 ns at
``g_bank[2].u_bank_sram.u_macro/addr1[8]``, and OpenROAD's ``repair_timing`` failed inserting a hold buffer on the
driver, ``u_drainer.bank_read_addr[5]`` (RSZ-3009, "insertBufferBeforeLoads: no loads specified"). With a buffer
beside every SRAM input (``RAP_SRAM_INPUT_REACH`` = 0 for A8) the same failure came at -0.827 ns on
``bank_read_addr[8]``, since the buffers are held from the timing repair and the repair then has no load to put its
buffer before.

The cause is bank 2's read clock, which A8 moves to its south-east corner (1,955, 47 um), at the foot of the gap.
A timing query of our own on ``W28m``'s tree database at ff, before and after a global route of it:

.. code-block:: text

   placement estimate   clock_read_16/X 0.089 pF, slew 0.120 ns   clk1 at 1.203 ns   addr1[8] hold +0.329 ns
   global route         clock_read_16/X 0.413 pF, slew 1.012 ns   clk1 at 2.054 ns   addr1[8] hold -0.373 ns

The tree stage drives that pin from a chain of its own whose last buffer, ``clock_read_16``, stands at the gap's
mouth (2,001, 471 um), 424 um above the pin. The global route's guides for its net run east along the band to the
core's east edge, down the strip east of bank 3, and back west along the core's bottom edge to the pin, about 1.9
mm, rather than down the gap, which both banks' read addresses now line along their whole height. Bank 3's read
clock already stood at the gap's foot on A4, and A8 adds bank 2's beside it. That is review R67's fault on an SRAM
clock leaf. ``W28m`` stopped at the global route, and W28 stays open. The next fixes
are a route of its own for each SRAM clock leaf, as the trunk has, or room for the clock in the gap.

W28 with a wider gap (run ``W28g``)
-----------------------------------

Arrangement A9 is A8 with bank 2 a further 20.7 um west, so that the gap between the upright banks is 41.4 um. Its
plan's review is design review R71. The cut table at W28 halves the gap mouth's load (12 pins on 108 tracks, 11%)
and leaves every cut as it was, and the hub's rows lose 19,633 um2 (its load at 0.70 from 40% to 42%). ``W28g``
ran at four threads from commit ``c9bfd15``, with every SRAM input buffered as on ``W28m``.

.. code-block:: text

   stage 3_place    setup WNS   1.798 ns TNS      0.00 ns (slow), hold   0.064 ns (fast), cell area 518133 um2
   stage 4_cts      setup WNS   0.053 ns TNS      0.00 ns (slow), hold   0.100 ns (fast), cell area 556832 um2
   stage 5_1_grt    setup WNS  -0.452 ns TNS     -4.06 ns (slow), hold   0.082 ns (fast), cell area 577621 um2, overflow 380

The stage completed. Every SRAM clock pin's net kept its placement estimate on a global route of the tree database
(our own query, at ff): bank 2's read clock 0.055 pF against 0.061 pF, arriving at 1.291 ns against 1.268 ns, and
no SRAM clock net over 0.08 pF. So the wider gap removes R70's detour. The overflow rose, though:

=====================================  ===========  ===========  ===========
global route                           ``W28e``     ``W28m``     ``W28g``
=====================================  ===========  ===========  ===========
overflow (met1 / met2 / met3 / met4)   371          200          380 (72 / 92
                                                                 / 155 / 61)
report, on real capacity               137          40           150
band above the gap                     104          11           4
band's west part                       33           4            86
(x 1,290 to 1,600, y 400 to 700)
=====================================  ===========  ===========  ===========

.. figure:: img/outline_walk_w28g_overflow.png

   Overflow markers of ``W28g``'s global route

The new column stands at x 1,460 to 1,540 um, from bank 2's top edge to the link table's bottom edge: above bank
2's write data and mask, which A9 moves to x 1,371 to 1,575, under the link table's write address. That is the
pattern that review R68 feared for A8, which A8's own route did not show. W28 stays open. On the evidence of the
three runs, a route of W28 needs bank 2's write port away from the link table's write address and room at the foot
of the gap for the banks' read clocks, together; the detailed route was not started on any of them.
