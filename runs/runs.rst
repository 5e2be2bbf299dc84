Runs
====

Every flow run that decided something, newest last. Slack is at the slow corner (ss, 100 C, 1.60 V) with 5% derates
and 0.4 ns setup uncertainty, hold at the fast corner (ff, -40 C, 1.95 V). Area is the standard-cell area after the
stage. Overflow is the global router's total after its extra rounds. Up to the clock tree slack comes from placement
parasitics, after routing from ``signoff``'s extraction, and DRC is the count of the kit's KLayout deck in ``signoff``.
The SRAMs have typical views only, so every slack is an estimate.

==================  ==========  ===============  ==========  =========  =========  ==========  =======  ===========
run                 outline     stage reached    WNS         TNS        hold       overflow    DRC      area (um2)
==================  ==========  ===============  ==========  =========  =========  ==========  =======  ===========
trial A1            46%         global route     -0.115 ns   -0.21 ns   +0.097 ns  154,830     -        566,516
trial A2            46%         global route     -0.301 ns   -0.30 ns   +0.096 ns  129,605     -        562,142
trial A3            46%         global route     +0.225 ns   0.00 ns    +0.091 ns  126,553     -        563,348
A3 grown            34%         global route     +0.057 ns   0.00 ns    +0.100 ns  62,845      -        534,199
A3 grown            30%         global route     +0.015 ns   0.00 ns    +0.099 ns  48,969      -        536,299
A3 committed        34%         clock tree       +0.035 ns   0.00 ns    +0.100 ns  not run     -        560,493
A3 channels open    34%         global route     +1.336 ns*  0.00 ns    +0.046 ns  41,619      -        522,940
A3 routability      34%         global route     +0.949 ns*  0.00 ns    +0.042 ns  40,350      -        530,463
A3 frozen, trial    30%         global route     -0.080 ns   -0.08 ns   +0.095 ns  28,673      -        566,910
A3 shakedown        34%         GDS, 2 rounds    -7.242 ns   -1805 ns   -0.355 ns  46,824      42,128   569,002
A3 first pass       34%         GDS, 6 rounds    -3.654 ns   -51.26 ns  -0.306 ns  48,521      34,776   568,951
keepdc synthesis    46%         synthesis        -           -          -          -           -        384,185
A4 fenced           38%         placement        -           -          -          not run     -        -
A4 grown, no fence  38%         global route     +0.043 ns*  0.00 ns    +0.099 ns  34,020      -        557,536
A4 grown, no fence  36%         global route     -0.075 ns*  -0.07 ns   +0.098 ns  19,935      -        558,009
A4 grown, no fence  34%         global route     -0.338 ns*  -0.34 ns   +0.099 ns  15,476      -        557,687
A4 grown, no fence  32%         global route     +0.025 ns*  0.00 ns    +0.097 ns  11,575      -        556,741
A4 grown, no fence  30%         global route     +0.018 ns*  0.00 ns    +0.099 ns  5,405       -        557,561
A4 grown, no fence  28%         global route     -0.018 ns*  -0.02 ns   +0.098 ns  3,377       -        560,812
A4 grown, no fence  26%         global route     +0.016 ns*  0.00 ns    +0.100 ns  3,574       -        563,529
A4 route            30%         GDS, 8 rounds    -3.591 ns   -16.95 ns  -0.223 ns  5,405       1,815    537,699
A4 36%, stock       36%         clock tree       -0.075 ns   -0.07 ns   +0.098 ns  not run     -        558,009
A4 36%, trunk       36%         clock tree       -0.332 ns   -0.33 ns   +0.087 ns  not run     -        555,608
A4 30%, trunk       30%         clock tree       -0.115 ns   -0.12 ns   +0.099 ns  not run     -        566,767
A4 30%, read path   30%         clock tree       -0.097 ns   -0.10 ns   +0.069 ns  not run     -        567,996
A4 30%, clones      30%         clock tree       +0.124 ns   0.00 ns    +0.100 ns  not run     -        566,754
ECO 2 on A3         34%         GDS, 2 rounds    -3.669 ns   -52.46 ns  -0.192 ns  -           -        570,513
ECO 1 on A3         34%         GDS, 2 rounds    -8.730 ns   -7,192 ns  -0.197 ns  -           -        569,210
A4 density 0.50     30%         global route     -0.115 ns*  -0.12 ns   +0.099 ns  6,575       -        566,767
A4 density 0.55     32%         global route     -           -          -          15,939      -        -
A4 designed tree    30%         global route     +0.021 ns*  0.00 ns    +0.100 ns  6,802       -        557,308
A4 routability      30%         route stopped    +0.047 ns*  0.00 ns    +0.100 ns  3,162       -        563,841
A4 channels capped  30%         global route     +0.061 ns*  0.00 ns    +0.095 ns  3,972       -        565,607
A4 met1/met2 0.35   30%         route stopped    +0.061 ns*  0.00 ns    +0.095 ns  1,125       -        565,607
A4 ten rounds       30%         GDS, 10 rounds   -1.884 ns   -3.93 ns   -0.139 ns  1,125       2,468    545,732
A4 clones, enables  30%         global route     -0.196 ns   -13.61 ns  -0.223 ns  1,037       -        566,075
ECO 1 on A4         30%         GDS, 8 rounds    -1.885 ns   -3.96 ns   -0.139 ns  -           -        545,949
ECO 2 on A4         30%         GDS, 8 rounds    -1.884 ns   -3.96 ns   -0.139 ns  -           -        547,320
A4 grown, tree      27%         global route     -0.286 ns   -12.89 ns  +0.044 ns  127         -        570,926
A4 grown, tree      25%         global route     +0.056 ns   0.00 ns    +0.100 ns  89          -        583,817
A4 grown, tree      23%         global route     +0.068 ns   0.00 ns    +0.101 ns  104         -        582,728
A4 25%, met4 open   25%         GDS, 30 rounds   +0.139 ns   0.00 ns    +0.077 ns  82          1,386    559,880
A4 25%, repeaters   25%         GDS, 30 rounds   +0.027 ns   0.00 ns    +0.075 ns  109         1,347    560,158
A4 25%, met3 frame  25%         GDS, 30 rounds   -0.058 ns   -0.06 ns   +0.096 ns  58          158      555,052
A4 25%, clean run   25%         GDS, 30 rounds   -0.072 ns   -0.11 ns   +0.047 ns  57          11       573,152
A4 25%, on tracks   25%         GDS, 9 rounds    +0.068 ns   0.00 ns    +0.081 ns  0           0        574,008
A4 25%, in place    25%         GDS, 9 rounds    +0.097 ns   0.00 ns    +0.079 ns  0           0        574,580
release 1.0         25%         GDS, 9 rounds    +0.097 ns   0.00 ns    +0.082 ns  0           0        574,796
A4 25%, clock fix   25%         GDS, 9 rounds    +0.095 ns   0.00 ns    +0.034 ns  0           0        575,195
release 1.1         25%         GDS, 9 rounds    +0.095 ns   0.00 ns    +0.034 ns  0           0        575,195
release 1.2         25%         GDS, 10 rounds   +0.059 ns   0.00 ns    +0.035 ns  0           0        575,108
K0 virtual repair   25%         place, stopped   -           -          -          not run     -        -
T1 SRAM inputs      25%         global route     +0.080 ns*  0.00 ns    +0.089 ns  0           -        594,732
A7 cut tables       46%         floorplan        -           -          -          not run     -        -
A7 past the gate    46%         global route     -0.784 ns*  -8.49 ns   +0.013 ns  54,171      -        503,452
W30 walk-down       30%         global route     -0.239 ns*  -10.87 ns  -0.034 ns  1,275       -        575,748
W28 walk-down       28%         global route     -0.923 ns*  -1.63 ns   +0.074 ns  363         -        589,943
W27 walk-down       27%         global route     -0.027 ns*  -0.03 ns   -0.165 ns  153         -        581,330
W27 route           27%         route, stopped   -           -          -          153         -        -
A4 25%, third route 25%         GDS, 9 rounds    +0.069 ns   0.00 ns    +0.023 ns  0           2        575,230
ECO 1 on third rt.  25%         GDS, 2 passes    -0.013 ns   -0.01 ns   +0.023 ns  -           2        575,470
ECO 2 on third rt.  25%         GDS, 2 passes    +0.042 ns   0.00 ns    +0.023 ns  -           2        576,830
third rt., notches  25%         GDS, filled      -           -          -          0           0        -
W27 clean checkout  27%         GDS, 12 rounds   +0.042 ns   0.00 ns    -0.001 ns  153         0        561,410
ECO 1 on W27        27%         GDS, 1 pass      -0.309 ns   -0.31 ns   -0.001 ns  -           0        561,650
ECO 2 on W27        27%         GDS, held        +0.031 ns   0.00 ns    -0.001 ns  -           0        563,010
W27d, the fixes     27%         GDS, 10 rounds   +0.190 ns   0.00 ns    +0.044 ns  154         6        561,490
ECO 1 on W27d       27%         GDS, held        +0.177 ns   0.00 ns    +0.044 ns  -           0        561,736
V1, trunk first     27%         GDS, 10 rounds   +0.172 ns   0.00 ns    +0.044 ns  154         0        560,242
rel1, release run   27%         GDS, 13 rounds   -           -          -0.004 ns  154         -        -
W28e, present flow  28%         global route     -0.587 ns*  -1.34 ns   +0.079 ns  371         -        589,905
rel2, release 1.3   27%         GDS, 13 rounds   +0.208 ns   0.00 ns    +0.043 ns  154         0        560,180
ECO 1, release 1.3  27%         GDS, held        +0.118 ns   0.00 ns    +0.043 ns  -           0        560,441
ECO 2, release 1.3  27%         GDS, held        +0.206 ns   0.00 ns    +0.043 ns  -           0        561,799
ECO 2, buffers      27%         GDS, held        +0.201 ns   0.00 ns    +0.043 ns  -           0        561,894
rel3, release 1.4   27%         GDS, 14 rounds   +0.203 ns   0.00 ns    +0.044 ns  154         0        560,142
ECO 1, release 1.4  27%         GDS, held        +0.161 ns   0.00 ns    +0.044 ns  -           0        560,401
ECO 2, release 1.4  27%         GDS, held        +0.205 ns   0.00 ns    +0.044 ns  -           0        561,849
W28m, A8            28%         grt, stopped     +0.090 ns*  0.00 ns    +0.100 ns  200         -        558,489
W28g, A9            28%         global route     -0.452 ns*  -4.06 ns   +0.082 ns  380         -        577,621
S1, spares          27%         global route     -0.055 ns*  -0.05 ns   +0.044 ns  172         -        587,495
rel15a, spares      27%         route, 8 rounds  +0.045 ns*  0.00 ns    +0.075 ns  139         -        587,848
rel15b, 2nd route   27%         route, 3 rounds  -           -          -          139         -        -
rel15d, mended      27%         GDS, signoff     -0.106 ns   -0.11 ns   +0.079 ns  67          0        587,227
rel15e, via R       27%         global route     +0.182 ns   0.00 ns    +0.096 ns  0           -        588,391
rel15f, 3rd run     27%         GDS, signoff     -0.035 ns   -0.03 ns   +0.079 ns  142         0        591,768
rel15g, max rules   27%         GDS, signoff     +0.222 ns   0.00 ns    +0.079 ns  142         0        592,109
rel16, seed 7      27%         GDS, signoff     +0.141 ns   0.00 ns    +0.082 ns  263         0        588,889
rel17b, seed 11    27%         route (crashed)  -0.112 ns*  -0.11 ns   +0.090 ns  263         -        586,765
rel17, late clock  27%         route (running)  -0.112 ns*  -0.11 ns   +0.090 ns  263         -        586,765
==================  ==========  ===============  ==========  =========  =========  ==========  =======  ===========

