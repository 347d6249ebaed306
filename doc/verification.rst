Nashira-HIB verification
========================

The block is verified at the top level by one self-checking testbench
(``tb/hib_tb.sv``), written from the interface specification and the reference
model by someone other than the RTL's author. It checks every drained image
exactly against its own reference of the lane arithmetic and the image
(``tb/hib_reference_pkg.sv``), which agrees with the Python model
(``model/hib_model.py``) on the model's 1,024 vectors. The lane is tested where
it stands, through all four lane instances.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - the power virus (every lane one event per cycle, random pairs over all
       banks), then a frame of the hot-spot load; prints the throughput and the
       virus window
   * - ``latency``
     - eight single events, each followed at once by markers on all lanes;
       prints the latency bound
   * - ``vectors``
     - the model's vectors, probes on voxel edges for every normalization
       shift and seed index, and the model checker's early-resume case
   * - ``fold``
     - repeat hits on one voxel 1, 2 and 3 cycles apart, X X and X W X from one
       and two lanes (design review R1), saturation at 65535
   * - ``frames``
     - a marker followed at once by events on every lane (R6), marker and
       drain status, RUN cleared during a held drain
   * - ``readout``
     - drains under long random ``ro_ready`` stalls (R8)
   * - ``tables``
     - read-back of all eight copies at rest and under full traffic (R7), a
       write against lookups, the admission cost of each access
   * - ``registers``
     - every register and error response, the TAP's instructions, MBIST from
       the TAP
   * - ``mbist``
     - MBIST under full traffic, during a drain, with a marker on its way, with
       ``evt_valid`` held high to its end, and table accesses in every phase
       (R3, second review S2, S3, S5)
   * - ``mbist_faults``
     - eight MBIST runs with one faulty memory each, the first started under a
       flood of one bank, then one with none (`Memory faults`_)
   * - ``resets``
     - each reset alone in mid-traffic with an access in the first cycle
       after it, a core reset between the lanes' markers (S1) and mid-drain
       (R2), resets under a one-bank flood, from a random start state
   * - ``apb_resets``
     - ``rst_n`` and ``apb_presetn`` in each cycle of a register read, a
       register write and a table write (R11, S4), from a random start state

Every run passes in Verilator, as the sign-off command runs it, in about 20 s
together, and in the simulator (``make bench-sim``). The sign-off command also
runs all of them on the synthesized and the final netlists from random start
states (its gatesim check).

Memory faults
-------------

The SRAM macros are simulated by the testbench's own models
(``tb/models``), which the sign-off configuration names for both macros, so
the same models serve the RTL runs, the netlist simulations and the mutants.
Each model contains the kit's behavioral core and keeps a copy of every
write. When its instance path contains the target that the bench sets in
``hib_sram_fault_pkg``, its read data comes from that copy with one fault
applied. A target is a few words that must all appear in the path, such as
``u_lane1.`` and ``u_table_b.``, because the netlists that sign-off flattens
for simulation prefix their instance names (``u_u_table_b``). A target that
matches no memory, or two, fails the run, since exactly one result bit must
be set.

The ``mbist_faults`` run injects one fault per MBIST run and expects
``MBIST_RESULT`` to name that memory and no other, so the fifteen good
memories pass in every run. The results, in the simulator, Verilator and both
netlist simulations:

.. list-table::
   :header-rows: 1

   * - Fault
     - Memory
     - ``MBIST_RESULT``
   * - bit 7 of word 133 stuck at 1
     - lane 0, table A
     - 0x0100
   * - bit 30 of word 0 stuck at 0
     - bank 5
     - 0x0020
   * - address 37 reaches word 402
     - lane 1, table B
     - 0x0800
   * - address 449 reaches word 12
     - bank 2
     - 0x0004
   * - a rise of bit 19 in word 300 sets it in word 100
     - lane 2, table A
     - 0x1000
   * - a rise of bit 19 in word 300 sets it in word 100
     - bank 6
     - 0x0040
   * - a fall of bit 0 in word 200 sets it in word 511
     - lane 3, table B
     - 0x8000
   * - a fall of bit 0 in word 200 sets it in word 511
     - bank 1
     - 0x0002
   * - none
     - none
     - 0x0000

The first coupling fault shows only in the descending elements of March C-,
and the second only in its very last read, which a lane engine that reports
done early misses. After the first run the TAP's ``MBIST`` register must
capture ``fail`` as well.

