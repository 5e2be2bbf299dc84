Full run from a clean checkout
==============================

``make signoff`` ran once from a fresh clone with an empty build folder, on 26 December 2026 from 13:45 to 16:12 UTC
(2 h 27 min). It builds every stage to GDS, runs ``signoff`` on the result, then the project's own checks and both ECO
revisions, and fails if any of them does. The clone started at commit ``2da621a``. During placement its checkout was
moved to ``e5a349d``, whose only change is in ``flow/pre_grt.tcl`` (the read-capture delay cells opened to the global
route's slew repair, without which a trial of ``2da621a`` stopped there with RSZ-3006). Only the global-route stage's
key reads that file, and the synthesis, floorplan, placement and tree keys of the two commits are equal, so the run is
the one that a clean checkout of ``e5a349d`` gives. The machine was shared with two other flow runs during the route.

Stage times
-----------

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
-------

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
--------------

- The last router violations sit where the dense pins of a turned SRAM (0.68 um apart, the met3 pitch) are 0.15 um
  off the met3 tracks: the via at each pin's end overhangs the pin toward its neighbour. The turned macros now move by
  0.15 um onto the tracks (``flow/macro_place.tcl``).
- 84 of the 114 slew misses are diode pins on nets that the global route's antenna repair loaded after its slew
  repair. A second slew repair after the antenna repair stopped the resizer on the global route's parasitics
  (EST-0104, inconsistent parasitics state), so those nets are left to the hold stage on the routed database.
- The hold stage, which would have balanced the SRAM read clocks and repaired the antennas that the route left, passed
  the database through because the route had not ended clean. It now runs on such a route too, since it routes its
  changed nets with every other route held.
