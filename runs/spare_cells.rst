Spare cells and release 1.5
===========================

Release 1.5 carries spare cells for metal-only revisions (flow notes, Spare cells), repairs setup with the test
inputs held low and hold with them free (review R75), and gives ``reg_rst_n`` a slower input buffer (R74). This record
follows the runs that built that base.

First placement with spares (``S1``)
------------------------------------

``S1`` placed the first set of spares (679 cells in 18 clusters) on release 1.4's outline and arrangement. The global
placement before the spares is the same as release 1.4's, and the boxes of the ECO sites came out in the same places.
The clusters were packed at the nearest clear spot to their registers, one of them (lane 3's quantizer) about 100 um
away, and the legalizer's largest move stayed at 219.2 um, as on release 1.4. CI's own checks passed on its placement
(all eight chains, 8,600 scan flops with the 36 spares), and so did ``signoff --early``.

The tree stage was the first with the setup repair under the functional mode's case analysis. Its setup pass took
10 seconds, where release 1.4's stage spent about 140 of its 238 iterations on reset paths of no mode. ``S1``'s run
was stopped after the global route (overflow 172), once the spare mix had changed.

==============  ==================  ==================  ===========  ==============
stage           release 1.4         ``rel15a``          change       note
==============  ==================  ==================  ===========  ==============
placement       520,827 um2         526,532 um2         +5,705 um2   783 spares
tree            +0.176 ns           +0.853 ns           +0.677 ns    setup as timed by the stage
global route    -0.850 ns, 154      +0.045 ns, 139      overflow     setup, overflow
==============  ==================  ==================  ===========  ==============

The tree and global-route figures of release 1.4 were timed with the test inputs free, those of ``rel15a`` with them
held low (review R75), so the setup columns do not compare directly. Release 1.4's -0.850 ns at the global route was a
real path (the switch gate's enable), which its route closed.

First route of the spare base (``rel15a``)
------------------------------------------

``rel15a`` was a clean ``make signoff`` of ``ce87a9a`` with an empty ``build/``, at 8 route threads. Before its global
route, ``pre_grt.tcl`` put a met1 blockage over every open spare pin (783), so that no frozen wire would cover a pin
that a metal-only revision has to reach. The detailed route stalled on them:

===========  ====================  ====================
round        release 1.4           ``rel15a``
===========  ====================  ====================
1            40,932                41,045
2            21,227                22,065
3            19,130                20,959
4            4,315                 5,314
5            589                   1,234
6            131                   630
7            21                    485
8            3                     462
===========  ====================  ====================

In the report after round 6, 507 of the 630 markers lay within 5 um of a spare cluster, 500 named a spare's net and
378 named a blockage, mostly met1 spacing and shorts between a blockage and the tie net that reaches the input
beside the covered output. The rest (130) matched release 1.4's count at that round. The run was stopped, the
blockages were taken out (``d594dcd``), and the next run (``rel15c``) started again from ``rel15a``'s tree stage,
whose inputs had not changed. A metal-only revision now takes another spare where a frozen wire covers a pin.

Second route and the router's determinism
-----------------------------------------

The second route of ``rel15a``'s global route ran in a checkout of its own (``rel15b``) at 6 threads. Its first three
rounds gave 41,045, 22,065 and 20,959 markers, exactly as ``rel15a``'s at 8 threads, and so did a restart with
``-or_seed 7``: the detailed router repeats its route at any thread count, and a seed alone does not change the net
order. On the kit's ``gcd`` design, routed from one global route in five rounds, the default and ``-or_seed 7`` gave
the same nets (154, 112, 116, 20 and 0 markers), while ``-or_seed 7 -or_k 0.5`` gave 178, 113, 126, 1 and 0, and
``-or_seed 11 -or_k 0.5`` 156, 83, 98 and 0. With ``-or_seed 7 -or_k 0.5``, ``rel15b``'s first rounds read 41,582,
22,702 and 21,467 on ``rel15a``'s global route. It was stopped with ``rel15a``. ``make second-route`` now takes that
seed and ``k``, and the route key holds both.

First route of the mended design (``rel15d``)
---------------------------------------------

``rel15d`` was ``make final ROUTE_THREADS=14 FLOW_THREADS=4`` in a checkout of ``8d222af`` with an empty ``build/``:
the RTL with a sweeping lane no longer counted as waiting for a page, the functional SDC with its case analysis for
every reader and the flow's copy that frees both test inputs. Synthesis gave 35,726 cells.

==============  ==============  ===========  =========  ============  ========
stage           setup at ss     hold at ff   overflow   cell area     cells
==============  ==============  ===========  =========  ============  ========
placement       +1.556 ns       +0.084 ns    -          525,766 um2   59,801
tree            +0.831 ns       +0.100 ns    -          565,998 um2   62,390
global route    +0.066 ns       +0.099 ns    67         585,684 um2   65,556
route           +0.154 ns       +0.074 ns    67         587,227 um2   65,825
final           +0.223 ns       +0.079 ns    67         587,227 um2   65,825
==============  ==============  ===========  =========  ============  ========

The detailed route ended clean after 13 rounds (40,713, 21,428, 19,426, 4,179, 567, 166, 14, 10, 8, 8, 4, 4 and 0
markers), without the met1 blockages of ``rel15a``. The route's repairs read +0.224 ns of setup at ss in the
functional mode on their own extraction and left no pin over 0.75 ns. The flow's final report, which now holds the
test inputs low (``flow/final_report.tcl``), read a worst slack of +0.22 ns, where release 1.4's read -0.258 ns on
paths of no mode.

``signoff`` on its final database gave SIGNOFF FAIL (25 passed; failed crossings, slack, clocks and record; the die
area open):

- crossings: the register block's three spare flops on ``reg_clk`` took the reset of the block's counters on
  ``clk`` (``u_core_reset.stage3``), three reset crossings with no synchronizer;
- slack: -0.106 ns at ss on lane 3's ``s3_bypass_older`` to the switch's clock-gate enable. The flow's own timing of
  the same path on its final SPEF read +0.248 ns: the data path was 0.27 ns and the launch clock 0.08 ns faster. The
  cause is the via resistance. The platform gives via3 0.377 ohm and via4 0.006 ohm a cut, and sign-off extracts
  with 3.41 and 0.38 ohm;
- clocks: ``u_bank_switch.pair_done[3]`` read 206.88 ps of clock slew at tt (limit 150). The tree builder had hung it
  on a level of bank 0's write-clock tree that drives eight ``clkbuf_16`` leaves and a dummy load (0.311 ns at ss);
- record: the figures differ from release 1.4's record (setup, 1,548 excepted endpoints against 1,544).

Hold read +0.079 ns at ff, IR drop 0.49%, and DRC, LVS, antenna, routing, electrical, equivalence and gate-level
simulation passed. ``make clock-check`` failed on insertion at ss, 3.533 ns at bank 3's write clock (limit 3.5), with
skew 0.544 ns. Its chain keeps four ``clkbuf_16`` over 820 um from the switch's gate at about 0.35 ns a stage. On the
corner's own extraction the read capture was met at every corner, worst +0.066 ns at ff (bank 3, minimum rules)
and +0.180 ns at tt (lane 0). ``make scan-sim`` (8,600 flops in 8 chains), ``make four-state`` and ``make
idle-power`` (14.90%, limit 15%) passed.

The revisions were made on this database with the scripts of ``51ac248``:

- ECO 1 added 27 cells and removed one. Its held route was clean, but the new and2's input at the end of the 300 um
  branch from the drainer's clock gate broke the met4 antenna ratio (4,122.92 against 3,656.24) through three rounds
  of diodes, and ``signoff`` antenna failed. With a buffer halfway on that branch (``605e146``) the route and its
  antenna rounds ended clean.
- ECO 2 added 181 cells. Besides the base's crossings and slack, ``signoff`` electrical failed on three pins, worst
  ``eco2_lane3_carry6_and/D`` at 0.833 ns, from the frozen ``_29803_``, an ``o21ai`` that the script had sized from 0 to
  1 in place with its new load counted within reach. Lanes 2 and 3's boxes of kept sites held 23 and 19 of their 43
  new cells.
- ECO 3 took ``spare_packer_nor2_1_15`` and ``spare_packer_inv_1_4``. One met1 spacing marker between the new net
  at the NOR's pin and a frozen neighbour (``net17685``) stayed through nine passes. With the spare swap
  (``3be0a01``) the script gave up ``nor2_1_15`` and then ``nor2_1_14`` and routed clean on ``nor2_1_13``.
  ``signoff`` passed its frozen check with ``base_layers`` kept (6 of 6) and failed electrical: the new load of
  ``header_load`` at ``spare_packer_nor2_1_13/A`` read 1.438 ns of slew at ss, where the timing before the route,
  with a wire of the pins' half perimeter, read 0.361 ns.

The mended flow to the global route (``rel15e``)
------------------------------------------------

``rel15e`` ran the flow of ``16f9ca4`` from ``rel15d``'s synthesis (whose key did not change) in a checkout of its
own: the kit's via resistances from the floorplan on, the register block's spare flops on its ``reg_clk`` reset, and
the route-stage fixes of the clock leaves and the SRAM clocks. Its first global route stopped in the stage's placement
check (DPL-0033): the repair had sized ``spare_regs_flop_0`` to ``sdfrbp_2``, which overlapped its neighbour in the
packed cluster. Holding the spare flops as dont_touch (``2bb4044``) made the next try stop in the repair instead
(RSZ-3006: no buffer before ``spare_switch_flop_2/RESET_B`` on a reset net). With ``rap_spares`` wrappers that give a
spare flop its master back after each repair (``cb79dfc``), the stage completed and printed
``spares: spare_regs_flop_0 back from sky130_fd_sc_hd__sdfrbp_2 to sky130_fd_sc_hd__sdfrbp_1``.

==============  ==============  ===========  =========  ============  ========
stage           setup at ss     hold at ff   overflow   cell area     cells
==============  ==============  ===========  =========  ============  ========
placement       +1.498 ns       +0.103 ns    -          529,354 um2   60,256
tree            +0.830 ns       +0.100 ns    -          570,979 um2   62,923
global route    +0.182 ns       +0.096 ns    0          588,391 um2   65,763
==============  ==============  ===========  =========  ============  ========

The global route's setup is timed with the kit's via resistances, which read slower than ``rel15d``'s (+0.066 ns
there), and still closes with +0.182 ns; the overflow fell from 67 to 0. The detailed route was not started in this
session: at about 80 minutes for the route and 15 for its finish, it could not end with its sign-off and revisions
before the session's end.

Third run of the mended design (``rel15f``)
-------------------------------------------

``rel15f`` was ``make final ROUTE_THREADS=14`` of ``26fd28e`` (the sweep start that no start reaches) in a checkout
of its own with an empty ``build/``.

==============  ==============  ===========  =========  ============  ========
stage           setup at ss     hold at ff   overflow   cell area     cells
==============  ==============  ===========  =========  ============  ========
placement       +1.341 ns       +0.089 ns    -          527,926 um2   59,994
tree            +0.861 ns       +0.100 ns    -          569,877 um2   62,651
global route    -0.435 ns       +0.099 ns    142        589,965 um2   65,747
final           +0.258 ns       +0.081 ns    142        591,768 um2   66,123
==============  ==============  ===========  =========  ============  ========

The global route's repair ended at +0.125 ns on its own estimate; the report after the stage's antenna diodes (2,680)
and the trunk guides read -0.435 ns from the drainer's ``header_pointer[1]`` to the packer's ``sequence_number[29]``,
whose launch clock passed a balancing delay cell of the drain gate's clone 4 (0.37 ns) that its capture clock did
not. The detailed route ended clean after 10 rounds (39,994 markers in the first). The route's repairs read -0.110
ns of setup at ss before and +0.157 ns after, and the final report +0.258 ns.

``signoff`` gave SIGNOFF FAIL, 26 passed. Crossings and clocks passed, with the fixes of ``16f9ca4`` and ``cb79dfc``.
Slack failed at -0.035 ns at ss (bank switch ``read_pointer[4]`` to ``pair_full[0]``), electrical on one net at
0.971 ns of slew (``wire18555/A``, with an antenna diode on it), and record on the release 1.4 figures it holds
(1,498 excepted endpoints against 1,544, wire length 2.97 against 2.90 m). Hold, DRC, LVS, antenna, IR, equivalence,
gate-level simulation and the mutants passed. ``make clock-check`` passed at every corner on the final SPEF at ss
(skew 0.492 ns, insertion 3.479 ns) and its own extractions at tt and ff; ``make scan-sim`` and ``make four-state``
passed.

The cause of both misses was the extraction. ORFS's platform ``config.mk`` sets ``RCX_RULES`` to its own pattern
rules after the design's ``config.mk``, so the route repairs and the final stage had extracted with them and not with
the kit's maximum rules, which sign-off uses. A fresh extraction of the final database with the maximum rules gave
600.6 pF over all nets, the same as sign-off's, against 568.3 pF in the flow's SPEF; 34,170 of 45,061 nets read more
than 5% more. The rules now go on ORFS's command line (``81415eb``), and the route stage and the final stage ran
again from ``rel15f``'s global route, whose estimate does not extract. The revisions started on ``rel15f`` were
stopped.

The route with sign-off's rules (``rel15g``)
--------------------------------------------

``rel15g`` is ``rel15f`` routed again from its global route with ``81415eb`` (``make final ROUTE_THREADS=14``). The
detailed route was the same, clean after 10 rounds. With the maximum rules the route's repairs read -0.443 ns of
setup at ss before them and -0.012 ns after (26 cells sized for setup, 98 for slew, 28 repeaters, 4 hold cells), with
4 pins left over the slew limit and 29 register clock pins over 0.180 ns at ss. Bank 3's write clock (``clk0``) read
3.912 ns at ss before the SRAM clock balance and 3.731 ns after it: three repeaters went to ``clkbuf_16`` and nothing
was left to take out. The final report read +0.222 ns of setup and +0.079 ns of hold, with 592,109 um2 of cells
(66,121).

``signoff`` on the frozen design gave SIGNOFF FAIL, 27 passed: setup +0.222 ns at ss, hold +0.079 ns at ff, IR drop
0.50%, power 166.4 mW at tt, port skew 0.226 ns, and slack, clocks, crossings, DRC, LVS, antenna, equivalence,
gate-level simulation and the mutants passed. It failed:

- electrical: one net, ``net18554``, at 0.920 ns of slew at ``wire18555/A`` (limit 0.75). Its ``buf_16`` stands at
  (1,659.2, 38.1) um, below a bank SRAM, and its load at (1,725.5, 473.3) um above it; the route goes round the
  macro, 302 fF and 2,541 ohm in sign-off's extraction. Both L-shaped ways of ``route_repeaters.tcl`` cross the
  macro, so it found no place for a repeater ("no place clear of the macros"). A repeater on the routed way is not
  written yet;
- record: the release 1.4 figures in ``runs/signoff.csv`` (excepted endpoints 1,498 against 1,544, wire length
  2.97 against 2.90 m).

``make clock-check`` failed at ss: insertion 3.500 ns at ``u_bank_switch.bank_write_data[82]`` against the limit of
3.5 ns (over by less than 1 ps), skew 0.547 ns; tt (1.962 ns, 0.323 ns) and ff (1.289 ns, 0.195 ns) passed, and the
read capture was met at every corner on each corner's own extraction, worst +0.033 ns at ff and +0.121 ns at tt,
both at bank 0. ``make idle-power`` failed at 15.50% (limit 15%, 14.90% on ``rel15d``): with the maximum
rules the clock nets carry more capacitance, and the SRAM clock balance sized three repeaters up. ``make scan-sim``
and ``make four-state`` passed, and ``make views`` built and read back every view.

The revisions on ``rel15g`` (``1fbc3a6``, ECO_THREADS = 3 each):

- ECO 3 took the input form again (the OR into the ``o21ai``'s B1 through one spare ``mux2_1``) and routed clean.
  ``signoff``: 28 passed, frozen 6 of 6 with ``base_layers`` kept, equivalence and gate-level simulation passed;
  failed the base's electrical net and record, which has no row for ``rap_eco3`` yet.
- ECO 2 added 199 cells (limit 200), with the load check of ``1fbc3a6``. It failed the base's electrical net.
- ECO 1 added 26 cells and removed 3. It failed equivalence (19 allocator registers differ, among them
  ``grant_page[8:0]``, ``page_grant[0]`` and ``prefetch_count[3:0]``) and the bench at gate level (``host_stall``:
  FREE_LOW 18; ``envelope``: lane 3 took 29,926 events in 40,000 cycles). The script gated lane 0's request at one
  allocator pin only, against three on ``rel15d``: the gates that it leaves as the lane's own next-state cone (depth 8)
  carry the request to the allocator as well in this netlist. This was read from the script's log and the
  equivalence points, not traced gate by gate. It also failed antenna (``eco1_drain_pending_relay``, met4 ratio 3,661 against
  3,300 at the and2b's input, three rounds of diodes in the script did not mend it) and electrical (the grant hold's
  ``sdfrtp_4`` read 0.959 ns at its Q and 0.982 ns at the request gates, and the base's net). ``7b43130`` ends the
  relay at a ``buf_4`` beside the and2b and drives the request gates from a ``buf_8`` beside the flop.

Revisions tried again on ``rel15d``
-----------------------------------

The scripts were changed on ``rel15d``'s database, which still has its base misses (crossings, slack and clocks), and
each change was signed off there:

- ECO 1 with the hold of ``5c24851`` (grant_fire gated, combinational): equivalence failed on
  ``u_allocator.prefetch_count[3:0]``, and the bench at gate level lost pages (census sums of 449 and 511), since
  synthesis shares the request terms of the grant gate with the prefetch count's next state. With the requests masked
  at every allocator load (``7f71dd2``): 35 cells added, frozen 6 of 6, antenna, equivalence (6 of 6) and gate-level
  simulation (24 of 24) passed. Setup read -4.105 ns at ss, from the drainer's ``queue_last[1]`` through
  ``drain_pending``, the masked requests and the grant to ``prefetch_count[3]``, so the hold is registered
  (``9a7b2c5``), which has run to its placement only. Electrical read 0.829 ns at lane 2's new ``a31oi`` on the pages
  bits, the complement that the script now makes where the term's positive group takes folds.
- ECO 2 with frozen gates at half reach for new loads (``1490200``): electrical, equivalence and gate-level simulation
  passed, but 48 frozen flops were given buffers and 221 cells were added, over the limit of 200. With frozen flops at
  the full reach (``71a0e33``) it added 182 cells, and electrical (19 of 19), frozen, antenna and LVS passed; it
  failed only the base's crossings and slack when this record was written, with its later checks still running.


The ingest change and the route stage's crash (``rel16``)
---------------------------------------------------------

``rel15g`` missed three targets of its own: ``make idle-power`` (15.50%), the clock check's insertion at ss (3.500
ns) and one net's slew (``net18554``). A report of the idle window's power by instance showed where the idle power
went. The bench changes ``ingN_data`` in every idle cycle with ``ingN_valid`` low, and the ingest entries loaded it
whenever they were free, on the lane's free-running clock. The well pipe's input logic behind them therefore switched
in every idle cycle, 1.56 mW of the 12.39 mW of idle standard-cell power. The entries now load only with a take
(``a1240dc``), and the bench passed 16 of 16 on the change and on every revision. The wires from the west edge's pins
to lanes 2 and 3 (about 1,000 um each, buffered) still switch, since they carry the port's data to the entries.

Two changes went into the flow with it (``8db7481``). Each trunk driver now takes three taps, not five, since on
``rel15g`` the switch's tap shared the east arm's second driver (0.268 pF) with taps out to 883 um. A long net whose
two L-shaped ways both cross a macro now gets its repeater halfway along the shortest way round the macros, found on a
10 um grid.

``rel16`` ran ``make final`` of ``8db7481`` in a checkout of its own with an empty ``build/``:

==============  ==============  ===========  =========  ============  ========
stage           setup at ss     hold at ff   overflow   cell area     cells
==============  ==============  ===========  =========  ============  ========
placement       +1.313 ns       +0.080 ns    -          525,226 um2   59,993
tree            +0.870 ns       +0.099 ns    -          566,059 um2   62,590
global route    -0.112 ns       +0.090 ns    263        586,765 um2   65,496
==============  ==============  ===========  =========  ============  ========

At placement the tree's taps read 1.350 ns for the switch (1.434 ns on ``rel15g``) and 1.527 ns for lane 0 (1.500
ns). The global route's worst path ran from ``test_mode`` through a hold delay cell into the register block's reset
pins, which no mode of sign-off times, since both modes hold ``test_mode`` constant.

The detailed route ended clean after its rounds (41,230 violations in the first), and its antenna rounds left none.
The repairs then read -0.517 ns of setup at ss before sizing and +0.105 ns after, and the registers of ``clk`` at
3.009 to 3.461 ns at ss. After the first legalization of the repairs' cells, the router's pin access stopped on
signal 11 (``drt::FlexPA::genInstRowPattern``, in ``FlexGCWorker::Impl::initDesign``), 57 minutes into the stage:

.. code-block:: text

   route_eco: 33 repeaters on 33 nets over 0.615 ns at ss
   route_eco: 20 buffers beside SRAM outputs over 85% of their capacitance limit
   route_eco: hold round 1, 4 endpoints under 0.08 ns, 4 delay cells added
   max displacement           202.0 u
   Signal 11 received

Three further attempts on the same global route followed:

- ``de8eea4``: a point round the macros must lie in a placement row (one had stood beside a macro near the core's
  east edge, off the rows). The legalizer's largest move fell to 45.6 um, and the stage stopped at the same place.
- ``7c1101a``: the repairs take no master that the route does not already hold, in case the router's pin access
  lacked one, and the clean route is written before the repairs (``5_2_route_drt.odb``). It stopped at the same place.
- The repairs alone, in a session of their own on that database, stopped before routing on DRT-1010 (wires that
  the router reads back as not orthogonal), as they had on ``M9_25``, so the crash could not be reproduced outside
  the stage.

``rel15g``'s repairs, on the previous netlist with 14 route threads, made the same kinds of change (15 SRAM output
buffers at the same lane SRAM edges, 28 repeaters, 131 resized cells) and routed clean, so the cause is not yet
known. A fourth attempt with 14 route threads gave the same first rounds (41,230 and 22,023 violations), as the
router does at any thread count, and was stopped. The fifth, ``make final ROUTE_SEED=7 ROUTE_K=0.5``, routed the
same global route in another order and closed clean. Its repairs read -0.534 ns of setup at ss before sizing and
+0.103 ns after, and added 64 cells (36 repeaters) and resized 118. Their in-place route ended with no violation,
and the later incremental routes of the second SRAM clock balance and the late slew pass went past the place
where the unseeded route had stopped. The seed is now the flow's default (``6d321e3``).

