Wide-line spacing of the top's supply TopMetal2
================================================

A run of the kit's rules with every pair of lines counted found three places
on each ECO 2 top (``hib_115_delayed``, ``hib_130_delayed``) where two
TopMetal2 lines break the kit's rule TM2.bR: a space of at least 5.0 um beside
a line wider than 5.0 um, where the two run side by side over more than
50 um. Sign-off's DRC had passed both tops. This record gives the places, why
sign-off's DRC does not see them, the stage that mends them on the ECO tops,
the own check that now measures the rule, and the runs that followed.

The places
----------

The ECO's top held every wiring layer above Metal3 as release 2.0 drew it,
and the three places are release 2.0's grid (``flow/hib/grid.tcl``), at both
grades:

.. list-table::
   :header-rows: 1

   * - Marker (um)
     - Lines
     - Space, run
   * - (1357.56, 24.20)
     - south VDD tap rail (4.2 to 22.2) and VSS tap rail (26.2 to 44.2), both
       18 um wide, x = 7.66 to 2,707.46
     - 4.0 um over 2,699.8 um
   * - (1357.56, 2277.82)
     - north VSS rail (2,257.82 to 2,275.82) and VDD rail (2,279.82 to
       2,297.82)
     - 4.0 um over 2,699.8 um
   * - (20.66, 1151.01)
     - first VDD strap (x = 11.66 to 19.66, 8 um) and the west strip's VSS
       strap (21.66 to 27.66, 6 um), y = 50.2 to 2,251.82
     - 2.0 um over 2,201.6 um

The grid script drew the rails 4 um apart and the west VSS strap 2 um from
the VDD strap, which meets TM2.b (2.0 um) but not the wide-line rule.

Why sign-off's DRC passed them
------------------------------

The kit's deck writes TM2.bR (and M1.e, M1.f, Mn.e, Mn.f) as a separation
between the layer and its own wide part. A wide line lies in both, and its
copy in the wide part lies between the two lines of a pair, so KLayout's
separation check, which by default does not report a pair with a shape
between, reports no pair of two wide lines. Measured on release 2.0's 130 MHz
top (``build/hib_130/final.gds``) with ``scripts/wide_space.py``:

::

  TM2.bR ... : 3 markers
    at (1357.56, 24.20) um, 2699.80 x 4.00 um, space 4.000 um
    at (1357.56, 2277.82) um, 2699.80 x 4.00 um, space 4.000 um
    at (20.66, 1151.01) um, 2.00 x 2201.62 um, space 2.000 um
  WIDE-SPACE FAIL hib: 1 of 1 rules have markers

and with ``--shielded``, as the deck measures it, 0 markers. The kit's deck
itself (``run_drc.py --table topmetal2``, recommended rules on) ran clean on
release 1.1's top ``build/hib/final.gds``, which has the same rails, in its
flat mode (8 min) and its deep mode (42 s). Sign-off runs that deck, so its
DRC cannot show these places; no pending row is written for them, since
nothing fails there, and the own check below stands in.

The ECO tops' stage
-------------------

