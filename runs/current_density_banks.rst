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
not explain. The change was taken back, and the layout stays as signed off.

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

The miss stays open in ``signoff/pending`` under ``current-density``. The
next step is to find why the current enters the pins at their middle before
changing the grid again, for example by comparing the solved node voltages
of the Metal5 straps over banks 0 and 7 in both runs.
