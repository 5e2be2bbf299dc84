# rap: read assembly and kinetic packer

`rap` is one slice of a single-molecule sequencer's output chip. It takes four lanes of base-caller events (one
sensor quadrant, 1,024 wells), quantizes each event into a 16-bit record, collects the records of each well into
segments of up to 64 records in nine on-chip SRAMs, and sends each closed segment to the host link framer as a
packet with a header and a CRC-32. It is written in SystemVerilog and built flat in sky130hd at 80 MHz.

![Routed layout of arrangement A4 at 25% starting utilization](runs/img/layout.png)

**Status: not signed off.** The RTL is frozen (below). The lanes-west floorplan (A4: lane SRAMs in the west, banks
and link table in the east, the logic that joins them in a hub channel) has been taken to a GDS at 25% starting
utilization and through a whole `signoff` run in both modes. On that database every setup, hold, recovery and
removal check passes at every corner, and so do port skew, clock pin slew and the supply grid. The verdict is
SIGNOFF FAIL, because the grid check's pending row was stale; routing, antenna, IR, DRC, LVS, electrical and the
die-area goal are open, each in `signoff/pending` with its figure. The layout is not clean: global routing overflows
by 109, and the detailed route ends with 327 violations, all at the pin edges of the turned SRAMs, plus 1,153 met3
jogs under the minimum area that the router does not count. The figures below come from run record Routing trials
(database `M6_25`, built from the sources of commit `1823296` with the hold stage of `9d96c93`) unless another
record is named. The flow has since added the met3 patches (tried on a copy of the previous database: 1,192 of
1,193 patched) and SRAM views whose met3 frame matches the macros' own metal; run `M7_25` with both had not finished
at this writing.

## RTL freeze

The RTL is frozen at commit `7358dd9`. Later RTL changes need a reason from a report, a review or a failing test,
written in the commit.

| figure | value |
|---|---|
| `CQ_DEPTH` | 25 |
| synthesized standard cells | 36,302 (run record Constant registers) |
| synthesized standard-cell area (before scan, taps, tree and repair) | 384,185 um2 (376,915 um2 before synthesis kept the constant registers) |
| die outline at 46% starting utilization, 2:1 | 2,534.14 x 1,264.80 um (3,205,180 um2), core 2,484.46 x 1,215.84 um |
| working outline (25%) | 2,803.24 x 1,400.80 um, core 2,753.56 x 1,351.84 um (the first full pass ran at 34%, 2,643.16 x 1,319.20 um, on the netlist before the constant registers were kept; K7_30 at 30%, 2,704.34 x 1,354.56 um) |

## Targets

| target | specification | measured | from |
|---|---|---|---|
| core clock | 80 MHz (12.5 ns) | met: setup WNS +0.027 ns at ss (lane 0's well pipe to the switch's clock gate), +3.178 ns at tt and +4.087 ns at ff (extracted, 5% derates, 0.4 ns uncertainty; SRAM timing an estimate) | run record Routing trials (`M6_25`) |
| register port, scan shift | 20 MHz asynchronous, 25 MHz | both modes timed by `signoff` and met; shift setup +4.275 ns at ss, removal +0.011 ns at ff | run record Routing trials |
| hold | ss and ff, 50 ps uncertainty | met: +0.409 ns at ss, +0.155 ns at tt and +0.075 ns at ff (functional mode) after the repair at global route (the hold stage edits only a route that ends clean, so it passed this one unchanged) | run record Routing trials |
| sustained rate | 3 events per 4 cycles on every lane | 750 per 1,000 cycles on the slowest lane, in RTL, and the bench passes on the synthesized and the routed netlist from every start (`signoff` gatesim, 24 of 24) | bench `test=workload` |
| cells | about 35,000 | 36,302 synthesized with `CQ_DEPTH` = 25 (384,185 um2); 45,678 placed cells (560,158 um2 without fill) after the route at 25% | run records Constant registers, Routing trials |
| outline | 2:1 at 46% starting utilization | open: no lanes-west arrangement passes its cut table at 46%; the working outline is 25% (2,803.24 x 1,400.80 um, 3,926,779 um2, aspect 2.001) against the die-area goal of 3,190,000 um2, the smallest of 27%, 25% and 23% whose timing closed at global route (overflow 82 to 127) | run records Lanes-west floorplan, Routing trials |
| port budgets | ingest 5.5 ns, host 6.5 ns, register port 40% | in the SDC, counted from the mean clock arrival; port skew 0.194 ns at ss, within 0.5 | `signoff` clocks |
| layers | signals met1 to met4, grid met4 and met5 | as set, and held by `scripts/check_floorplan.tcl` in CI | CI |
| static IR drop | 3% per rail, SRAMs at 6 mW | 0.50% (8.94 mV) on vccd1 and 0.48% on vssd1 at the workload's power (165.9 mW), fed at both ends of every met5 strap (the whole run could not read the feed points of the 30% outline; this figure is a separate `--only grid,ir` run on the same database) | `signoff` ir, `build/signoff/rap_m6_ir` |
| clock skew, insertion | 0.6 ns, 3.5 ns | open at ss: 0.604 ns and 3.648 ns, set by bank 3's write clock; met at tt (0.342 and 2.069 ns) and ff (0.233 and 1.419 ns); read capture -0.003 ns at ff for bank 0 (met on `M4_25`, before the SRAM clock repeaters); clock pin slew 120 ps at tt (at most 150) | `make clock-check` on `M6_25`; run record Routing trials |
| idle power | at most 15% of sustained | 14.94% at tt on `M6_25` with its extracted parasitics, 0.06 points under the limit (13.55% on `K7_30`); on `M4_25` the free-running branches and their registers took 8.2 of the 11.7 idle mW | `make idle-power`; run record Clock structure |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches; mutants 28 of 30 and 15 of 20 | `signoff` coverage, mutants |
| netlist against RTL | every register | passes on the routed netlist, and so do the equivalence and structure checks | `signoff` rtl, equiv, structure |
| both revisions | ECO 1 and ECO 2 signed off | open: both made as patches and netlist ECOs on `K7_30`'s database (A4 at 30%, not clean): benches pass, each netlist is proved equal to its patched RTL, the frozen parts are unchanged, and no endpoint misses that `K7_30` does not (setup -1.885 and -1.884 ns at ss on its own 4 endpoints); three of its own misses are 7 to 28 ps deeper, and the routing check finds 27 and 191 more shorted nets than on `K7_30` (106) | run record ECO revisions |

The design is flat, so timing needs no separate flat analysis across a hierarchy.

Every miss stands in `signoff/pending` with its figure. The main open work is a route that ends clean. What is
left sits at the pin edges of the turned SRAMs, where the macros' met4 pins cross the edge across met4's direction,
and in met3 jogs under the minimum area that the router leaves; the flow now has a fix for each that a full run has
not yet confirmed. Then come the antenna repair on that route, the clock skew and insertion at ss (bank 3's read
clock), the grid and IR checks, and the two ECO revisions on the final database, whose own route leaves shorts on the
ECOs' nets. The hand-off views are built by `make views` from any final database (Read assembly and kinetic packer:
integration notes).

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
`make signoff` does for both (flow notes, ECO revisions).
build/ may be a link to a cache folder.