Every model also checks, in every run, the macros' rule that no functional
port is enabled in the cycle before or after BIST_EN changes (design review
R3). A violation prints an ``ERROR`` line and counts as a bench error. The
first start of ``mbist_faults`` comes while all four lanes flood one bank, so
the merge queues are still full when admission stops. To see the check fail,
we ran the bench on a copy of the RTL in which the MBIST controller ignores
the bin's idle flag. Bank 7 then still read and wrote as its BIST_EN rose,
and the run failed on both of its ports.

Mutants
-------

The sign-off mutation runs pass their bars at both levels, with 93% of all and
90% of control mutants caught at the top, and 97% and 95% in the lane, on the
testbench as committed. The faulty memories of ``mbist_faults`` catch the
lane engine reporting done two cycles early (lane 3) and skipping most of its
descending elements (lane 106). The BIST_EN rule check catches MBIST ignoring
the bin's idle flag (top 26) and a table enable stuck at 1 (top 98, lane 19).
These survivors remain, each with the reason that no port-level test within
the bench rules can catch it:

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Why it survives
   * - top 7, ``inc_ready`` of an ingress never reset
     - its hold input is the bank clear, which is 1 from reset, so the first
       clock in any reset clears it
   * - top 13, a table's read enable stuck at 1
     - a table write becomes write-through, and the read data register is
       reloaded by every event or table read before it is used
   * - top 101, lane results taken before the lanes finish
     - the table bits of ``MBIST_RESULT`` then follow the lanes' fail bits for
       the few cycles between the end of the bank test and the end of the lane
       test. Those bits only accumulate, so the final result is the same with
       every fault of ``mbist_faults``.
   * - top 109, MBIST not waiting for an outstanding lane request
     - a table access lowers its lane's ``csr_idle`` one cycle after the
       request, within the four quiet cycles that MBIST waits for, so only a
       register request can still be outstanding. It touches no SRAM and moves
       only the cycle in which MBIST_DONE rises, which the specification
       leaves free.
   * - lane 24, a one-cycle glitch of ``csr_idle``
     - MBIST waits for four quiet cycles in a row before it enters
   * - lane 100, the lane MBIST state never reset
     - ``mbist_en`` is 0 after every reset and sends the state to idle on the
       first edge

Saturation status (release 1.1)
-------------------------------

ECO 1 adds its tests as a patch to the testbench (``eco/saturation/tb.patch``),
written from the interface specification, section Saturation status, and run
on the patched copy of the sources. The reference keeps the flags as the
specification defines them: a view's flag is set when the frame's increments
of one of its counts add up to more than 65535, whatever their folding. Every
status check of the release bench also reads ``SATURATED`` and compares it
with ``{FRAMES[15:0], flags}`` of the last drained frame. The new tests are
folded into existing runs, so the run list is unchanged:

.. list-table::
   :header-rows: 1

   * - Run
     - Saturation tests
   * - ``fold``
     - view 0 of bank 7 clipped by 65,600 repeat hits; ``SATURATED`` read with
       the frame's last beat taken from 3 cycles before the read's setup phase
       to four reads in a row before the edge, each read checked as the whole
       state before or after the edge (design review E4); banks 5 and 2 with
       view 0 clipped and view 1 at exactly 65535 in one word and the reverse,
       from hits that four lanes send in the same cycles and the crossbar folds
       (E5); two refused writes to 0x01C; a clean frame after the clipping
       one, both with ``ro_ready`` stalls over the last eight beats (E1)
   * - ``registers``
     - ``SATURATED`` after reset, at a byte offset, after refused writes and
       after a core reset
   * - ``mbist``
     - MBIST between frames, which leaves ``SATURATED`` at 0, then a frame
   * - ``resets``
     - a core reset in mid-frame while a count clips and the first frame after
       it, which reports its own clip alone; a core reset in mid-drain of a
       frame that clipped, after which ``SATURATED`` and ``FRAMES`` read 0, and
       a clean frame after it

The sweep of reads across the last beat printed, as clock offsets of the beat
from the read's setup phase, ``-4: after -3: after -1: after 0: after 1: after
2: after 2: before 4: before 4: before 5: before``, so both sides of the edge
and the cycle between them were read. The model patch adds the flags to the
Python model and six unit tests (``make saturation-model-test``).

