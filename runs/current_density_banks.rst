Current density at the banks' supply pins
=========================================

The current-density script (``make current-density``) holds every piece of
the supply grid to 70% of the technology LEF's DC limit at 1.25 times the
power-virus power. On the sign-off run of the top with the readout between
the middle pairs (commit f82f1a3's layout, power of the virus window,
133.7 mW for the block), every layer passes but one::

  FAIL  VSS Metal4: 72.7% of the DC limit at (2321.2, 2189.1) um, 0.291 mA at 1.25 times the power
  PASS  VDD Metal4: 26.6% of the DC limit at (2658.8, 2208.9) um, 0.107 mA at 1.25 times the power
  PASS  VSS TopMetal2: 9.5% of the DC limit at (511.1, 2316.0) um, 30.337 mA at 1.25 times the power

The piece is part of a ``VSS!`` pin of bank 0, the bank at the north-east
corner, right under the north VSS tap at x = 2,337 um. The bank grid joins
each bank's vertical Metal4 pins to horizontal Metal5 straps every 22.68 um,
and those to the TopMetal1 and TopMetal2 straps, which are vertical too. The
pins therefore form a third vertical path beside the straps. Across bank 0
at y = 2,210 um the solved currents were 11.2 mA in TopMetal2, 3.9 mA in
TopMetal1 and 2.9 mA in the banks' Metal4 pins, so the pins carried a sixth
of the current that runs north to that tap, in pieces of the least width.

We tried the fix that this suggests, as a separate step of the grid script:
TopMetal2 straps of twice the width, first over the bank column only and
then over the whole die, each checked on a new placement-to-route build and
a sign-off run of ``power`` and ``ir`` alone. Neither helped. The hot spot
moved to a pin of bank 7, at the south end of the column::

  wider straps over the bank column:  FAIL  VSS Metal4: 87.2% at (2614.6, 158.3) um
  wider straps over the whole die:    FAIL  VSS Metal4: 84.1% at (2614.6, 158.3) um

At that pin the current rose tenfold, from 30 uA to 270 uA in the piece
next to the pin's middle, which the simple picture of parallel paths does
not explain. Both changes were taken back.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VSS Metal4
     - Where
   * - as built
     - 72.7%
     - bank 0, under the north-east tap
   * - TopMetal2 twice as wide over the banks
     - 87.2%
     - bank 7, south end
   * - TopMetal2 twice as wide everywhere
     - 84.1%
     - bank 7, south end

A closer look at the solved currents explained both runs. The analysis
puts each bank's own current (about 1.6 mA) at the middle of its 40 supply
pins, so the pieces next to the middle always carry some of it. What made
bank 0's pin hot was not that current but the current passing through: a pin
joined to a Metal5 strap every 22.68 um is a north-south conductor in
parallel with the TopMetal straps, and wider straps over one part of the die
only moved that flow to another bank. The cure is to join each pin to the
grid in one row, so that no current can pass along it. The bank grid now
draws one pair of Metal5 straps across the middle of each bank, VDD and VSS
11.34 um apart, instead of a strap every 22.68 um. The bank's own current
then reaches the grid through that row, and nothing else runs in the pins.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VSS Metal4
     - Worst VDD Metal4
     - Top's IR drop
   * - a Metal5 strap every 22.68 um over the banks (as built before)
     - 72.7%
     - 26.6%
     - 8.59 mV
   * - one pair of Metal5 straps across each bank's middle
     - 61.1%
     - 30.0%
     - 8.70 mV

From the sign-off run ``build/signoff/hib`` on the new grid (SIGNOFF PASS,
setup +0.853 ns, hold +0.063 ns) and ``make own-checks``::

  PASS  VSS Metal4: 61.1% of the DC limit at (2321.2, 2177.2) um, 0.244 mA at 1.25 times the power
  PASS  VDD Metal4: 30.0% of the DC limit at (2202.2, 145.8) um, 0.120 mA at 1.25 times the power
  PASS  VSS top's own cells: 8.70 mV x 1.25 = 10.88 mV, limit 24.0 mV

The drop rose by 0.11 mV, since the banks now reach the grid at fewer
points. The global route still ends with no overflow, and the freed Metal5
over the banks gives the router more room. The IR maps before the change are
``ir_hib_VDD_before_bank_straps.png`` and ``ir_hib_VSS_before_bank_straps.png``
beside the maps of the final layout.

.. image:: ir_hib_VSS_before_bank_straps.png
   :width: 480

.. image:: ir_hib_VSS_d6777a1.png
   :width: 480

The worst piece is still at bank 0 under the north-east VSS tap, so some
current does pass there. We did not find its path in this run; the margin
to the limit is 9 points.
