Verification
============

The top-level testbench (``tb/rap_tb.sv``) drives only the ports of ``rap`` and checks what it sees against the
specification and the interface. It was written from those documents, not from the RTL. Its main check is end to
end: every accepted record must leave once, in its well's order, unchanged, inside a packet whose header, count,
cause, sequence number, CRC-32, zero fill, beat count and ``host_last`` are right. Page ownership is checked through
the census registers, whose nine counts must add up to 512 at every snapshot and must show an empty block after a
flush.

Some behaviour is checked to the edge, from the clock edges that the bench itself drives. Every register access that no
reset disturbs must raise ``reg_ack`` at the ``reg_clk`` edge that the specification gives (Register port), and so must
a request raised during a core reset. In the run on commit ``fb031c8`` each bench run checked between 97 and 429
accesses this way. A flush written at rest must hold ``ingN_ready`` low from the first to the 262nd ``clk`` edge after
the core performs it (Host flush), and each bank's round robin is checked with the pairs of all four lanes aimed at it
(The bank switch).

Runs
----

``design.json`` lists twelve runs, which ``signoff`` builds with Verilator and runs on every landing.

===================  ===========================================================================================
run                  what it does
===================  ===========================================================================================
``workload``         12 wells per lane, reads of 65 to 67 records, 3 events in 4 cycles on every lane, lanes in
                     step for part of the run; prints the lane rate, the lowest free count and the two windows
                     (sustained and idle) that power needs
``host_stall``       random host back pressure, with stalls that fill the completion queues
``same_well``        events of one well 1, 2 and 3 cycles apart around each stall cause (design review R1), then
                     four bursts from a fresh core, one for each bank, in which every lane pushes three pairs for
                     that bank in the same cycles and must find room for another pair five cycles later
``exhaust``          the pool emptied by two lanes that then go quiet, and a third lane that needs pages (R2); then
                     lane 0 alone takes every page over 63 wells and one more well waits, with ``SWEEP_WAIT`` 2:
                     after each part ``SWEEPS`` must have grown by the sweeps of the quiet lane 3
``short_reads``      reads of 1 to 3 records on every lane (R6)
``reset_core``       ``rst_n`` alone in mid-traffic at its minimum length, swept over a register transfer (R9),
                     then a register request raised during the reset, released at four points of a ``reg_clk``
                     cycle
``reset_reg``        ``reg_rst_n`` alone, likewise
``reset_both``       both resets together
``registers``        accesses after a long idle and after a register-side reset, counters, clear, census (R10)
``flush``            a host flush with events stalled in the replay buffer and the skid (R14), then a flush at rest
                     over open segments four wells apart, timed to the edge
``envelope``         far outside the envelope: many wells, random read lengths; then sources that offer an event in
                     every cycle, 12 wells a lane and reads of 64 to 67 records, where every lane must take three
                     events in four cycles over 40,000 cycles
``directed``         the eight directed cases of ``tests/cases``, checked packet by packet against the reference
                     model
===================  ===========================================================================================

Figures of the workload run: ``lane_rate_milli`` 750 on the slowest lane (the offered rate, so every offered event
was taken), and a lowest free-page count of 56 to 68 over seeds 1 to 24. These come from the bench runs made for the
commit that gave the drainer eight page lists.

Mutants
-------

The mutation run on commit ``fb031c8`` (``signoff run signoff/rap.toml --only lock,design,bench,mutants,coverage -j 3
--out build/signoff/tests_fb031c8``) caught 28 of 30 mutants drawn over all modules (the bar is 26) and 15 of 20 in
control logic (the bar is 14). One more control mutant was set aside by rule and redrawn. The run before the timed
checks, on commit ``2558eb3`` (``build/signoff/baseline``), drew the same mutants and caught 27 of 30 and 14 of 20.

Two of its survivors are now caught by checks of behaviour that the specification states. Each was first seen
failing on a mutated copy of the RTL under ``build/``, built with Verilator as ``signoff`` builds the bench, and the
mutation run failed the same run with the same line:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - mutant
     - run
     - first failure
   * - the request synchronizer's first stage not reset
     - ``reset_core``
     - ``access of 0x0c: reg_req rose at 204485.333 ns, reg_ack at the reg_clk edge of 204643.108 ns, expected
       204693.108 ns (taken 204493.108, performed 204543.750)``
   * - bit 0 of bank 0's last winner stuck at 0
     - ``same_well``
     - ``bank 0 contended by all lanes: ing2_ready fell 14 cycles after the burst began``

The first is an access raised just after a core reset. The mutant's first stage is not held with the handshake flops, so
it takes the request a ``clk`` edge early, the core performs it a cycle early and ``reg_ack`` rises a ``reg_clk`` cycle
early. The access raised during the reset fails in the same run, at the one of its four release points that puts a
``reg_clk`` edge between the third and the fourth ``clk`` edge. In the second, the arbiter reads its last winner as lane
0 or 2 whatever it was, so it grants lanes 1 and 3 again for as long as they ask. Lane 2's first pair then waits for
more than three grants, and lane 2 is cancelled on its last pair.