With these tests the runs take 50 to 56 s in Verilator, over the 40 s past
which the sign-off command notes that its netlist simulations and mutants
slow down. Clipping a count needs 65,536 hits, which at four events a cycle
is about 16,400 cycles a count.

Eight faults planted in the patched RTL (``tests/cases/faults``) are listed
in the ECO's sign-off configuration, and its faults check requires each to
fail a bench run:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - the last beat does not clear the flags (E1)
     - ``fold``, the first read across the last beat
   * - one flag for both views (E5)
     - ``fold`` and ``resets``
   * - a count that reaches 65535 exactly sets its flag
     - ``fold``, the clipping frame
   * - a drain's zero write can set a flag
     - ``fold`` and ``resets``
   * - a flag set while the add stage holds no increment
     - ``mbist`` and ``resets``
   * - the flags read one cycle after the frame number (E4)
     - ``fold``, the read across the last beat of the clean frame
   * - ``SATURATED`` kept through a core reset
     - ``resets``, the reset in mid-drain
   * - a write to ``SATURATED`` accepted
     - ``fold`` and ``registers``

The sign-off mutation runs on the patched RTL catch 93% of all and 90% of
control mutants. The four survivors are release 1.0's top survivors 7, 13,
101 and 109, with the reasons given under Mutants. Only one of the drawn mutants fell on the
new logic (bank 3's view 1 clipped term inverted), and it was caught, so the
planted faults above are the evidence for the new tests.

130 MHz grade (release 1.2)
---------------------------

The grade's bench is release 1.1's patched testbench, unchanged, with every
run at the grade's period (``+period_ns=7.692``, added by
``scripts/grade_design.py`` to the runs of the patched ``design.json``). The
workload run gives the power virus at 130 MHz, and the ``mbist`` and
``mbist_faults`` runs run MBIST at 130 MHz, on the RTL and on the synthesized
and final netlists of both levels (the sign-off command's bench and gatesim
checks).

Every run passes at 7.692 ns but ``vectors``. Its stimulus is built from
arithmetic probes, each found by a random search of at most 1,500 tries,
and the random stream is shared with the processes that drive the ports. The
readout's ``ro_ready`` draws in ``clk`` cycles and the idle APB master in
``apb_pclk`` cycles, so the stream reaching the search follows the ratio of
the two clocks. At 7.692 ns (and at 7.7 ns) the
search for a probe with S in [35 x 2^28, 36 x 2^28) runs out of tries at
183,546 ns and the run ends with ``BENCH FAIL`` before it sends those probes.
It passes at 8.695 ns. The run stays in the grade's bench as a listed miss
(``signoff/pending``). The same run with another stream (``+test=vectors
+seed=1 +period_ns=7.692``, the first seed tried) passes on the RTL outside
sign-off, which takes at most 12 runs: ``make GRADE=130 vectors-reseeded``
runs it with the bench's own script, among the grade's own checks in ``make
signoff``, and also runs the bench's own stream, which must fail there, so
that the check is seen to read the bench's verdict (run record grade-130).
Because one run fails, sign-off does not measure the grade's coverage or run
its mutants. The RTL and testbench are release 1.1's, whose coverage and
mutants were judged at 8.695 ns.

Known weaknesses
----------------

- The vectors run's probe search can run out of tries when the random stream
  reaching it changes, as it does at 7.692 ns.

- The latency figure is an upper bound taken through the drain, since the bank
  writes are not visible at the ports.
- The fault models inject one static fault into one memory at a time. Faults
  that depend on the macro's timing, such as a write that fails at speed, are
  not modelled.
- The resets run catches survivor 99 only when lane 3's skid register is full
  as the reset lands, which the ports cannot show; it did for every seed tried.
- The table-write check bounds the counts before and after the access rather
  than the order of each event.
- The upper half of ``SATURATED`` wraps after 65,536 frames, which no bench
  run reaches. Only the model's unit test covers the wrap.
- A core reset in the middle of a table access can corrupt an SRAM word in
  silicon, which the SRAM models never do. The bench reloads the tables after
  every core reset, as the specification requires, but cannot show the
  corruption itself.

Model checking
--------------

``make model`` runs the two Murphi models (see the specification, section
Banks and merge queues, and ``model/README.rst``). It is not run in CI.
