Release 1.3
===========

Release 1.3 is commit 6bad900: release 1.2 with the testbench's random
streams fixed (design review G4, run record grade-130-bench), which signs off
the 130 MHz grade. ``make signoff`` ran from a clean clone of that commit,
with an empty build folder and the installed tools only, on 2026-12-24 from
08:25 to 11:06 UTC (161 minutes, 8 threads; the ``--release`` runs below shared the machine from 10:21 on). It rebuilt release
1.0 and ECO 1, then the grade's lane and top, ran the sign-off command on all
five configurations, checked the five final DEFs against their checksums,
ran the project's own checks on each grade's lane and top, made each grade's
hand-off with its power and IR files, ran the hand-off check on each, and
ended with status 0. ``bash .ci/run`` on another clean clone passed 17 of 17 steps in the same hours (30 minutes, at low priority beside these runs).

Verdicts::

  SIGNOFF PASS hib_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hib: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS hib_saturation: 33 passed; not applicable: rebuilt
  SIGNOFF PASS hib_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hib_130: 31 passed; not applicable: frozen, rebuilt, faults
  HANDOFF-CHECK PASS: 0 faults   (both grades)

``signoff/pending`` lists nothing, so every check of every level passed or
had nothing to judge.

Layouts and views unchanged
---------------------------

Only ``tb/hib_tb.sv`` and the line numbers of ``eco/saturation/tb.patch``
changed among the sources since release 1.2, and the rebuild gave the same
layouts. ``make check-release`` compares the five final DEFs with release
1.1's run (``runs/release_1_1_final_def.sha256``) and release 1.2's run
(``runs/release_1_2_grade_final_def.sha256``)::

  hib_lane/final.def: OK
  hib/final.def: OK
  hib_saturation/final.def: OK
  hib_lane_130/final.def: OK
  hib_130/final.def: OK

Each grade's hand-off folder has 48 files. Against release 1.2's run
(its ``SHA256SUMS``), 20 are the same files in each grade: the GDS, LEF,
Liberty of every corner, netlists, the flow's SPEF and the SDC of every mode
of both levels. The six SPEFs per corner that sign-off extracts differ in
their ``*DATE`` line alone. The power and IR files (activity, figures,
instance power, voltage maps and their pictures) differ, since they come
from the fixed bench's workload run.

Figures
-------

.. list-table:: Figures of the sign-off runs, against release 1.2's run
   :header-rows: 1

   * - Level
     - Setup, hold (ns)
     - Power (mW)
     - IR drop VDD, VSS (mV)
     - Hot-spot rate
   * - ``hib_lane``
     - +0.752, +0.077 (the same)
     - 27.21 (26.75)
     - 0.51, 0.47 (0.50, 0.46)
     - 3.861 (3.87)
   * - ``hib``
     - +0.871, +0.068 (the same)
     - 136.40 (134.29)
     - 3.80, 3.69 (3.73, 3.63)
     - 3.861 (3.87)
   * - ``hib_saturation``
     - +0.864, +0.066 (the same)
     - 136.74 (134.63)
     - 3.80, 3.69 (3.73, 3.63)
     - 3.861 (3.87)
   * - ``hib_lane_130``
     - +0.172, +0.092 (the same)
     - 30.55 (30.52)
     - 0.47, 0.52 (0.47, 0.51)
     - 3.868 (3.866)
   * - ``hib_130``
     - +0.141, +0.087 (the same)
     - 153.82 (153.64)
     - 4.27, 4.15 (4.26, 4.14)
     - 3.868 (3.866)

The latency (18 cycles) and the power-virus window did not move. Every
timing, layout and size figure equals release 1.2's, as the layouts do. The
power rose by 1.6 to 1.7% at 115 MHz and 0.1% at 130 MHz, because the free-running
feeds draw other events. ``runs/signoff.csv`` holds the power and hot-spot
rate of the ``--record`` runs of run record grade-130-bench (commit 6bad900),
made with commit a0f941e's bench; commit f39b498 renumbered the feeds'
streams after them, so these runs' power lies up to 1.5% from the recorded
figures (``hib``: 136.40 against 134.43), inside the record check's 2%, and
every record check passed. Coverage and mutant scores are those of run
record grade-130-bench at every level: lines 100% and 99.66%, branches
99.35% and 96.48% to 96.54%, mutants 96.7% and 95% in the lanes and 93.3%
and 90% at the tops.

The project's own checks
------------------------

.. list-table:: Own checks that read the bench's power, same run
   :header-rows: 1

   * - Check
     - 115 MHz grade
     - 130 MHz grade
   * - IR drop of both levels at 1.25 times the power
     - at most 5.38 mV (VDD, ``u_lane2``; 5.30 before)
     - at most 5.92 mV (VDD, ``u_lane2``; 5.91 before)
   * - current density at 1.25 times the power
     - 38.3% of the DC limit (36.5% before)
     - 42.7% (41.9% before)
   * - tap currents
     - 113.94 mA at the top, 22.67 mA at the lane
     - 128.19 mA at the top, 25.46 mA at the lane

Every other own check passed as in release 1.2 on the same layouts
(floorplan and drop-in targets, flat timing, SRAM clock order, scan shift,
four-state reset, grid check, IR maps). The grade's new own checks:
``stimulus-digest`` (36 runs, 0 failures), ``vectors-seeds`` (20 runs, 0
failures) and ``stimulus-digest-planted``, whose release 1.2 bench gave
different digests as it must::

  FAIL +test=vectors seed own: stimulus digests differ: f65eff1153965d6b at 7.692 ns, 943814c470976fd0 at 8.695 ns

Release bars
------------

``signoff run --release`` ran on the same build, one configuration at a
time, each into a folder of its own (``build/signoff_release/NAME``), after
``make signoff`` had finished its five sign-off runs::

  10:21-10:31 SIGNOFF PASS hib_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  10:31-10:46 SIGNOFF PASS hib: 31 passed; not applicable: frozen, rebuilt, faults
  10:46-11:07 SIGNOFF PASS hib_saturation: 33 passed; not applicable: rebuilt
  11:07-11:17 SIGNOFF PASS hib_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  11:17-11:30 SIGNOFF PASS hib_130: 31 passed; not applicable: frozen, rebuilt, faults

The release bars pass for all five configurations, the grade's included.

What was not run
----------------

The kit's metal density rules (the block has no fill), and in the
``--release`` runs the kit's extra rules (over 10,000 cells), which the runs
of ``make signoff`` ran and passed. The layout pictures are release 1.2's
(``runs/hib_130_route.png``, ``runs/hib_final_route.png``), since the
layouts did not change; the IR pictures in ``runs/`` are release 1.2's, and
the new ones are in each grade's hand-off folder.
