Release 1.2
===========

Release 1.2 is commit 6bb88c7: release 1.1 and the 130 MHz grade, which is
not signed off (below). ``make signoff`` ran from a clean clone of that
commit, with an empty build folder and the installed tools only, on
2026-12-24 from 03:29 to 06:27 UTC (178 minutes, 8 threads; the
``--release`` runs below shared the machine from 05:18 on). It rebuilt
release 1.0 and ECO 1, then the grade's lane and top, ran the sign-off
command on all five configurations, checked release 1.1's final DEFs against
their checksums, ran the project's own checks on each grade's lane and top,
made each grade's hand-off with its power and IR files, ran the hand-off
check on each, and ended with status 0. An earlier clean-checkout run of
5fcf093 (the same design and configurations, without the own check
``vectors-reseeded``) gave the same verdicts and figures in 128 minutes.

Verdicts::

  SIGNOFF PASS hib_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hib: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS hib_saturation: 33 passed; not applicable: rebuilt
  SIGNOFF OPEN hib_lane_130 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN hib_130 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults
  hib_lane/final.def: OK
  hib/final.def: OK
  hib_saturation/final.def: OK
  HANDOFF-CHECK PASS: 0 faults   (both grades)

The grade's open items are the testbench's ``vectors`` run at 7.692 ns and
the checks that need it (run record grade-130, ``signoff/pending``).

Figures of the sign-off runs, all 85 equal to ``runs/signoff.csv`` (to its
six digits) and, for the 115 MHz levels, to release 1.1's run::

  hib_lane        setup_slack_ns=0.7517   hold_slack_ns=0.076579  power_mw=26.75
  hib             setup_slack_ns=0.870828 hold_slack_ns=0.067749  power_mw=134.29
  hib_saturation  setup_slack_ns=0.863827 hold_slack_ns=0.065974  power_mw=134.63
  hib_lane_130    setup_slack_ns=0.17224  hold_slack_ns=0.091653  power_mw=30.52
  hib_130         setup_slack_ns=0.141276 hold_slack_ns=0.08674   power_mw=153.64

.. list-table:: The project's own checks on the 130 MHz grade, same run
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets, and the drop-in comparison
     - 30 and 38 targets met on the placed and routed levels against release
       1.1's DEFs
   * - flat timing, every mode
     - setup +0.286 ns (slow), hold +0.074 ns (fast)
   * - SRAM clock order
     - every SRAM of both levels ahead of its read registers at both corners
   * - scan shift, four-state reset
     - 26 chains, every bit as sent; no unknown output (193 and 2,259 samples)
   * - IR drop of both levels at 1.25 times the power
     - at most 5.91 mV (VDD, ``u_lane2``) against 24 mV
   * - current density, tap currents
     - at most 41.9% of the DC limit; the six taps carry each rail's solved
       current to within 0.01% (128.03 mA at the top, 25.44 mA at the lane)
   * - vectors run at 7.692 ns with ``+seed=1`` (``make vectors-reseeded``)
     - BENCH PASS; the bench's own stream fails there as in sign-off
   * - grid check
     - 213 lane and 474 top cells on the 5 nm grid; the planted box fails it

Release bars
------------

``signoff run --release`` ran on the same build, one configuration at a
time, each into a folder of its own (``build/signoff_release/NAME``)::

  05:18-05:28 SIGNOFF PASS hib_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  05:28-05:41 SIGNOFF PASS hib: 31 passed; not applicable: frozen, rebuilt, faults
  05:41-05:59 SIGNOFF PASS hib_saturation: 33 passed; not applicable: rebuilt
  05:59-06:09 SIGNOFF FAIL hib_lane_130 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
  06:09-06:23 SIGNOFF FAIL hib_130 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults

A release admits no open item, so the grade's listed items fail there. Each
failing item of the grade is the ``vectors`` run or a check that needs it, as
in ``hib_130``'s report::

  ERROR mutants  error run: with no mutant on, run test=vectors,period_ns=7.692 of hib_tb
                 does not pass on the RTL as Yosys reads it: BENCH FAIL (1 errors), after:
                 ERROR 183546.5 ns [vectors] bench found no probe with S in [9395240960, 9663676416)
  FAIL  gatesim  fail synth/test=vectors,period_ns=7.692: fails from seed1, seed2, seed3, ones
                 fail final/test=vectors,period_ns=7.692: fails from seed1, seed2, seed3, ones
  FAIL  levels   fail hib_lane: build/signoff_release/hib_lane_130/report.json says FAIL

The release runs left out the kit's extra DRC rules (over 10,000 cells) and
metal density, as their notes say; the runs of ``make signoff`` ran the extra
rules and passed them. Every other check of the grade passed at the release
bars, the record check included (19 of 19 figures at the top).

After the release
-----------------

Sign-off's ``sdc`` check noted on both grade levels that the grade's
``design.json`` named release 1.1's operating-mode SDC as the flow's
constraints. Commit aa4515a makes ``scripts/grade_design.py`` name the
grade's own (``constraints/hib_130.func.sdc``, ``hib_lane_130.func.sdc``);
``signoff run --only sdc`` of both grade levels on the release build then
passed (29 and 31 items) without the note. The layouts do not read that
entry, and nothing else was run again.