==============  ==============  ===========  =========  ============  ========
stage           setup at ss     hold at ff   overflow   cell area     cells
==============  ==============  ===========  =========  ============  ========
route           +0.207 ns       +0.090 ns    263        588,889 um2   65,851
final           +0.141 ns       +0.082 ns    263        588,889 um2   65,851
==============  ==============  ===========  =========  ============  ========

``signoff --record`` on the frozen design gave SIGNOFF FAIL with 27 checks passed: setup +0.141 ns at ss, hold +0.079
ns at ff, power 166.1 mW at tt, and electrical (every net within 0.75 ns, the detoured nets included), DRC, LVS,
antenna, routing, IR, crossings, equivalence, the gate-level bench and the mutants passed. It wrote the frozen design's
figures to ``runs/signoff.csv``. It failed clocks on two register clock pins at tt:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 151.53 ps (at most 150), u_link_port.write_addr[1]$_DFFE_PP_/CLK; 2 of 8600 pins over

The own checks on the same database:

- ``make clock-check`` failed at ss in both modes: insertion 2.987 to 3.509 ns against 3.5, the latest pin a spare
  flop (``spare_packer_flop_1``), skew 0.522 ns. tt and ff passed, and the read capture was met at every corner on
  each corner's own extraction;
- ``make scan-sim`` and ``make four-state`` passed;
- ``make idle-power`` stopped before its ratio: 97 of the 1,671 pins of the gated trees' cells had no activity from
  the VCD in the sustained window, under the check's annotation bar. The idle window held 43,898 value changes
  against 92,500 on ``rel15g``, so the ingest change took effect, but the ratio itself was not measured.

