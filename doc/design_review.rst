Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second
round of cases came later, also by reading the plan, and a third (R18 to R29) from the first full pass's layout and a
reading of the revised plan against its budgets. Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none), and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Event A on well 5 writes back at the edge that captures event C's read of well 5, so C must take A's word from
       the bypass. Event B between them stalls two cycles for a page, the bypass window then holds B and a bubble, and C
       merges with the undefined read: a record is lost or the well takes a second page. The kit's SRAM model returns
       old or new data there, so simulation can pass.
     - high
     - The update stage never holds. An update that cannot complete is cancelled with the two younger events, which
       are replayed from the read stage.
     - pipeline Murphi model with every stall cause; bench ``test=stalls`` (same-well events at distances 1, 2 and 3
       around each stall cause)
   * - R2
     - Lane 0 waits in the update stage for a page while its own open segments hold the pool, and its sweep queues
       behind the waiting event. In a second case lanes 1 to 3 hold every page and go quiet, so lane 0's own sweep
       frees nothing.
     - high
     - Before sweeping, a lane withdraws its in-flight events into the replay buffer, and the allocator starts the
       sweep in all four lanes.
     - page Murphi model (deadlock search with a quiet lane); bench ``test=exhaust``
   * - R3
     - 110 wells with open segments of 1 to 8 pages at random phases exceed the usable pages 35% of the time.
     - high
     - The envelope is sized on the peak: 12 wells per lane, 384 pages open, 64 closed and waiting, 16 spare, 8
       prefetched, 32 for the second revision's margin.
     - bench ``test=workload`` reads the lowest free-page count
   * - R4
     - 25-record segments take 4 pages and 8 beats each, which loads the drainer's pops, link port 1 and the host to
       96%, and one lost cycle a segment drops a lane to 0.69 events per cycle.
     - high
     - Budgets count ``ceil(n / 8)`` pages and the header and CRC beats. The envelope is reads of 64 records or more.
       Freed pages refill the prefetch queue directly, the walk reads one entry fewer than the pages, and packets
       leave back to back.
     - bench ``test=workload``, ``FIGURE lane_rate_milli`` held to at least 750
   * - R5
     - With the chain threaded backwards, a segment's first page can be read only after its walk ends, and walking and
       streaming in series give 1.8 records per cycle against 3.
     - high
     - The drainer walks the next segment while the current one streams.
     - bench ``test=workload``
   * - R6
     - A one-page chain is freed and its free write waits behind four lanes' link writes on port 0. The next pop reads
       the stale link, threads a page in use and grants it again.
     - medium
     - The free write has priority on port 0, and no pop is presented until two edges after the write is captured.
     - page Murphi model; bench ``test=short`` with the census check
   * - R7
     - Right after reset every page waits in the allocator's counter, so an ownership check over free list, spare,
       open segment, queue entry and drainer reports 512 pages lost.
     - medium
     - Nine owners are counted, and the census registers report each count from one snapshot.
     - the bench's census check, seen to fail on a planted double grant
   * - R8
     - With only the lanes, switch, drainer, packer and counters gated, the queues' 3,328 flops still clock when idle,
       about 12 mW at typical against some 40 mW sustained (estimate).
     - high
     - Each completion queue has its own clock gate, open only on a push or a pop.
     - idle-power script on the workload run's idle window
   * - R9
     - ``rst_n`` falls 3 ns before an edge. An asynchronous clear drops ``ing0_ready`` mid-cycle, the base caller still
       samples it high and hands over an event, and the skid register is already in reset.
     - medium
     - Resets are asserted and released through the synchronizers. The handshake flops clear one edge before the rest
       of the domain. The crossing's read-data hold register has no reset. Each reset has a minimum length.
     - bench ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``
   * - R10
     - With the register block's core side gated, a synchronizer behind the gate never samples the request, a raw
       request on the gate's latch samples an asynchronous signal, and a gate that closes as the request falls lets a
       stale acknowledge complete the next access.
     - medium
     - The request synchronizer and the acknowledge flop run on the free-running clock. The gate opens on the
       synchronized request, on counter events and while the acknowledge is high. After a register-side reset the
       port waits for the synchronized acknowledge to fall.
     - bench ``test=regs``
   * - R11
     - The 46% core is about 2.42 x 1.21 mm. The column arrangement leaves a spine of some 150 met3 tracks against
       about 400 crossings, and 148 ingest pins must enter through the spine's mouth.
     - high
     - Three arrangements (A1 to A3) are taken to global route with their crossing counts written down first. If none
       routes, the best one grows at 2:1 until it routes.
     - floorplan trial records in runs/
   * - R12
     - Turned by 90 degrees, a 512x32 macro's met4 supply pins run parallel to the met5 straps, so a via fits in under
       1 um of every 27.2 um and the five turned macros stay unconnected.
     - medium
     - A macro grid for each orientation, the turned macros placed so that their supply strips fall on met5 straps,
       and those straps widened.
     - CI's unconnected-supply check; sign-off's grid and drop checks
   * - R13
     - An SRAM's read data appears after the falling edge and is lost soon after the next rising edge, which is the edge
       that captures it. A macro clocked 0.6 ns before its read register loses the word before it is sampled. The
       macro's Liberty times read data from the falling edge, so static timing reports about 6 ns of hold margin.
     - high
     - Each macro's read clock is on the same gated branch as its read registers, and a project check compares the two
       arrivals, with the registers' hold and the macro's output hold, at every corner.
     - ``make clock-check`` at every corner and mode; it fails on the present tree (worst -1.096 ns), which is listed open
   * - R14
     - A host flush meets a lane stalled on a full queue with three events in the replay buffer. The lane sweeps, then
       replays the events, which open new segments that nothing closes.
     - medium
     - For a host flush the lane holds ``ingN_ready`` low, completes every accepted event first and only then sweeps.
       ``CONTROL.flush`` reads 1 until every record has left.
     - bench ``test=flush``
   * - R15
     - A lane alternates eight-page and one-page segments. With two page lists the next long walk (14 cycles) starts
       only when the short packet (3 beats) starts, and the host idles about 11 cycles each time, giving 0.71 events
       per lane per cycle at best.
     - high
     - Eight page lists, so the walker runs up to seven segments ahead. Four were not enough with lanes in step, where
       four short packets come between two long ones (a gap of up to 40 cycles and a lane rate of 745 in one seed).
     - bench ``test=workload`` over 24 seeds, lowest free count 56 and rate 750 in each
   * - R16
     - Four lanes in step over 12 wells send every pair of a round to the same bank, because a pair's place in its page
       chooses the bank. Each lane then gets at most 0.5 events per cycle.
     - high
     - Word ``k`` of page ``p`` is stored in bank ``(k + p) mod 4``, and the drainer undoes the rotation.
     - bench ``test=workload`` with lanes in step
   * - R17
     - With one spare page per lane, twelve wells that reach a page boundary in the same round cost three cycles for each
       allocation after the first, which gives 0.72 events per cycle.
     - high
     - Each lane keeps four spare pages, and the pool budget counts them.
     - bench ``test=workload`` with lanes in step
   * - R18
     - The lane SRAMs stood flush with the core's bottom, so their read data (32 bits) faced the 24.5 um edge strip
       and read 86 fF against the macro's 27.6 fF limit, and the turned macros' read address faced the north strip.
     - high
     - Every 32-bit edge faces a channel. The lane SRAMs are turned, with read data on the outer channels and write
       data on the channel between the columns. The upright banks stand 22 um off the edge, with their read data in
       that channel.
     - the cut table's list of 32-bit edges (Floorplan); the electrical check on the routed database
   * - R19
     - No unit had a place, so the crossbar, the page read, the far lanes' ingest and the link traffic all crossed the
       middle of the spine, over 400 nets where about 180 um of spine and strips hold some 530 tracks.
     - high
     - A cut table is made before a floorplan runs. Each lane is fenced beside its SRAM and ingest pins, the switch,
       link port, allocator and register block in the hub channel, the drainer and packer among the banks.
     - cut tables of A4 to A6 and of the grown outlines (Floorplan); run record Lanes-west floorplan
   * - R20
     - The placed cell area grew by 46% from synthesis to the route, with no breakdown by class.
     - high
     - Cells added after synthesis are counted by class at each stage.
     - the growth table in the run record of the closure's route
   * - R21
     - The stock tree gave 2.776 ns of skew and 7.187 ns of insertion at ss, and the root gates sat about 2.4 ns ahead of
       the registers that launch their enables.
     - high
     - A trunk to one tap per fence, each root gate at its unit's tap, local trees below.
     - ``make clock-check`` at every corner and mode; setup at the gate enables
   * - R22
     - The rtl check found two registers that differ from the RTL over random cycles, beside 40 registers of the RTL
       with no partner. The 40 are flops without a reset that are only ever loaded with a constant, which synthesis
       replaced by the constant. The two read them through a mux.
     - high
     - A check in the synthesis stage compares the RTL's register bits with the netlist's flops. Synthesis first kept
       don't-care bits so that every register stayed a flop; the RTL now stores no constant (R44).
     - run record Constant registers; ``make register-check-fail``; the rtl check on the final netlist
   * - R23
     - Surviving mutants change behaviour a port can see: a bank arbiter's round robin stuck, a sweep step issued again
       early, a request synchronizer's first stage not reset.
     - medium
     - The specification states each behaviour, and a bench run checks it.
     - the mutation run, with each new check seen to fail on its mutant (Verification)
   * - R24
     - make signoff had not run from a clean checkout to the end, and CI took about 27 minutes against 20.
     - medium
     - One complete clean make signoff, timed per stage. CI's flow step stops at global placement.
     - run record of the clean make signoff
   * - R25
     - With one switch in the middle of A3, the cut just east of it carries 441 nets against 424 tracks at 80%.
     - high
     - Arrangements are chosen by their cut tables, lanes-west ones first.
     - cut tables (Floorplan)
   * - R26
     - At 46% the free area holds 557,000 um2 at the 68% final density that has routed clean, and halos take about
       18,000 um2 for each micrometre.
     - high
     - The final cell area is budgeted near 500,000 um2 and counted by class at each stage.
     - the growth table of the closure's route
   * - R27
     - Address and select pins on an edge that faces the edge strip lie 70 to 190 um from the nearest channel, which
       gives 0.043 to 0.061 ns of slew at typical against the macro's 0.04 ns limit.
     - medium
     - Each such pin has its own buffer in the nearest channel, and the limit that no cell meets at ss stays listed
       under the timing check's macro pins.
     - the slew report at every SRAM input pin, per corner
   * - R28
     - With a bank's one clock on the drainer's gated tree, some 1,500 pairs reach a bank whose clock is stopped.
     - high
     - Port 0's clock joins the writer's tree and port 1's the reader's, behind the read-capture delay.
     - gatesim on the final netlist; ``make clock-check``
   * - R29
     - Copying whole fan-in cones from a new synthesis would add over a thousand cells for the pulse-width ECO alone.
     - high
     - Each ECO is the smallest netlist difference against the frozen netlist, placed in free sites kept beside the
       allocator, each well pipe and each pulse-width quantizer.
     - the revisions' cells_added and cells_moved goals; signoff's equivalence check against the patched RTL; the
       free sites that ``flow/eco_sites.tcl`` keeps on the A4 placement (run record ECO revisions)
   * - R30
     - With one gate and one tap for each unit, the drainer's gate feeds 1,922 registers over 1.4 mm of the hub, so
       its tree needs five levels and sets the insertion delay (4.53 to 4.76 ns at ss against 3.5).
     - high
     - A gate whose registers spread over more than 600 um or number more than 700 is cloned, one copy at each
       cluster of its registers with its own tap, and the copies share the gate's enable and test enable. Those
       shared nets are buffered after the tree, and the enables are repaired against the period less 0.8 ns. The
       arm drivers stand side by side at the spine rather than in series.
     - ``make clock-check`` at every corner and mode; signoff's equivalence and structure checks on the cloned
       netlist; setup at every gate enable on the global route; run record Clock structure
   * - R31
     - Clocking each SRAM's read port late enough for read capture at ff put the read clocks about 1 ns after the
       registers at ss, which set the skew (1.36 to 1.39 ns against 0.6).
     - high
     - Each read clock joins its read registers' tree like a write clock, and a read register whose data would
       arrive too soon gets delay cells on its data path. The read-capture check counts each register's shortest
       data path from the macro.
     - ``make clock-check``; ``make clock-check-fail`` (the placed database without a tree); the check seen to fail
       on the tree with its delay cells taken out (run record Clock structure)
   * - R32
     - A turned SRAM's met4 pins cross its side edge as stubs of 1.06 x 0.38 um, across met4's direction. The router
       reached them by met4 wires along the edge that overlapped each pin by a sliver (390 NS Metal markers, m4.1 in
       the deck), and the views' met3 frame 0.62 um inside the edge, where the GDS has no met3 nearer than 1.36 um,
       left no room for a via's met3 at the pin's end.
     - high
     - A met4 blockage 1.5 um deep outside each such edge, open 0.5 um above and below each pin, and the views' met3
       obstruction cut back to 1.36 um from those edges; synthesis, which writes the views into its database, is
       keyed on them.
     - the router's violation count and signoff's routing and DRC checks on the 25% routes (run record Routing
       trials)
   * - R33
     - The router leaves met3 jogs between a via from met2 and a via to met4 at 0.19 um2, under the 0.24 um2 minimum
       area, and neither counts nor patches them (1,153 to 1,192 on each 25% route).
     - high
     - ``flow/min_area.py`` patches each such island after the hold stage, in the net's own route and on the 5 nm
       grid, where spacing allows.
     - signoff's routing check on a patched copy of ``M4_25`` (1,192 markers to 1); signoff's DRC check (m3.6)
   * - R34
     - An SRAM clock pin whose leaf stood beside its tree's head ended a wire of 500 to 1,000 um round its macro
       (bank 3's read clock on ``M4_25``: 0.30 pF, 1.195 ns of slew at ss, the latest clock arrival).
     - medium
     - A ``clkbuf_8`` every 350 um along the line from the leaf to the pin.
     - ``make clock-check``; signoff's electrical check (run record Routing trials)
   * - R35
     - A turned SRAM's side pins stand at the met3 pitch (0.68 um) but 0.15 um off the met3 tracks when the macro is
       flush with the core's edge, so the via from met3 at a pin's end overhangs the pin toward its neighbour. The
       last 15 router violations of the clean-checkout run sat at such dense address and data pins.
     - high
     - Each turned macro moves by less than a track, away from the core edge, so that its side pins sit on the
       tracks (``flow/macro_place.tcl``); the IR feed points follow the moved met5 pairs.
     - the router's violation count and signoff's routing, DRC and LVS checks on ``M9_25`` and ``M9n_25`` (run record
       Routing trials)
   * - R36
     - The repairs on the routed database route their nets with every other route held, and on a clean route those
       held routes left 27 violations (met1 shorts and spacing, a clock net off the grid).
     - medium
     - The repairs run in the route stage's own session after its antenna rounds, and the session's own routers
       route their nets in place (``flow/route_repairs.tcl``, on by default); the held routes are left to the ECO
       revisions, which route again, held, the nets that each pass's violations name.
     - signoff's routing, DRC and LVS checks on ``M9r_25`` and on the release run's database (run records Routing
       trials, Full run from a clean checkout); on the revisions, the same checks (run record ECO revisions)
   * - R37
     - Of the 239 pins over the slew limit at ss on ``M9n_25`` outside the SRAM pins, most lay on 15 long wires of 0.5
       to 1 mm to one far pin and its antenna diodes, where the far end read 0.85 ns behind a driver whose own output
       read under 0.1 ns; no drive helps a wire's resistance.
     - medium
     - A net that sizing leaves over the slew target gets a repeater halfway to its farthest pin, routed in place
       (``flow/route_repeaters.tcl``).
     - signoff's electrical check (246 pins to 19 on ``M9r_25``; run record Routing trials)
   * - R38
     - On the release 1.0 database the clock check missed skew and insertion at ss (0.831 and 3.605 ns): the route
       repairs took bank 0's and bank 3's write-clock chains for shared leaves because the antenna rounds had put
       diodes on them, and one leaf of lane 3's completion queue stood 0.1 ns before every other register, which
       narrowed the window left to the SRAM pins.
     - high
     - Diodes do not count as loads of an SRAM pin's chain, and a register leaf more than 0.45 ns before the latest
       register gets delay cells ahead of its buffer (``flow/sram_clocks.tcl``).
     - ``make clock-check`` on ``M9c_25`` (skew 0.559, insertion 3.432 ns at ss) and on the clean run's database (run
       records Routing trials, Full run from a clean checkout)
   * - R39
     - The 19 slew pins left on the release 1.0 database were a clock root with one branch 786 um away, which the
       repairs did not treat since they size and buffer signal nets only, and an SRAM address pin that the stage's
       extraction read 11% under ``signoff``'s.
     - medium
     - A clock net over the slew target gets a ``clkbuf_16`` on its far branch only, and the repairs' slew target is
       82% of the limit (``flow/route_repeaters.tcl``, ``ROUTE_ECO_SLEW_MARGIN``).
     - signoff's electrical check (19 pins to 0 on ``M9c_25``; run record Routing trials)
   * - R40
     - On a replaced machine the detailed route of the same global route took other rounds, and the route repairs then
       put one of their movable cells inside the padding of a locked ``conb_1`` beside the link SRAM: the legalizer
       keeps clear the padding of placed cells only, and ``check_placement`` stopped the route stage (DPL-0033).
     - high
     - The repairs leave the tie cells placed around their legalization, so that one moves only where its padding is
       broken and its net is routed again in place (``flow/route_repairs.tcl``).
     - the route stage of the release 1.2 run, and signoff's DRC check on its database (run record Full run from a
       clean checkout)
   * - R41
     - ECO 2 on the release 1.2 database left 9 pins over the slew limit at ss: a new ``and4_2`` placed at its inputs
       drives its one load, a new mux, over about 390 um, and the ECO script sizes only the frozen drivers of the new
       cells' inputs.
     - medium
     - Open: the new cells also need sizing by the distance to their farthest load (``signoff/pending``).
     - signoff's electrical check on ``rap_eco2`` (run record Full run from a clean checkout)
   * - R42
     - No outline below 25% had run with the fixes that closed the 25% route (pin access, met3 frame, min-area
       patches, route repairs in place, SRAM clock chains). A4 at 30% and 27% had overflowed before them.
     - high
     - Outlines are given as a die area (``DIE_UM2``), and A4 runs at 27%, 28% and 30% with the present flow.
     - runs ``W27``, ``W28`` and ``W30`` (run record Outline walk-down)
   * - R43
     - At 46% the free core is about 819,000 um2 and release 1.2's cells take 575,108 um2, against the plan's budget
       near 500,000 um2 (R26). Of the 8,075 repair buffers at placement on the 25% outline, 7,136 (44,505 um2) come
       from the timing-driven placer's first timing point, at an overflow of 0.63, whose slew and capacitance repair it
       keeps; the tree adds 763 dummy loads (7,854 um2) and the antenna repair 3,355 diodes by the global route.
     - high
     - Open in part. The constant registers (R44) and the SRAM input buffers (R47) cut cells; a smaller outline cuts
       the repair buffers (51,556 um2 at 27% and 49,832 at 30%, against 54,156 at 25%). Keeping the placer's repair
       virtual stalled its first timing point for 16 minutes and was dropped.
     - cells by class at placement, tree and global route for every outline (run record Outline walk-down)
   * - R44
     - 183 register bits only ever held a constant or a copy of another register, and synthesis ran with ``-keepdc``
       to keep them, at 7,270 um2 over the stock netlist.
     - medium
     - The RTL stores no constant: the lane field is joined to the link entry in the link port, one mask bit is kept
       per pair and bank, and the duplicates are read from one register. Synthesis runs the stock script.
     - the ``rtl`` and ``equiv`` checks, the register check, bench, mutants and coverage (run record Constant
       registers)
   * - R45
     - ECO 2 left 9 pins over the slew limit at ss, where a new ``and4_2`` drives a new mux about 390 um away; the
       ECO script sized only the frozen drivers of the new cells. On the release run of W27 (``rel2``) it left 31
       pins over, worst 1.17 ns: frozen drivers of its new gates' inputs 270 to 300 um away, sized to twice their
       size at most or, being registers, not at all. Sizing them by distance, registers included, then moved 14
       frozen registers, and the held route was left one violation short after ten passes.
     - medium
     - Fixed. The ECO script sizes or buffers every new cell by the distance to its farthest load (ECO 2's
       ``and4_2`` becomes an ``and4_4`` with a ``buf_4`` halfway, its mux a ``mux2_8``). A frozen driver keeps its
       size and place: the new loads beyond its reach go to a new buffer beside it, sized to reach the farthest of
       them, and a frozen gate of the smallest size goes to the next size in place. On W27 ECO 2 added 15 such
       buffers and sized 20 gates in place, and its held route ended clean.
     - signoff's electrical check on ``rap_eco2``: every limit met on the route of ``rel2`` and on the clean run of
       ``7ce98c2`` (run record Outline walk-down)
   * - R46
     - Release 1.2 closed with little room: 3.449 of 3.5 ns of insertion and 0.574 of 0.6 ns of skew at ss, idle power
       14.93% of 15%, hold +0.035 ns at ff, and ECO 1's setup +0.012 ns at ss, while two routes of one global route
       differed by 0.015 ns of skew and 0.036 ns of setup.
     - medium
     - The SRAM clock pins are kept 0.1 ns inside the skew and insertion limits, and the route stage's hold margin is
       0.08 ns (flow notes). The ECOs size their new gates and the frozen drivers of their inputs by slack at ss
       (``size_by_slack``, 0.3 ns on the flow's own parasitics): on ``base25`` ECO 1 went from -0.013 to +0.116 ns
       (run ``slack1``). Idle power has no margin of its own yet.
     - ``make clock-check``, ``make idle-power`` and signoff's slack on each released database
   * - R47
     - A clean ``make signoff`` of ``fa30eaf`` on another machine failed on ``u_link_sram.u_macro/addr1[1]`` at 0.946
       ns of slew at ss: the antenna rounds gave its 900 um net 66 diodes. 450 of the 505 SRAM inputs lie over 100
       um from their drivers.
     - high
     - An SRAM input whose driver is over 150 um away gets a buffer of its own beside the pin, and the route repairs
       end with a late pass of sizing and repeaters after the last diode round. The antenna repair itself is not
       bounded per net; the stage log lists each net's diodes.
     - diodes per net and slew at every SRAM input in the route stage's log; signoff's electrical check (run record
       Outline walk-down)
   * - R48
     - With A4's soft-blocked channels the unblocked core at 46% holds less than the synthesized netlist at the
       placer's 0.70.
     - high
     - The cut table also gives each region's cells over the density against its unblocked area, and the outline's
       cell budget from it.
     - run record Outline at 46%
   * - R49
     - A4's worst column at 46% needs about 132% of its tracks, and the smallest cut between the lanes and the banks,
       link table and host pins is 454 nets against 526 tracks.
     - high
     - The attempts at 46% are cut tables with a bound over all places of the hub units, and one diagnostic global
       route past the 80% gate.
     - run record Outline at 46%
   * - R50
     - A global route below 30% cannot show whether fixes that act in the detailed route close a smaller outline.
     - high
     - Cell area is cut first, and outlines of 27% to 30% are routed through closure.
     - run record Outline walk-down
   * - R51
     - A netlist 300 um2 over 376,915 um2 puts its own 46% die over the locked 3,190,000 um2.
     - medium
     - Every outline is given as a die area, and R44 landed before the outline runs.
     - run records Outline at 46%, Outline walk-down
   * - R52
     - Routed figures for every outline, and a release of each, would take 25 to 80 machine-hours.
     - medium
     - Figures at the stage where each run stopped, and one release, of the smallest outline that closes.
     - run record Outline walk-down
   * - R53
     - On that other machine ECO 1 left one met1 short, and its stage did not fail: the held passes went 13, 4, 5
       and 17 violations.
     - high
     - The held copy gave each held wire the regular wire's end extension, to which the router adds half a width, so
       every held wire stood 0.07 um longer at each end than it is; it now gets half a width less. A pass that ends no
       better releases the nets near each remaining marker, and the ECO step fails when violations are left.
     - both revisions made from this machine's third route of release 1.2's flow: held passes 1, 0 (ECO 1) and 8, 0
       (ECO 2), LVS and antenna clean (run record ECO revisions)
   * - R54
     - A7's plan at 46% (run record Outline at 46%) loads every region over 100% (114% over the core, 118% in the hub)
       before the tree, repair and diodes, and about 500,000 um2 of final cells would need more than its unblocked and
       soft-blocked rows together.
     - high
     - A7 is recorded as failing the region table at 46%, and the outline at 46% turns on cell area, not on macro
       placement.
     - run record Outline at 46%
   * - R55
     - A7's fenced link-table column needs 95% of its tracks against the 80% gate, and its 79% bound holds only with
       no cells in the spine, which the drain region fills to 115%. The bound also stands for the east block, which
       A7 keeps from A4, so A7 cannot move it.
     - high
     - A7's global route is the one diagnostic past the gate, recorded as such. Open: the tracks of a column are to
       be counted after the cells placed in it, and an attempt that changes the east block (the link table west) has
       no tables yet.
     - run record Outline at 46%
   * - R56
     - The bound of 415 nets differs from the earlier estimate of about 475 for the same east block, and whether the
       gate can pass depends on which holds.
     - medium
     - The record defines what the bound counts (whole units, each group's bits spread over its port's pins, only
       those across the cut). The earlier figure came from the netlist before R44 and from port centres (86% with
       them here). Open: a bound for units split across a cut.
     - run record Outline at 46%
   * - R57
     - A7 leaves channel mouths out of its tables: the register, test and clock pins enter a soft-blocked 59 um channel,
       most of the link table's write-data edge faces it, each lane's registered read must pass a 20.7 to 31 um strip
       (up to 88% of its tracks), the north lanes are not on the global router's grid in y, and the hub's single
       fence stretches its nets to the banks (about 2,300 um from the switch to bank 1).
     - medium
     - Open. Before A7 runs at 27% to 30%: every channel mouth in the cut table, the channel at the link table's write
       data and the register pins open, the north lanes aligned in y, the hub fence split, and the run placed with the
       table's own fences.
     - (none yet)
   * - R58
     - On the 27% outline the antenna round after the route repairs stopped the route stage (DRT-0352), after the
       route and the repairs' in-place route had ended clean: the antenna repair's own incremental global route flags
       its guides as congested where the global route overflowed, and the detailed router refuses them.
     - high
     - The antenna repair after the route runs with ``-allow_congestion``, as the global route's does.
     - the route stage of ``W27`` again (run record Outline walk-down)
   * - R59
     - Release 1.2's flow routed a third time, on this machine, ended with two m1.2 spacing markers between two
       abutting ``nand2_1`` cells' pins, which the route stage's router had not reported. Cause: a notch in one
       net's met1, 20 nm wide and 10 nm deep, at 2668.41 648.95 between the L1M1 pad of ``net16741`` on a
       ``nand2_1`` input and the on-track segment beside a jog that the router had stepped 10 nm off the track to
       reach the pin. The router's checker has no notch rule; the route carries 2,136 such steps of at most 25 nm,
       and this was the one beside a pad.
     - high
     - Fixed: after the route (and after each ECO's route) the database is read as DEF by KLayout, every notch
       under the layer's spacing on met1 to met4 is found, and each is filled in its net's own route where the
       spacing to other nets allows; a fill without room fails the stage (``flow/notch_fill.py``,
       ``flow/notches.py``). On ``base25``'s routed database it found the one notch, and ``signoff``'s routing
       and DRC checks then passed (run ``nf_drc``).
     - runs ``base25`` and ``nf_drc`` (run record Outline walk-down)
   * - R60
     - The first route of the 27% outline to GDS (run ``rc``, a clean ``make signoff`` of the candidate commit)
       passed DRC, LVS, routing and antenna, and failed signoff's electrical check on four pins at ss and one SRAM
       output: the clock trunk's far tap (``clock_tap_drain_2/A``, 0.822 ns: one arm driver carried taps at 517,
       924 and 1,241 um on 0.42 pF), ``net15376`` (1.209 ns: 490 um down the 20.7 um gap between the upright banks,
       where the repeater found no place 10 um clear of both), and lane 3's ``dout1[19]`` (28.97 fF against 27.56; a
       macro's output has no driver to size). Its slack check failed on one shift-mode removal at ff (-0.001 ns
       from ``reg_rst_n``, which the functional SDC leaves untimed for hold).
     - high
     - Fixed. ``reg_rst_n``'s input buffer becomes a ``clkdlybuf4s25_1``, and every slack item passed on run
       ``W27d`` (setup +0.190 ns, hold +0.044 ns); an SRAM output over 85% of its limit gets a ``buf_2`` beside its
       pin, and no capacitance miss remained; a repeater keeps 1 um from the macros where 10 um leaves no place, and
       ``net15376`` met its limit. The trunk's arm drivers end a run before a tap over 1,000 um from the channel,
       which did not help: the far tap's own driver read 0.873 ns at its output and 0.968 ns at the tap on
       ``W27d``, and that tap's registers came 0.19 ns later, over the insertion limit (3.579 ns). The cause was
       the global route's detour of the trunk (R67). With the trunk's nets routed first, run ``V1`` passed
       ``signoff``'s electrical check at every corner and ``make clock-check`` at every corner (0.547 and 3.407 ns
       at ss).
     - runs ``W27b``, ``W27d`` and ``V1`` (run record Outline walk-down)
   * - R61
     - On the same route ``make clock-check`` failed skew and insertion at ss (0.789 and 3.628 ns, against 0.6 and
       3.5): bank 2's read clock, which the route repairs had delayed by a ``clkbuf_2`` for read capture, planned at
       about 3.32 ns on the extraction before the in-place route, read 3.628 ns on the final one, and bank 0's
       3.493 ns. The registers themselves spanned 2.839 to 3.422 ns.
     - high
     - The route repairs balance the SRAM clocks and early leaves a second time on the extraction of the routed
       repairs, where a late pin first loses its own delay cells.
     - run ``W27b``
   * - R62
     - The clock check's read-register trace counted buffers as logic levels, as the tree stage's had before
       FLW-0043, and on the 27% route it found no read register behind the link table at any corner, so the check
       failed there whatever the margins.
     - medium
     - Buffers and delay cells are followed without counting as levels; on the same route the link table's worst
       read capture margin at ff then read +0.453 ns.
     - ``make clock-check`` on run ``rc``'s database
   * - R63
     - ECO 1 had not been made on the netlist without constant registers (R44) before the 27% route, and there its
       close-term search stopped: lane 2 forms the eight-page term as the A inputs of an ``a41oi_1``, which no
       gate's output carries. With the search fixed, ECO 1 made from run ``rc``'s database missed setup at ss by
       0.309 ns in signoff, from lane 1's ``s3_bypass_older`` through its new ``a31o_4`` to the switch's cloned
       clock gate, where the ECO's own timing, on the start database's parasitics with the new nets unwired, had read
       +0.014 ns. The frozen design's slack on that path (+0.042 ns at ss for the whole design) leaves ECO 1 no room.
     - high
     - Fixed. The search takes a group of a gate's inputs. On that path the new ``a31o_4`` had taken 0.435 ns after
       the pages bit's ``o21ai_2``, a stage that the frozen path has no room for. ECO 1 now folds pool_low into the
       driver of each pin of the term's group: a copy of the driver with one more series input (pages or pool_low
       is !((A1|A2)&B1&!pool_low), so an ``o21ai`` becomes an ``o211ai`` taking the register's complement from its
       ``Q_N``; a ``nor2`` an ``o21ai``, a ``nor3`` an ``o31ai``, a buffer an ``or2``), so no stage is added; a
       driver without such a copy keeps the gate over the pages bits. Made from run ``W27d``'s database, ECO 1
       added 18 cells and removed one (lane 0's ``nor3_1``, whose only load went to its copy), and ``signoff``
       read setup at ss +0.177 ns against the frozen design's +0.190 ns, with equivalence, LVS and DRC passed
       (run ``w27d_eco1``; its routing and electrical failures were the frozen database's own, R60 and R66). The
       reserve at the route repairs and the estimated wires were not needed and were not made.
     - runs ``rc_eco1`` and ``w27d_eco1`` (run record Outline walk-down)
   * - R64
     - The route stage's session applies no dont_use list, so its sizing may take the kit's probe cells. On run
       ``W27b`` it made a buffer a ``probec_p_8``, which the grid does not reach, and the finish stopped on PSM-0069.
     - high
     - The route repairs apply the platform's dont_use list before any sizing.
     - the route stage of ``W27b`` again
   * - R65
     - On run ``W27b`` the latest register of ``clk`` stood at 3.587 ns at ss at the route repairs and 3.636 ns on its
       final extraction, over the 3.5 ns insertion limit (3.208 ns for the same register on run ``rc``). The second
       SRAM clock balance found lane 1's read clock 0.025 ns late, took its leaf's input from the lane gate's own
       output, ahead of three cells of its chain, then found it 0.746 ns early and put a ``clkdlybuf4s50_1`` ahead of
       the leaf, beside the SRAM about 400 um away. The gate then drove that branch's wire: its output read 0.441 ns
       of slew at ss against 0.109 on ``rc``, and its 457 registers came 0.27 ns later. The second SRAM clock balance also added 107
       early-leaf delay cells after the hold round and left hold at -0.004 ns at ff.
     - high
     - A pin late by under 0.05 ns stays as it is, within the window's 0.1 ns spare, and when the second balance
       changes anything the hold rounds run again before its cells are routed. On run ``V1`` the second balance
       added 6 cells and the hold round after it one delay cell; ``signoff`` read hold at +0.044 ns (shift mode, ff)
       and +0.085 ns (functional, ff). On the first release run (``rel1``) the balance again fed lane 1's read-clock
       leaf from the lane gate's output, since the rule then looked only for registers on that net itself, and the
       hold round before the route found nothing while the extraction after it read -0.002 ns (``signoff``: -0.004
       ns at ff). Now a late leaf is fed from the net ahead of its chain only where that net feeds the chain alone,
       and the hold rounds run once more on the final extraction, their cells routed in place.
     - runs ``W27b``, ``W27d``, ``V1`` and ``rel1``
   * - R66
     - Run ``W27d`` ended with two router-rule markers in ``signoff``'s routing check (met3 spacing between bank 2
       and ``net18375`` at 2003.78 448.46 in the gap between the upright banks, where a repeater now stands 1 um from
       the macro; NS metal on ``net15413`` at 834.94 540.13) and six DRC markers (m1.1 width and m1.2 spacing at
       1033.0 896.1 and 834.9 540.1), none of which the route stage's router reported.
     - high
     - Fixed. The met3 marker was a min-area patch of ``net18375``, 0.35 um from bank 2's obstruction: met3's
       plain spacing is 0.3 um, but the technology LEF's table asks 0.4 um beside a shape 3 um wide or more. Both
       route patch steps now keep the wide spacing from such shapes. The met1 markers came from two forms of the
       router's wires that its checker passes: a turn at a point without extension (``net15413``, where the two
       wires overlap in a 70 x 70 nm square), and a run whose end segment is 10 nm long and ends without
       extension, which the DEF reader that writes the GDS joins into the next segment, leaving a 40 x 60 nm pocket
       (``net15400``). The route-eco step now patches both in the net's own route (2 turns and 4 ends on ``W27d``'s
       final database); a KLayout width check of met1 on that database found the 3 width markers before and none
       after, and ECO 1 made from it, which patched them the same way, passed ``signoff``'s DRC (run
       ``w27d_eco1``). On run ``V1`` the DRC passed, but the min-area patch beside bank 2 still stood 0.35 um off:
       the macro's obstruction there is given as strips 0.14 to 2.5 um wide, narrow one by one, which the router's
       checker reads as one wide shape. Macro obstructions now count as wide whatever their strips' width; the patch
       then stood 0.43 um off, and ``signoff``'s routing check passed on that route (run ``V1b``).
     - runs ``W27d``, ``w27d_eco1``, ``V1`` and ``V1b``
   * - R67
     - The global route sends the clock trunk's nets round the congestion. On run ``W27d`` the east arm's third
       driver reached its tap, 1,241 um along the spine, by 3,167 um of met3 and met4 down to the core's south
       edge, along it and up the east edge (792 ohm and 0.57 pF extracted), and four of the six trunk nets had
       detoured: routed alone on the same grid they take 904, 545, 945 and 1,249 um, against 1,139, 1,228, 1,987 and
       3,298 um in the full route. This, not the number of taps on the arm, was R60's far-tap slew and insertion
       miss, and the tree stage's estimate, which times the trunk straight, could not see it.
     - high
     - The global-route stage routes the trunk's nets alone in a session of its own (``flow/trunk_route.tcl``) and
       their guides replace the full route's, so the detailed router lays each arm along the spine.
     - a global route of ``W27d``'s tree database with the trunk's nets alone
   * - R68
     - A8's plan (A4 with bank 2 mirrored, its write address and controls by the hub) puts bank 2's write data and
       mask pins (36, x 1,392 to 1,596) right below the link table's write address at the band's west mouth, which
       also overflowed on W28, with their input buffers in the mouth. It repeats there the pattern of the column it
       is meant to relieve.
     - high
     - The run stops at the global route if the overflow on real capacity at the west mouth (x 1,290 to 1,600, y 400
       to 700) is over W28e's.
     - run ``W28m``: 8 there against 33 on ``W28e`` (run record Outline walk-down)
   * - R69
     - The relief that A8 can give is smaller than its plan claimed: the gap between the upright banks still takes
       22 read-address pins, now along both of its faces over its whole height, and the drainer's registers, which
       gather at the four banks' centroid in that column, do not move. The cut table at W28 takes the column over
       banks 0 and 2 from 494 to 451 nets and the gap's mouth from 16 pins to 12.
     - medium
     - The detailed route starts only if the total overflow is at most 154 with about 60 on real capacity, neither
       column is worse than on W28e, setup at ss is at least -0.850 ns (W27's at that stage), hold is no worse than
       W28e's, and no SRAM pin is over the slew limit. If the column stays, the drainer's placement is the next
       change. Bank 2's clocks change sides, so the clock check and the read capture of bank 2 are read on any route
       of A8.
     - run ``W28m`` and its cut table: the column above the gap fell from 104 to 6 of overflow on real capacity
       and the west mouth from 33 to 8, setup was met at the global route, and the stage stopped in its hold
       repair on bank 2's read address, whose read clock's net the global route took round the gap (R70) (run
       record Outline walk-down)
   * - R70
     - In A8 bank 2's read clock pin stands at the foot of the gap between the upright banks. The tree stage drives
       it from a chain of its own, and the global route, which keeps clock nets on met3 and met4, takes the chain's
       last net round the gap: 0.413 pF against 0.089 pF at placement, 1.01 ns of slew at ff, the pin 0.85 ns
       later, and hold at bank 2's read address -0.83 ns. The stage's hold repair then stops in OpenROAD's
       ``insert_buffer`` (RSZ-3009), since the pin's buffer is held from the repair.
     - high
     - In part. A9 widens the gap to 41.4 um: bank 2's read clock net then kept 0.055 pF on the global route, and
       the stage completed. A9 moved the overflow to the band above bank 2's write data instead, so no
       arrangement has both yet.
     - run ``W28g``: every SRAM clock net within its placement estimate, the stage completed, overflow 380 (run
       record Outline walk-down)
   * - R71
     - A9's plan (A8 with the gap between the upright banks widened from 20.7 to 41.4 um) leaves the SRAM input
       buffers held from the timing repair, so a hold miss at any SRAM input still stops the stage as on A8
       (RSZ-3009). It gives no reading of the gap's met4, the only vertical layer that a clock may take there, and
       its gate checks two clock nets where the block has 18 SRAM clock pins. With units fenced, the hub's fence
       would lose a strip over the whole core height, not only beside bank 2.
     - medium
     - The gate reads every SRAM clock pin's net on the global route against its placement estimate (at most 1.5
       times the capacitance) with its arrival and slew. The runs are unfenced (``UNIT_FENCES = none``), so the
       fence strip does not arise in them. The held buffers stay, since the timing repair would remove them, and
       a hold miss at an SRAM input is read as a clock fault.
     - run ``W28g`` (run record Outline walk-down)
   * - R72
     - Release 1.4's verdicts rest on one machine's routes. No ``make signoff`` on another machine was run for it,
       and ECO 2's held route was clean after ten of its twelve passes on ``rel2``'s route and after five on
       ``rel3``'s, so its convergence still depends on the base route. Release 1.2's pass failed on two classes (SRAM
       pin slew, an ECO short) on the first other route that it met.
     - high
     - Every release is signed off on two detailed routes of its global route: ``make second-route`` routes the
       release's global route again in a run of its own at another thread count, and runs the rest of
       ``make signoff`` there, every revision and the own checks included, beside the first route's outputs.
     - open: release 1.5's two routes
   * - R73
     - The frozen design carries no spare cells. Once its base layers are committed, any functional change needs
       every layer again: ECO 1 added 18 cells and removed one, ECO 2 added 187 and sized 20 in place.
     - medium
     - Spare clusters beside the units and buffers halfway along the nets between them (flow notes, Spare cells),
       and a metal-only revision made from them (ECO 3).
     - open: release 1.5 with ``rap_eco3``
   * - R74
     - Hold in shift mode at ff is +0.044 ns on both release routes, under the 0.08 ns margin that the route keeps.
       The path runs from ``reg_rst_n`` through its input buffer (``clkdlybuf4s25_1``) and ``u_reg_reset``'s
       test-mode bypass to the removal check of ``u_regs.reg_rdata[29]``. The functional SDC takes that port's hold
       as false and launches it from ``clk``, so no hold repair of the flow sees the path.
     - medium
     - The input buffer becomes a ``clkdlybuf4s50_1`` of the same footprint. On release 1.4's route that takes the
       removal to +0.191 ns at ff, so shift mode reads its scan data's +0.087 ns, for 0.27 ns of the functional
       bound on ``reg_rst_n`` at ss.
     - ``signoff`` hold in shift mode at ff on both routes of release 1.5
   * - R75
     - The flow's stage reports time setup with the test inputs free: -0.850 ns at the global route and -0.258 ns
       at the final stage of ``rel3``, where ``signoff`` reads +0.203 ns. At the final stage the ten worst endpoints
       all start at ``rst_n`` and run through the core synchronizer's test-mode bypass into the reset tree (recovery
       of the packer's flops, and antenna diodes on the tree under the functional bound from ``rst_n``), which no
       mode has. About 140 of the tree stage's 238 setup iterations went to them. The -0.850 ns at the global route
       is a real path (the switch gate's enable), which the route's sizing closed.
     - medium
     - Setup is repaired with ``test_mode`` and ``scan_en`` held low and hold with them free, at the tree and the
       global route (``flow/repair_modes.tcl``), and the stage reports time setup the same way. Cells by class on
       ``rel3``'s final database: 8,250 repair cells (62,952 um2), of which 9 came from the setup repair and one
       (a ``buf_12``) only for the false reset path.
     - the final stage's setup beside ``signoff``'s on release 1.5
   * - R76
     - A spare flop is useless unless the base clocks it from the right root and has it in a chain, since a
       metal-only revision can add neither a tree sink nor a chain member. The netlist simulation compares the chains
       with every scan flop, so a spare scan flop outside them fails scan-sim on the base, and the ECO 1 script's
       choice of scan neighbour could pick a spare with a tied scan input and drop its new flop out of the chain.
     - high
     - Two to four ``sdfrbp_1`` per cluster, clocked from the free-running root, reset with the unit, ``D`` tied,
       stitched into the chains before the last stitching and left free for the tree builder, which puts them on
       their unit's tap. The ECO scripts never take a spare as a scan neighbour.
     - scan-sim and clock-check on release 1.5
   * - R77
     - The all-layer ECO procs change the base layers: both scripts start with ``remove_fillers``,
       ``place_new_cells`` sizes new cells and frozen drivers, ``antenna_diodes`` creates diodes and refills,
       ``finish_eco`` places fillers, and the held route releases frozen nets near a marker. Each of these fails
       ``base_layers``.
     - high
     - ``eco/metal_only.tcl`` replaces those procs for a metal-only revision: a free spare of the same function
       stands in for each new cell, nothing is sized, moved, filled or removed, the new nets and the drivers that
       gain a load are timed at ss on the start extraction before the route and fail rather than size, only the
       revision's own nets are routed in every pass, and a pin over the antenna ratio takes a spare diode.
     - ``rap_eco3``'s ``frozen`` check with ``base_layers`` kept
   * - R78
     - A strong buffer beside a unit does not fix a long new wire: ECO 1's comparison feeds all four lanes over about
       1,100 um and needed a ``buf_12`` at the allocator and a ``buf_4`` halfway to each lane. A metal-only revision
       can size nothing, and the worst slew is 0.612 of 0.75 ns.
     - medium
     - Spare ``buf_4``, ``buf_8``, ``buf_12`` and an inverter halfway between the allocator and each lane's update
       and between the drainer and the packer, the common gates in two drive strengths, and the new nets timed
       before the route.
     - the metal-only trial of ECO 1
   * - R79
     - The second route can silently be the first: the route stage's key did not hold the thread count, so a rerun
       in the release's build printed "route: up to date". Run elsewhere, it met fixed paths: ``signoff/rap.toml``
       read one run's folder and each revision's layout folder was one per revision.
     - high
     - The route key holds the thread count and the router's net-order seed. The detailed router gave the same
       first three rounds at 8 and at 6 threads (41,045, 22,065 and 20,959 markers), and with ``-or_seed 7`` alone,
       so the second route also takes ``-or_k 0.5``, which gave another route from the first round on the kit's
       ``gcd``. ``signoff/rap.toml`` takes the run as ``-D run=...``, the revisions take their layout with
       ``-D layout=...``, and ``make second-route`` keeps its run, revisions, checks and ``signoff`` outputs in
       folders of their own.
     - the first round's marker count of release 1.5's two routes
   * - R80
     - ECO 3 alone proves little about the spare plan: it is about two gates inside the packer, with no flop, clock,
       reset or long wire.
     - medium
     - Every new cell of ECO 1 and ECO 2 mapped onto the spare that would replace it (run record Spare mapping): ECO 1
       maps onto the first set of clusters with none short, and ECO 2 was short of NAND gates, muxes and buffers in
       each lane, which the quantizer clusters now hold. ECO 1's change is also made as a metal-only trial on the
       new base, recorded whether it passes or not.
     - run record Spare mapping; the metal-only trial of ECO 1