``flow/eco_supply.tcl`` is now the ECO top's first stage: it reads release
2.0's routed top, and the metal-only stage (``flow/eco_metal.tcl``) starts
from its database. It reads the rule's values from the kit's rule table,
finds every pair of the supply nets' TopMetal2 lines that breaks the rule,
and draws one line of each pair back until the gap is the rule's space, but
beside the via arrays and tap pins of its own net, whose TopMetal2 stays as
it was. A kept piece runs at most 50 um beside the other line, which the
rule allows. A line on which a kept piece would run further cannot be
narrowed (the west VSS strap, whose via array to its TopMetal1 strap runs its
whole length in the band); of two lines that can, the one that keeps less
metal is. Its report (``build/hib_N_delayed/supply/supply_edit.rpt``), the
same at both grades::

  Pairs that break it before: 3
  VDD line (7.660 2279.820 2707.460 2297.820), 4.000 um from VSS line (7.660 2257.820 2707.460 2275.820)
    drawn back 1.000 um on its south edge to (7.660 2280.820 2707.460 2297.820), with 37 pieces of 334.860 um in all kept for its vias and pins:
  VDD line (7.660 4.200 2707.460 22.200), 4.000 um from VSS line (7.660 26.200 2707.460 44.200)
    drawn back 1.000 um on its north edge to (7.660 4.200 2707.460 21.200), with 37 pieces of 334.860 um in all kept for its vias and pins:
  VDD line (11.660 50.200 19.660 2251.820), 2.000 um from VSS line (21.660 50.200 27.660 2251.820)
    drawn back 3.000 um on its east edge to (11.660 50.200 16.660 2251.820), with 2 pieces of 8.000 um in all kept for its vias and pins:
  Pairs mended: 3; pairs that break the rule after: 0; every via array's and tap pin's TopMetal2 lies on its net's lines
  DEF against the base: the same but for TopMetal2 stripes of the supply nets (78 before, 154 after)

The 37 pieces of each rail are its 36 via arrays (8.0 um each) and its three
taps, two of which overlap a via array (22.86 and 20.0 um). The first VDD
strap keeps its via array to the TopMetal1 strap beneath (x = 11.66 to 15.66)
inside its 5.0 um, and 4 um of full width at each end for its jogs' arrays.
11,310.7 um2 of TopMetal2 go, by the mask comparison below.

The stage fails unless no pair is left, every via array's and pin's
TopMetal2 is covered, the via arrays and pins are as before, and its DEF
equals release 2.0's but for TopMetal2 stripes of the supply nets; it fails
too on a base with signal wire on TopMetal2. The metal-only stage that
follows routed exactly as before: at both grades the ECO top's final DEF
equals, outside the special nets, the one that the metal stage gives on
release 2.0's top as before (which matched the checksum recorded before this
change), and only 82 lines of the special nets differ (3 stripes out, 79
in). Both tops rebuild to the
same DEF with 3 and 7 threads; their checksums are recorded again in
``runs/release_2_1_final_def.sha256`` (3c0824b). The lanes do not change.

.. image:: supply_wide_space_130.png

The 130 MHz ECO top's south-west corner (``make GRADE=130 supply-picture``):
TopMetal2 filled in blue, TopMetal1 in tan, TopVia2 cuts in black, and
release 2.0's TopMetal2 outlined in red. The VDD rail (lower) stands back
from the VSS rail but at the via arrays of the VDD straps; the first VDD
strap (top left) stands back from the narrower west VSS strap beside it but
at its end.

The layer rule of the ECO held TopMetal2. It is now changed at the top
alone, with its reason, in the tops' ``[frozen]`` tables and in ``make
mask-compare``, which at the top now takes TopMetal2 as changeable::

  TopMetal2.drawing 134/0: 11310.740 um2 changed within (7.66,21.2;2707.46,2280.82), 786 shapes before, 862 after (changeable)
  masks changed, held: none
  masks changed, base: none
  MASK-COMPARE PASS hib: masks changed Via1 Metal2 Via2 Metal3 TopMetal2

