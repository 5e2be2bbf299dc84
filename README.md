# rap: read assembly and kinetic packer

`rap` is one slice of a single-molecule sequencer's output chip. It takes four lanes of base-caller events (one
sensor quadrant, 1,024 wells), quantizes each event into a 16-bit record, collects the records of each well into
segments of up to 64 records in nine on-chip SRAMs, and sends each closed segment to the host link framer as a
packet with a header and a CRC-32. It is written in SystemVerilog and built flat in sky130hd at 80 MHz.

![Routed layout of release 1.2: arrangement A4 at 25% starting utilization](runs/img/layout.png)

**Release 1.2 at commit `ae0cf40`. Status: not signed off.** Release 1.2 is the database that `make signoff` built
from a fresh clone on the machine now in use, on 27 December 2026, with the flow of commit `0f62c00` (run record Full
run from a clean checkout, section Release 1.2). It is the lanes-west floorplan (A4: lane SRAMs in the west, banks
and link table in the east, the logic that joins them in a hub channel) at 25% starting utilization, with the RTL
frozen at `7358dd9`. Its global route has no overflow and its detailed route ends with no violation.

- **Frozen design.** `signoff` gives SIGNOFF OPEN with only the die-area goal open (run `rap_confirm`, against the
  committed records). 29 checks pass, the record check included, among them DRC, LVS, routing, antenna, electrical, grid, IR, macros, clocks, and setup, hold, recovery and
  removal at every corner in both modes. `make clock-check` meets skew and insertion at every corner (0.574 and
  3.449 ns at ss).
- **ECO 1 (`rap_eco1`).** SIGNOFF OPEN with only the die-area goal open.
- **ECO 2 (`rap_eco2`).** SIGNOFF OPEN (run `rap_eco2_confirm`). Its route, DRC and LVS are clean, and it stays open
  on 9 pins over the slew limit at ss, where one of its new gates drives a 390 um wire.

Both revisions were made from the frozen database in the same run. The die-area goal stays open on all three, and
every open item is in `signoff/pending` with its figure.

These verdicts hold for the route of the machine that recorded them. A clean `make signoff` of commit `fa30eaf` on
another machine routed differently from the first round (38,685 violations against 39,312) and gave SIGNOFF FAIL on
the frozen design and on ECO 1 (design review R47 and R53):

| design | verdict on the other machine | failed |
|---|---|---|
| `rap` | SIGNOFF FAIL, 28 checks passed | electrical: `u_link_sram.u_macro/addr1[1]` at 0.946 ns of slew at ss in both modes, against 0.75, on a net of about 900 um that the antenna repair gave 66 diodes |
| `rap_eco1` | SIGNOFF FAIL, 27 checks passed | routing and LVS: one met1 short left by the ECO route, whose stage did not fail; electrical: the same SRAM pin |
| `rap_eco2` | SIGNOFF OPEN, 29 checks passed | electrical under its pending row, though the pin over was the frozen design's SRAM pin |

`make clock-check`, `make scan-sim`, `make four-state` and `make idle-power` (14.93%) passed there. The same flow
routed once more on the machine now in use (run `base25`, run record Outline walk-down) gave SIGNOFF FAIL on routing
and DRC: two m1.2 spacing markers between two abutting cells' pins at (2,668.4, 649.0) um, which the route stage's own
router had not reported; electrical passed there. So the release rests on one machine's route. The markers were a
notch in one net's met1, which the flow now fills (review R59). ECO 1's netlist script had not run on the netlist
without constant registers before, and stopped there in its close-term search (fixed); made from W27's route, ECO 1
missed setup at ss by 0.309 ns (R63). ECO 1 has not been made from a 25% route of that netlist.

## Since release 1.2

The head of `main` is not released. It differs from release 1.2 as follows, and `make signoff` builds it on release
1.2's die (`DIE_UM2`, default 3,926,779 um2).

- The RTL stores no constant or duplicate register any more, and synthesis runs the stock script (review R44): 35,642
  cells and 376,634 um2 synthesized, against 36,302 and 384,185.
