# rap: read assembly and kinetic packer

`rap` is one slice of a single-molecule sequencer's output chip. It takes four lanes of base-caller events (one
sensor quadrant, 1,024 wells), quantizes each event into a 16-bit record, collects the records of each well into
segments of up to 64 records in nine on-chip SRAMs, and sends each closed segment to the host link framer as a
packet with a header and a CRC-32. It is written in SystemVerilog and built flat in sky130hd at 80 MHz.

![Routed layout of release 1.4: arrangement A4 at 27% starting utilization](runs/img/layout.png)

**Release 1.4 at commit `7ce98c2`. Status: not signed off.** The frozen design and both ECO revisions pass every
check but the die-area goal, which stays open on all three (`SIGNOFF OPEN`). Release 1.4 is the database that one
`make signoff` built from a clean checkout of `7ce98c2` with an empty `build/` on 28 December 2026, revisions
included (run `rel3`, run record Outline walk-down, section Release run from a clean checkout): arrangement A4
(lane SRAMs in the west, banks and link table in the east, the logic that joins them in a hub channel) on W27's
die, 2,751.72 x 1,373.60 um (3,779,763 um2, 27.02% starting utilization), 3.7% smaller than release 1.2's. The RTL
is frozen at `7358dd9` with review R44's change. The global route overflows by 154 at the mouths of the band
between the bank rows, and the detailed route ends with no violation after 14 rounds.

- **Frozen design (`rap`).** SIGNOFF OPEN with only the die-area goal open (run `rap_record`). 28 checks pass, among
  them DRC, LVS, routing, antenna, electrical, grid, IR, macros, clocks, and setup, hold, recovery and removal at
  every corner in both modes. `make clock-check`, `make scan-sim`, `make four-state` and `make idle-power` (13.97%)
  pass.
- **ECO 1 (`rap_eco1`).** SIGNOFF OPEN with only the die-area goal open (run `rap_eco1_record`), setup +0.161 ns at
  ss; its own checks pass (idle power 14.01%).
- **ECO 2 (`rap_eco2`).** SIGNOFF OPEN with only the die-area goal open (run `rap_eco2_record`), setup +0.205 ns at
  ss; its own checks pass (idle power 13.96%). Far new loads of a frozen driver now go to a new buffer beside it,
  and every slew is within its limit (review R45).

**Faults of release 1.4, mended in the sources, not yet in a signed-off layout.** The locked bench's `test=exhaust`
fails on release 1.4's RTL and on all its revisions, and its `test=envelope` on `rap_eco1`:

1. `SWEEPS` counted page-exhaustion sweep starts that every sweeping lane ignored, and lanes that had ended their sweep
   were swept again while one lane's sweep was held up; with `SWEEP_WAIT` at 0 or 1 one exhaustion still counted two
   starts. A lane now counts as waiting for a page only while it is not sweeping and no sweep start is reaching it
   (`8d222af`, `26fd28e`, section RTL freeze).
2. `rap_eco1` took 0.744 to 0.748 events a cycle from sources that offer an event in every cycle: with the host
   behind, the early close cut every segment at its page boundary. Its allocator now takes no page request while fewer than
   64 pages are free and a packet waits to leave (`9a7b2c5`); on the patched RTL the saturated lanes take 33,095 to
   33,373 events in 40,000 cycles (bench, seed 1).
3. The hand-off `rap_func.sdc` held `test_mode` and `scan_en` at 0 only when `SIGNOFF_MODE` was set. It now holds
   both for every reader (`8d222af`); the flow frees them in its own copy (`flow/rap_flow.sdc`), and `make views`
   reads the delivered file back.
4. `make clock-check` timed every corner on the final SPEF, so the read capture at ff below (+0.088 ns) rests on
   the slow corner's extraction at the fast corner. Each corner now reads its own extraction (`935d2fd`). That SPEF
   was also not extracted with the kit's maximum rules, as sign-off's is: the platform's `config.mk` overrode the
   rules, and its pattern rules read 5.7% less capacitance. The flow now gives the rules on ORFS's command line
   (`81415eb`). Release 1.4's database was not measured again.

