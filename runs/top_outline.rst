Top outline at 1.2:1
====================

The signed-off layout of d6777a1 had a core of 1.20:1, but its die was
2,713.92 x 2,358.72 um, or 1.15:1. The tap rails take 56.7 um at the north
and south edges and only 9.6 um at the east and west, and the floorplan
check held the core's ratio to 5%, so it passed. The check now holds the
die's ratio: 1.2:1 within 1% at the top and 3:1 within 2% at a lane (the
plan asks for "about" 3:1 there). On the floorplan of d6777a1 it fails::

  FAIL  die aspect ratio, width to height  1.1506 (2713.92 x 2358.72 um; plan 1.2 within 1%)

Sizing
------

The top's own cells and banks take 1,377,408 um2 at the floorplan, and the
four lane footprints 3,308,306 um2. At 52% the core would be 5,957,000 um2,
and with the rail margins a 1.2:1 die then needs a core about 2,180 um high.
The lane column needs 2,117 um for the lanes, 20 um at its ends and at least
8 um in each channel, and the bank column needs 1,758 um of banks, 6 um
between the pairs that sit back to back, at least 90 um for the readout and
the four pair bands. Narrowing the rail margins gains little (3.8 um of
margin gives 3.5 um of core height) and costs IR drop, so the margins stay
and the core is wider and lower instead. The bands give up the height: the
outer two, which were less than a third full at 90 um, go to 68.8 um, and
the inner two, which carry the read data of the outer pairs past them, keep
90.4 um.

A first try with all four bands at 76 to 83 um gave a readout gap of 82 um,
which the floorplan refuses. With bands of 76, 83, 83 and 76 um the gap was
96.5 um, but global routing ended with four gcell edges over capacity
beside bank 4, where the read data of banks 4 to 7 climb to the readout,
and the tightest area at 134%. With 68.8, 90.4, 90.4 and 68.8 um it ended
with no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - d6777a1
     - 97b3913
   * - die
     - 2,713.92 x 2,358.72 um
     - 2,762.40 x 2,302.02 um
   * - die ratio
     - 1.1506
     - 1.2000
   * - die area (goal at most 6,530,000 um2)
     - 6,401,377 um2
     - 6,359,100 um2
   * - core
     - 2,694.72 x 2,245.32 um
     - 2,743.20 x 2,188.62 um
   * - utilization at the floorplan
     - 50.2%
     - 51.1%
   * - channels between lanes
     - 18.9, 22.7, 18.9 um
     - 15.1, 18.9, 15.1 um
   * - lane ends from the core edge
     - 11.3 um north, 56.7 um south
     - 11.3 um north, 11.3 um south
   * - pair bands
     - 90, 90, 90, 90 um
     - 69, 90, 90, 69 um
   * - readout gap
     - 110.9 um
     - 96.5 um
   * - global-route overflow
     - 0
     - 0
   * - tightest global-route area
     - 119% (0.3% of the die above 100%)
     - 151%, over bank 4 beside the readout (1.0% of the die above 100%)

The crossbar band between the lanes and the banks is 48 um wider than
before. The lane column now fills the core's height, so the VDD and VSS
jogs between the straps and the tap rails were moved out of the core (run
record vss-rail-join). The rows west of the lanes lay under a VDD strap
only, and the grid now draws a narrower VSS strap beside it there.

Not checked here: timing and IR of this layout, which the whole sign-off
runs of the record release-1.0 report.
