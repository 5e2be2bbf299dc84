# rap: read assembly and kinetic packer

`rap` is one slice of a single-molecule sequencer's output chip. It takes four lanes of base-caller events (one
sensor quadrant, 1,024 wells), quantizes each event into a 16-bit record, collects the records of each well into
segments of up to 64 records in nine on-chip SRAMs, and sends each closed segment to the host link framer as a
packet with a header and a CRC-32. It is written in SystemVerilog and built flat in sky130hd at 80 MHz.

![Routed layout of arrangement A4 at 25% starting utilization](runs/img/layout.png)

**Status: not signed off.** The RTL is frozen (below). The lanes-west floorplan (A4: lane SRAMs in the west, banks
and link table in the east, the logic that joins them in a hub channel) has been taken to a GDS at 25% starting
utilization and through a whole `signoff` run in both modes. The verdict is SIGNOFF FAIL: setup misses by 0.058 ns
at ss on one endpoint, and routing, antenna, DRC, LVS, electrical and the die-area goal are open, each in
`signoff/pending` with its figure (the macros check failed on a stale copy of the SRAM views and passes alone on the
same database). Hold, recovery and removal pass at every corner in both modes, and so do port skew, clock pin slew,
the supply grid and IR. The layout is nearly clean: global routing overflows by 58, and the detailed route ends with
108 violations, all at the met4 pin edges of the turned SRAMs (158 DRC markers, 1 LVS short). The figures below come
from run record Routing trials (database `M7_25`, built by the flow of commit `c5f4f6a`) unless another record is
named.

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
| core clock | 80 MHz (12.5 ns) | open: setup WNS -0.058 ns at ss on 1 of 24,580 endpoints (lane 0's well pipe to the switch's clock gate), +3.159 ns at tt and +4.133 ns at ff (extracted, 5% derates, 0.4 ns uncertainty; SRAM timing an estimate); +0.027 ns at ss on `M6_25` | run record Routing trials (`M7_25`) |
| register port, scan shift | 20 MHz asynchronous, 25 MHz | both modes timed by `signoff` and met; shift setup +4.893 ns at ss, removal +0.016 ns at ff | run record Routing trials |
| hold | ss and ff, 50 ps uncertainty | met: +0.412 ns at ss, +0.194 ns at tt and +0.096 ns at ff (functional mode) after the repair at global route (the hold stage edits only a route that ends clean, so it passed this one unchanged) | run record Routing trials |
| sustained rate | 3 events per 4 cycles on every lane | 750 per 1,000 cycles on the slowest lane, in RTL, and the bench passes on the synthesized and the routed netlist from every start (`signoff` gatesim, 24 of 24) | bench `test=workload` |
| cells | about 35,000 | 36,302 synthesized with `CQ_DEPTH` = 25 (384,185 um2); 45,267 placed cells (555,052 um2 without fill) after the route at 25% | run records Constant registers, Routing trials |
| outline | 2:1 at 46% starting utilization | open: no lanes-west arrangement passes its cut table at 46%; the working outline is 25% (2,803.24 x 1,400.80 um, 3,926,779 um2, aspect 2.001) against the die-area goal of 3,190,000 um2, the smallest of 27%, 25% and 23% whose timing closed at global route (overflow 58 on `M7_25`) | run records Lanes-west floorplan, Routing trials |
| port budgets | ingest 5.5 ns, host 6.5 ns, register port 40% | in the SDC, counted from the mean clock arrival; port skew 0.262 ns at ss, within 0.5 | `signoff` clocks |
| layers | signals met1 to met4, grid met4 and met5 | as set, and held by `scripts/check_floorplan.tcl` in CI | CI |
| static IR drop | 3% per rail, SRAMs at 6 mW | 0.49% (8.87 mV) at the workload's power (164.5 mW), fed at both ends of every met5 strap | `signoff` ir |
| clock skew, insertion | 0.6 ns, 3.5 ns | open at ss: 0.962 ns and 3.765 ns, set by the SRAM read clocks' own leaves (bank 0 at 2.803 ns, the link table at 3.765 ns); met at tt (0.539 and 2.127 ns) and ff (0.361 and 1.449 ns); read capture -0.030 ns at ff for bank 0; clock pin slew 137 ps at tt (at most 150). `M6_25` read 0.604 and 3.648 ns at ss | `make clock-check` on `M7_25`; run record Routing trials |
| idle power | at most 15% of sustained | 14.45% at tt on `M7_25` with its extracted parasitics (14.94% on `M6_25`); on `M4_25` the free-running branches and their registers took 8.2 of the 11.7 idle mW | `make idle-power`; run record Clock structure |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches; mutants 28 of 30 and 15 of 20 | `signoff` coverage, mutants |
| netlist against RTL | every register | passes on the routed netlist, and so do the equivalence and structure checks | `signoff` rtl, equiv, structure |
| both revisions | ECO 1 and ECO 2 signed off | open: both made as patches and netlist ECOs on `K7_30`'s database (A4 at 30%, not clean): benches pass, each netlist is proved equal to its patched RTL, the frozen parts are unchanged, and no endpoint misses that `K7_30` does not (setup -1.885 and -1.884 ns at ss on its own 4 endpoints); three of its own misses are 7 to 28 ps deeper, and the routing check finds 27 and 191 more shorted nets than on `K7_30` (106) | run record ECO revisions |

The design is flat, so timing needs no separate flat analysis across a hierarchy.

Every miss stands in `signoff/pending` with its figure. The main open work is a route that ends clean: what is left
sits at the met4 pin edges of the turned SRAMs, mostly on their west edges, where the macros' met4 pins cross the
edge across met4's direction. Then come the antenna repair and the hold stage on that route, a setup repair after
the route (none exists yet: -0.058 ns at ss), slew on the repair buffers of long nets, the clock skew and insertion at
ss set by the SRAM clocks' own leaves, and the two ECO revisions on the final database. The hand-off views are built
by `make views` from any final database (Read assembly and kinetic packer: integration notes).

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