ECO 3's metal-only script failed on this database: after a spare diode on its new net, three violations against held
wires stayed through three passes, so no database was written. ECO 1 (28 passed) and ECO 2 (182 cells added, 28
passed) failed only the base's clock-pin slew and their record rows, which hold release 1.4's figures.

The late clock pass (``rel17``)
-------------------------------

``rel16``'s route log showed both clock misses before the repairs: 63 register clock pins over 180 ps at ss on 5
leaves, none of them far enough from its buffer for ``split_leaves``, and the registers of ``clk`` at 3.011 to 3.509
ns at ss. A late clock pass after the route repairs' slew passes now holds every register clock pin to 170 ps and
3.43 ns at ss by splitting, upsizing or halving its leaf (``411579d``, flow notes, Route repairs). In the same commit
ECO 3's antenna round gives up a spare diode that a held wire blocks, and ``make idle-power`` now names the pins that
it finds without activity (``cfa8d18``).

The machine had been replaced since ``rel16``, so ``rel17`` ran ``make final`` of ``eec5460`` in a checkout of its
own with an empty ``build/``, to the global route. Every stage repeated ``rel16``'s figures (placement +1.313 ns,
tree +0.870 ns, global route -0.112 ns with an overflow of 263). The route stage then ran from that global route with
``411579d`` twice side by side, at 7 threads each: with seed 7 (``rel17``) and with seed 11 (``rel17b``).