- Every SRAM input whose driver stands over 150 um away gets a buffer beside its pin, and the route repairs end with
  a late slew pass after the last diode round (R47). At the global route of the 25% outline that cut the diodes from
  3,355 to 2,761, and those on nets into SRAM inputs from 1,114 to 207.
- The SRAM clock pins keep 0.1 ns inside the skew and insertion limits and the route's hold margin is 0.08 ns (R46).
- Three attempts at the specification's 46% missed (run record Outline at 46%). A4's and A7's cut tables need 132%
  and 95% of the link table's column, at least 79% wherever the hub's units stand, and their unblocked rows hold
  348,004 and 377,424 um2 of cells at the placer's density against 430,443 um2 at the floorplan. A7's global route
  past the gate overflowed by 54,171.
- A4 at 30%, 28% and 27% overflowed at the global route by 1,275, 363 and 153, at the mouths of the band between the
  bank rows (run record Outline walk-down).
- The ECO scripts size or buffer every new gate by the distance to its farthest load (R45), give held wires their
  true length, release the nets near a marker that stays, and fail when a violation is left (R53). Made from this
  machine's third route of release 1.2's flow, both revisions routed clean in two held passes, and ECO 2 met every
  electrical limit, so its pending row is gone; ECO 1 missed setup at ss by 0.013 ns, and both kept the base route's
  two m1.2 markers (run record ECO revisions).
- The route-eco stage fills notches within one net's wiring (R59): the two m1.2 markers of this machine's third
  route of release 1.2's flow came from a 10 nm router jog beside a via pad, and with the notch filled that route
  passed `signoff`'s routing and DRC checks (run `nf_drc`).
- The ECOs size their new gates and the frozen drivers of their inputs by slack at ss (R46). On that route ECO 1 went
  from -0.013 to +0.116 ns (run `slack1`). ECO 1's close-term search now also takes a group of a gate's inputs, which
  the new netlist needs in lane 2.
