130 MHz grade: the testbench's random streams
=============================================

Release 1.2's bench failed its ``vectors`` run at 7.692 ns in stimulus
generation (run record grade-130, design review G4). The probe search drew
from the bench's one random stream, which ``ro_ready`` (once a ``clk`` cycle)
and the idle APB master (once an ``apb_pclk`` idle phase) also drew from, so
every draw after the first handshake followed the ratio of the two clocks. At
7.692 ns the search for a probe with S in [35 x 2^28, 36 x 2^28) used up its
1,500 tries.

The fix is in the bench alone (commit a0f941e; verification notes, section
Random streams). Generated stimulus draws from a stream of its own, each port
driver from another, and each source whose number of draws follows the
design's timing (a lane's free-running feed, the table accesses while MBIST
runs) from a stream that the stimulus stream seeds when the source starts.
The probe search goes on past its budget, up to a cap, and prints its tries.
The bench prints a digest of its stimulus.

The probe search's cap
----------------------

The ``vectors`` run ran with seeds 1 to 400 at 8.695 ns on release 1.0's
sources (the stimulus does not depend on the period, so one period serves).
A first measure, with the cap at 1,000,000 so that no search could be cut,
set the cap; ``make GRADE=130 probe-cap`` then ran the same 400 seeds on the
committed bench (cap 100,000) and gave the same tries, since no search
reached either cap. Every run passed. The hardest range is the one that
failed at 7.692 ns (``runs/grade_130_bench/probe_cap.probes.tsv``, written
by ``make GRADE=130 probe-cap``, has all 102):

.. list-table:: First probe found, over 400 seeds (the four hardest of 102 ranges)
   :header-rows: 1

   * - Range of S
     - Mean try
     - Worst try
   * - [35 x 2^28, 36 x 2^28)
     - 1,351
     - 6,618
   * - [34 x 2^28, 35 x 2^28)
     - 262
     - 1,575
   * - [31 x 2^28, 32 x 2^28)
     - 93
     - 586
   * - [33 x 2^28, 34 x 2^28)
     - 110
     - 573

So release 1.2's cap of 1,500 tries failed about one seed in three in that
range, at any period; 8.695 ns passed by its draw. The cap is now 100,000,
15 times the worst first try. ``make GRADE=130 probe-cap`` repeats the
measure with the committed bench and fails where the cap is less than ten
times the worst try; it fails for release 1.2's 1,500, as it must.

The check's last lines, and those of its planted run with release 1.2's
cap::

  probe searches: 60000 over 102 ranges; most tries for a first probe 6618, S in [9395240960, 9663676416); cap 100000 is 15.1 times that
  400 runs, 0 failures; table in build/checks_130/bench_sweeps/probe_cap.tsv
  FAIL probe search cap 1500 is less than ten times 6618

The 400 runs took 19 minutes, four at a time.

Stimulus digest
---------------