- ``rel17b``: the route ended clean and the antenna rounds left none. Its repairs read -0.510 ns of setup at ss
  before them, and after the first legalization of their cells (largest move 45.6 um, as on ``rel16``'s unseeded
  route) the router's pin access stopped on signal 11 in ``drt::FlexPA::genInstRowPattern``, 2 hours 52 minutes into
  the stage. A second seed therefore does not avoid the crash; seed 7 went past it on ``rel16`` and on ``rel17``.
- ``rel17``: the route ended clean, and the antenna rounds took 77 nets to 0. The repairs repeated ``rel16``'s: setup
  -0.534 ns at ss before them and +0.103 ns after sizing, the same 63 clock pins over 180 ps, 36 repeaters, 18 SRAM
  output buffers and 7 hold cells, and their in-place route of 392 nets ended with no violation.

Two runs of ``make idle-power`` on ``rel17``'s earlier databases, with each database's own netlist written by
``write_verilog`` and parasitics estimated from the placement (no SPEF), looked for the cause of ``rel16``'s
annotation gap:

==========================================  ===================  ==============  ===============  ========
database                                    pins with activity   idle cells      sustained cells  ratio
==========================================  ===================  ==============  ===============  ========
tree stage (``4_cts.odb``)                  163,422 of 163,422   -               -                14.69%
route, unrepaired (``5_2_route_drt``)       164,460 of 167,069   11.340 mW       75.310 mW        15.06%
==========================================  ===================  ==============  ===============  ========

Every class passed the annotation bar on both, so ``rel16``'s 97 gated-tree pins without activity come from the route
repairs or the finish; which pins they are is not yet known. The second run also shows that the ratio itself is at
the limit: the ingest change took the idle window's standard-cell power from ``rel15g``'s 12.39 mW to 11.34 mW, but
the sustained window's fell too, from about 79.9 mW to 75.31 mW, since the entries no longer load data that they do
not take. Of the idle 11.34 mW, the free-running branches take 4.155 mW and their registers 3.595 mW, the trunk 1.507
mW, the logic 1.150 mW and the gated trees almost nothing. These figures rest on placement estimates and on the
SRAMs' typical views, so they are estimates; the check's own figure is taken on the final database with its SPEF.
