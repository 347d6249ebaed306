Antenna ratios under a stricter reading of the kit's deck
=========================================================

Sign-off's antenna check reads the router's own antenna figures, and the
kit's antenna deck takes a gate as protected as soon as any diffusion joins
its net, on whatever layer. Neither sees a gate whose net reaches its
driver only through a higher metal: while the lower layers are made, that
gate collects their charge unprotected. At a partition's edge this is the
normal case. A lane's input gates are joined to the top's drivers only at
the lane's pin layer and above, and the top's gates that a lane drives are
joined to the lane's drivers the same way. The flow puts an antenna cell
(``sg13g2_antennanp``) beside each lane input and beside each top gate that
a lane drives, before global routing (run record top-first-route). This
record measures what those cells protect and whether anything is left.

The check
---------

``make GRADE=N antenna-strict`` (``scripts/antenna_strict.py``, one of each
level's own checks from commit 6e89f7c on) makes a copy of the kit's antenna
deck at run time, in the build folder, with three edits: the diode flag is
never set, and a layer's ratio is taken as zero only where a diffusion of
more than 0.16 um2 joins the gate through the layers made so far. Each edit
must match the kit's text exactly once, or the check fails. The deck then
runs on the top's whole GDS, the four lanes inside it. The script reads
every item of the report: an item of a metal or via rule (Ant.b, Ant.d)
stands when its cumulative ratio is at most 1.1 times the rule's limit (220
for Metal's 200), since this reading is stricter than the kit's own deck,
which passes every such net; any item above that, and any item of another
rule, is a fault. A missing report, a missing rule category, a value that
it cannot read or the deck's failure fail the check.

It is seen to fail on a planted layout made at run time: the kit's
``sg13g2_inv_1`` with a 300 um Metal1 wire on its input and no diode
(ratio 410.3 at each of its two gates, 14 faults over the seven metal
layers). ``make GRADE=N antenna-strict-without-diodes`` runs the same check
on a copy of the top without the top cell's own antenna cells, and must
fail.

Results
-------

On the final GDS of both grades of release 2.0 (byte for byte those of the
clean-checkout run of run record release-2.0) and of release 1.1's ECO top,
with the script of commit 6e89f7c (the two grades' runs used it before its
``--without-diodes`` option was added, which changes nothing else):

.. list-table::
   :header-rows: 1

   * - Layout
     - Verdict
     - Items
     - Time
   * - ``hib_115`` final GDS
     - ANTENNA-STRICT PASS
     - 0
     - 27 min (4 threads; the deck used one core)
   * - ``hib_130`` final GDS
     - ANTENNA-STRICT PASS
     - 0
     - 27 min
   * - ``hib_saturation`` final GDS (release 1.1, ECO 1's top; the same
       bytes as rebuilt by ``make signoff-release-1.1``)
     - ANTENNA-STRICT PASS
     - 0
     - 26 min
   * - planted inverter
     - ANTENNA-STRICT FAIL, as it must
     - 14 faults, ratio 410.3
     - 8 s
   * - ``hib_130`` without its 724 top-level antenna cells
     - ANTENNA-STRICT FAIL, as it must
     - 442 faults, 64 items within 1.1 times the limit; worst ratio 1,363
       (TopMetal2 cumulative) at (1,584.6, 908.0) um
     - 29 min

Excerpt of the check's output on the 130 MHz grade::

    ANTENNA-STRICT PASS hib: 0 faults, 0 items within 1.1 times their limit; no item
    ANTENNA-STRICT FAIL antenna_plant: 14 faults, 0 items within 1.1 times their limit; worst 410.3 against 200 (Ant.b_TopMetal2 at 0.65,2.075)

and of ``make GRADE=130 antenna-strict-without-diodes``::

      724 antenna cells taken out of hib
    ANTENNA-STRICT FAIL hib: 442 faults, 64 items within 1.1 times their limit; worst 1363.0 against 200 (Ant.b_TopMetal2 at 1584.56,908.005)

Without its antenna cells, the top's faults lie at x = 1,560 to 2,045 um,
east of the lanes, in the top's logic that the lanes' event and status
outputs drive: Metal2 to Metal4 ratios of 200 to 446 where the lanes'
nets climb to Metal4, and up to 1,363 cumulative with the higher layers.
With the cells in place no gate of either grade reaches the rule's limit,
so no ratio of 200 to 220 had to be let stand.

Not run: release 1.3's layouts. The
deck's Ant.g to Ant.i rules (diode size, diodes in NWell) are read as faults
on any item; none came.
