Runs
====

Every flow run that decided something, newest last. Slack is at the slow corner (ss, 100 C, 1.60 V) with 5% derates
and 0.4 ns setup uncertainty, hold at the fast corner (ff, -40 C, 1.95 V). Area is the standard-cell area after the
stage. Overflow is the global router's total after its extra rounds. No run has reached detailed routing, so there is
no DRC count yet. The SRAMs have typical views only, so every slack is an estimate.

=================  ==========  ===============  =========  =========  =========  ==========  =====  ===========
run                outline     stage reached    WNS        TNS        hold       overflow    DRC    area (um2)
=================  ==========  ===============  =========  =========  =========  ==========  =====  ===========
trial A1           46%         global route     -0.115 ns  -0.21 ns   +0.097 ns  154,830     -      566,516
trial A2           46%         global route     -0.301 ns  -0.30 ns   +0.096 ns  129,605     -      562,142
trial A3           46%         global route     +0.225 ns  0.00 ns    +0.091 ns  126,553     -      563,348
A3 grown           34%         global route     +0.057 ns  0.00 ns    +0.100 ns  62,845      -      534,199
A3 grown           30%         global route     +0.015 ns  0.00 ns    +0.099 ns  48,969      -      536,299
A3 committed       34%         clock tree       +0.035 ns  0.00 ns    +0.100 ns  not run     -      560,493
=================  ==========  ===============  =========  =========  =========  ==========  =====  ===========


Records:

- Floorplan trial: the three arrangements at 46%, and why A3 was chosen.
- Grown outline: A3 at 34% and 30%, and why growing alone does not route.
- Committed netlist: the placement and tree of the netlist as committed, which CI repeats through placement.
