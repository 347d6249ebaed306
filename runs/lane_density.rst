Lane placement density
======================

In d6777a1 the lane's cells were packed into its middle, with its north-east
and south-east corners, about a fifth of the lane, empty and the east pins'
wires crossing them. Global placement ran at a density target of 0.65, while
the cells fill only 45.6% of the rows. The placement stage now sets the
target to the rows' utilization plus 0.05 (0.51), so the cells fill the lane
out to its east pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.65 (d6777a1)
     - Density 0.51 (97b3913)
   * - placement wirelength (half perimeter)
     - 656,062 um
     - 737,302 um
   * - setup slack after placement (flow)
     - 1.10 ns
     - 0.97 ns
   * - setup and hold slack, routed (flow's final report)
     - 0.63, 0.07 ns
     - 0.83, 0.09 ns
   * - setup and hold slack, sign-off
     - 0.61, 0.072 ns
     - 0.75, 0.077 ns
   * - routed wirelength (sign-off)
     - 864,923 um
     - 951,320 um
   * - power at the power-virus window
     - 26.55 mW
     - 26.75 mW
   * - worst drop, VDD and VSS
     - 0.525, 0.450 mV
     - 0.505, 0.459 mV
   * - densest VSS piece of the arithmetic
     - 20.3%
     - 17.6%

At placement both figures got worse, since the spread lengthens the nets.
Routed, the lane has 0.14 ns more setup slack at sign-off, a lower VDD drop and
a less dense VSS grid under its arithmetic, for 10% more wire and 0.8% more
power. We kept it for the slack and for the spread of the arithmetic's
current. Pictures of the placement before (``hib_lane_place_d6777a1.png``) and
after (``hib_lane_place.png``) are beside this record.

The "after" figures of the routed lane are those of release 1.0, whose lane
is the same. Not tried: targets between 0.51 and 0.65.
