# rap: read assembly and kinetic packer

`rap` is one slice of a single-molecule sequencer's output chip. It takes four lanes of base-caller events (one
sensor quadrant, 1,024 wells), quantizes each event into a 16-bit record, collects the records of each well into
segments of up to 64 records in nine on-chip SRAMs, and sends each closed segment to the host link framer as a
packet with a header and a CRC-32. It is written in SystemVerilog and built flat in sky130hd at 80 MHz.

![Routed layout of arrangement A4 at 25% starting utilization](runs/img/layout.png)

**Status: not signed off.** The RTL is frozen (below). The lanes-west floorplan (A4: lane SRAMs in the west, banks
and link table in the east, the logic that joins them in a hub channel) has been taken to a GDS at 25% starting
utilization and through a whole `signoff` run in both modes (database `M9n_25`, flow of commit `6a3b66f`, run
`rap_m9n`, recorded in `runs/signoff.csv`). The route is clean: global routing has no overflow, the detailed route
ends with no violation, and DRC, LVS, routing, grid, IR, macros, clocks, setup, hold, recovery and removal pass at
every corner in both modes. That run's verdict was SIGNOFF FAIL only because four pending rows of the earlier
database (routing, DRC, LVS, slack) matched nothing; with them removed, a run of those checks passes them all
(`rap_m9n_check`). What remains open is antenna (2 SRAM address nets), slew at ss (246 pins) and the die-area goal,
each in `signoff/pending` with its figure. Both ECO revisions, made from `M9n_25`, give SIGNOFF OPEN (runs
`rap_eco1_rec` and `rap_eco2_rec`, recorded). `make
clock-check` fails on bank 0's read capture at ff (-0.007 ns) and is open on skew and insertion at ss. The figures
below come from run record Routing trials (`M9n_25`) unless another record is named.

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
| core clock | 80 MHz (12.5 ns) | met: setup WNS +0.068 ns at ss, +3.386 ns at tt and +4.145 ns at ff (extracted, 5% derates, 0.4 ns uncertainty; SRAM timing an estimate) | run record Routing trials (`M9n_25`) |
| register port, scan shift | 20 MHz asynchronous, 25 MHz | both modes timed by `signoff` and met; removal in shift mode +0.023 ns at ff | run record Routing trials |
| hold | ss and ff, 50 ps uncertainty | met: +0.318 ns at ss, +0.134 ns at tt and +0.081 ns at ff (functional mode), from the repair at global route; the hold stage on the routed database is off by default | run record Routing trials |
| sustained rate | 3 events per 4 cycles on every lane | 750 per 1,000 cycles on the slowest lane, in RTL, and the bench passes on the synthesized and the routed netlist from every start (`signoff` gatesim, 24 of 24) | bench `test=workload` |
| cells | about 35,000 | 36,302 synthesized with `CQ_DEPTH` = 25 (384,185 um2); 49,681 placed cells (574,008 um2 without fill) after the route at 25%, against about 500,000 um2 asked by design review R26 | run records Constant registers, Routing trials |
| outline | 2:1 at 46% starting utilization | open: no lanes-west arrangement passes its cut table at 46%; the working outline is 25% (2,803.24 x 1,400.80 um, 3,926,779 um2, aspect 2.001) against the die-area goal of 3,190,000 um2, the smallest of 27%, 25% and 23% whose timing closed at global route (overflow 0 on `M9_25`) | run records Lanes-west floorplan, Routing trials |
| port budgets | ingest 5.5 ns, host 6.5 ns, register port 40% | in the SDC, counted from the mean clock arrival; port skew 0.158 ns at ss, within 0.5 | `signoff` clocks |
| layers | signals met1 to met4, grid met4 and met5 | as set, and held by `scripts/check_floorplan.tcl` in CI | CI |
| static IR drop | 3% per rail, SRAMs at 6 mW | 0.50% at the workload's power (165.8 mW), fed at both ends of every met5 strap | `signoff` ir |
| clock skew, insertion | 0.6 ns, 3.5 ns | open at ss: 0.786 ns and 3.572 ns, set by the SRAM read clocks' own leaves; read capture -0.007 ns at ff for bank 0; met at tt and ff; clock pin slew 133 ps at tt (at most 150). The hold stage balances those leaves on the routed parasitics (clock check met at every corner on a copy of `M7_25`), but is off by default | `make clock-check` on `M9n_25`; run record Routing trials |
| idle power | at most 15% of sustained | 14.90% at tt on `M9n_25` with its extracted parasitics (workload run `+test=workload`, sustained window 33,794 to 183,844 ns, idle window 195,986 to 198,498 ns, 163,905 of 168,161 pins annotated; SRAM power an estimate); 14.45% on `M7_25`; on `M4_25` the free-running branches and their registers took 8.2 of the 11.7 idle mW | `make idle-power`; run record Clock structure |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches; mutants 28 of 30 and 15 of 20 | `signoff` coverage, mutants |
| netlist against RTL | every register | passes on the routed netlist, and so do the equivalence and structure checks | `signoff` rtl, equiv, structure |
| both revisions | ECO 1 and ECO 2 signed off | open: both made by `make eco-signoff-rap_ecoN` from `M9n_25`'s database (16 and 172 cells added, none moved); benches pass, each netlist is proved equal to its patched RTL, the frozen parts are unchanged, setup and hold are met at every corner (ECO 1 +0.003 ns at ss); the held routes of their nets leave 3 and 37 router markers, 1 and 12 LVS shorts and 11 DRC markers on ECO 2, and 4 and 6 antenna nets | run record ECO revisions |

The design is flat, so timing needs no separate flat analysis across a hierarchy.

Every miss stands in `signoff/pending` with its figure. The main open work is the antenna ratio on two SRAM
address inputs, slew at ss on diode-loaded and long nets, the SRAM read clocks' balance on the routed database (the
hold stage does it, but its held routes break the clean route, so its nets need an in-place route), the cell area
against R26, and the die-area goal. The hand-off views are built by `make views` from any final database (Read
assembly and kinetic packer: integration notes).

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
