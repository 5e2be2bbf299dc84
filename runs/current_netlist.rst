Committed netlist
=================

This run is the committed RTL (eight drainer page lists, ``CQ_DEPTH`` 25) on arrangement A3 at the working outline of
34%, through the clock tree, on six threads. CI repeats it through placement.

.. code-block:: text

   outline: standard cells 35659, area 376657 um2
   outline: die 0 0 2642.240 1319.200, aspect 2.0029
   outline: starting utilization 34.01%
   stage 3_place    setup WNS   1.189 ns TNS 0.00 ns (slow), hold 0.118 ns (fast), utilization 82.2% (47.0% of the free core)
   stage 4_cts      setup WNS   0.035 ns TNS 0.00 ns (slow), hold 0.100 ns (fast), utilization 83.4% (50.6% of the free core)

Timing meets at the slow corner after placement and after the tree, with scan flops, clock gates, 5% derates and
0.4 ns of setup uncertainty in, against typical-only SRAM views (so an estimate). The floorplan check passes with the
starting utilization open, and the CI checks (constraints, macros, supplies) pass.

The tree does not meet its own targets yet. With placement parasitics at the slow corner, ``report_clock_latency``
gives a clock insertion delay of 4.15 to 5.94 ns at the registers of ``clk``, against 3.5 ns, and 1.79 ns of skew,
against 0.6 ns:

.. code-block:: text

    4.15         network latency u_drainer.list_well[18]$_DFFE_PP_/CLK
            5.94 network latency u_regs.census_snapshot[77]$_DFFE_PN0P_/CLK
    4.15    5.94 latency
            1.79 skew

``make clock-check`` (the project's own check, over every register and macro clock pin, in both modes and at all
three corners) gives for ``clk``: 1.357 ns of skew and 5.941 ns of insertion at ss, 0.764 ns and 3.371 ns at tt,
0.514 ns and 2.291 ns at ff. ``reg_clk`` is within both targets everywhere. The same check compares each SRAM's read
clock with its read registers' (design review R13). Every macro is clocked ahead of its read registers, by up to
0.995 ns at ss, so with 0.1 ns of hold the read data is taken after the macro may have dropped it:

.. code-block:: text

   OPEN  func ss_100C_1v60: g_bank[1].u_bank_sram.u_macro read capture margin -1.096 ns (macro clock 4.236, registers up to 5.231)
   OPEN  shift ff_n40C_1v95: g_lane[3].u_lane_sram.u_macro read capture margin -0.268 ns (macro clock 1.858, registers up to 2.027)

The flow takes the SRAM clock pins off their nets before the tree and joins each to its nearest leaf afterwards, so
the macros sit early. The tree for the first full pass must hang each macro's read clock on its read registers'
branch. With no open items listed the check fails on this tree (``make clock-check-fail``).

The stock tree builder balances each gated branch on its own and puts the root gates where the placer left them, so
the branches behind the gates of the register block and the completion queues end up late. The tree is the work of
the first full pass, which builds it from the root gates near the ``clk`` pin and measures it with the project's own
script at every corner.
