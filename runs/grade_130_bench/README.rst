Tables of run record grade-130-bench, generated on this machine by
``scripts/bench_sweep.py``: ``probe_cap.probes.tsv`` by ``make GRADE=130
probe-cap``, ``release_1_0.*.tsv`` and ``release_1_1.*.tsv`` by ``make
GRADE=130 bench-sweeps``, and ``planted.tsv`` by ``make GRADE=130
stimulus-digest-planted``. The ``log`` column names the run's log in the
build folder, which is not committed.
