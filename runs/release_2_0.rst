Release 2.0
===========

Release 2.0 is commit 5e179e9: both speed grades, ``hib_lane_115`` and
``hib_115`` at 115 MHz and ``hib_lane_130`` and ``hib_130`` at 130 MHz, built
afresh from release 1.1's sources with spare cells in their base layers (run
record spare-cells). The commits after it change documents, run records and
the recorded checksums of the grades' final DEFs only.

Clean-checkout run
------------------

``THREADS=8 make signoff`` ran on a fresh clone of 5e179e9 in
``/var/cache/release20/main`` from 17:39 UTC on (a
local run of ``.ci/run`` on another clone, at low priority, shared the first
28 minutes, and the ``--release`` runs below shared the end). It rebuilt
release 1.1's levels to GDS and ECO 1 on release 1.0's top, then both
grades with their spares and hand-off views, signed off the four grade
levels, checked release 1.1's final DEFs against their checksums, and ran
each grade's own checks and hand-off check. The run was stopped (about 21:27
UTC) in its last step, the 130 MHz grade's hand-off check, which had
compared the views' timing in every mode and corner and was comparing the
top's abstract with its GDS. Every earlier step had passed (the log's only
FAIL lines are the planted faults, each failing as it must). On the same
clean build, ``make GRADE=130 THREADS=8 handoff-check`` then redid the
unfinished step from 21:29 to 21:39 UTC and ended HANDOFF-CHECK PASS with 0
faults. The end of its summary (``build/handoff-check_130/summary.txt``)::

    Abstracts against the GDS
      HANDOFF-LAYOUT PASS hib_lane: 0 faults
      HANDOFF-LAYOUT PASS hib: 0 faults

    HANDOFF-CHECK PASS: 0 faults

.. list-table:: Sign-off of the four grade levels in the clean-checkout run (``build/signoff/NAME``)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - Power (mW)
     - Placed cells
   * - ``hib_lane_115``
     - SIGNOFF PASS, 29 checks
     - +1.028 / +0.083
     - 27.88
     - 22,083
   * - ``hib_115``
     - SIGNOFF PASS, 30 checks
     - +1.151 / +0.076
     - 140.48
     - 16,723
   * - ``hib_lane_130``
     - SIGNOFF PASS, 29 checks
     - +0.227 / +0.082
     - 31.64
     - 22,219
   * - ``hib_130``
     - SIGNOFF PASS, 30 checks
     - +0.265 / +0.068
     - 158.17
     - 17,114

Sign-off's ``lock`` check is not applicable in a clone with no specification
folder beside it; ``signoff lock`` passes in the project. Every own check
of both grades passed: floorplan targets and the drop-in comparison with
release 1.1 (30 and 38 targets at each level), flat timing over the four
lanes (115 MHz +1.086 / +0.094 ns, 130 MHz +0.260 / +0.084 ns), IR drop per
lane instance at 1.25 times the power (at most 5.88 and 6.31 mV), current
density, tap currents, scan shift through every chain with the spare flops
in it, the four-state reset check, the grid check, the SRAM clock order,
the spare check with its three planted faults, and at 130 MHz the bench's
stimulus digests at three periods, ten seeds at two periods and the
planted release 1.2 bench (which fails as it must). The hand-off check
passed for both grades (0 faults each; the 130 MHz grade's finished in a
later call, above).

The four grade final DEFs of this run are byte for byte those of the build
that the run record spare-cells measured and that recorded
``runs/signoff.csv``; their checksums are in
``runs/release_2_0_grade_final_def.sha256``. Release 1.1's three final DEFs
matched ``runs/release_1_1_final_def.sha256``. Release 1.3's 130 MHz
layouts were rebuilt from release 1.3's commit 6bad900 in a work tree of
their own (``make layout saturation``, ``make GRADE=130 layout``) and
matched ``runs/release_1_2_grade_final_def.sha256``.

Release 1.1 signed off again
----------------------------

``THREADS=8 make signoff-release-1.1`` ran afterwards on the same clean
clone of 5e179e9, from 21:39 to 23:19 UTC, and ended with status 0. It
removed and rebuilt release 1.1's three levels (release 1.0's lane and top,
ECO 1 on the top) and their hand-off, signed them off, checked their final
DEFs against ``runs/release_1_1_final_def.sha256`` and ran their own checks
and hand-off check::

    SIGNOFF PASS hib_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS hib: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS hib_saturation: 32 passed; not applicable: lock, rebuilt
    hib_lane/final.def: OK
    hib/final.def: OK
    hib_saturation/final.def: OK
    HANDOFF-CHECK PASS: 0 faults

Its figures are release 1.1's (worst over every mode and corner, from each
run's ``report.json``): setup +0.752 ns (lane), +0.871 ns (release 1.0's
top) and +0.864 ns (ECO 1's top), hold +0.077, +0.068 and +0.066 ns, power
27.21, 136.40 and 136.74 mW.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME``
on the same clean build, one level at a time once the four sign-off runs of
``make signoff`` had ended (the own checks and hand-off checks still
running beside them):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time (UTC)
   * - ``hib_lane_115``
     - SIGNOFF PASS, 29 checks
     - 19:20 to 19:31
   * - ``hib_115``
     - SIGNOFF PASS, 30 checks
     - 19:31 to 19:46
   * - ``hib_lane_130``
     - SIGNOFF PASS, 29 checks
     - 19:46 to 19:57
   * - ``hib_130``
     - SIGNOFF PASS, 30 checks
     - 19:57 to 20:10

As in earlier releases the ``--release`` runs leave out the kit's extra DRC
rules (over 10,000 cells); the runs of ``make signoff`` ran them and passed.

Read after the release
----------------------

The lane's timing views are written one corner a session
(``flow/hib_lane/views.tcl``), so that the fast view does not take the slow
corner's clock-to-output and hide hold misses at the top. Read in the
130 MHz grade's views of this build: over the lane's 57 outputs launched by
a clock edge, the rising clock-to-output tables span 1.56 to 4.39 ns in the
slow view, 1.00 to 2.88 ns in the typical view and 0.68 to 1.95 ns in the
fast view (the least each time at ``inc_data[13]``), so each view carries
its own corner's delays.

The stricter antenna check, added after this run, found no item on either
grade's top (run record antenna-strict).