A release with these mends has not been signed off. Its latest complete route, `rel15g` (`make final` of `26fd28e`
to the global route and of `81415eb` from there, run record Spare cells and release 1.5, picture
`runs/img/rel15g_layout.png`), gave SIGNOFF FAIL on the frozen design with 27 checks passed: setup +0.222 ns at ss and
hold +0.079 ns at ff, and crossings, clocks, DRC, LVS, antenna, IR (0.50%), equivalence and gate-level simulation
passed. It missed these, and the sources now carry a change for each:

- electrical: one net (`net18554`) read 0.920 ns of slew at ss against 0.75. Its route went round a bank SRAM
  (302 fF, 2,541 ohm), where the route stage's repeater found no place on either straight way. A repeater now goes
  halfway along the shortest way round the macros, in a placement row (`8db7481`, `de8eea4`);
- `make clock-check`: insertion 3.500 ns at ss against 3.5 ns, over by less than 1 ps, at the switch's registers
  (skew 0.547 ns; tt and ff passed, and the read capture was met at every corner on its own extraction, worst +0.033
  ns at ff). Each trunk driver now takes three taps, not five (`8db7481`);
- `make idle-power`: 15.50% against 15%. The ingest entries now load only with a take (`a1240dc`, section RTL
  freeze), which stops 1.56 mW of switching in the idle window;
- record: `runs/signoff.csv` holds release 1.4's figures until a release is recorded.

ECO 1's script now holds the page requests on the allocator's whole side of their forward cone, copying the cells that
also feed other logic (`4f1fe2d`). On `rel15g` it added 30 cells and removed 3, and sign-off passed 28 checks on it,
among them equivalence, the gate-level bench (`host_stall` and `envelope` included), antenna and slack, and failed only
the base's net and the record. ECO 3 passed every other check on `rel15g`, frozen with `base_layers` kept, and ECO 2
(199 cells of its 200) every other check that ran.

