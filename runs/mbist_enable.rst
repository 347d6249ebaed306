Memory test enable timed in every mode
======================================

Up to release 2.0 the constraints held the MBIST controller's enable
register (``u_mbist.bist_en``, the one register that drives every bank's
``A_BIST_EN``) at 0 in ``func`` and at 1 in ``mbist`` by case analysis, and
the lane's ``mbist_en`` port the same way. That register toggles in
operation, at each MBIST entry and exit, so its single-cycle paths into the
lanes' MBIST engines, the banks' BIST controls and the SRAMs were never timed
by sign-off or by flat timing; only the layout flow's own variant, which
holds nothing, saw them. Were one lane to see the enable a cycle after its
start, its engine would stay idle and MBIST would stay busy until a core
reset.

The change
----------

Commit eb078b7 drops both case analyses (constraints, section Memory test
enable, at both levels). The SRAMs' Liberty has no timing arc on
``A_BIST_EN`` or ``B_BIST_EN`` and checks the functional and the BIST ports
whatever the enable holds, so ``func`` and ``mbist`` now time the same
paths; ``mbist`` stays as the specification's memory test mode. The layout
variant of the constraints is unchanged, so no layout changes: on this
machine, from an empty build, ``make layout saturation``, ``make GRADE=N
layout`` and ``make GRADE=N delayed`` rebuilt every level, and ``make
check-release check-grades check-delayed`` found release 1.1's, release
2.0's and ECO 2's final DEFs equal to their checksums. No ECO was needed.

The check
---------

``scripts/mbist_enable_paths.tcl`` reads a level's netlist, finds the enable
(the lane's ``mbist_en``, or the one register that drives the banks'
``A_BIST_EN``) and every timing endpoint that it reaches in the netlist
before any constraint is read, then reads one mode's constraints and asks
for a setup and a hold path from the enable to each endpoint. It fails on
an endpoint with a timing check and no path, on an enable that reaches no
endpoint and on a top with other than one such register. Pins whose library
cell has no timing arc at all are listed apart (the SRAMs' BIST_EN pins and
four antenna cells). The walk stops at a hierarchical pin in the timer used,
so the script walks on from every lane pin that a reached net meets.

- ``make mbist-enable`` (CI): both levels at placement, slow corner, ``func``
  and ``mbist``. On release 1.0's lane and top: lane 36 of 38 endpoints
  timed (2 without arcs), top 6 of 22 (the four lanes' ``mbist_en`` and two
  flops; 16 without arcs).
