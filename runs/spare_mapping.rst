Spare mapping
=============

The spare clusters were sized by mapping every cell that the two all-layer revisions of release 1.4 added onto the
spare that a metal-only revision would rewire in its place. The new cells (``eco1_*``, ``eco2_*``, ``eco_antenna_*``)
were read from the revisions' final databases of run ``rel3``, and the spares from the placed database of run ``S1``,
the first placement with spares (679 cells in 18 clusters, the first set). Both runs share the floorplan and the global
placement before the spares: of the 8,584 registers that both hold, 6,503 stand in the same place and 99% lie within
13.7 um. Each cell took the nearest free spare of its function, the same drive first, each spare once, and the two
revisions were counted apart. A function that no cluster holds was built from spare gates (or4 from two NOR2 and a
NAND2, and4 from two NAND2 and a NOR2, and2 and or2 from a gate and an inverter, o31ai and o211ai from three), each
network checked against its truth table. Wire is the growth of half-perimeter length. Timing, routability and
antennas were not judged here, since the placed base has no tree or routes.

.. list-table:: New cells on the first set of spares
   :header-rows: 1

   * -
     - ECO 1
     - ECO 2
   * - new cells, diodes included
     - 23
     - 192
   * - mapped onto a spare of their own function
     - 18 (3 at another drive)
     - 132 (26 at another drive)
   * - built from other spares
     - 5, taking 13 spares
     - 60, taking 156 spares (7 of them stand-ins)
   * - spare more than 100 um from the cell
     - 14
     - 135
   * - wire of the touched nets, revision against spares
     - 3,557 um against 6,966 um
     - 19,755 um against 148,366 um
   * - longest new net
     - ``eco1_lane0_pool_low_next``, 922 um (637 um in the revision)
     - ``eco2_lane3_increment``, 1,625 um (281 um)

ECO 1 maps onto the first set with no cluster short. Its four ``pool_low`` flops take spare flops of the lanes' update
clusters, 35 to 50 um from the update registers, which already have the ``clk`` root, the core reset and a place in a
chain. The count logic and the ``pool_low`` driver go to the register block's cluster, 120 to 140 um from the count
bits, because the allocator's cluster stands at the centroid of all its registers, about 530 um from the bits that
ECO 1 reads. The driver becomes a ``buf_4`` where the revision had a ``buf_12``, and each fold into the pages term
becomes two or three gates in series on the path that the revision kept at one gate.

ECO 2 does not map locally onto the first set. Each lane needs 16 muxes, 20 NAND gates and 11 to 16 buffers, where its
update and quantizer clusters held 14, 12 and 4. Counted at the nearest clusters, the set lacked 47 NAND2, 36 buffers,
28 muxes, 17 NOR2, 3 inverters and 2 XORs, and the allocation closed only by taking spares from across the die. The
quantizer clusters therefore now hold 8 more NAND2, 2 more muxes and 12 more buffers each (783 spares in all), which
covers each lane's shortfall by count. The mapping has not been run again on that placement.

The 20 in-place sizes of ECO 2 (``o21ai_0`` to ``o21ai_1``) have no metal-only form but a spare buffer that takes the
new loads off the frozen gate. The mapping is greedy, in the order in which the scripts made the cells, and was not
optimized.
