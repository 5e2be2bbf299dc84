# rap: read assembly and kinetic packer

`rap` is one slice of a single-molecule sequencer's output chip. It takes four lanes of base-caller events (one
sensor quadrant, 1,024 wells), quantizes each event into a 16-bit record, collects the records of each well into
segments of up to 64 records in nine on-chip SRAMs, and sends each closed segment to the host link framer as a
packet with a header and a CRC-32. It is written in SystemVerilog and built flat in sky130hd at 80 MHz.

![Routed layout of arrangement A4 at 30% starting utilization](runs/img/layout.png)

**Status: not signed off.** The RTL is frozen (below). The lanes-west floorplan (A4: lane SRAMs in the west, banks
and link table in the east, the logic that joins them in a hub channel) has been taken to a GDS at 30% starting
utilization and through a whole `signoff` run in both modes. The verdict is SIGNOFF OPEN (open: routing, antenna,
drc, lvs, slack, clocks, electrical and the die-area goal): every miss stands in `signoff/pending` with its figure. The
layout is not clean yet. With the placer's routability mode, soft blockages on every channel under 90 um and more
met1 and met2 capacity for the global router, global routing overflows by 1,125 at 30% (5,405 for the first A4
route), and the detailed route was stopped after its tenth round with 1,026 violations, so antennas, DRC and LVS
follow from an unfinished route. The figures below come from run record Routing trials (database `K7_30`, built
from the sources of commit `93851e2`, with the clock structure of that commit) unless another record is named. The
clock structure now in the flow (cloned gates, read capture on the data path) meets its targets on the placement and
is not yet routed (run record Clock structure).

## RTL freeze

The RTL is frozen at commit `7358dd9`. Later RTL changes need a reason from a report, a review or a failing test,
written in the commit.

| figure | value |
|---|---|
| `CQ_DEPTH` | 25 |
| synthesized standard cells | 36,302 (run record Constant registers) |
| synthesized standard-cell area (before scan, taps, tree and repair) | 384,185 um2 (376,915 um2 before synthesis kept the constant registers) |
| die outline at 46% starting utilization, 2:1 | 2,534.14 x 1,264.80 um (3,205,180 um2), core 2,484.46 x 1,215.84 um |
| working outline (30%) | 2,704.34 x 1,354.56 um, core 2,654.66 x 1,305.60 um (the first full pass ran at 34%, 2,643.16 x 1,319.20 um, on the netlist before the constant registers were kept) |

## Targets

| target | specification | measured | from |
|---|---|---|---|
| core clock | 80 MHz (12.5 ns) | open: setup WNS -1.884 ns at ss on 4 of 24,566 endpoints (TNS -3.93 ns), root gate enables (lane 3's completion queue to the drainer's gate); +3.125 ns at tt and +3.916 ns at ff (extracted, 5% derates, 0.4 ns uncertainty; SRAM timing an estimate) | run record Routing trials |
| register port, scan shift | 20 MHz asynchronous, 25 MHz | both modes timed by `signoff`; shift setup +0.846 ns at ss; open: removal -0.012 ns at tt on one census register | run record Routing trials |
| hold | ss and ff, 50 ps uncertainty | open: -0.177 ns at ss, -0.208 ns at tt and -0.139 ns at ff, on 9 to 22 endpoints (scan inputs of the census snapshot, the drainer's read address); the hold stage adds its delay cells only on a route that ends clean | run record Routing trials |
| sustained rate | 3 events per 4 cycles on every lane | 750 per 1,000 cycles on the slowest lane, in RTL, and the bench passes on the synthesized and the routed netlist from every start (`signoff` gatesim, 24 of 24) | bench `test=workload` |
| cells | about 35,000 | 36,302 synthesized with `CQ_DEPTH` = 25 (384,185 um2); 44,735 placed cells (545,732 um2 without fill, 44.2% of the free core) after the route at 30% | run records Constant registers, Routing trials |
| outline | 2:1 at 46% starting utilization | open: no lanes-west arrangement passes its cut table at 46%; the working outline is 30% (2,704.34 x 1,354.56 um, 3,663,191 um2, aspect 1.996) against the die-area goal of 3,190,000 um2, where global route overflows by 1,125 | run records Lanes-west floorplan, Routing trials |
| port budgets | ingest 5.5 ns, host 6.5 ns, register port 40% | in the SDC, counted from the mean clock arrival; open: port skew 0.763 ns at ss on 3 of 442 port registers, against 0.5 | `signoff` clocks |
| layers | signals met1 to met4, grid met4 and met5 | as set, and held by `scripts/check_floorplan.tcl` in CI | CI |
| static IR drop | 3% per rail, SRAMs at 6 mW | 0.50% (9.1 mV) at the workload's power (164.1 mW) | `signoff` ir |
| clock skew, insertion | 0.6 ns, 3.5 ns | open on the routed database (one gate and tap per unit): 2.000 ns skew and 5.673 ns insertion at ss (1.181 and 3.268 ns at tt, 0.847 and 2.269 ns at ff), read capture -0.024 ns at ff; the structure now in the flow gives 0.579 and 3.331 ns at ss, 0.364 and 1.921 ns at tt and 0.258 and 1.323 ns at ff on the placement, with read capture met, not yet routed | `make clock-check`; run record Clock structure |
| idle power | at most 15% of sustained | 13.55% at tt with the extracted parasitics (SRAM loads an estimate) | `make idle-power` |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches; mutants 28 of 30 and 15 of 20 | `signoff` coverage, mutants |
| netlist against RTL | every register | passes on the routed netlist, and so do the equivalence and structure checks | `signoff` rtl, equiv, structure |
| both revisions | ECO 1 and ECO 2 signed off | open: both made as patches and netlist ECOs on `K7_30`'s database (A4 at 30%, not clean): benches pass, each netlist is proved equal to its patched RTL, the frozen parts are unchanged, and no endpoint misses that `K7_30` does not (setup -1.885 and -1.884 ns at ss on its own 4 endpoints); three of its own misses are 7 to 28 ps deeper, and the routing check finds 27 and 191 more shorted nets than on `K7_30` (106) | run record ECO revisions |

The design is flat, so timing needs no separate flat analysis across a hierarchy.

Every miss stands in `signoff/pending` with its figure. The main open work is a route that ends clean: what is left
of the global route's overflow sits where the band between the bank rows meets the hub, and a route bounded at 30
rounds still had 720 violations after fourteen. Then come the antenna repair and the hold stage on that route, the
clock structure now in the flow routed, and the two ECO revisions on the final database, whose own route leaves
shorts on the ECOs' nets. The hand-off views are built by `make views` from any final database
(Read assembly and kinetic packer: integration notes).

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
