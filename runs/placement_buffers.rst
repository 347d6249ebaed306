Buffers of the timing-driven placement
======================================

In the first run the top's timing-driven global placement kept the buffers
of its trial repairs, 55,490 um2 of them (+22.8% of the movable area), and
the placed top held 5,285 cells named ``rebuffer``. The first trial runs
while the cells still crowd in the middle of the core, so its wires are
long and its buffers answer slew and fan-out limits that the spread cells
no longer have. The slack showed no gain from them: a run without timing
weights met setup by the same margin with 2,000 fewer cells::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 55489.798 um^2 (+22.80%)

A run that kept only the later trial (``-keep_resize_below_overflow 0.2``)
still added 20.7%. So the placement now keeps timing's weights on the nets
but none of the trial buffers (``-keep_resize_below_overflow 0``), and the
placement stage repairs on the final places.

.. list-table::
   :header-rows: 1

   * - Level
     - Trial buffers
     - Setup WNS
     - Hold WNS
     - Placed cells
     - Buffers
   * - hib_lane
     - kept
     - +0.88 ns
     - -0.27 ns
     - 20,826
     - 1,321
   * - hib_lane
     - dropped
     - +1.17 ns
     - -0.27 ns
     - 20,579
     - 1,131
   * - hib
     - kept
     - +1.18 ns
     - -0.54 ns
     - 20,852
     - 5,799
   * - hib
     - dropped
     - +1.19 ns
     - -0.43 ns
     - 18,609
     - 3,371

The top still has 1,057 tie-low and 529 tie-high cells, one for each tied
pin of the banks, and 3,371 buffers. Placed, the block at depth 4 comes to
4 x 20,579 + 18,609 = 100,925 cells. Both levels passed the floorplan
targets, the early sign-off and, for the lane, the equivalence check after
the change. Routing, the clock tree and hold repair are still to come.

``make images`` draws the placed level from its DEF.

.. image:: hib_place.png
