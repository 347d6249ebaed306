Supply hot spots before and after their fixes
=============================================

``make hotspots`` (``scripts/hotspots.py``) finds each hot spot's window by
query in the final DEF and reads the sign-off runs' solved drops and
currents. For each window and rail it gives the worst drop, the same at 1.25
times the power-virus power, and the worst current density against the
technology LEF's DC limit at 1.25 times. The limits are 24 mV for both levels'
drops added and 70% of the DC limit. Over a lane instance the lane's own
drop is added to the top's, and the density is that of the top's grid.

The runs compared are:

- before: the sign-off runs of d6777a1 (133.7 mW block, 26.5 mW lane);
- after: the sign-off runs of release 1.0 (``make signoff`` from a clean
  checkout of d8c64c0, 134.3 mW block, 26.7 mW lane);
- tree leaves: the same top as "after" from the clock tree on, with the
  tree builder's own leaf buffers at the banks (``make hotspot-before`` in the
  same checkout, checks ``power`` and ``ir`` only, 134.3 mW).

The pair bands, where a pair's eight clock pins draw their leaf buffers
together, are compared between "tree leaves" and "after", since the layout
of d6777a1 differs in its outline too. The other hot spots are compared
between d6777a1 and "after".

Changes
-------

.. list-table::
   :header-rows: 1

   * - Hot spot
     - Change
     - Step of the flow
   * - bank pair bands
     - each bank clock pin gets its own buffer, four in a row per bank,
       spread along the band
     - ``flow/hib/clock.tcl``, leaf buffers of the banks (banks by master,
       pins by name)
   * - bank 0's worst piece, under the north-east VSS tap
     - VSS straps join both rails by via arrays, as VDD's do
     - ``flow/hib/grid.tcl``, straps (every strap of both nets)
   * - strip west of the lanes
     - a 6 um VSS strap beside the first VDD strap
     - ``flow/hib/grid.tcl``, west strip (placed from the first VDD strap and
       ``u_lane0``'s edge)
   * - each lane's arithmetic
     - left as it is in the lane's own grid; the lane's placement now
       spreads over the whole lane (density target from the rows'
       utilization), and the top's VSS join feeds the lanes from both edges
     - ``flow/hib_lane/global.tcl``, placement

Figures
-------

.. list-table:: Worst drop at 1.25 times the power (mV) and worst current density (% of the DC limit)
   :header-rows: 1

   * - Hot spot
     - Rail
     - Drop before
     - Drop after
     - Density before
     - Density after
   * - pair band 0/1
     - VDD / VSS
     - 2.12 / 1.84
     - 2.34 / 2.16
     - 9.4 / 9.2
     - 14.6 / 13.1
   * - pair band 2/3
     - VDD / VSS
     - 2.65 / 2.50
     - 2.79 / 2.65
     - 12.4 / 12.3
     - 16.9 / 14.8
   * - pair band 4/5
     - VDD / VSS
     - 2.93 / 2.88
     - 3.09 / 2.74
     - 20.3 / 13.9
     - 20.1 / 18.5
   * - pair band 6/7
     - VDD / VSS
     - 2.06 / 1.88
     - 2.30 / 2.36
     - 14.8 / 9.3
     - 15.1 / 27.1
   * - bank 0 and its worst piece
     - VDD / VSS
     - 2.27 / 2.14
     - 2.10 / 1.82
     - 29.2 / 61.1
     - 35.4 / 34.5
   * - strip west of the lanes
     - VDD / VSS
     - 3.42 / 10.88
     - 2.20 / 2.76
     - 10.5 / 12.5
     - 0.6 / 1.0
   * - lane arithmetic, the lane's own run
     - VDD / VSS
     - 0.66 / 0.56
     - 0.63 / 0.57
     - 25.6 / 20.3
     - 26.0 / 17.6
   * - ``u_lane0`` arithmetic, both levels
     - VDD / VSS
     - 4.92 / 5.51
     - 4.37 / 4.17
     - 4.4 / 8.0
     - 4.8 / 4.7
   * - ``u_lane1`` arithmetic, both levels
     - VDD / VSS
     - 5.88 / 7.87
     - 5.21 / 5.08
     - 2.3 / 3.5
     - 2.4 / 2.3
   * - ``u_lane2`` arithmetic, both levels
     - VDD / VSS
     - 5.86 / 9.39
     - 5.21 / 5.13
     - 3.5 / 2.2
     - 3.7 / 3.5
   * - ``u_lane3`` arithmetic, both levels
     - VDD / VSS
     - 5.03 / 10.08
     - 4.50 / 4.30
     - 6.5 / 2.1
     - 8.3 / 8.1

Pair bands. On the released layout the spread leaf buffers do not help. The
bands' drops rise by up to 0.3 mV, and the densest Metal1 piece of band 6/7's
VSS rails goes from 9.3% to 27.1%, beside the row of four buffers of bank 6.
On the layout before the clk pin move the same comparison went the other way
(worst band density 25.0% with the tree's leaves, 19.5% spread). The tree is
built anew in each run and its other buffers land elsewhere, so most of the
difference is the rebuild's. Every band stays under 3.1 mV and 28% of the DC
limit, far from the limits, so the spread stays in this release. It shows no
consistent benefit, and a later release can take it out.

Bank 0. The record current-density-banks left open why so much current
passed along bank 0's VSS pins. The tap currents answer it: in d6777a1 the
solver fed 91% of VSS through the north taps (run record vss-rail-join), so
the north-east VSS tap carried 17.8 mA and its current crossed bank 0 on the
way. With both rails joined the tap carries 9.5 mA and bank 0's worst piece
falls from 61.1% to 35.4% (now on VDD). The worst piece of the whole top is
36.5%, on a VDD Metal4 pin of bank 7 at the south end.

West strip. In d6777a1 its rows had no VSS strap and the strip held the
top's worst VSS drop, 8.70 mV (10.88 mV at 1.25 times). With its own VSS
strap the strip's worst is 2.21 mV.

Lane arithmetic. The lane's own grid is left as it is: its drop is 0.5 mV of
the 7.2 mV share of a lane, and its densest piece is 26% of the DC limit, on
Metal1. The spread placement lowers the lane's VSS density from 20.3% to
17.6% and leaves the rest within 0.1 mV or 1 point. Over the lane instances
the drop of both levels falls by a tenth to a half, almost all of it from the
top's VSS join.

Maps
----

In ``runs/hotspots/``: the west strip's VSS drop, bank 0's VSS density and
the VSS drop over ``u_lane3`` before and after, the lane's VDD density before
and after, bank 0's VDD density after, and the VDD density of pair band 2/3
and the VSS density of pair band 6/7 with the tree's leaves and with the
spread ones. ``make hotspots`` draws the
same maps for every window and rail.

.. image:: hotspots/before_west_strip_VSS_drop.png
.. image:: hotspots/after_west_strip_VSS_drop.png

Not checked: dynamic drop. The maps are static, at the power-virus window's
mean power.