- W27 (27%, 2,751.72 x 1,373.60 um) went to GDS from a clean checkout of a candidate commit (run `rc`, run record
  Outline walk-down): DRC, LVS, routing and antenna passed with 26 checks, idle power read 13.92%, and it failed on
  four slew pins and one SRAM output's capacitance, one shift-mode removal at ff (-0.001 ns) and the clock check at
  ss (skew 0.789 ns, insertion 3.628 ns). ECO 1 made from it missed setup at ss by 0.309 ns on lane 1's close term
  (run `rc_eco1`). The fixes (R60 to R62) are in the flow. W27 with them (run `W27b`) stopped at the finish on a
  probe cell that the route sizing had chosen (R64, fixed). With that fixed and a late spare in the SRAM clock
  balance (R65), run `W27d` passed every slack item (setup +0.190 ns at ss, hold +0.044 ns), LVS, antenna, IR and
  idle power (14.01%), and failed on the far trunk tap's slew (0.968 ns at ss), two router-rule markers and six
  met1 DRC markers (R66), and the clock check at ss (skew 0.608 ns, insertion 3.579 ns: that tap's registers). The
  branch
  `release-w27` is the head of `main` with W27's die as the default of `make signoff`, its power feed points and
  pending rows, for the release run once R63 and R65 are closed.

The route differs from that of release 1.1 (commit `08d9616`), which was built on the machine used before. The
stages up to the global route are equal, but the detailed route's rounds differ from the first round on. The same
flow, run here, first stopped in the route stage's repairs; the fix is in `07a4294`.

## RTL freeze

The RTL is frozen at commit `7358dd9`. Later RTL changes need a reason from a report, a review or a failing test,
written in the commit. The one change since is review R44: 183 register bits that only ever held a constant or a copy
of another register are gone, and synthesis runs the stock script again (run record Constant registers).

| figure | value |
|---|---|
| `CQ_DEPTH` | 25 |
| synthesized standard cells | 35,642 (36,302 at release 1.2; run record Constant registers) |
| synthesized standard-cell area (before scan, taps, tree and repair) | 376,634 um2 (384,185 um2 at release 1.2, whose synthesis kept the constant registers) |
| die outline at 46% starting utilization, 2:1 | 2,534.14 x 1,264.80 um (3,205,180 um2), core 2,484.46 x 1,215.84 um |
| working outline (25%) | 2,803.24 x 1,400.80 um, core 2,753.56 x 1,351.84 um (the first full pass ran at 34%, 2,643.16 x 1,319.20 um, on the netlist before the constant registers were kept; K7_30 at 30%, 2,704.34 x 1,354.56 um) |

## Targets

All figures below come from the release 1.2 run, described in the run record Full run from a clean checkout:

- `make signoff` ran in a fresh clone, at commit `7b59fa3` up to the global route and at `0f62c00` from the route
  on. It ran `signoff` on all three designs and the project's own checks on the frozen design.
- The runs `rap_record`, `rap_eco1_record` and `rap_eco2_record` are `signoff --record` runs on the same databases.
  They wrote `runs/signoff.csv`. The runs `rap_confirm` and `rap_eco2_confirm` then ran `signoff` again against the
  committed records and pending rows.
- The own checks and `make views` of each revision ran in the same clone.
- Timing is extracted, with 5% derates and 0.4 ns of setup uncertainty. SRAM timing and power are estimates.

| target | specification | `rap` (frozen) | `rap_eco1` | `rap_eco2` | from |
|---|---|---|---|---|---|
| core clock | 80 MHz (12.5 ns) | met: setup +0.059 ns at ss, +3.392 at tt, +4.135 at ff | met: +0.012 ns at ss, +3.392 at tt, +4.135 at ff | met: +0.050 ns at ss, +3.391 at tt, +4.135 at ff | `signoff` slack |
| hold | ss and ff, 50 ps uncertainty | met: +0.226 ns at ss, +0.080 at tt, +0.035 at ff (functional) | met: +0.228 / +0.083 / +0.039 ns | met: +0.226 / +0.080 / +0.035 ns | `signoff` slack |
| register port, scan shift | 20 MHz asynchronous, 25 MHz | both modes met; removal in shift mode +0.025 ns at ff | met; removal +0.025 ns at ff | met; removal +0.025 ns at ff | `signoff` slack |
| route | clean | 0 router markers, DRC 0, LVS clean, antenna 0 nets | 0 markers, DRC 0, LVS clean, antenna 0 | 0 markers, DRC 0, LVS clean, antenna 0 | `signoff` routing, drc, lvs, antenna |
| electrical | slew 0.75 ns, SRAM pins at the SDC's limits | met at every corner | met | open: 9 pins over at ss (worst 0.781 ns, a new gate of lane 3's rounding logic driving 390 um); met at tt and ff | `signoff` electrical |
| clock skew, insertion | 0.6 ns, 3.5 ns | met: 0.574 and 3.449 ns at ss, 0.331 and 1.959 at tt, 0.231 and 1.344 at ff, both modes; read capture met at every corner (worst +0.053 ns, lane 1 at ff); clock pin slew 133 ps at tt (at most 150) | met: 0.573 and 3.447 ns at ss, 0.320 and 1.957 at tt, 0.213 and 1.343 at ff; read capture worst +0.052 ns | met: 0.580 and 3.456 ns at ss, 0.334 and 1.962 at tt, 0.234 and 1.346 at ff; read capture worst +0.055 ns | `make clock-check` |
| port budgets | ingest 5.5 ns, host 6.5 ns, register port 40% | in the SDC, counted from the mean clock arrival; port skew 0.276 ns at ss, within 0.5 | port skew 0.247 ns | port skew 0.276 ns | `signoff` clocks |
| idle power | at most 15% of sustained | 14.93% at tt (workload run `+test=workload`, sustained 33,794 to 183,844 ns, idle 195,986 to 198,498 ns, 163,939 of 168,365 pins annotated) | 14.96% (163,999 of 168,428 pins) | 14.92% (164,571 of 168,999 pins; revision's own bench) | `make idle-power` |
| static IR drop | 3% per rail | 0.50% (8.94 mV) at the workload's 165.9 mW, fed at both ends of every met5 strap | 0.50% | 0.50% | `signoff` ir |
| sustained rate | 3 events per 4 cycles on every lane | 750 per 1,000 cycles on the slowest lane; the bench passes on the routed netlist from every start (`signoff` gatesim, 24 of 24) | 750; bench passes (gatesim 24 of 24) | 750; bench passes (gatesim 24 of 24) | bench `test=workload` |
| cells | about 35,000 | 36,302 synthesized (384,185 um2); 49,868 placed (575,108 um2 without fill), against about 500,000 um2 asked by review R26 | 49,886 placed (575,346 um2) | 50,042 placed (576,684 um2) | `signoff` size, placement |
| ECO goals | at most 200 cells added, 400 moved | - | met: 16 added, 1 removed, 1 moved (a sized driver) | met: 172 added, 0 moved | `signoff` goals, frozen |
| outline | 2:1 at 46% starting utilization | open: 25% (2,803.24 x 1,400.80 um, 3,926,779 um2, aspect 2.001) against the goal of 3,190,000 um2; no lanes-west arrangement passes its cut table at 46% | as frozen | as frozen | run records Lanes-west floorplan, Routing trials |
| layers | signals met1 to met4, grid met4 and met5 | as set, and held by `scripts/check_floorplan.tcl` in CI | as frozen | as frozen | CI |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches; mutants 28 of 30 and 15 of 20 | - | - | `signoff` coverage, mutants |
| netlist against RTL | every register; each revision proved equal to its patched RTL | passes (rtl, equiv, structure) | proved equal to its patched RTL; frozen parts unchanged | proved equal to its patched RTL; frozen parts unchanged | `signoff` rtl, equiv |
| scan, four-state | every chain shifts; no unknown after reset | pass (8,748 flops in 8 chains; 1,200 cycles) | pass (8,752 flops) | pass (8,748 flops) | `make scan-sim`, `make four-state` |

The design is flat, so timing needs no separate flat analysis across a hierarchy.

Every miss stands in `signoff/pending` with its figure. The open work is ECO 2's slew at ss (new cells that drive long wires are not sized), ECO 1's cells outside their
reserved boxes, ECO 1's thin setup at ss (+0.012 ns), the cell area against R26, and the die-area goal. The hand-off views are built by `make views` (Read assembly and kinetic packer: integration
notes).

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
| `eco/` | the two ECO revisions: patches of RTL, model, specification and bench, and the netlist ECO scripts |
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
capture at every corner and mode), `make scan-sim` (scan shift through every chain), `make four-state` (no unknown
control output after reset, in Icarus) and `make idle-power` (idle over sustained standard-cell power). Each own check
has a `-fail` target that shows it failing on a bad input. The stages are also targets of their own: `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make route-eco` and `make final`, and each restarts only when the
content of its inputs changes. Static IR drop is judged by `signoff` itself (its ir check, with each SRAM at 6 mW).
`make views` builds the hand-off views of the final database into `build/views/rap/` (GDS, LEF abstract, netlists,
Liberty and SPEF at each corner, the SDC of each mode) and reads the LEF and Liberty back. `VIEWS_DESIGN` and
`VIEWS_ODB` name a revision and its database. `make model` runs both Murphi models (outside CI, about seven minutes)
and `make cases` writes the directed cases.
The two ECO revisions are patches in `eco/`: `make eco-bench` runs their benches on patched copies, and
`make eco-signoff-rap_eco1` (or `rap_eco2`) makes the revision's database from the routed one and signs it off, as
`make signoff` does for both (flow notes, ECO revisions). The own checks run on a revision's database with `CLOCK_CHECK_ODB`, `CLOCK_CHECK_SPEF`,
`NETLIST`, `ODB` and `SPEF` set to its files in `build/eco/layout/<revision>/`. `make idle-power` also needs
`POWER_BENCH_FILES`, set to the bench files named by the revision's copy, `build/eco/<revision>/design.json`. The
frozen bench fails on ECO 2's netlist, since ECO 2 changes the records.
build/ may be a link to a cache folder.
