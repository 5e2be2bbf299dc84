Full run from a clean checkout
==============================

Release 1.2
-----------

The machine that built release 1.1 was replaced, and with it every build folder. ``make signoff`` ran again from a
fresh clone of ``7b59fa3`` (release 1.1's flow) with an empty build folder on 27 December 2026, from 05:38 UTC, at
the same thread counts (4 up to the global route, 12 for the route, 8 for ``signoff``, 3 for the revisions' steps).

What this run showed
~~~~~~~~~~~~~~~~~~~~

- The stages up to the global route had release 1.1's keys (synthesis ``4d5a6f16b55e68f2``, global route
  ``d207ac6edc4d4708``), and ``scripts/cell_classes.tcl`` read the same cells and areas at the floorplan, placement,
  tree and global route as on release 1.1's database (table in section Release 1.1).
- The detailed route did not repeat release 1.1's: its first round had 39,312 violations, it ended clean after ten
  rounds, and its antenna rounds took 114, 27, 8, 2 and 1 nets to 0 (117, 25, 9, 1 and 1 on release 1.1, whose route
  equalled ``M9c_25``'s round for round on the machine then in use). Release 1.0's run had already seen its first
  round differ from ``M9_25``'s with equal keys (section Release 1.0). A route at a fixed thread count repeats on one
  machine (the second attempt below repeated the first round for round) but not across machines.
- The route stage then stopped after 40 min in its repairs: the legalizer put one of the 113 cells that the repairs
  add or resize inside the padding of a locked tie cell beside the link SRAM (``u_link_sram.u_macro_115``, a
  ``conb_1``), and ``check_placement`` stopped the stage::

     [WARNING DPL-0011] Padding check failed (1).
      u_link_sram.u_macro_115
     [ERROR DPL-0033] detailed placement checks failed.

  The legalizer keeps clear the padding of a placed ``conb_1`` but not of a locked one. The repairs now leave the tie
  cells placed around their legalization, so that one is moved only where its padding is broken, and its net is
  routed again in place with the others (commit ``07a4294``). The checkout was moved at 07:08 to ``0f62c00`` (that
  fix and the ECO scripts' marker windows, below), and ``make signoff`` was started again in the same clone: the
  stages up to the global route were up to date by their keys, and the route stage ran anew under its new key
  (``e528bd42c6afc80e``).
- The route repeated the first attempt's rounds and antenna rounds, and its repairs added 17 cells (one early-leaf
  and four SRAM clock delay cells, 11 repeaters and one clock repeater), upsized 96 cells and routed 239 changed nets
  in place with 0 violations; the stage's own extraction read setup +0.209 ns at ss and hold +0.020 ns at ff.

Stage times
~~~~~~~~~~~

===========  ========  =====================================================================
stage        time (s)  note
===========  ========  =====================================================================
synth        54        first invocation, 05:38
floorplan    39
place        992
cts          249
grt          700       overflow 0
route        2,907     second invocation, 07:09; 10 rounds to 0 violations, 5 antenna rounds,
                       the repairs and their in-place route (the first attempt stopped after
                       2,435 s)
route-eco    24
final        177
===========  ========  =====================================================================

The stages took 86 min on this machine (110 on release 1.1's). ``signoff`` took about 18 min and the own checks 28.

Results
~~~~~~~

``signoff`` (run ``rap`` in the clone, both modes) gave SIGNOFF FAIL with 28 checks passed, the die-area goal open
and the record check failed on one figure: 1,638 excepted endpoints against release 1.1's recorded 1,636. The
database differs from release 1.1's in its route, so its figures were recorded again with ``--record`` (run
``rap_record`` in the clone, the same database: SIGNOFF OPEN, 28 checks passed, only the goals open) and committed in
``runs/signoff.csv``.

==============================  ============================  ============================
figure                          release 1.2                   release 1.1
==============================  ============================  ============================
setup at ss / tt / ff           +0.059 / +3.392 / +4.135 ns   +0.095 / +3.391 / +4.140 ns
hold at ss / tt / ff            +0.226 / +0.080 / +0.035 ns   +0.221 / +0.077 / +0.034 ns
removal in shift mode at ff     +0.025 ns                     +0.024 ns
router markers, DRC, LVS        0, 0, clean                   0, 0, clean
antenna nets, slew misses       0, 0                          0, 0
port skew at ss                 0.276 ns                      0.279 ns
clock pin slew at tt            133 ps                        133 ps
placed cells, cell area         49,868, 575,108 um2           49,910, 575,195 um2
IR drop                         0.50% (8.94 mV)               0.50% (8.94 mV)
power (workload, tt)            165.9 mW (SRAMs 87.9,         165.9 mW
                                an estimate)
clk skew / insertion, ss        0.574 / 3.449 ns              0.559 / 3.432 ns
clk skew / insertion, tt        0.331 / 1.959 ns              0.322 / 1.949 ns
clk skew / insertion, ff        0.231 / 1.344 ns              0.225 / 1.337 ns
read capture, worst             +0.053 ns (lane 1, ff)        +0.052 ns (lane 1, ff)
idle power ratio                14.93%                        14.93%
==============================  ============================  ============================

With the recorded rows committed (``0f44288``), ``signoff run signoff/rap.toml`` on the same database (run
``rap_confirm`` in the clone, the command that ``make signoff`` runs) gave SIGNOFF OPEN: 29 checks passed, the record
check among them, and only the die-area goal open. ``signoff`` on ECO 2 with the new pending rows (run
``rap_eco2_confirm``) gave SIGNOFF OPEN: 29 checks passed, with electrical (its pending row) and the goals open.

Cells added after synthesis at the final stage, by class (``scripts/cell_classes.tcl``; the earlier stages equal
release 1.1's): synthesized 34,457 cells (409,201 um2), scan 52,100 um2, taps 19,312 (24,163 um2), tree 1,887
(34,390), hold 97 (961), diodes 4,443 (11,118), ports 265 (2,461), repair 8,545 (63,318), other 705 (5,612); 603,325
um2 in all, against 603,412 on release 1.1.

``make clock-check`` passed at every corner in both modes, ``make scan-sim`` passed (8,748 flops in 8 chains, 3,790
shifts), ``make four-state`` passed, and ``make idle-power`` read 14.93% at tt (standard cells 11.675 of 78.224 mW,
SRAMs 4.545 of 33.908 mW, an estimate; 163,939 of 168,365 pins annotated in both windows).

Revisions
~~~~~~~~~

``make signoff`` made both revisions from the frozen database with the scripts of ``0f62c00``. Both ECO steps
(``make build/eco/layout/rap_ecoN/results/sky130hd/rap/base/6_1_fill.odb``) were started by hand in the clone at
08:36, beside the own checks. ECO 2's step finished at 09:02, and ``make signoff`` found it up to date.

ECO 1's step was still running at 08:47, when ``make signoff`` reached it, so ``make signoff`` ran it a second time.
Both wrote the same database and equal lines in the log. The first run's output was cut into the second one's log,
which was truncated when the second run started.

- ECO 1's held passes went 16, 6 and 0, and its antenna round routed 8 nets again.
- ECO 2's held passes went 105, 54, 43, 18, 2 and 0, and one antenna round put diodes on 2 pins. No pass ended no
  better than the one before, so the marker windows of ``0f62c00`` were not used.

``signoff`` on each revision within ``make signoff`` (runs ``rap_eco1`` and ``rap_eco2``, three threads):

- **ECO 1:** SIGNOFF FAIL on the record check alone (excepted endpoints 1,638 against release 1.0's recorded 1,636),
  with the goals open.
- **ECO 2:** SIGNOFF FAIL on routing and DRC, and on electrical.

  - Routing and DRC were clean. They failed only because their pending rows from ECO 2's trial on ``M9c_25`` matched
    nothing; those rows are gone.
  - Electrical failed on 9 pins over the slew limit at ss. The worst are ``eco2_lane3_top_mux/A1`` at 0.781 ns and
    ``eco2_lane3_new_top_and/X`` at 0.778 ns.
  - ``eco2_lane3_new_top_and`` is a new ``and4_2``, placed at its inputs (lane 3's ``s1_entry`` bits 20 to 23, at
    756.7, 525.0 um). Its one load is the new mux at 1,108.6, 486.9 um, about 390 um away.
  - The ECO script sizes the frozen drivers of the new cells' inputs by distance (``size_eco_drivers``), but not the
    new cells themselves. This miss is in ``signoff/pending``.

``signoff --record`` on the same databases (runs ``rap_eco1_record`` and ``rap_eco2_record``, four threads) wrote
their rows of ``runs/signoff.csv``. ECO 1 then gives SIGNOFF OPEN with only the goals open. ``signoff run --only
electrical,routing,drc`` on ECO 2 with the new pending rows (run ``rap_eco2_pending``) gave SIGNOFF PARTIAL
with routing and DRC passing and electrical open under its pending row.

The project's own checks and ``make views`` ran on each revision in the clone, and all passed. The own checks are
``make clock-check``, ``scan-sim``, ``four-state`` and ``idle-power``, each given the revision's database, SPEF and
netlist; the views' read-back passed for both revisions.

``idle-power`` first ran with the frozen bench:

- On ECO 2 it stopped, because the frozen bench's model expects the old rounding (22 check failures in the workload
  run).
- It was run again, on both revisions, with the bench files of each revision's design copy (``POWER_BENCH_FILES``).
- The workload then passed on both. ECO 2 read 14.92% (164,571 of 168,999 pins annotated), and ECO 1 read 14.96%
  (163,999 of 168,428 pins) with either bench.

==========================  ==============================  ==============================
figure                      ``rap_eco1``                    ``rap_eco2``
==========================  ==============================  ==============================
verdict                     OPEN (goals)                    OPEN (electrical, goals; run
                                                            ``rap_eco2_confirm``)
setup at ss / tt / ff       +0.012 / +3.392 / +4.135 ns     +0.050 / +3.391 / +4.135 ns
hold at ss / tt / ff        +0.228 / +0.083 / +0.039 ns     +0.226 / +0.080 / +0.035 ns
router markers, DRC, LVS    0, 0, clean                     0, 0, clean
pins over slew at ss        0                               9 (worst 0.781 ns)
cells added, removed,       16, 1, 1                        172, 0, 0
moved
placed cells, cell area     49,886, 575,346 um2             50,042, 576,684 um2
port skew at ss             0.247 ns                        0.276 ns
idle power ratio            14.96%                          14.92%
scan-sim, four-state        pass (8,752 flops)              pass (8,748 flops)
clock-check, ss             skew 0.573, insertion 3.447 ns  skew 0.580, insertion 3.456 ns
clock-check, tt / ff        0.320 / 1.957, 0.213 / 1.343    0.334 / 1.962, 0.234 / 1.346
read capture, worst         +0.052 ns                       +0.055 ns
==========================  ==============================  ==============================

ECO 1's setup at ss (+0.012 ns) is thinner than on release 1.1 (+0.019 ns).

Release 1.1
-----------

``make signoff`` ran from a fresh clone with an empty build folder on 27 December 2026 from 01:34 to 05:23 UTC
(3 h 49 min), at 4 threads for the stages up to the global route, 12 for the route, 8 for ``signoff`` and 3 for the
revisions' steps, on a machine that ran ECO trials, their ``signoff`` runs, the frozen design's views and its
``--record`` run beside it. The clone started at commit ``d9a25a1``, and its checkout was moved once, at 02:56 during
the route, to ``5245986``, which changed only ``eco/eco_common.tcl``, ``eco/eco.mk``, ``signoff/pending`` (ECO 2's
rows), a run record and the review table: no file of a flow stage's key, and the ECO scripts and pending rows are
read only by the revisions' steps, which began after the move. The frozen design is therefore the one that a clean
checkout of ``d9a25a1`` or of any later commit up to the release builds.

The flow's stages up to the global route have the same keys as release 1.0's (synthesis ``4d5a6f16b55e68f2``, global
route ``d207ac6edc4d4708``). The route stage's key is ``7d7af793955f654b``, and its violation counts, antenna rounds
and repairs equal those of ``M9c_25`` round for round (run record Routing trials), and so do its final DEF and netlist,
byte for byte.

Stage times
~~~~~~~~~~~

===========  ========  =====================================================================
stage        time (s)  note
===========  ========  =====================================================================
synth        74
floorplan    54
place        1,176
cts          309
grt          817       overflow 0
route        3,941     the route to 0 violations; 5 antenna rounds; the repairs (17 cells
                       added, 95 resized, 211 nets routed again in place with 0 violations);
                       2 antenna rounds on their nets
route-eco    35        supply pins of dont_touch cells, net names
final        220
===========  ========  =====================================================================

The stages took 110 min. The frozen design's ``signoff`` run took about 18 min (03:27 to 03:45), the own checks
20 min (03:46 to 04:06), ECO 1's steps with its ``signoff`` run and own checks 49 min (04:06 to 04:55) and ECO 2's
28 min after that (04:55 to 05:23), its ECO step having been started at 04:12.

Results
~~~~~~~

``signoff`` (run ``rap`` in the clone, both modes) gave SIGNOFF OPEN: 29 checks passed and only the die-area goal
open. The figures equal those of ``rap_m9c`` on ``M9c_25``, whose database this one equals.

==============================  ===================================================
figure                          release 1.1
==============================  ===================================================
setup at ss / tt / ff           +0.095 / +3.391 / +4.140 ns
hold at ss / tt / ff            +0.221 / +0.077 / +0.034 ns
removal in shift mode at ff     +0.024 ns
router markers, DRC, LVS        0, 0, clean
antenna nets                    0
pins over slew at ss / tt       0 / 0
port skew at ss                 0.279 ns (at most 0.5)
clock pin slew at tt            133 ps (at most 150)
placed cells, cell area         49,910, 575,195 um2
IR drop                         0.50% (8.94 mV on ``vccd1``)
power (workload, tt)            165.9 mW, 87.9 of it the SRAMs' (an estimate)
clk skew / insertion at ss      0.559 / 3.432 ns; tt 0.322 / 1.949, ff 0.225 / 1.337
read capture, worst             +0.052 ns (lane 1, ff)
idle power ratio                14.93% (limit 15%)
==============================  ===================================================

Cells added after synthesis, by class (``scripts/cell_classes.tcl`` on the release database's stages; "synthesized"
holds the synthesized cells at their final sizes, scan the area that the scan swap added to them, and "other" the
cells that the tree and route repairs name apart, among them the route's repeaters and early-leaf delay cells):

===========  ==============  ==============  ==============  ==============  ==============
class        floorplan       placement       tree            global route    final
===========  ==============  ==============  ==============  ==============  ==============
synthesized  36,412 cells    34,447          34,457          34,457          34,457
             384,615 um2     404,809         405,369         409,155         409,190
scan         54,740 um2      52,269          52,269          52,106          52,100
taps         19,312 cells    19,312          19,312          19,312          19,312
             24,163 um2      24,163          24,163          24,163          24,163
tree         0               0               1,883 cells     1,883           1,887
                                             34,303 um2      34,303          34,390
hold         0               0               75 cells, 751   97, 961         97, 961
diodes       0               0               0               3,355, 8,396    4,485, 11,223
ports        0               265, 2,556      265, 2,561      265, 2,459      265, 2,461
repair       0               8,075, 54,156   8,125, 54,774   8,545, 62,968   8,545, 63,312
other        8, 30           539, 4,084      683, 5,345      692, 5,418      705, 5,612
total        463,548 um2     542,037         579,535         599,928         603,412
===========  ==============  ==============  ==============  ==============  ==============

The total is the class script's, over every placed standard cell but fill; ``signoff``'s cell area figure is 575,195
um2, counted its own way. Repair buffers (63,312 um2)
and the tree (34,390 um2) are the largest additions; the cell area stays about 75,000 um2 over the 500,000 that
review R26 asked for.

``make clock-check`` passed at every corner in both modes, ``make scan-sim`` passed (8,748 flops in 8 chains, 3,790
shifts) and so did ``make four-state`` (1,200 cycles after reset, 24 events and beats, 6 register accesses). ``make idle-power``
read 14.93% at tt on the extracted layout, with the workload run ``+test=workload``, its sustained window from
33,794 to 183,844 ns and its idle window from 195,986 to 198,498 ns, and 163,939 of 168,407 pins annotated. Of the
idle power, the standard cells take 11.678 mW (of 78.232 mW sustained) and the SRAMs 4.545 mW (of 33.909, an
estimate), as on release 1.0. By the report's clock groups, the clock that keeps running takes most of the cells'
idle share: the trunk 1.261 mW, and the free-running branches with their registers 8.695 mW (the link table's 3.078
mW of tree and 2.474 mW of registers, the four lanes' 2.801 mW and the register block's 0.342 mW); the register-port
clock takes 0.130 mW and each gated branch under 0.02 mW.

Revisions
~~~~~~~~~

Both revisions were made by ``make signoff`` itself, by ``make eco-signoff-rap_eco1`` and ``rap_eco2`` from the
frozen database, with the scripts of ``5245986``. ECO 2's database (its ECO step, ``make
build/eco/layout/rap_eco2/results/sky130hd/rap/base/6_1_fill.odb``) was started by hand in the clone at 04:12, beside
ECO 1's steps, and ``make signoff`` then found it up to date and went on with its report, GDS and ``signoff``. Both
ECO steps repeat the trials on ``M9c_25`` pass for pass (run record ECO revisions): ECO 1's held passes went 27, 4, 1
and 0, and ECO 2's 104, 79, 30, 15 and 3, its sixth (4) given back, and its diodes' route 1 and then 0. The project's
own checks and ``make views`` ran on each revision's database in the clone once its final stage was written.

==========================  ==============================  ==============================
figure                      ``rap_eco1``                    ``rap_eco2``
==========================  ==============================  ==============================
verdict                     OPEN (goals)                    OPEN (routing, drc, goals)
setup at ss / tt / ff       +0.019 / +3.390 / +4.140 ns     +0.084 / +3.390 / +4.140 ns
hold at ss / tt / ff        +0.219 / +0.076 / +0.033 ns     +0.222 / +0.077 / +0.034 ns
router markers, DRC, LVS    0, 0, clean                     1, 1 (m1.2), clean
cells added, removed,       16, 1, 1                        172, 0, 0
moved
idle power ratio            14.96%                          14.92%
scan-sim, four-state        pass (8,752 flops)              pass (8,748 flops)
clock-check at ss           skew 0.562, insertion 3.432 ns  skew 0.562, insertion 3.435 ns
                            (met at every corner)
==========================  ==============================  ==============================


Release 1.0
-----------

``make signoff`` ran from a fresh clone with an empty build folder on 26 December 2026 from 19:12 to 22:16 UTC (3 h
04 min), at 4 threads for the stages up to the global route, 12 for the route and 8 for ``signoff``, on a machine
that was running one other route, a ``signoff`` run and ECO trials beside it for most of that time. It builds every
stage to GDS, runs ``signoff`` on the result, then the project's own checks and both ECO revisions, and fails if any
of them does. The clone started at commit ``c938864``, and its checkout was moved four times while it ran, each time
before the next step that reads the files that changed:

==============  ===================================  =====================================================
moved to        when                                 what changed, and why the run stays a clean run
==============  ===================================  =====================================================
``a38331a``     19:47, during the global route       the route stage's repairs in place (``flow/``): the
                                                     keys of synthesis to the global route are equal for
                                                     both commits, and the route stage's key was computed
                                                     at ``a38331a``
``3bc4c18``     20:32, during the route              records, docs and ``signoff/pending`` only; no file
                                                     of the route's key changed
``75d906f``     21:10, during the own checks         ``eco/`` only (later held-route passes at 8 rounds)
``e696284``     21:46, during ECO 1's ``signoff``    ``eco/`` only (ECO 1's gate, antenna rounds), before
                                                     ECO 2's steps
==============  ===================================  =====================================================

A key computed in the clone after the run, from the checkout as it then stood, equals the key with which the route
stage ran (``c15816f5d468fdad``). The frozen design is therefore the one that a clean checkout of ``e696284`` builds.

The run failed on both revisions. ECO 1, made by the scripts of ``75d906f``, missed setup at ss by 0.033 ns and left
one net over the antenna ratio; ECO 2 stopped in its ECO step, where a held route's violation had named ``vssd1``
and the check for nets without a wire found it. Both were fixed (``e696284``, ``9d38602``), and each revision was
made again by ``make eco-signoff-rap_ecoN`` in the same clone from the same frozen database (section Revisions,
below).

Stage times
~~~~~~~~~~~

===========  ========  =====================================================================
stage        time (s)  note
===========  ========  =====================================================================
synth        55
floorplan    37
place        1,051
cts          300
grt          689       3,355 diodes at the global route, overflow 0
route        3,492     9 rounds to 0 violations; 5 antenna rounds; the repairs and their
                       in-place route; 3 antenna rounds on their nets
route-eco    27        supply pins of dont_touch cells, net names
final        154
===========  ========  =====================================================================

The stages took 97 min, ``signoff`` 13 min at ``-j 8`` (its DRC check 760 s), the own checks 31 min (idle-power most
of it), and ECO 1's steps 25 min.

Results
~~~~~~~

The route's first round had 39,019 violations, against 38,875 on ``M9_25``, whose stages up to the global route
have the same keys and gave the same figures (diodes, slack, area and overflow at every stage); the cause of that
difference was not found. The route still ended clean after its ninth round. The antenna rounds took 117, 25, 9, 1
and 1 nets to 0. The repairs added 7 SRAM clock delay cells and 5 repeaters, upsized 40 cells and added no hold
cell; their 97 nets were routed in place with 0 violations, and three antenna rounds took their 3 nets to 0.

``signoff`` (run ``rap`` in the clone, both modes) gave SIGNOFF OPEN: 28 checks passed, electrical and the goals open.

==============================  ===================================================
figure                          release 1.0
==============================  ===================================================
setup at ss / tt / ff           +0.097 / +3.389 / +4.139 ns
hold at ss / tt / ff            +0.324 / +0.136 / +0.082 ns
removal in shift mode at ff     +0.024 ns
router markers, DRC, LVS        0, 0 (236 rules), clean
antenna nets                    0
pins over slew at ss / tt       19 / 0 (open, ``rap:electrical``)
port skew at ss                 0.159 ns (at most 0.5)
clock pin slew at tt            133 ps (at most 150)
placed cells, cell area         49,886, 574,796 um2
IR drop                         0.50% (8.93 mV on ``vccd1``)
power (workload, tt)            165.8 mW, 87.9 of it the SRAMs' (an estimate)
clk skew / insertion at ss      0.831 / 3.605 ns (open, ``clock_tree``); tt 0.482 /
                                2.059, ff 0.335 / 1.420
read capture, worst             +0.039 ns (lane 0, ff)
idle power ratio                14.93% (limit 15%)
==============================  ===================================================

``make clock-check`` passed with skew and insertion at ss open under ``clock_tree``, ``make scan-sim`` passed (8,748
flops in 8 chains, 3,790 shifts) and so did ``make four-state`` (1,200 cycles after reset, 24 events and beats, 6
register accesses). ``make idle-power`` read 14.93% at tt on the extracted layout, with the workload run
``+test=workload``, its sustained window from 33,794 to 183,844 ns and its idle window from 195,986 to 198,498 ns,
and 163,923 of 168,375 pins annotated. Of the idle power, the standard cells take 11.677 mW (of 78.209 mW sustained)
and the SRAMs 4.545 mW (an estimate). Leakage is 0.2 uW in the cells and 0.127 mW in the SRAMs. By the report's
clock groups, the clock that keeps running takes most of the cells' idle share: the trunk 1.391 mW, and the
free-running branches with their registers 8.571 mW (the link table's 2.954 mW of tree and 2.474 mW of registers,
the four lanes' 2.801 mW and the register block's 0.343 mW); the register-port clock takes 0.130 mW and each gated
branch under 0.02 mW.

Revisions
~~~~~~~~~

In the run itself, ECO 1 (scripts of ``75d906f``) gave SIGNOFF FAIL, with setup at ss -0.033 ns at the switch's
clock-gate enable and one net over the antenna ratio, and ECO 2 stopped in its ECO step (``vssd1`` named by a held
route's violation). After the three fixes of the ECO scripts (run record ECO revisions), ``make eco-signoff-rap_eco1``
and ``make eco-signoff-rap_eco2`` made both again in the clean clone at ``7cc600c``, from the same frozen database, in
about 40 and 55 minutes side by side, and each was signed off again with ``--record``:

==========================  ==============================  ==============================
figure                      ``rap_eco1``                    ``rap_eco2``
==========================  ==============================  ==============================
verdict                     OPEN (electrical, goals)        OPEN (routing, DRC, LVS,
                                                            electrical, goals)
setup at ss                 +0.008 ns                       +0.076 ns
router markers, DRC, LVS    0, 0, clean                     8 (5 shorts), 1, 4 shorts
pins over slew at ss        25                              36
idle power ratio            14.96%                          14.92%
scan-sim, four-state        pass (8,752 flops)              pass (8,748 flops)
clock-check                 skew 0.829, insertion 3.605 ns  skew 0.831, insertion 3.605 ns
                            at ss, open; met at tt and ff   at ss, open; met at tt and ff
==========================  ==============================  ==============================

``make views`` built and read back the views of the frozen design and of both revisions in the clean clone.

Earlier run (``e5a349d``)
-------------------------

``make signoff`` ran once before from a fresh clone with an empty build folder, on 26 December 2026 from 13:45 to
16:12 UTC (2 h 27 min). The clone started at commit ``2da621a``. During placement its checkout was
moved to ``e5a349d``, whose only change is in ``flow/pre_grt.tcl`` (the read-capture delay cells opened to the global
route's slew repair, without which a trial of ``2da621a`` stopped there with RSZ-3006). Only the global-route stage's
key reads that file, and the synthesis, floorplan, placement and tree keys of the two commits are equal, so the run is
the one that a clean checkout of ``e5a349d`` gives. The machine was shared with two other flow runs during the route.

Stage times
~~~~~~~~~~~

===========  ========  =====================================================================
stage        time (s)  note
===========  ========  =====================================================================
synth        87
floorplan    42
place        1,090     ECO site boxes reserved ahead of the resizer
cts          290
grt          1,078     repair with the held-back margins, 3,162 diodes at the global route
route        3,875     30 rounds at 12 threads, on a machine loaded by two other runs
route-eco    65        passed through: the route had not ended clean
final        189
===========  ========  =====================================================================

``signoff`` took about 15 minutes at ``-j 8`` (its DRC check 856 s), the own checks about 12 minutes.

Results
~~~~~~~

The route ended after 30 rounds with 15 violations (37,475 after the first), all at the dense address and data pins of
the south lane SRAMs' side edges (x = 484.9 and 563.5 um), against 108 on ``M7_25``. Global-route overflow was 57.

==============================  =====================  ==================================================
figure                          ``M7_25``              this run
==============================  =====================  ==================================================
verdict                         FAIL                   FAIL (record; open: routing, antenna, drc, lvs,
                                                       slack, electrical, goals)
setup at ss / tt / ff           -0.058 / +3.159 /      -0.072 (2 endpoints) / +3.071 / +4.079 ns
                                +4.133 ns
hold at ss / tt / ff            +0.412 / +0.194 /      +0.443 / +0.142 / +0.047 ns
                                +0.096 ns
router markers (signoff)        109                    14 (4 NS Metal, 9 met4 spacing, 1 short)
DRC markers                     158                    11 (8 m4.1, 3 m4.2)
LVS shorts                      1                      1 (lane 1's ``din0[13]`` to its unconnected ``dout0[7]``)
antenna nets                    629                    127
pins over slew at ss            341                    114 (84 of them diode pins)
cell area                       555,052 um2            573,152 um2
IR drop                         0.49%                  0.50%
power (workload, tt)            164.5 mW               166.0 mW
idle power ratio                14.45%                 14.90% (limit 15%)
clk skew / insertion at ss      0.962 / 3.765 ns       0.856 / 3.737 ns
read capture at ff, worst       -0.030 ns (bank 0)     -0.032 ns (bank 0)
==============================  =====================  ==================================================

``record`` failed because the cell area (573,152 against 555,052 um2) and the excepted endpoints (1,584 against
1,576) moved by more than its tolerance from the recorded ``M7_25``. scan-sim and four-state passed, idle-power passed
at 14.90% (164,330 of 167,454 pins annotated), and clock-check failed on bank 0's read capture at ff, with skew and
insertion at ss open. Both ECO revisions stopped at their first line: their scripts source ``flow/pre_grt.tcl``, which
read the global route's margins from variables that only the flow sets (``can't read "::env(RAP_GRT_SLEW_MARGIN)"``).
That is fixed on the main line, and the revisions were not run on this database.

What it showed
~~~~~~~~~~~~~~

- The last router violations sit where the dense pins of a turned SRAM (0.68 um apart, the met3 pitch) are 0.15 um
  off the met3 tracks: the via at each pin's end overhangs the pin toward its neighbour. The turned macros now move by
  0.15 um onto the tracks (``flow/macro_place.tcl``).
- 84 of the 114 slew misses are diode pins on nets that the global route's antenna repair loaded after its slew
  repair. A second slew repair after the antenna repair stopped the resizer on the global route's parasitics
  (EST-0104, inconsistent parasitics state), so those nets are left to the hold stage on the routed database.
- The hold stage, which would have balanced the SRAM read clocks and repaired the antennas that the route left, passed
  the database through because the route had not ended clean. It now runs on such a route too, since it routes its
  changed nets with every other route held.
