130 MHz grade: the banks' leaf buffers
======================================

At 115 MHz each of the banks' 32 clock pins gets a leaf buffer of its own,
spread in two rows of four along each pair band, to keep the clock current out
of the band's densest corner. Run record hotspots found no consistent benefit
from the spread on the pair bands. The grade draws about 15% more current, so
the choice was made again from its hot spots and timing.

``make GRADE=130 hotspot-before`` rebuilt the grade's top from the clock tree
on with the tree builder's own leaf buffers (``LEAF_BUFFERS=tree``), in
``build/tree_leaves_130``, with the same placement, lanes and read-register
buffers, and timed it and solved its power and IR drop
(``build/signoff/hib_130.tree_leaves_slack`` and
``build/signoff/hib_130.tree_leaves``, commit a9f60c3 with the build of
``build/hib_130``). ``make hotspots`` then read both layouts
(``build/hotspots_130`` and ``build/hotspots_130_tree``). The spread layout is
the grade's own, whose sign-off run is ``build/signoff/hib_130``.

.. list-table:: Pair bands and bank 0, worst drop at 1.25 times the power (mV) and current density (% of the DC limit)
   :header-rows: 1

   * - Window, rail
     - Spread
     - Tree's own
   * - pair 0/1, VDD
     - 2.61, 28.4% Metal1
     - 2.55, 13.0% Metal1
   * - pair 2/3, VDD
     - 3.01, 16.4%
     - 3.07, 17.1%
   * - pair 4/5, VDD
     - 3.36, 21.1%
     - 2.87, 15.4%
   * - pair 6/7, VDD
     - 2.62, 21.7%
     - 2.39, 15.9%
   * - pair 4/5, VSS
     - 3.11, 19.1%
     - 2.78, 10.1%
   * - bank 0 worst piece, VDD
     - 2.61, 40.5% Metal4
     - 2.24, 40.3% Metal4
   * - power of the block
     - 153.6 mW
     - 153.4 mW

.. list-table:: Timing of the top (sign-off, slow corner setup, fast corner hold)
   :header-rows: 1

   * - Figure
     - Spread
     - Tree's own
   * - worst setup
     - +0.141 ns (``evt1_valid`` into the lane)
     - +0.078 ns (``evt2_valid`` into the lane)
   * - bank read
     - +0.302 ns
     - +0.333 ns
   * - worst hold
     - +0.087 ns
     - +0.087 ns

Three of the four bands drop less with the tree's own buffers, by up to
0.49 mV, and their Metal1 density is lower, because the tree builder's buffers
sit in its clusters beside other sinks rather than in a row across the band.
The spread does not lower the drop at 130 MHz either. Every figure on both
sides is far inside the limits (24 mV and 70%), and the density of the bank 0
piece, the densest of the block, does not move.

The tree's own buffers cost 0.063 ns of the top's worst setup slack. The
event links count from the mean clock arrival at the top's registers, and the
bank buffers change that mean.

The grade keeps the spread. It has more setup margin, its hot spots stay below
3.4 mV and 41% of the DC limit, and both grades then share one clock script.
The hot-spot figure of the spread is no reason for it, and the README keeps
this as an open item. The two maps of pair 4/5 are in ``runs/hotspots_130/``,
with the grade's whole hot-spot table.

.. image:: hotspots_130/spread_bank_pair_4_5_band_VDD_drop.png
   :width: 300
   :alt: VDD drop over the band of banks 4 and 5, spread leaf buffers

.. image:: hotspots_130/tree_bank_pair_4_5_band_VDD_drop.png
   :width: 300
   :alt: VDD drop over the band of banks 4 and 5, the tree builder's own leaf buffers