(the 130 MHz grade; the 115 MHz grade's is the same). The lanes' masks are
unchanged: Via1, Metal2, Via2, Metal3.

Sign-off of the ECO levels
--------------------------

Whole sign-off of the four ECO levels, one at a time, on the development
build of 3c0824b (lanes unchanged, tops with the supply stage), the tops with
``--record``, from 16:30 to 17:42 UTC:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - Power (mW)
     - Static IR drop, VDD / VSS (sign-off's solver)
   * - ``hib_lane_130_delayed``
     - SIGNOFF OPEN, 30 passed; open: equiv (the tool row)
     - +0.206 / +0.083
     - 31.65
     - 0.633 / 0.604 mV
   * - ``hib_130_delayed``
     - SIGNOFF OPEN, 31 passed; open: levels (the lane's verdict)
     - +0.265 / +0.068
     - 158.23
     - 4.75 / 4.30 mV at ``u_lane2``
   * - ``hib_lane_115_delayed``
     - SIGNOFF OPEN, 30 passed; open: equiv (the tool row)
     - +1.027 / +0.085
     - 27.89
     - 0.807 / 0.565 mV
   * - ``hib_115_delayed``
     - SIGNOFF OPEN, 31 passed; open: levels (the lane's verdict)
     - +1.146 / +0.076
     - 140.54
     - 4.19 / 3.79 mV at ``u_lane2``

Setup, hold, power and every other recorded figure are those of the runs
before the supply stage, so ``--record`` left ``runs/signoff.csv`` as it was.
At both tops DRC (the kit's main and extra rules), LVS, grid, frozen (11 of 11
items: base layers, pins, pin order, outline, Via3 to TopVia2) and goals pass;
``nets_rerouted`` is 3 against release 2.0's top (at most 4), one more than
before: the supply net VDD. The twelve planted faults are caught at both
tops.

The VDD rails' narrowing raises the static drop that the solver finds on
VDD. Release 2.0's combined-drop figures (README: 6.31 and 5.88 mV at 1.25
times the power for the worst lane instance, of which the lane's own 0.63 and
0.81 mV) put the top's part at ``u_lane2`` at 4.42 mV at 130 MHz and 3.89 mV
at 115 MHz; the ECO tops give 4.75 and 4.19 mV. The limits are 12 mV (1%)
for the top and 24 mV for both levels at 1.25 times. The tap current runs
east-west along the rails, which are now 17 um wide over most of their
length (about 6% more resistance), and the source boxes that sign-off makes
at the taps are 17 um squares, not 18 um. VSS, whose rails did not change,
gives 4.30 and 3.79 mV.

The own check
-------------

``scripts/wide_space.py`` measures M1.e, M1.f, Mn.e, Mn.f (Metal2 to Metal5)
and TM2.bR as the deck defines them, with the kit's values (rule table) and
layers (layer properties) read at run time, but with no shape hiding a pair
(verification notes, section Wide-line spacing). It exits 2 on a missing
file, cell, layer or rule value and on a rule whose layer has no shape.

- ``make GRADE=N wide-space`` (in ``delayed-own-checks``): the ECO lane with
  the ten metal rules, the ECO top with those and TM2.bR, and release 2.0's
  top of the grade, which must fail with the three TM2.bR markers.
- ``make wide-space-cases`` (in CI): ten small layouts from
  ``tests/cases/wide_space_cases.txt``, each held to its verdict and marker
  counts; with the first case's verdict turned to pass it ends
  ``WIDE-SPACE-CASES FAIL: 9 of 10 cases as expected``, and with the kit's
  layer table missing every case is wrong.

Results (development build, this machine, 3c0824b):

.. list-table::
   :header-rows: 1

   * - Layout
     - Verdict
   * - ``hib_lane_130_delayed``, ``hib_lane_115_delayed``
     - PASS, 10 rules, no marker
   * - ``hib_130_delayed``, ``hib_115_delayed``
     - PASS, 11 rules, no marker
   * - ``hib_130``, ``hib_115`` (release 2.0)
     - FAIL: TM2.bR 3 markers, the places above; no other rule
   * - ``hib``, ``hib_saturation`` (release 1.1)
     - FAIL: TM2.bR 3 markers, the same places; no other rule
   * - ``hib_lane``, ``hib_lane_130``, ``hib_lane_115``
     - PASS, 10 rules, no marker

Release 2.0's and 1.1's tops are released masks and stay as they are; their
markers are listed in the README's known issues.

Own checks of the ECO levels
----------------------------

``make GRADE=N delayed-own-checks`` on the layouts and sign-off runs above.
Two checks failed at first on the 130 MHz grade, both on the new TopMetal2:

- The floorplan check of the top holds a grade's top to release 1.1's top
  (die, core, pins, macros, grid and taps) and reported the VDD grid as
  different: 3 stripes missing and 79 extra, the supply stage's edit. The ECO
  levels' check now takes as its reference release 1.1's top after the same
  supply stage (``build/hib_saturation_supply``, made by
  ``flow/eco_supply.tcl`` from ``build/hib_saturation``, whose report is the
  same three pairs), so every target stays as strict and the grid must equal
  release 1.1's grid with the same three edits: ``targets: 38 checked, 0
  missed or unreadable``. Release 2.0's levels keep release 1.1's top as their
  reference.
- The IR maps rebuild each grid node's drop from the solver's currents and
  rebuilt resistances, and check it against the solver's own drops at the
  pins. On the 130 MHz ECO top VDD came out 0.26 to 0.61 mV (98% of pins) below
  the solver, over 10% of the 4.75 mV worst, so the check failed. The cause
  is in the rebuild: a link of the solver's chain along a rail that runs
  across the rail, which the new rail's chain does at every via array (from
  the rail's centre to the array's bottom row of nodes and back), was given
  the rail's length as its width and so almost no resistance. A link's width
  is now never more than its wire's own width (``scripts/ir_maps.py``). On
  the ECO top the rebuild then lies within -0.318 to -0.139 mV (VDD) and
  -0.101 to +0.287 mV (VSS) of the solver, and the check passes. On release
  2.0's 130 MHz top, with a power and IR run of sign-off that counts the
  top's own cells alone (``--only power,ir``), the rebuild lies within
  -0.097 to +0.018 mV (VDD) and -0.103 to -0.000 mV (VSS) with the new rule
  and within -0.104 to -0.004 and -0.115 to -0.004 mV with the old; on
  release 2.0's 115 MHz top, run the same way, within -0.088 to +0.017 and
  -0.091 to +0.001 mV with the new rule; release
  2.0's whole sign-off runs were not repeated for it, so its pictures in
  ``runs/grade_N`` stay those of the old rule.

The other own checks passed on both grades (scan shift, reset-X, flat
timing, combined IR, current density, tap currents, SRAM clocks, off-grid,
the stricter antenna reading: no item, wide-line spacing, spare check after
the ECO, masks, the equivalence checker on the ECO lanes, and at 130 MHz the
stimulus digests). ``make GRADE=N delayed-handoff`` wrote the ECO levels'
hand-off views again from these runs and ended ``HANDOFF-CHECK PASS: 0
faults`` at both grades; the top's abstract is release 2.0's (``abstract as
release 2.0's but for 0 antenna lines added and 0 removed``), since its
obstructions cover every layer and its pins did not move.

Clean-checkout run
------------------

``make THREADS=8 signoff`` on a clean clone of eec86b4 (the layouts, flow
and checks of b12ee74; later commits change documents and run records
only), from 17:53 UTC on this machine:

- Release 1.1's, release 2.0's and ECO 2's final DEFs, the new ECO tops'
  included, all matched their checksums.
- Sign-off: ``hib_lane_115_delayed`` and ``hib_lane_130_delayed`` SIGNOFF
  OPEN, 30 passed, open: equiv (the tool row); ``hib_115_delayed`` and
  ``hib_130_delayed`` SIGNOFF OPEN, 32 passed (record included), open:
  levels; static VDD drop 4.19 and 4.75 mV as above.
- ``delayed-own-checks`` of both grades passed, with ``WIDE-SPACE PASS`` on
  both levels and the expected failure on release 2.0's top, ``MASK-COMPARE
  PASS hib: masks changed Via1 Metal2 Via2 Metal3 TopMetal2``, no item in
  the stricter antenna reading, and the combined drop 6.24 and 6.73 mV;
  ``delayed-handoff`` ended ``HANDOFF-CHECK PASS: 0 faults`` at both grades.
- ``make delayed-mutants delayed-coverage``: ``ECO-MUTANTS PASS: caught 65
  of 65`` at 7.692 and 8.695 ns, the planted no-op mutant surviving as it
  must, and every added line reached, the planted unreachable line failing.
- Status 0 at 21:39 UTC (3 h 46 min, with other runs on the machine).
