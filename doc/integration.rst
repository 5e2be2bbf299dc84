Read assembly and kinetic packer: integration notes
===================================================

``rap`` goes to the chip as a hard block, one for each of the four sensor quadrants. It has one core clock
(``clk``, 80 MHz), one register-port clock (``reg_clk``, 20 MHz, asynchronous to ``clk``), two active-low resets and
one supply pair (``vccd1``, ``vssd1``). Signals are routed on met1 to met4 inside the block and reach it on met2
(south edge) and met3 (west and east edges). The grid inside the block ends in met5 straps, where the chip's grid
joins it. The ingest lanes face the base caller on the west edge, the host beats face the framer on the east edge,
and the register port, the test pins, ``clk`` and ``rst_n`` are on the south edge.

The figures here come from the database of run ``rel16``, the candidate for release 1.5: arrangement A4 at 27.02%
starting utilization, built by ``make final ROUTE_SEED=7 ROUTE_K=0.5`` of commit ``7c1101a`` (run record Spare cells
and release 1.5, section The ingest change and the route stage's crash), whose die is 2,751.72 x 1,373.60 um and
whose route, DRC, LVS and antenna check are clean. It is not signed off. ``signoff`` gives it SIGNOFF FAIL, with 27
checks passed, the clock check failed on the slew at two clock pins at tt and the die-area goal open (see Open
items). On that database ``make clock-check`` reads 0.522 ns of skew and 3.509 ns of insertion at ss (0.340 and
1.996 ns at tt, 0.215 and 1.316 ns at ff), and ``signoff`` gives 0.49% of IR drop with the chip's grid feeding both
ends of every met5 strap. Figures further below that name the first full pass (arrangement A3 at 34%) or another
run have not been measured again.

Views
-----

``make views`` builds the hand-off views from the flow's final database into ``build/views/<design>/`` and then
reads them back (see Read-back below). For the frozen design the database is the one that the flow's Makefile
variables name (``RUN_WORK`` and ``ORFS_RESULTS``). A revision gives its name, and its database is the ECO flow's
final one, for example ``make views VIEWS_DESIGN=rap_eco1``, which reads
``build/eco/layout/rap_eco1/results/sky130hd/rap/base/6_final.odb`` (``VIEWS_ODB`` names another). The cell keeps
the name ``rap`` in every revision (``VIEWS_CELL``), so either revision can take the place of the other, and the Liberty libraries carry
the revision's name. The target needs a finished flow and does not start one.

The sizes are those of the views of run ``rel16``.

=========================  ================================================================  ============
file                       contents                                                          size (bytes)
=========================  ================================================================  ============
``rap.gds``                the flow's GDS, with the SRAM macros merged in                    98,445,884
``rap.lef``                abstract (``write_abstract_lef -bloat_occupied_layers``)          53,029
``rap.v``                  netlist without supplies, fill, taps and antenna diodes           7,032,065
``rap.pg.v``               netlist with supply connections, taps and diodes (fill left out)  12,198,015
``rap_ss_100C_1v60.lib``   timing model at ss, 100 C, 1.60 V                                 220,930
``rap_tt_025C_1v80.lib``   timing model at tt, 25 C, 1.80 V                                  220,928
``rap_ff_n40C_1v95.lib``   timing model at ff, -40 C, 1.95 V                                 220,934
``rap_ss_100C_1v60.spef``  parasitics, OpenRCX with the kit's maximum rules                  68,950,302
``rap_tt_025C_1v80.spef``  parasitics, nominal rules                                         67,937,011
``rap_ff_n40C_1v95.spef``  parasitics, minimum rules                                         67,174,520
``rap_func.sdc``           the block's constraints, functional mode                          6,564
``rap_shift.sdc``          the block's constraints, scan shift                               4,792
``rap_pins.csv``           every signal pin with its edge, layer and shape                   19,382
``rap_pins.rst``           the pin tables of this document                                   17,280
=========================  ================================================================  ============

The plain netlist equals the flow's own final netlist byte for byte.

Each Liberty file is written by ``write_timing_model`` in an OpenROAD session of its own, with only that corner's
standard-cell Liberty and that corner's SPEF loaded. With several corners in one session the fast view would get the
slow corner's clock-to-output and hide hold misses at the chip. The sessions read the functional SDC without its
``set_driving_cell`` lines, because the tool would count the driver into every arc, and with the derates taken off,
so that the chip's own on-chip variation applies to the arcs once. ``test_mode`` and ``scan_en`` are held low by
case analysis, as in operation. The tool writes the supply ports as plain inputs and the cell area as the sum of the
cells, so the script turns the supplies into ``pg_pin`` groups (as in the kit's SRAM views) and sets the area to the
die's, 3,779,762.592 um2.

The two SDC files are the block's constraints as committed. They source the sign-off command's helper for the port
budgets (``at_mean_arrival``), so they are read on a machine where that command is installed. The functional SDC holds
``test_mode`` and ``scan_en`` at 0 by case analysis for every reader, as in operation; the scan-shift SDC holds both
at 1.

Pins
----

The pin placer puts each group of ports inside its edge's region, and within a region it orders the pins by
wire length, not by bit. On A4 each ingest lane keeps a span of its own on the west edge (lanes 1 and 3 from 454.58
to 553.86 um, lanes 2 and 0 from 819.06 to 918.34 um), and within each span every bus is scattered, as the tables
show. The base caller abuts the west edge, so the order must be agreed with it and fixed
in the pin script before closure (see Open items). The tables come from the database of run ``rel16``. Their header
names the flow's run folder, ``A4``.

.. include:: integration_pins.rst

Clocks
------

The chip's tree ends at the ``clk`` pin, at the middle of the south edge, and at ``reg_clk`` beside the register
port. Inside the block a buffered trunk runs from ``clk`` to one tap for each cluster of registers, with a root clock
gate or a clone of it at each tap, and the stock tree builder makes the trees below the taps and the tree of
``reg_clk``. Each SRAM's read clock is held after its read registers. The table gives the insertion delay from the
pin to every register and macro clock pin, and the skew over them, as ``make clock-check`` read it on the database of
run ``rel16`` with the SDC's derates. Each corner reads its own extraction (maximum rules at ss, nominal at tt,
minimum at ff). Both modes read the same.

=============  ===========  ==============  =========  ==========================
corner         clock        insertion (ns)  skew (ns)  mean port-register arrival
=============  ===========  ==============  =========  ==========================
ss 100 C 1.60  clk          2.987 to 3.509  0.522      3.111
tt 25 C 1.80   clk          1.656 to 1.996  0.340      1.729
ff -40 C 1.95  clk          1.101 to 1.316  0.215      1.142
ss 100 C 1.60  ``reg_clk``  0.876 to 0.921  0.045      0.846
tt 25 C 1.80   ``reg_clk``  0.493 to 0.521  0.027      0.478
ff -40 C 1.95  ``reg_clk``  0.335 to 0.353  0.018      0.324
=============  ===========  ==============  =========  ==========================

The mean port-register arrival is the ``signoff`` figure from which the port budgets count. The specification's
limits are 0.6 ns of skew and 3.5 ns of insertion. ``reg_clk`` meets both at every corner, and ``clk`` meets both at
tt and ff, but its insertion at ss is 3.509 ns, 9 ps over the limit, so ``make clock-check`` fails on this database
(see Open items). The latest pin of ``clk`` at every corner is ``spare_packer_flop_1``, one of the packer's spare
flops, and the earliest is ``g_lane[3].u_well_pipe.open_pages[3]``.

The Liberty files carry the same latencies as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin,
computed from the corner's own extraction and without derates:

=============  ==============  ================
corner         ``clk`` (ns)    ``reg_clk`` (ns)
=============  ==============  ================
ss 100 C 1.60  2.766 to 3.263  0.615 to 0.658
tt 25 C 1.80   1.535 to 1.860  0.354 to 0.380
ff -40 C 1.95  1.021 to 1.226  0.244 to 0.261
=============  ==============  ================

For balancing with the neighbouring slices and with the base caller and framer, the chip should clock the block's
pin earlier than the neighbours' registers by the block's mean register arrival. All four slices use the same views,
so the slices balance against one another at their pins. Note that OpenSTA takes the clock tree path out of the
block's arcs while clocks are ideal, so chip timing before its own tree is built sees the block as if its registers
sat at its pin.

Port timing
-----------

The block's budgets, as its SDC sets them, count from the mean arrival of the clock at the block's registers. They
take every input as driven by a ``sky130_fd_sc_hd__buf_4`` and every output as driving the load below. Every input
and output delay has a minimum of 0 ns.

==================================================  ===========  ==============  ==============  =========
ports                                               clock        input (ns)      output (ns)     load (fF)
==================================================  ===========  ==============  ==============  =========
``ing*``                                            ``clk``      5.5             5.5             10
``host_*``                                          ``clk``      6.5             6.5             20
``reg_*`` other than ``reg_clk`` and ``reg_rst_n``  ``reg_clk``  20 (40%)        20 (40%)        10
``rst_n``, ``reg_rst_n``                            ``clk``      5 (40%)         -               -
``test_mode``, ``scan_en``, ``scan_*[6:0]``         ``clk``      5 (40%)         5 (40%)         10
``scan_in[7]``, ``scan_out[7]``                     ``reg_clk``  20 (40%)        20 (40%)        10
every port, scan shift                              own domain   16 (40% of 40)  16 (40% of 40)  10
==================================================  ===========  ==============  ==============  =========

Both resets are asynchronous at their pins. Each has a bound of 12.5 ns from its pin to the first stage of its
synchronizer and no hold check. The register port's crossings into and out of ``clk`` are bounded the same way
inside the block and need nothing from the chip. Port skew over the 443 port registers of ``clk`` is 0.169 ns at ss
against 0.5 ns (``signoff`` clocks, run ``rel16``), so little of each budget is lost inside the block.

What the chip sees at the pins comes from the Liberty files. The figures below are the ones that the read-back
prints for run ``rel16``, with each clock at the pin at time zero, the clocks propagated, and 10 fF on every output.
"Setup" and "hold" are the largest requirements over a clock's inputs, counted from the clock edge at the pin.

=============  ===========  ==========  =========  ====================
corner         clock        setup (ns)  hold (ns)  clock to output (ns)
=============  ===========  ==========  =========  ====================
ss 100 C 1.60  clk          1.820       2.346      4.127 to 6.187
tt 25 C 1.80   clk          0.923       1.378      2.260 to 3.314
ff -40 C 1.95  clk          0.511       0.928      1.474 to 2.111
ss 100 C 1.60  ``reg_clk``  1.797       0.024      1.822 to 2.457
tt 25 C 1.80   ``reg_clk``  1.054       0.065      0.962 to 1.313
ff -40 C 1.95  ``reg_clk``  0.522       0.067      0.629 to 0.859
=============  ===========  ==========  =========  ====================

The largest setup requirement of ``clk`` is on a lane's valid input (1.820 ns at ss in the read-back; of the ss
Liberty's setup arcs, read by a script, ``ing1_valid``'s are the largest), because each lane's ``ingN_valid`` drives
the enable of its root clock gate, whose clock runs ahead of the registers. Counted from the mean arrival,
``ing1_valid`` needs 1.820 + 3.111 = 4.93 ns before the next edge, where its budget leaves 12.5 - 5.5 = 7.0 ns, so
it has about 2.07 ns to spare at ss before uncertainty. The largest hold requirement of ``clk`` is on
``ing0_data[30]`` at every corner (2.346 ns at ss, read from each corner's Liberty by a script over its hold arcs),
whose first register, ``g_lane[0].u_ingest.spare_data[30]``, sits one input buffer behind the pin.

For example, if the chip clocked the block's pin and the base caller's registers at the same time, the base caller's
data would have to hold for up to 2.35 ns after the edge at ss. That hold requirement is the block's insertion delay
seen from outside. With the pin clocked 3.11 ns ahead, by the mean arrival, it falls to about -0.77 ns.

Supplies and power grid
-----------------------

The block has one supply, ``vccd1`` at 1.8 V, and one ground, ``vssd1``. Both are pins on met5 in the LEF, 49
shapes for ``vccd1`` and 51 for ``vssd1``. They are the block's horizontal met5 straps, 1.6 um wide at a pitch of
27.2 um, and five straps of 8 um for each net over the supply strips of the turned banks and link table (``vccd1``
at y = 29.39, 491.65, 670.63, 873.95 and 1,336.21 um, ``vssd1`` at y = 19.73, 501.31, 660.97, 864.29 and 1,345.87 um,
lower edges). Every strap runs from x = 24.84 um to x = 2,726.88 um, the core's west and east edges, so it stops
24.84 um inside the die's edge. The abstract obstructs met5 over the whole block, so the chip's grid joins the block
only on these pin shapes.

The static drop of the block is taken with the grid fed at both ends of every met5 strap, where the chip's grid
meets the slice. ``signoff/rap.sources.toml`` holds those points, 98 for ``vccd1`` and 102 for ``vssd1``, 1 um
inside the straps' ends (x = 25.84 and 2,725.88 um), written by ``signoff/power_sources.tcl`` from the floorplan of
A4 at 27%, whose grid the database of run ``rel16`` keeps.

With the SRAMs at what their views and ``power.macro_mw`` give and the standard cells at the workload's activity
(typical corner), the worst drop is 8.86 mV on ``vccd1`` and 8.54 mV on ``vssd1``, 0.49% of 1.8 V, at the link
table's SRAM (``signoff`` ir, run ``rel16``). The specification's limit of 3% per rail covers the block and the chip
together, since their drops add, which leaves the chip's grid up to the strap ends about 2.5%, or 45 mV. Because the
SRAMs' share is an assumed figure, the block's drop is an estimate.

Resets
------

The specification (section Resets) gives the rules, and the chip must keep them:

* Both resets are active low and asynchronous at the pins. Each is asserted and released inside the block through a
  two-flop synchronizer of its own domain, so its clock must run while it is low.
* ``rst_n`` must stay low for at least 8 ``clk`` cycles (100 ns) and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles
  (200 ns). When both are asserted together, each must meet its own length.
* Either reset may be applied alone. ``rst_n`` clears the whole core domain, and every record, page and queue entry
  in the block is lost. ``reg_rst_n`` clears only the register-port side.
* The first access may start in the cycle after a reset ends at the pin. A register request is taken at once. The
  ingest lanes raise ``ingN_ready`` only after each lane has cleared its 256 well words, 256 ``clk`` cycles later.
* In test mode (``test_mode`` = 1) the synchronizers are bypassed and the pins drive the resets directly. In
  operation ``test_mode`` and ``scan_en`` must be held low.

SRAM estimates
--------------

The nine SRAM macros have a typical Liberty view only, which stands in at every corner. Every figure that rests on
their timing or power is therefore an estimate:

* the SRAM paths inside the block at every corner, for which the block's own timing doubles the derate on the
  macros (10%)
* the SRAM read capture margins of ``make clock-check``, worst +0.047 ns at ff (lane 1's SRAM, run ``rel16``)
* the SRAMs' 87.9 mW of the 166.1 mW that ``signoff`` power gives for the workload at tt (run ``rel16``)
* the static drop above
* the idle-power ratio of ``make idle-power``, whose SRAM loads come from the same view. It was not measured again
  on run ``rel16``, where the check stopped before giving a ratio because 97 of the 1,671 pins of the gated clock
  trees had no activity in the idle window's annotation. The last ratio, 14.93%, is that of release 1.2's database.

No path from an input port ends at a macro, and none from a macro reaches an output port (a query on the A3
database at tt), so the Liberty files rest on the SRAM views only through the loads of their clock pins.

Read-back
---------

``make views`` ends with ``scripts/check_views.tcl``, once for the LEF and once for each corner's Liberty, each in an
OpenROAD session of its own. The LEF is read with the platform's technology LEF and held to the pin list that
``scripts/pin_table.tcl`` writes from the database. The Liberty is read, its pins are held to the same list, its
arcs are counted by clock pin, and the cell is then linked as one instance in a small wrapper netlist and timed, which
gives the figures of Port timing. A last session reads the hand-off netlist with the ss Liberty and the functional
SDC as delivered, with no environment of the project's, and requires ``test_mode`` and ``scan_en`` at logic 0 on
every pin of their nets (``scripts/check_sdc_case.tcl``). ``make views-check-fail`` runs the same checks on a LEF
without ``clk``, on a Liberty without ``host_ready`` and on a functional SDC without its case analysis, and passes only
if all three fail. On the views of run ``rel16`` every read-back passed, and the first seven lines below are among
those it printed. ``make views-check-fail`` was not run on them. On A3 it failed as it must, with the last two lines:

.. code-block:: text

   ok    lef: size 2751.720 x 1373.600 um, die 2751.720 x 1373.600 um
   ok    lef: 312 of 312 signal pins at their database shapes
   ok    lef: power pin vccd1, 49 shapes on met5
   ok    lef: obstructions on nwell pwell li1 met1 met2 met3 met4 met5
   ok    liberty rap_ss_100C_1v60: 292 pins timed to a clock
   ok    liberty rap_ss_100C_1v60: clk times 153 setup, 152 hold and 77 output paths
   ok    liberty rap_ss_100C_1v60: reg_clk times 28 setup, 27 hold and 34 output paths
   FAIL  lef: 311 of 312 signal pins at their database shapes, differing: {clk (missing)}
   FAIL  liberty rap_tt_025C_1v80: signal pins as in the database, differing: {host_ready (missing)}

On the views of run ``rel16`` the SDC session printed the first four lines below. The last two are among the failures
that ``make views-check-fail`` printed on the database of the first route of release 1.5 (``rel15d``, not signed
off):

.. code-block:: text

   ok    sdc: test_mode reads logic 0 at its port
   ok    sdc: test_mode is logic 0 at all 24 pins behind its buffers
   ok    sdc: scan_en reads logic 0 at its port
   ok    sdc: scan_en is logic 0 at all 8600 pins behind its buffers
   FAIL  sdc: test_mode reads logic X at its port
   FAIL  sdc: scan_en reads logic X at its port

Of the 312 signal pins, 292 are timed to a clock. The others are the two clocks, ``test_mode`` and ``scan_en``
(held by case analysis) and ``reg_wdata[31:16]``, which nothing reads. ``rst_n`` and ``reg_rst_n`` have a setup arc
and no hold arc, as their constraints say. The same counts hold at every corner.

The GDS, the SPEF files and the netlists are checked for their presence and size only. Neither the GDS nor the
netlist with supplies was read back, and no chip-level run has used these views yet.

Open items
----------

Every item of ``signoff/pending`` applies to these views, since they come from the same database:

========================  =========================================================================================
item                      run ``rel16``
========================  =========================================================================================
``rap:goals``             die area 3,779,763 um2 against the goal of 3,190,000 um2
``start_utilization``     the outline is 27.02% (2,751.72 x 1,373.60 um) against the specification's 46%
========================  =========================================================================================

Run ``rel16`` also fails three checks that ``signoff/pending`` does not list:

* The clock slew at tt is 151.53 ps against 150 ps at 2 of the 8,600 clock pins in both modes, the worst at
  ``u_link_port.write_addr[1]`` (``signoff`` clocks).
* The insertion delay of ``clk`` at ss is 3.509 ns against 3.5 ns in both modes, so ``make clock-check`` fails
  (Clocks).
* ``make idle-power`` stopped without a ratio (SRAM estimates).

These come from the views themselves:

* The pin order is the placer's (Pins). It must be fixed with the base caller, the framer and the chip before
  closure.
* The met5 straps stop 24.84 um inside the die's edge, and the chip must reach them there (Supplies and power grid).
* The Liberty files model functional mode only. In scan shift the block has the same arcs, except that the resets
  are timed as ordinary inputs and get hold arcs that the functional views leave out.
* The chip's share of the drop (about 2.5%) and the clock figures rest on the database of run ``rel16``, which is
  not signed off.
* No chip-level run has read the views, and the GDS and SPEF files were not read back.
