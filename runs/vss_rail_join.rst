VSS straps and their rails
==========================

In the sign-off run of d6777a1 the top's worst VSS drop was 8.70 mV and the
worst VDD drop 4.66 mV, at the power-virus power. The grid is symmetric
north to south, and the VDD map was too, but the VSS drop grew from about
4.5 mV at ``u_lane0`` to 7.5 mV at ``u_lane3``. Only VDD's straps reached
their rails through TopMetal1 jogs. A VSS strap simply ran on TopMetal2 into
both VSS rails, which lie inside the VDD rails.

Tap currents
------------

``scripts/tap_currents.py`` sums the solved currents that cross the edge of
each tap's box. In that run the south VSS taps delivered a tenth of what
the north ones did::

  VSS  north  517.9 um  44.87 mA     south  517.9 um   4.57 mA
  VSS  north 1422.6 um  39.24 mA     south 1422.6 um   3.33 mA
  VSS  north 2327.2 um  17.78 mA     south 2327.2 um   1.59 mA
  VDD  north  442.3 um  24.75 mA     south  442.3 um  23.56 mA
  VDD  north 1347.0 um  21.99 mA     south 1347.0 um  20.75 mA
  VDD  north 2251.6 um  10.25 mA     south 2251.6 um  10.09 mA

Both rails carry 111.4 mA in all.

Cause
-----

The solved resistor network (``ir/VSS.current.csv`` of the sign-off run)
shows how the solver saw a strap. The strap at x = 507.06 um was a chain of
nodes from its lowest via at y = 57.7 um upwards, and the chain's top node at
y = 2,307.7 um lay inside the north rail, where it was joined to the rail's
node. No node of the chain lay inside the south rail, whose node at
y = 42.7 um was joined to the strap only by one resistor along the strap's
edge to the north rail (2,273 um long, about 4 ohm). So the solver fed the
whole VSS grid from the north. The metal itself was continuous, and the
drop was an artefact of the analysis, but sign-off judges the analysis.

A scratch run of the same solver on the routed database confirmed it. A
TopMetal1 piece with one via array inside each rail and one on the strap
just outside it, added under every VSS strap, brought the worst VSS drop to
5.28 mV, with 26.6, 23.1 and 10.2 mA at the north taps and 23.2, 19.4 and
8.9 mA at the south ones.

Fix
---

The grid script now joins every strap to its rails as VDD's were joined: a
TopMetal2 strap that ends 6.5 um past the core's edge, and a TopMetal1 jog
with a via array on the strap's end and another across the rail. The jogs
keep 2.5 um off the core's edge, because a jog that ended 1.6 um from a
row's rail made the grid drop that rail's vias (the warnings named the
rows north and south of the lanes and the strip west of them). The rails
are 18 um wide and the VSS rails start 12.5 um from the core.

The rows west of the lanes had a VDD strap over them but no VSS strap, so
their VSS came sideways along Metal1 from the channels. That was the worst
VSS point of d6777a1, at (13, 2037) um. A 6 um VSS strap beside the first
VDD strap now feeds them.

Result
------

Power and IR of the new top (sign-off checks ``power`` and ``ir``, commit
412f81a's layout, 133.66 mW)::

  VSS  north  527.0 um  25.74 mA     south  527.0 um  24.99 mA
  VSS  north 1447.8 um  21.40 mA     south 1447.8 um  20.51 mA
  VSS  north 2368.6 um   9.43 mA     south 2368.6 um   9.32 mA
  VDD  north  451.4 um  24.70 mA     south  451.4 um  24.26 mA
  VDD  north 1372.2 um  21.32 mA     south 1372.2 um  20.82 mA
  VDD  north 2293.0 um  10.17 mA     south 2293.0 um  10.10 mA

.. list-table::
   :header-rows: 1

   * - Figure
     - d6777a1
     - 412f81a
   * - worst VSS drop
     - 8.70 mV
     - 3.60 mV
   * - worst VDD drop
     - 4.66 mV
     - 3.71 mV
   * - VSS from the south taps
     - 8.5%
     - 49.5%

Maps of both rails before (``ir_hib_VSS_d6777a1.png`` and ``ir_hib_VDD_d6777a1.png``) and after
(``ir_hib_VSS.png`` and ``ir_hib_VDD.png``, from the whole sign-off run of
the record release-1.0) are beside this record. Not checked: whether other
solvers mesh overlapping shapes the same way. The grid no longer depends on
it.
