# rap: read assembly and kinetic packer

`rap` is one slice of a single-molecule sequencer's output chip. It takes four lanes of base-caller events (one
sensor quadrant, 1,024 wells), quantizes each event into a 16-bit record, collects the records of each well into
segments of up to 64 records in nine on-chip SRAMs, and sends each closed segment to the host link framer as a
packet with a header and a CRC-32. It is written in SystemVerilog and built flat in sky130hd at 80 MHz.

![Placed layout of arrangement A3 at 34% starting utilization](runs/img/layout.png)

**Status: not signed off.** The design is at the trial-netlist stage. The RTL passes its testbench and the mutation
bars, and the placed design meets timing at the slow corner after the clock tree. The specification's 46% outline
does not route, nor does a grown one yet, so nothing has been routed and no whole sign-off run has been made. RTL
freeze has not been declared. The figures below come from the runs recorded in `runs/`, made on the sources of commit
`06b85b3`.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| core clock | 80 MHz (12.5 ns) | WNS +1.189 ns after placement, +0.035 ns after the tree (slow corner, 5% derates, 0.4 ns uncertainty; SRAM timing an estimate) | run record Committed netlist |
| register port, scan shift | 20 MHz asynchronous, 25 MHz | constrained in both modes; `signoff --early` passes | CI |
| hold | ss and ff, 50 ps uncertainty | +0.100 ns at the fast corner after the tree | run record Committed netlist |
| sustained rate | 3 events per 4 cycles on every lane | 750 per 1,000 cycles on the slowest lane (24 seeds) | bench `test=workload` |
| cells | about 35,000 | 35,659 synthesized with `CQ_DEPTH` = 25 (376,657 um2) | run record Committed netlist |
| outline | 2:1 at 46% starting utilization | open: 46% overflows global routing in all three arrangements; working outline 2,642 x 1,319 um (aspect 2.003) at 34%, which still overflows (62,845) | run records Floorplan trial, Grown outline |
| port budgets | ingest 5.5 ns, host 6.5 ns, register port 40% | in the SDC, counted from the mean clock arrival | constraints/ |
| layers | signals met1 to met4, grid met4 and met5 | as set; checked by `scripts/check_floorplan.tcl` | CI |
| static IR drop | 3% per rail, SRAMs at 6 mW | not measured yet (no routed database) | |
| clock skew, insertion | 0.6 ns, 3.5 ns | open: 1.357 ns skew and 5.941 ns insertion at ss on the stock tree (placement parasitics); SRAM read capture margin down to -1.096 ns | `make clock-check`, run record Committed netlist |
| idle power | at most 15% of sustained | not measured yet | |
| both revisions | ECO 1 and ECO 2 signed off | not started | |

The design is flat, so timing needs no separate flat analysis across a hierarchy.

Every item that is not met stands in `signoff/pending` with its figure. The main open work is routing (the floorplan
changes listed in the run record Grown outline), a clock tree built to the skew and insertion targets, the first routed
layout and GDS with a whole sign-off run, the project's own checks that need the final netlist (scan shift, four-state
simulation, idle power, IR drop), RTL freeze, and the two ECOs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/rap.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the two Murphi models and the generator of the directed cases |
| `tests/cases/` | directed cases written by the reference model, and inputs of the project's own checks |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the ORFS configuration and the project's Tcl hooks; its notes (Physical flow) explain the floorplan |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review, models |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The build needs the tools installed on the team's machines: OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its built-in slang front end, Verilator, KLayout, the sky130A PDK with its SRAM macros (`$PDK_ROOT`),
Rumur for `make model`, and `signoff`, the sign-off command, which judges every result. Only a `SIGNOFF PASS` from
`signoff` counts as signed off.

## Building and testing

`make ci` is the test command, and `.ci/run` calls it after installing what it needs. It runs
`signoff run signoff/rap.toml --only lock,design,bench,mutants`, the flow through placement with its checks (no
unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies, and the floorplan and
scan targets of `scripts/check_floorplan.tcl`, which is also shown to fail on a bad floorplan), and
`signoff run --early` on the placed database.

Other targets: `make clock-check` (clock skew, insertion delay and SRAM read capture at every corner and mode, on the
database after the tree), `make synth`, `make floorplan`, `make place`, `make cts`, `make grt` (each stage restarts only when the
content of its inputs changes), `make model` (both Murphi models, outside CI, about seven minutes) and `make cases`.
build/ may be a link to a cache folder.