The first run with all these changes, `rel16` (run record Spare cells and release 1.5, section The ingest change and
the route stage's crash, picture `runs/img/rel16_layout.png`), is the candidate for release 1.5 and is not signed off.
Its unseeded route stopped on signal 11 in the router's pin access after the repairs, three times at the same place;
the cause is not known. The same global route routed with seed 7 and 0.5, now the flow's default (`6d321e3`), went
through: `make final ROUTE_SEED=7 ROUTE_K=0.5` of `7c1101a`. On that database:

- `signoff --record` on the frozen design: SIGNOFF FAIL, 27 passed. Setup +0.141 ns at ss, hold +0.079 ns at ff,
  power 166.1 mW at tt; electrical, DRC, LVS, antenna, routing, IR, crossings, equivalence, the gate-level bench and
  the mutants passed. It failed clocks on two register clock pins at tt (151.53 ps against 150, worst at
  `u_link_port.write_addr[1]`). Its figures are in `runs/signoff.csv`;
- `make clock-check`: insertion 3.509 ns at ss against 3.5 (the latest pin a spare flop, `spare_packer_flop_1`), skew
  0.522 ns; tt and ff passed, with the read capture met at every corner on its own extraction;
- `make scan-sim` and `make four-state` passed;
- `make idle-power` stopped before its ratio, since 97 of the 1,671 pins of the gated trees' cells had no activity
  from the VCD, under the check's annotation bar. The ratio was not measured;
- `rap_eco1`: SIGNOFF FAIL with 28 passed, equivalence and the gate-level bench among them; it failed the base's
  clock-pin slew and the record (its row is release 1.4's);
- `rap_eco3`: the metal-only script wrote no database, since three violations against held wires stayed after a
  spare diode on its new net;
- `rap_eco2`: SIGNOFF FAIL with 28 passed (182 cells added, within 200); it failed the base's clock-pin slew and the
  record (its row is release 1.4's).

The sources now carry a change for each of `rel16`'s misses. A late clock pass after the route repairs holds every
register clock pin to 170 ps and 3.43 ns at ss, by splitting, upsizing or halving its leaf (`411579d`); on `rel16` the
split before the repairs had found 63 pins over 180 ps at ss on 5 leaves and none to split, and the registers already
reached 3.509 ns. ECO 3's metal-only antenna round gives up a spare diode that a held wire blocks (`411579d`).
`make idle-power` names the pins that it finds without activity (`cfa8d18`); on the tree stage's netlist of the same
run every pin had activity (14.69% on placement parasitics), so the pins that `rel16` lacked come from the route
stage or the finish, and their cause is not yet found. On the same run's route before its repairs the ratio read
15.06% (placement estimates, an estimate): the ingest change lowered the sustained window's power as well as the idle
one's, so `make idle-power` may still miss 15% once the gap is closed, and the free-running branches and their
registers (7.75 of 11.34 idle mW there) are where a further change would act. The run with these changes, `rel17` (run record Spare cells
and release 1.5, section The late clock pass), repeated `rel16` up to its route repairs; its route stage had not ended
when this README was last changed, and nothing of it is signed off. The same route with seed 11 (`rel17b`) stopped on
the router's crash after its repairs.

Earlier routes are in the same run record: `rel15d` and `rel15f` failed setup at ss by -0.106 and -0.035 ns, where the
flow's extraction, on the platform's via resistances and then on its pattern rules, read them met. Until a route
with the mends is signed off, release 1.4 stays the release handed off.

`make signoff` itself ended on ECO 2 with a stale row of `signoff/pending`, under which nothing failed any more. The
row was removed (`58e5689`), and the record runs on the same databases gave the verdicts above. Every stage of the run
repeated release 1.3's within the record check's spread; release 1.3 (`617e449`, run `rel2`) had the same outline,
with ECO 2 failing slew at ss.

Release 1.2 (`ae0cf40`, 25%, 3,926,779 um2) stays in the records. Its verdicts held for the route of the machine that
recorded them: a clean `make signoff` of `fa30eaf` on another machine failed on one SRAM address pin's slew and ECO 1
on a met1 short (reviews R47 and R53), and a third route on this machine on two m1.2 markers (R59). The fixes of all
three are in the present flow.

## Changes from release 1.2

- The RTL stores no constant or duplicate register any more, and synthesis runs the stock script (review R44): 35,642
  cells and 376,634 um2 synthesized, against 36,302 and 384,185.
- The outline: W27, 2,751.72 x 1,373.60 um (3,779,763 um2, 27.02% starting utilization), 3.7% smaller than release
  1.2's die. A4 at 28% and 30% overflowed at the global route by 371 and 1,275 at the mouths of the band between the
  bank rows (run record Outline walk-down), and three attempts at 46% missed (run record Outline at 46%).
- Every SRAM input whose driver stands over 150 um away gets a buffer beside its pin, and the route repairs end with
  a late slew pass after the last diode round (R47). An SRAM output over 85% of its capacitance limit gets a
  `buf_2` beside its pin, and a repeater keeps 1 um from the macros where 10 um leaves no place (R60).
- The clock trunk's nets are routed first, alone, and their guides replace the full global route's (R67): the full
  route had sent four of the six arms round the lane band's congestion, the far one by 3,167 um for a tap 1,241 um
  away.
- The SRAM clocks and early leaves are balanced a second time on the extraction of the routed repairs (R61), a late
  SRAM clock leaf is fed from ahead of its chain only where that net feeds the chain alone, and the hold rounds run
  once more on the final extraction (R65). The SRAM clock pins keep 0.1 ns inside the skew and insertion limits and
  the route's hold margin is 0.08 ns (R46). The clock check traces read registers through buffer chains (R62).
- The route-eco stage fills notches within one net's wiring (R59), patches turns without extension and short end
  segments that the GDS writer would cut (R66), and its patches keep the wide-metal spacing from macro obstructions
  (R66). The route repairs apply the platform's dont_use list (R64), and `reg_rst_n`'s input buffer is a
  `clkdlybuf4s25_1` (R60).
- The ECO scripts size or buffer every new gate by the distance to its farthest load (R45), size new gates and the
  frozen drivers of their inputs by slack at ss (R46), give held wires their true length, release the nets near a
  marker that stays, and fail when a violation is left (R53). ECO 1's close-term search takes a group of a gate's
  inputs, and ECO 1 folds pool_low into the drivers of the term's pages factor, so it adds no stage (R63).

The route differs from that of release 1.1 (commit `08d9616`), which was built on the machine used before. The
stages up to the global route are equal, but the detailed route's rounds differ from the first round on.

## RTL freeze

The RTL is frozen at commit `7358dd9`. Later RTL changes need a reason from a report, a review or a failing test,
written in the commit. Four changes since:

- review R44: 183 register bits that only ever held a constant or a copy of another register are gone, and synthesis
  runs the stock script again (run record Constant registers);
- `8d222af`: a lane counts as waiting for a page only while it is not sweeping (`page_wait` in
  `rtl/rap_well_pipe.sv`). While its own sweep ran with its event withdrawn, the allocator kept starting sweeps every
  `SWEEP_WAIT` cycles, `SWEEPS` counted starts that every sweeping lane ignored, and lanes that had ended their sweep
  were swept again. The bench's `test=exhaust` checks the growth of `SWEEPS` against the sweeps of a quiet lane;
- `26fd28e`: nor while a sweep start is reaching it (`&& !sweep_start`). With `SWEEP_WAIT` at 1 the lanes' `sweeping`
  flops were set only at the edge after the start, so the allocator's wait count, restarted at 1, reached the wait
  again and a second start, which every lane ignored, was counted. `test=exhaust` runs its last part at `SWEEP_WAIT` 2
  and then 1;
- `a1240dc`: the ingest entries load the port's data only with a take (`rtl/rap_ingest.sv`). They had loaded it
  whenever they were free, on the lane's free-running clock, so data that the bench changes while `ingN_valid` is
  low switched the well pipe's input logic in every idle cycle: 1.56 mW of the 12.39 mW of idle standard-cell power
  on `rel15g`, where `make idle-power` read 15.50% against 15%.

| figure | value |
|---|---|
| `CQ_DEPTH` | 25 |
| synthesized standard cells | 35,642 (36,302 at release 1.2; run record Constant registers) |
| synthesized standard-cell area (before scan, taps, tree and repair) | 376,634 um2 (384,185 um2 at release 1.2, whose synthesis kept the constant registers) |
| die outline at 46% starting utilization, 2:1 | 2,534.14 x 1,264.80 um (3,205,180 um2), core 2,484.46 x 1,215.84 um |
| working outline (27%, releases 1.3 and 1.4) | 2,751.72 x 1,373.60 um, core 2,702.04 x 1,324.64 um (release 1.2: 25%, 2,803.24 x 1,400.80 um; the first full pass ran at 34%, 2,643.16 x 1,319.20 um, on the netlist before the constant registers were kept; K7_30 at 30%, 2,704.34 x 1,354.56 um) |

## Targets

All figures below come from the release 1.4 run, described in the run record Outline walk-down (section Release
run from a clean checkout):

- `make signoff ROUTE_THREADS=14 SIGNOFF_THREADS=12 ECO_THREADS=6` ran in a clean checkout of `7ce98c2` with an empty
  `build/` (run `rel3`), from synthesis to both revisions. It ran `signoff` on all three designs and the project's
  own checks on the frozen design.
- The runs `rap_record`, `rap_eco1_record` and `rap_eco2_record` are `signoff --record` runs on the same databases at
  `58e5689`. They wrote `runs/signoff.csv`.
- The own checks on each revision and `make views` ran in the same checkout.
- Timing is extracted, with 5% derates and 0.4 ns of setup uncertainty. SRAM timing and power are estimates.

| target | specification | `rap` (frozen) | `rap_eco1` | `rap_eco2` | from |
|---|---|---|---|---|---|
| core clock | 80 MHz (12.5 ns) | met: setup +0.203 ns at ss, +2.889 at tt, +3.968 at ff | met: +0.161 ns at ss, +2.889 at tt, +3.968 at ff | met: +0.205 ns at ss, +2.889 at tt, +3.967 at ff | `signoff` slack |
| hold | ss and ff, 50 ps uncertainty | met: +0.351 ns at ss, +0.178 at tt, +0.087 at ff (functional) | met: +0.351 / +0.178 / +0.086 ns | met: +0.351 / +0.178 / +0.082 ns | `signoff` slack |
| register port, scan shift | 20 MHz asynchronous, 25 MHz | both modes met; least hold or removal in shift mode +0.044 ns at ff | met; +0.044 ns at ff | met; +0.044 ns at ff | `signoff` slack |
| route | clean | 0 router markers, DRC 0, LVS clean, antenna 0 nets | 0 markers, DRC 0, LVS clean, antenna 0 | 0 markers, DRC 0, LVS clean, antenna 0 | `signoff` routing, drc, lvs, antenna |
| electrical | slew 0.75 ns, SRAM pins at the SDC's limits | met at every corner (worst slew 0.612 ns at ss, lane 1's `addr0[3]`; worst SRAM output 25.04 of 27.56 fF) | met (0.611 ns, 25.04 fF) | met (0.612 ns, 26.26 fF) | `signoff` electrical |
| clock skew, insertion | 0.6 ns, 3.5 ns | met: 0.548 and 3.399 ns at ss, 0.301 and 1.927 at tt, 0.203 and 1.324 at ff, both modes; read capture met at every corner on the maximum-RC SPEF (worst +0.088 ns, bank 0 at ff; not measured on each corner's own extraction); clock pin slew 117 ps at tt (at most 150) | met: 0.547 and 3.398 ns at ss, 0.301 and 1.926 at tt, 0.203 and 1.324 at ff; read capture worst +0.088 ns | met: 0.549 and 3.402 ns at ss, 0.302 and 1.928 at tt, 0.206 and 1.326 at ff; read capture worst +0.088 ns | `make clock-check`, `signoff` clocks |
| port budgets | ingest 5.5 ns, host 6.5 ns, register port 40% | in the SDC, counted from the mean clock arrival; port skew at ss 0.160 ns for the ingest registers (at most 0.5) and 0.006 ns for the register port (at most 1.5) | 0.161 and 0.006 ns | 0.164 and 0.006 ns | `signoff` clocks |
| idle power | at most 15% of sustained | 13.97% at tt (workload run `+test=workload`, sustained 33,794 to 183,844 ns, idle 195,986 to 198,498 ns, 161,636 of 164,049 pins annotated) | 14.01% (161,707 of 164,124 pins) | 13.96% (162,294 of 164,712 pins; revision's own bench) | `make idle-power` |
| static IR drop | 3% per rail | 0.49% (8.87 mV) at the workload's 164.4 mW, at the feed points of `signoff/rap.sources.toml` | 0.49% | 0.49% | `signoff` ir |
| sustained rate | 3 events per 4 cycles on every lane | 750 per 1,000 cycles on the slowest lane; the bench passes on the routed netlist from every start (`signoff` gatesim) | 750; gatesim passes; from sources that offer an event in every cycle 0.744 to 0.748 (fault 2 above) | 750; gatesim passes | bench `test=workload` |
| cells | about 35,000 | 35,642 synthesized (376,634 um2); 47,274 placed (560,142 um2 without fill), against about 500,000 um2 asked by review R26 | 47,296 placed (560,401 um2) | 47,466 placed (561,849 um2) | `signoff` size, placement |
| ECO goals | at most 200 cells added, 400 moved | - | met: 18 added, 1 removed, 0 moved | met: 187 added, 20 sized in place, 1 moved | `signoff` goals, frozen |
| outline | 2:1 at 46% starting utilization | open: 27.02% (2,751.72 x 1,373.60 um, 3,779,763 um2, aspect 2.003) against the goal of 3,190,000 um2; three attempts at 46% missed, and 28% and 30% overflowed at the global route | as frozen | as frozen | run records Outline at 46%, Outline walk-down |
| layers | signals met1 to met4, grid met4 and met5 | as set, and held by `scripts/check_floorplan.tcl` in CI | as frozen | as frozen | CI |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches; mutants 28 of 30 and 15 of 20 | 100%, 99.6% | 100%, 99.6% | `signoff` coverage, mutants |
| netlist against RTL | every register; each revision proved equal to its patched RTL | passes (rtl, equiv, structure) | proved equal to its patched RTL; frozen parts unchanged | proved equal to its patched RTL; frozen parts unchanged | `signoff` rtl, equiv |
| scan, four-state | every chain shifts; no unknown after reset | pass (8,564 flops in 8 chains; 1,200 cycles) | pass (8,568 flops) | pass (8,564 flops) | `make scan-sim`, `make four-state` |

The design is flat, so timing needs no separate flat analysis across a hierarchy.

Every miss stands in `signoff/pending` with its figure: the die-area goal on all three designs and the starting
utilization. The open work is the outline itself: on W28 (28%) arrangement A4 overflowed in the band above the gap between
the upright banks, A8 (bank 2 mirrored) cleared that column but stopped at the global route on bank 2's read
clock, whose net the global route took round the gap, and A9 (the gap widened) kept that clock straight but
overflowed by 380 above bank 2's write data (run record Outline walk-down, reviews R70 and R71). Then come the cell area against R26, and the thin margins of the clock check at ss
(skew 0.548 of 0.6 ns, insertion 3.402 of 3.5 ns) and of hold in shift mode at ff (+0.044 ns). These figures rest
on one machine's routes: the clean `make signoff` on another machine that review R47 asks for has not been run for
this release. The hand-off views are built by `make views` (Read assembly and kinetic packer: integration notes).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/rap.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the two Murphi models and the generator of the directed cases |
| `tests/cases/` | directed cases written by the reference model, and inputs of the project's own checks |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the ORFS configuration and the project's Tcl hooks; its notes (Physical flow) explain the floorplan |
| `scripts/` | the project's own floorplan, clock-tree and register checks |
| `sim/` | the scan shift and four-state simulations of the final netlist |
| `power/` | the idle-power check |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `eco/` | the three ECO revisions: patches of RTL, model, specification and bench, the netlist ECO scripts, and the metal-only script that ECO 3 uses |
| `doc/` | specification, interface, design review, models, verification, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The build needs the tools installed on the team's machines: OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, the sky130A PDK with its SRAM macros
(`$PDK_ROOT`), Rumur for `make model`, and `signoff`, the sign-off command, which judges every result. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

`make ci` is the test command, and `.ci/run` calls it after installing what it needs. It runs
`signoff run signoff/rap.toml --only lock,design,bench,mutants,coverage` and applies both ECO patches to copies of the
sources (`make eco-copies`), the flow through placement with its checks
(no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies, and the floorplan
and scan targets of `scripts/check_floorplan.tcl`, which is also shown to fail on a bad floorplan), and
`signoff run --early` on the placed database. Synthesis checks that each register bit of the RTL that is read keeps a
flop of its name (`scripts/check_registers.py`), and CI shows that check failing on a netlist with one flop taken out.
The first step needs no flow, so `.ci/run` runs it beside the others: a rehearsal of commit `9de1c71` in a fresh clone
with an empty `HOME` passed all three steps, the flow steps in 1,283 s and the first in 175 s beside them (1,054 s
for the flow steps before the placer's routability mode).

`make signoff` builds every stage to GDS, prints each stage's time, then runs `signoff run signoff/rap.toml` and the
project's own checks, and fails if any of them fails: `make clock-check` (clock skew, insertion delay and SRAM read
capture at every corner and mode; on a routed database each corner reads its own extraction, maximum rules at ss,
nominal at tt and minimum at ff), `make scan-sim` (scan shift through every chain), `make four-state` (no unknown
control output after reset, in Icarus) and `make idle-power` (idle over sustained standard-cell power). Each own check
has a `-fail` target that shows it failing on a bad input. The stages are also targets of their own: `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make route-eco` and `make final`, and each restarts only when the
content of its inputs changes. Static IR drop is judged by `signoff` itself (its ir check, with each SRAM at 6 mW).
`make views` builds the hand-off views of the final database into `build/views/rap/` (GDS, LEF abstract, netlists,
Liberty and SPEF at each corner, the SDC of each mode) and reads the LEF and Liberty back, and the functional SDC as
delivered, which must hold `test_mode` and `scan_en` at 0 on every pin that they reach (`scripts/check_sdc_case.tcl`). `VIEWS_DESIGN` and
`VIEWS_ODB` name a revision and its database. `make model` runs both Murphi models (outside CI, about seven minutes)
and `make cases` writes the directed cases.
The three ECO revisions are patches in `eco/`: `make eco-bench` runs their benches on patched copies, and
`make eco-signoff-rap_eco1` (or `rap_eco2`, `rap_eco3`) makes the revision's database from the routed one and signs
it off, as `make signoff` does for all three (flow notes, ECO revisions and Metal-only revisions). `make eco-checks-rap_eco1`
(and so on) runs the own checks on a revision's database. The own checks run on a revision's database with `CLOCK_CHECK_ODB`, `CLOCK_CHECK_SPEF`,
`NETLIST`, `ODB` and `SPEF` set to its files in `build/eco/layout/<revision>/`. `make idle-power` also needs
`POWER_BENCH_FILES`, set to the bench files named by the revision's copy, `build/eco/<revision>/design.json`. The
frozen bench fails on ECO 2's netlist, since ECO 2 changes the records.
build/ may be a link to a cache folder.