\* after placement, or for the A4 rows after the tree, with the hold and area of that stage; for the rows from "K0" on,
the stage's own figure at the stage reached (A7's after placement, since its tree stage stopped). The rows from "channels open" on carry the second stitching
and the open channels. The first two of them ran on the netlist before the last RTL change, the rest on the frozen RTL.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run, written by ``signoff run --record``. The
record check holds later runs to within 2% of them.

Records:

- Floorplan trial: the three arrangements at 46%, and why A3 was chosen.
- Grown outline: A3 at 34% and 30%, and why growing alone does not route.
- Committed netlist: the placement and tree of the netlist as committed, which CI repeats through placement.
- First full pass: the frozen RTL to GDS and a whole sign-off run, the second stitching, the open channels, the
  clock-tree changes and the faults that the first routed database showed.
- Spare cells and release 1.5: the first placement with spares, the route that stalled on blockages over open spare
  pins, the router's determinism across thread counts and seeds, and the first route of the mended design
  (``rel15d``) with its sign-off misses and the revisions made on it, the mended flow to the global route
  (``rel15e``), and the third run (``rel15f``) and its route with sign-off's extraction rules (``rel15g``), with
  the revisions made on it, the ingest change's run (``rel16``), whose unseeded route stage stopped on a crash of the
  router after its repairs and whose seeded route was signed off, and the late clock pass (``rel17``).
