Release 1.2
===========

Release 1.2 is commit 5fcf093: release 1.1 and the 130 MHz grade. ``make
signoff`` ran from a clean clone of that commit, with an empty build folder
and the installed tools only, from 23:59 to 02:07 UTC (128 minutes, 8
threads). It rebuilt release 1.0 and ECO 1, then the grade's lane and top,
ran the sign-off command on all five configurations, checked release 1.1's
final DEFs against their checksums, ran the project's own checks on each
grade's lane and top, made each grade's hand-off with its power and IR files,
ran the hand-off check on each, and ended with status 0.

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

Figures of the sign-off runs, equal to ``runs/signoff.csv`` and, for the
115 MHz levels, to release 1.1's run::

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
     - at most 41.9% of the DC limit; taps within 0.23% of the solved current
   * - grid check
     - 213 lane and 474 top cells on the 5 nm grid; the planted box fails it

Not run: ``signoff run --release`` on this commit. For the grade it cannot
pass while items are open. The grade's lane was also proved equal to its RTL
by the equivalence step of the flow (``make GRADE=130 equiv``, in the working
build of the same commit).