- ``make mbist-enable-planted`` (CI): release 2.0's case analysis
  (``tests/cases/mbist_enable_case_*.sdc``) read after each mode's
  constraints. Each of the four runs fails, as it must::

      enable: FAIL func: 36 of 38 endpoints have no path from the enable, the first u_mbist.address[0]$_DFFE_PN0P_/D
      enable: FAIL func: 6 of 22 endpoints have no path from the enable, the first u_lane0/mbist_en
      enable: FAIL mbist: 36 of 38 endpoints have no path from the enable, the first u_mbist.address[0]$_DFFE_PN0P_/D
      enable: FAIL mbist: 6 of 22 endpoints have no path from the enable, the first u_lane0/mbist_en

  The constraint files of f4ec5d8 (release 2.0's, before the change) gave
  the same four failures once, run from a copy of that commit's
  ``constraints``, ``flow`` and ``scripts``.
- ``make GRADE=N mbist-enable-final`` (own check of each grade): the routed
  lane with its SPEF, the routed top with the lanes' views, and the top flat
  with the lanes' netlists and SPEFs, at the slow and fast corners, in both
  modes.

Worst slack of the enable's paths
---------------------------------

From ``make GRADE=N mbist-enable-final`` on the routed levels (the flow's
SPEF, 5% OCV, the SDC of each mode); ``func`` and ``mbist`` gave the same
figures everywhere. The 146 flat endpoints are the top's two flops and, in
each lane, the engine's 34 flops and the two tables' ``read_done`` flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints timed
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
   * - ``hib_lane_130`` (``mbist_en`` under its 5.5 ns port budget)
     - 36
     - +0.421 / +1.604
     - +0.758 / +0.282
   * - ``hib_130`` with the lanes' views
     - 6
     - +2.915 / +5.603
     - +1.480 / +0.546
   * - ``hib_130`` flat
     - 146
     - +2.908 / +5.600
     - +1.480 / +0.546
   * - ``hib_lane_115``
     - 36
     - +1.200 / +2.217
     - +0.575 / +0.217
   * - ``hib_115`` with the lanes' views
     - 6
     - +3.765 / +6.566
     - +1.116 / +0.400
   * - ``hib_115`` flat
     - 146
     - +3.758 / +6.560
     - +1.116 / +0.400

The worst setup path in a lane runs from ``mbist_en`` to the engine's
``element`` or ``address`` registers; flat, from the enable register to
``u_lane0/u_mbist.element[1]`` at 130 MHz. At the top the worst hold is at
the scan input of the flop that follows the enable register in its chain,
in a lane at the engine's ``mbist_done`` or ``bist_wen``.

Sign-off's own reports time these paths now. In each run below, the
endpoints whose worst path starts at the enable (``timing/MODE/CORNER/sta.tsv``)
gave, in both modes:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow corner
     - Hold, fast corner
   * - ``hib_lane_130``
     - +0.398 ns (22 endpoints), ``u_mbist.element[1]``
     - +0.257 ns (12), ``u_mbist.mbist_done``
   * - ``hib_130``
     - +2.675 ns (5), ``u_lane0/mbist_en``
     - +0.511 ns (5), scan input of ``u_mbist.state[0]``
   * - ``hib_lane_115``
     - +1.165 ns (28), ``u_mbist.address[1]``
     - +0.217 ns (8), ``u_mbist.bist_wen``
   * - ``hib_115``
     - +3.447 ns (5), ``u_lane3/mbist_en``
     - +0.378 ns (5), scan input of ``u_regs.frames[10]``

Nothing here needed closing: the layout flow had timed these paths all
along.

Sign-off of release 2.0's levels
--------------------------------

Whole sign-off runs with ``--record`` on the development build, with the
constraints of eb078b7 and layouts equal to release 2.0's by checksum, one at
a time, from 20:26 to 20:58 UTC (the rows of ``runs/signoff.csv`` in
e0f046d):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - Exceptions, timed endpoints (release 2.0's)
   * - ``hib_lane_130``
     - SIGNOFF PASS, 29 checks
     - +0.227 / +0.082
     - 6, 13,601 (8, 13,592)
   * - ``hib_130``
     - SIGNOFF PASS, 30 checks
     - +0.265 / +0.068
     - 20, 16,662 (22, 16,652)
   * - ``hib_lane_115``
     - SIGNOFF PASS, 29 checks
     - +1.028 / +0.083
     - 6, 13,604 (8, 13,595)
   * - ``hib_115``
     - SIGNOFF PASS, 30 checks
     - +1.151 / +0.076
     - 20, 16,662 (22, 16,652)

The worst setup and hold of every level are release 2.0's to the picosecond;
power is unchanged (31.64, 158.17, 27.88 and 140.48 mW). The end of
``build/signoff/hib_130`` 's output::

    PASS  exceptions   3 of 3 items passed
    figures: ... setup_slack_ns=0.26479 hold_slack_ns=0.067867 timed_endpoints=16662 exceptions=20 excepted_endpoints=1570 max_delays_ns=67.692
    SIGNOFF PASS hib_130: 30 passed; not applicable: frozen, rebuilt, faults, record

The 130 MHz grade's own checks (``make GRADE=130 -k own-checks``) passed on
the same build, flat timing among them: +0.260 / +0.084 ns in ``func`` and
``mbist``, as release 2.0's.

Picture
-------

.. image:: mbist_enable_130.png
   :width: 480
   :alt: The 130 MHz top with the enable register in red, its buffer tree in orange, the lanes' mbist_en pins in blue and the banks' SRAMs in green

``make GRADE=130 enable-picture`` (``runs/mbist_enable_130.png``; the 115
MHz grade's in ``runs/mbist_enable_115.png``): the enable register (red)
sits in the crossbar band beside lane 1, its tree (7 buffers at 130 MHz, 11
at 115 MHz, orange) reaches the four lanes' ``mbist_en`` pins on the lanes'
east edges (blue) and the eight banks (green), whose SRAMs take it on
``A_BIST_EN`` and ``B_BIST_EN``.

Clean-checkout run
------------------

``THREADS=8 make signoff-release-2.0`` ran on a fresh clone of e0f046d (the
specification folder beside it), from 21:01 to 22:34 UTC, with a local run
of ``.ci/run`` on another clone sharing its first 13 minutes, and ended with
status 0. It removed and rebuilt release 1.1's levels and both grades of
release 2.0 with their hand-off views, signed off the four grade levels,
checked every final DEF against its checksum, and ran each grade's own
checks (``make mbist-enable-final`` among them, whose figures equal those
above) and hand-off check::

    SIGNOFF PASS hib_lane_115: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hib_115: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hib_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hib_130: 31 passed; not applicable: frozen, rebuilt, faults
    hib_lane/final.def: OK
    hib/final.def: OK
    hib_saturation/final.def: OK
    hib_lane_115/final.def: OK
    hib_115/final.def: OK
    hib_lane_130/final.def: OK
    hib_130/final.def: OK
    HANDOFF-CHECK PASS: 0 faults
    HANDOFF-CHECK PASS: 0 faults

The record check compared each run with the rows above and passed; the
lock check passed against the specification's files. Setup and hold
(+1.028 / +0.083, +1.151 / +0.076, +0.227 / +0.082, +0.265 / +0.068 ns),
power (27.88, 140.48, 31.64, 158.17 mW) and flat timing (+1.086 / +0.094
and +0.260 / +0.084 ns) are release 2.0's. The ``--release`` runs were not
repeated.

The other recorded levels
-------------------------

The same constraints move the recorded exceptions of every level that
sources them, so the ECO 2 levels and release 1.1's levels were signed off
again with ``--record`` on the development build (eb078b7's constraints,
layouts at their checksums), one at a time, from 22:42 to 23:58 UTC:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - Power (mW)
     - Exceptions, timed endpoints (before)
   * - ``hib_lane_130_delayed``
     - SIGNOFF OPEN, equiv open (tool row)
     - +0.206 / +0.083
     - 31.65
     - 6, 13,613 (8, 13,604)
   * - ``hib_130_delayed``
     - SIGNOFF OPEN, levels open (the lane's verdict)
     - +0.265 / +0.068
     - 158.23
     - 20, 16,674 (22, 16,664)
   * - ``hib_lane_115_delayed``
     - SIGNOFF OPEN, equiv open (tool row)
     - +1.027 / +0.085
     - 27.89
     - 6, 13,616 (8, 13,607)
   * - ``hib_115_delayed``
     - SIGNOFF OPEN, levels open
     - +1.146 / +0.076
     - 140.54
     - 20, 16,674 (22, 16,664)
   * - ``hib_lane``
     - SIGNOFF PASS, 29 checks
     - +0.752 / +0.077
     - 27.21
     - 6, 13,466 (8, 13,457)
   * - ``hib``
     - SIGNOFF PASS, 30 checks
     - +0.871 / +0.068
     - 136.40
     - 20, 16,176 (22, 16,166)
   * - ``hib_saturation``
     - SIGNOFF PASS, 32 checks
     - +0.864 / +0.066
     - 136.74
     - 20, 16,464 (22, 16,454)

Setup and hold are as recorded before at every level. The ECO lanes'
equivalence, retried with sign-off 1.6d, leaves the same 20 registers of the
third axis's TOF offset product undecided after 683 s, so the tool row in
``signoff/pending`` stands. Release 1.1's rows also take the power and
hot-spot rate of release 1.3's testbench (136.40 mW and 3.861 events per
cycle at ``hib``, where the rows still held release 1.0's bench's 134.43 mW
and 3.866), the figures that the run record release-2.0 gives for those
levels.

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME``
on the development build (da5813d's constraints, layouts at their
checksums), one level at a time, from 00:20 to 00:39 UTC::

    SIGNOFF PASS hib_lane_115: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hib_115: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS hib_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hib_130: 31 passed; not applicable: frozen, rebuilt, faults

Release 2.0's four levels pass the release bars with the memory test enable
timed.
