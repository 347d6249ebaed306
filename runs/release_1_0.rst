Release 1.0
===========

Release 1.0 is commit d8c64c0. ``make signoff`` ran from a clean clone of that
commit, with an empty build folder and the installed tools only, from 05:27 to
05:57 UTC. It rebuilt both levels from synthesis to GDS, ran the sign-off
command on each, the project's own checks, the power and IR hand-off and the
hand-off check, and ended with status 0. ``signoff run --release`` then ran at
both levels in the same checkout.

Verdicts::

  SIGNOFF PASS hib_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hib: 31 passed; not applicable: frozen, rebuilt, faults
  HANDOFF-CHECK PASS: 0 faults
  RESET-X PASS hib_lane: 193 samples, no unknown output
  RESET-X PASS hib: 2259 samples, no unknown output

  --release, hib_lane: SIGNOFF PASS hib_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --release, hib:      SIGNOFF PASS hib: 31 passed; not applicable: frozen, rebuilt, faults

Figures of the sign-off runs (``runs/signoff.csv`` holds them; the record
check found every one within 2% of it)::

  hib_lane  setup_slack_ns=0.7517  hold_slack_ns=0.076579  power_mw=26.745  die_area_um2=8.2708e+05
  hib       setup_slack_ns=0.87083 hold_slack_ns=0.067749  power_mw=134.29  die_area_um2=6.3591e+06

.. list-table:: The project's own checks
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - 15 and 21 targets met; die 1.2000:1 and 2.9533:1, 51.1% and 51.9%
   * - flat timing, every mode
     - setup +0.895 ns (slow), hold +0.079 ns (fast)
   * - scan shift
     - 26 chains, every bit as sent
   * - four-state reset
     - no unknown output at either level
   * - both levels' IR drop at 1.25 times the power
     - at most 5.30 mV (VDD over ``u_lane2``) against 24 mV
   * - current density at 1.25 times the power
     - at most 36.5% of the DC limit
   * - tap currents
     - VDD 111.91 mA and VSS 111.90 mA into the taps, against 111.91 mA
   * - IR maps
     - top, lane and each lane instance, in ``runs/``
   * - hand-off check
     - slack within 0.05 ps of sign-off's, port arcs within 8.8 ps, abstracts
       and GDS agree

The CI script (``.ci/run``) passed on a clean clone of the same commit, 10
steps in 6 min 51 s.

``make hotspot-before`` ran in the same checkout afterwards for the record
hotspots. Not run: the kit's metal density rules, which sign-off leaves out
for a block without fill, and, as the release runs' DRC notes say, the kit's
extra rules, which sign-off leaves out for a design of over 10,000 cells.

.. image:: hib_final_route.png
   :width: 480