``make GRADE=130 bench-sweeps`` ran every run of the bench with its own seed
at 7.692, 7.7 and 8.695 ns, on release 1.0's sources and on the grade's
(release 1.1's patched sources). Every run passed. On release 1.0's sources
each run printed one digest at all three periods. On the grade's, each run
printed one digest at 7.692 and 8.695 ns, the grade's period and release
1.1's, and all but ``fold`` the same one at 7.7 ns too:

.. list-table:: Stimulus digest (first 32 bits) of each run; every run passed at every period
   :header-rows: 1

   * - Run
     - Release 1.0's sources, at 7.692, 7.7 and 8.695 ns
     - Release 1.1's sources, at 7.692 and 8.695 ns
     - Release 1.1's sources, at 7.7 ns
   * - ``workload``
     - 7aca5e40
     - 7aca5e40
     - the same
   * - ``latency``
     - 2ccbe059
     - 2ccbe059
     - the same
   * - ``vectors``
     - 863c1144
     - 863c1144
     - the same
   * - ``fold``
     - f83c02e4
     - 16b54e0b
     - c4c1737b (differs, see below)
   * - ``frames``
     - 41b53505
     - 41b53505
     - the same
   * - ``readout``
     - 859a3815
     - 859a3815
     - the same
   * - ``tables``
     - 62d027bd
     - 62d027bd
     - the same
   * - ``registers``
     - eebd6a7a
     - eebd6a7a
     - the same
   * - ``mbist``
     - 2c388434
     - 95e28c48
     - the same
   * - ``mbist_faults``
     - c4f74ce0
     - c4f74ce0
     - the same
   * - ``resets``
     - 9890c1ef
     - 6a6ebb04
     - the same
   * - ``apb_resets``
     - cae25ea0
     - cae25ea0
     - the same

The patched ``fold`` run differs at 7.7 ns after the ECO's sweep of
``SATURATED`` reads across the last beat (design review E4), which moves the
beat one cycle later in each frame until four reads in a row come before it.
Its number of frames follows the phase of ``clk`` against ``apb_pclk``::

  7.692 ns: -6: after -3: after -3: after 0: after 1: after 2: after 3:before 4:before 4:before 6:before
  7.7 ns:   -4: after -4: after -2: after 0: after 0: after 2:before 3:before 4:before 4:before

With one frame fewer, the events of the frames after the sweep are drawn
earlier in the stream; the first digest item that differs is the first one
after the sweep. The sweep is in the ECO's added lines, which stay as
released, so this is listed in the verification notes and the grade's own
check ``stimulus-digest`` compares the grade's period with release 1.1's.
A first version of the fix left the ``mbist`` run's digest different at
7.7 ns on the grade's sources too, from the MBIST test's own sweep of starts
beside a marker (design review S2), which is release 1.0's code; that sweep
now draws from a stream of its own (commit f39b498).

Release 1.2's bench with the same digest added
(``tests/cases/digest_release_1_2.patch``, ``make GRADE=130
stimulus-digest-planted``, on release 1.0's sources) gave different digests
for the ``vectors`` run, so the comparison is seen to fail::

  +test=vectors  seed own  7.692 ns  FAIL  digest f65eff1153965d6b (176470 draws)
  +test=vectors  seed own  8.695 ns  PASS  digest 943814c470976fd0 (172355 draws)
  FAIL +test=vectors seed own: stimulus digests differ: f65eff1153965d6b at 7.692 ns, 943814c470976fd0 at 8.695 ns

The run at 7.692 ns also fails there, at 183,261.9 ns on the probe search
with S in [35 x 2^28, 36 x 2^28), as release 1.2's did on the grade's
sources.

Seeds
-----

The ``vectors`` run with its own seed and with seeds 1 to 10, at 7.692 and
8.695 ns (and with its own seed at 7.7 ns), on release 1.0's sources and on
release 1.1's patched sources. Every run passed. Each row of
``runs/grade_130_bench/*.tsv`` gives the run, seed, period, verdict, digest
and time (seconds of one run on this machine, four runs side by side beside
other jobs, the bench built with the C++ compiler's optimisation off). The
``vectors`` run's stimulus is the same on both sources, as its digests show.

The ``vectors`` run with seeds 1 to 10 printed the same digest at both periods
for each seed, and the same on both sources, and passed everywhere:

.. list-table::
   :header-rows: 1

   * - Sources
     - Runs
     - Result
     - Seconds a run
   * - release 1.0's
     - seeds 1 to 10 at 7.692 and 8.695 ns (20)
     - 20 BENCH PASS
     - 17 to 22
   * - release 1.1's patched
     - seeds 1 to 10 at 7.692 and 8.695 ns (20)
     - 20 BENCH PASS
     - 23 to 31
   * - release 1.0's
     - own seed at 7.692, 7.7 and 8.695 ns (3)
     - 3 BENCH PASS
     - 17 to 20
   * - release 1.1's patched
     - own seed at 7.692, 7.7 and 8.695 ns (3)
     - 3 BENCH PASS
     - 20 to 22

The own check ``vectors-reseeded`` is retired. It ran the ``vectors`` run
with ``+seed=1`` at the grade's period to show the test passing while the
bench's own stream failed, and it required that failure, which the fix
removes. ``make GRADE=130 vectors-seeds`` takes its place among the grade's
own checks: the ``vectors`` run with seeds 1 to 10 at the grade's period and
at 8.695 ns on the grade's sources, each of which must pass.

Coverage and mutants
--------------------

The sign-off command's bench, coverage, mutants, netlist simulations, power
and IR drop ran with the fixed bench on release 1.2's layouts, one level to a
folder (``--only`` with ``--record``):

The runs used the fixed bench of commit a0f941e. Commit f39b498 then gave
the MBIST test's sweep a stream of its own, which also renumbered the feeds'
streams, so every run with a free-running feed draws other events since. The
grade's top was measured again with that bench (bench, coverage and
mutants, below), and the whole sign-off of all five levels with it is in run
record release-1.3.

.. list-table:: Coverage and mutants (lines, branches, all mutants, control mutants; percent)
   :header-rows: 1

   * - Level
     - Release 1.2's bench
     - Fixed bench
   * - ``hib_lane`` (8.695 ns)
     - 100, 99.35, 96.7, 95
     - 100, 99.35, 96.7, 95
   * - ``hib`` (8.695 ns)
     - 99.66, 96.48, 93.3, 90
     - 99.66, 96.48, 93.3, 90
   * - ``hib_saturation`` (8.695 ns)
     - 99.66, 96.54, 93.3, 90
     - 99.66, 96.54, 93.3, 90
   * - ``hib_lane_130`` (7.692 ns)
     - not measured (the vectors run failed)
     - 100, 99.35, 96.7, 95
   * - ``hib_130`` (7.692 ns)
     - not measured (the vectors run failed)
     - 99.66, 96.54, 93.3, 90; the same with commit f39b498's bench

Every run passed on the synthesized and final netlists of all five levels
(gatesim, 24 of 24 items each), and the ECO's eight planted faults each still
fail a bench run (``hib_saturation``'s faults check, 8 of 8).

No mutant score fell at either period. The survivors are those listed in
the verification notes (top 7, 13, 101 and 109; lane 24 and 100), every one
of which release 1.2's bench left too, so no survivor is new and none needs
a new test.

Figures that moved
------------------

``--record`` wrote these figures into ``runs/signoff.csv`` (commit
6bad900, with a0f941e's bench); the others were not measured by these runs and stay as recorded:

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Release 1.2
     - Fixed bench
   * - ``hib_lane``, ``hib``, ``hib_saturation``
     - ``bench_hotspot_events_per_cycle``
     - 3.87
     - 3.866
   * - ``hib_lane``
     - ``power_mw``
     - 26.745
     - 27.016 (+1.0%)
   * - ``hib``
     - ``power_mw``
     - 134.292
     - 134.426 (+0.1%)
   * - ``hib_saturation``
     - ``power_mw``
     - 134.626
     - 134.761 (+0.1%)
   * - ``hib_lane_130``
     - ``power_mw``
     - 30.525
     - 30.642 (+0.4%)
   * - ``hib_130``
     - ``power_mw``
     - 153.639
     - 154.110 (+0.3%)

The hot-spot rate of the grade (3.866), the latency (18 cycles) and the
power-virus window did not move. The power moves because the free-running
feeds draw other events; with commit f39b498's bench the grade's top gave a
hot-spot rate of 3.868. The tops' power counts each lane with the
lane's power of release 1.2's run here; the clean run of release 1.3 counts
the new one, and its figures are in run record release-1.3, within the
record check's 2% of these.

What was not checked here
-------------------------

These runs judged the bench and the checks that read it. The whole sign-off
of all five levels with the fixed bench is in run record release-1.3.