- Spare mapping: every cell of ECO 1 and ECO 2 mapped onto the spare that would replace it.
- Lanes-west floorplan: the cut tables of A4 to A6 at 46%, the fences that the placer could not serve, and A4 grown
  from 38% to 30%.
- Constant registers: the flops that synthesis replaced by constants, why the ``rtl`` check could not pair them, and
  the synthesis with ``-keepdc`` that keeps every register of the RTL.
- Clock structure: the trunk, taps and local trees against the stock tree on the lanes-west placement at 36%, and
  three attempts at the skew and insertion targets on the 30% placement: the structure as it was, read capture on
  the read data path, and cloned root gates with parallel arms, which meets both, then the clock-pin slew at the
  global route of A4 at 25% and the buffers that distant leaf registers get in the tree stage and on the routed
  database.
- ECO revisions: both ECOs as patches, benches and netlist scripts, on the first full pass's database and on the
  lanes-west database K7_30, the route of the ECOs' nets with the frozen routes held, ECO 1's early close at the
  close's own term, and the free sites that the placement can keep for ECOs.
- Routing trials: the spread placement, the SRAM obstructions, the designed tree, the placer's routability mode,
  the capped channels and the global router's met1 and met2 capacity on A4 at 30%, the outline grown to 27%, 25%
  and 23% with the cloned-gate tree, the met4 pins across the turned SRAMs' edges, the sign-off of the 25%
  route, the route repairs routed in place with repeaters on long nets (``M9r_25``), and the SRAM clock chains,
  early leaves and clock repeaters that closed the clock check and slew at ss (``M9c_25``).
- Outline at 46%: three attempts at the specification's outline, A4's and A7's cut and region tables with a bound
  over every place of the hub's units, and A7's global route past the gate.
- Outline walk-down: A4 at 30%, 28% and 27% on the netlist without constant registers, the SRAM input buffers, the
  cells by class at each stage, and release 1.2's flow routed again on this machine.
- Full run from a clean checkout: the runs of releases 1.2, 1.1 and 1.0 from fresh clones, their stage times, figures,
  own checks and revisions, and the earlier run of ``e5a349d`` with what its route, hold stage and revisions showed.
