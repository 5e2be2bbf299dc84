Spare cells and release 1.5
===========================

Release 1.5 carries spare cells for metal-only revisions (flow notes, Spare cells), repairs setup with the test
inputs held low and hold with them free (review R75), and gives ``reg_rst_n`` a slower input buffer (R74). This record
follows the runs that built that base.

First placement with spares (``S1``)
------------------------------------

``S1`` placed the first set of spares (679 cells in 18 clusters) on release 1.4's outline and arrangement. The global
placement before the spares is the same as release 1.4's, and the boxes of the ECO sites came out in the same places.
The clusters were packed at the nearest clear spot to their registers, one of them (lane 3's quantizer) about 100 um
away, and the legalizer's largest move stayed at 219.2 um, as on release 1.4. CI's own checks passed on its placement
(all eight chains, 8,600 scan flops with the 36 spares), and so did ``signoff --early``.

The tree stage was the first with the setup repair under the functional mode's case analysis. Its setup pass took
10 seconds, where release 1.4's stage spent about 140 of its 238 iterations on reset paths of no mode. ``S1``'s run
was stopped after the global route (overflow 172), once the spare mix had changed.

==============  ==================  ==================  ===========  ==============
stage           release 1.4         ``rel15a``          change       note
==============  ==================  ==================  ===========  ==============
placement       520,827 um2         526,532 um2         +5,705 um2   783 spares
tree            +0.176 ns           +0.853 ns           +0.677 ns    setup as timed by the stage
global route    -0.850 ns, 154      +0.045 ns, 139      overflow     setup, overflow
==============  ==================  ==================  ===========  ==============

The tree and global-route figures of release 1.4 were timed with the test inputs free, those of ``rel15a`` with them
held low (review R75), so the setup columns do not compare directly. Release 1.4's -0.850 ns at the global route was a
real path (the switch gate's enable), which its route closed.

First route of the spare base (``rel15a``)
------------------------------------------

``rel15a`` was a clean ``make signoff`` of ``ce87a9a`` with an empty ``build/``, at 8 route threads. Before its global
route, ``pre_grt.tcl`` put a met1 blockage over every open spare pin (783), so that no frozen wire would cover a pin
that a metal-only revision has to reach. The detailed route stalled on them:

===========  ====================  ====================
round        release 1.4           ``rel15a``
===========  ====================  ====================
1            40,932                41,045
2            21,227                22,065
3            19,130                20,959
4            4,315                 5,314
5            589                   1,234
6            131                   630
7            21                    485
8            3                     462
===========  ====================  ====================

In the report after round 6, 507 of the 630 markers lay within 5 um of a spare cluster, 500 named a spare's net and
378 named a blockage, mostly met1 spacing and shorts between a blockage and the tie net that reaches the input
beside the covered output. The rest (130) matched release 1.4's count at that round. The run was stopped, the
blockages were taken out (``d594dcd``), and the next run (``rel15c``) started again from ``rel15a``'s tree stage,
whose inputs had not changed. A metal-only revision now takes another spare where a frozen wire covers a pin.

Second route and the router's determinism
-----------------------------------------

The second route of ``rel15a``'s global route ran in a checkout of its own (``rel15b``) at 6 threads. Its first three
rounds gave 41,045, 22,065 and 20,959 markers, exactly as ``rel15a``'s at 8 threads, and so did a restart with
``-or_seed 7``: the detailed router repeats its route at any thread count, and a seed alone does not change the net
order. On the kit's ``gcd`` design, routed from one global route in five rounds, the default and ``-or_seed 7`` gave
the same nets (154, 112, 116, 20 and 0 markers), while ``-or_seed 7 -or_k 0.5`` gave 178, 113, 126, 1 and 0, and
``-or_seed 11 -or_k 0.5`` 156, 83, 98 and 0. With ``-or_seed 7 -or_k 0.5``, ``rel15b``'s first rounds read 41,582,
22,702 and 21,467 on ``rel15a``'s global route. It was stopped with ``rel15a``. ``make second-route`` now takes that
seed and ``k``, and the route key holds both.
