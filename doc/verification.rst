Verification
============

The top-level testbench (``tb/rap_tb.sv``) drives only the ports of ``rap`` and checks what it sees against the
specification and the interface. It was written from those documents, not from the RTL. Its main check is end to
end: every accepted record must leave once, in its well's order, unchanged, inside a packet whose header, count,
cause, sequence number, CRC-32, zero fill, beat count and ``host_last`` are right. Page ownership is checked through
the census registers, whose nine counts must add up to 512 at every snapshot and must show an empty block after a
flush.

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
``same_well``        events of one well 1, 2 and 3 cycles apart around each stall cause (design review R1)
``exhaust``          the pool emptied by two lanes that then go quiet, and a third lane that needs pages (R2)
``short_reads``      reads of 1 to 3 records on every lane (R6)
``reset_core``       ``rst_n`` alone in mid-traffic at its minimum length, swept over a register transfer (R9)
``reset_reg``        ``reg_rst_n`` alone, likewise
``reset_both``       both resets together
``registers``        accesses after a long idle and after a register-side reset, counters, clear, census (R10)
``flush``            a host flush with events stalled in the replay buffer and the skid (R14)
``envelope``         far outside the envelope: many wells, random read lengths
``directed``         the eight directed cases of ``tests/cases``, checked packet by packet against the reference
                     model
===================  ===========================================================================================

Figures of the workload run: ``lane_rate_milli`` 750 on the slowest lane (the offered rate, so every offered event
was taken), and a lowest free-page count of 56 to 68 over seeds 1 to 24. These come from the bench runs made for the
commit that gave the drainer eight page lists.

Mutants
-------

The last mutation run of ``signoff`` caught 27 of 30 mutants drawn over all modules (the bar is 26) and 14 of 20 in
control logic (the bar is 14). These survivors remain, and we found no port-level test for them:

==========================================  ===================================================================
survivor                                    why no short test at the ports sees it
==========================================  ===================================================================
a clock gate's test enable inverted         the gate opens in more cycles, which costs power only
a request synchronizer's first stage        it is reloaded at every edge, so a request that waits across a core
not reset                                   reset is seen one cycle earlier, and the latency is not specified
bit 27 of an event counter                  it needs 2^27 events on one lane; counters can only be cleared
a bit of the switch's stored pair mask      the mutation run starts flops at all ones, so the bit stays 1 and
                                            only writes the unused half of a half word, which no packet reads
the packer's ``tail_pending`` not reset     the gate is open during a reset and the output buffer is cleared,
                                            so the flop clears itself at the first edge
the allocator's chain-waiting count not     an 8-cycle reset moves every waiting page into the emptied prefetch
reset                                       queue before it ends
a replay pop without its kill term          no reachable state tells the two apart
a stalled sweep step issued again early     it stalls again and rewinds; only the sweep's length changes
a bank arbiter's round-robin state stuck    only the share of a contended bank changes; the rate stays 750
==========================================  ===================================================================

Not yet run
-----------

Gate-level simulation, coverage, the scan shift simulation and the four-state simulation need the final netlist, or
RTL freeze for coverage, and have not been run. Icarus does not elaborate the RTL's indexing of packed arrays, so the
four-state run will use the netlist.