These survivors remain, and we found no port test for them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - why no port test sees it
   * - the drainer gate's test enable inverted
     - the gate opens in more cycles, which costs power only
   * - a stalled sweep step issued again early (lane 0)
     - A step cancelled for the pair queue alone finds room again within two cycles, since the lane's last event
       pair went in at least five cycles before its first sweep update and the switch grants the lane at least once
       in every four cycles. The early issue then changes nothing. A step cancelled for both the pair queue and the
       close buffer differs only if the buffer gains room while the queue stays full. That needs an end-of-read
       close held up by its link writes or by a full completion queue to leave in one of those cycles, and the sweep
       then ends up to two cycles early. Placing that cycle needs the exact timing of link port 0 or the drainer,
       which the specification leaves open.
   * - bit 27 of lane 1's event counter after a clear
     - it needs 2^27 events on one lane, and counters can only be cleared
   * - bit 3 of the switch's stored pair mask never written
     - the mutation run starts flops at all ones, so the bit stays 1 and only writes the unused half of a half
       word, which no packet reads
   * - the packer's ``tail_pending`` not reset
     - The gate is open during a reset and the output buffer is cleared, so the flop clears itself at the first
       edge of the domain reset. At that edge it can still load the CRC beat into ``host_data``, while
       ``host_valid`` is low and ``host_data`` is undefined.
   * - the allocator's chain-waiting count not reset
     - a reset of the specified eight cycles moves every waiting page into the emptied prefetch queue before it
       ends, and the queue's entries are written again before they are granted
   * - a replay pop without its kill term (lane 1)
     - It differs only when a page-exhaustion sweep starts in a cycle in which the lane replays. The lane then
       forgets why its events were cancelled, so after the sweep it may try them once more before it waits, and
       its page wait is not counted towards the next sweep. Only the timing of ``ingN_ready`` and perhaps
       ``SWEEPS`` change, at a cycle that no port test can aim at.

A probe bound into the RTL for this analysis, outside the bench, looked for a cycle in which the sweep mutant or the
replay mutant would act. It found none in 33 runs (seeds 1 to 3 of the eleven runs other than ``directed``), and in
the ``exhaust``, ``flush``, ``host_stall`` and ``envelope`` runs every cancelled sweep step had met a full close
buffer and a pair queue with room.

Coverage
--------

``signoff`` measures line and branch coverage of the RTL over all twelve runs. In the run on commit ``fb031c8`` it
reads 100% of lines (951 of 951) and 99.6% of branches (445 of 447), against a bar of 90% for each. The two branches
not reached are the test-mode arms of the reset synchronizer. CI runs it on every landing.

The twelve runs took 7.0 s together in that run (0.40 s for ``registers`` to 0.78 s for ``same_well``), against the
40 s that ``design.json`` allows, and 5.9 s before the timed checks.

Netlist checks of our own
-------------------------

Four checks cover what ``signoff`` does not look at. Each has a ``-fail`` target that runs it on a bad input and
passes only when the check fails for the planted reason, and each fails when it cannot run.

=======================  ============================================================================================
target                   what it does
=======================  ============================================================================================
``make scan-sim``        Icarus with the kit's functional cell models, ``test_mode`` and ``scan_en`` high: a marker
                         finds each chain's length, then a random pattern longer than the longest chain must come out
                         of every ``scan_out`` unchanged, in order and without X. The lengths must add up to the
                         netlist's scan flops. The bad input cuts one chain link.
``make four-state``      Icarus, both resets held for their minimum length and released, then 1,200 cycles with 24
                         events and 6 register accesses. ``ingN_ready``, ``host_valid``, ``host_last``, ``reg_ack``
                         and ``reg_rdata`` must never be X or Z, and ``host_data`` must be known whenever
                         ``host_valid`` is high. ``scan_out`` is not checked, since it is defined only in scan
                         shift. The bad input leaves the ``host_valid`` flop's data input open.
``make idle-power``      The workload run on the netlist in Verilator, with the sustained and idle windows that it
                         reports cut from its VCD. Each window's power is taken at the typical corner with the
                         database's parasitics, and the idle window's standard-cell power must be at most 15% of
                         the sustained one's. Both windows are also split by class of instance and by clock group,
                         and the check fails if a class is empty, has under 95% of its pins annotated, or the
                         classes do not add up to the total. The bad inputs are a log cut before the idle window,
                         the sustained window given as the idle one, and a window result without its logic class.
``make register-check``  Every register bit of the RTL that is read must have a flop of its name in the synthesized
                         netlist. It runs in the synthesis stage too. The bad input is the netlist with the flop of
                         ``u_link_port.write_entry[8]`` taken out.
=======================  ============================================================================================

On the routed netlist of the first full pass the other three pass: the eight chains hold 1,214, 1,214, 1,214,
1,216, 1,214, 1,214, 1,214 and 65 flops (8,565 in all) and shift cleanly, no control output is unknown, and idle power
is 14.84% of sustained (run record First full pass). The idle figure is within 0.16 points of its limit. The register
check passes on the present synthesized netlist, with a flop for each of its 8,564 register bits that are read, from
the stock synthesis script (run record Constant registers).

Standard-cell power is the design's total less the SRAMs'. OpenSTA gives no activity to nets driven by an SRAM's
read data while the macro's Liberty has clock-to-data arcs, even where the VCD has it, so the power step reads a
copy of the SRAM Liberty without those arcs. Without the copy, the nets behind the read ports had no activity, and
sustained standard-cell power on the placed netlist came out at 71.07 mW instead of 73.25 mW. The SRAMs have typical views only, so their share is an estimate.

The clock tree has a check of its own too, ``make clock-check``, described with the flow (Physical flow, Checks).
