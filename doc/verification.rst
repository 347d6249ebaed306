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
   * - ``resets``
     - each reset alone in mid-traffic with an access in the first cycle
       after it, a core reset between the lanes' markers (S1) and mid-drain
       (R2), resets under a one-bank flood, from a random start state
   * - ``apb_resets``
     - ``rst_n`` and ``apb_presetn`` in each cycle of a register read, a
       register write and a table write (R11, S4), from a random start state

Every run passes in Verilator, as the sign-off command runs it, in about 15 s
together, and in the simulator (``make bench-sim``). The sign-off command also
runs all of them on the synthesized and the final netlists from random start
states (its gatesim check).

Mutants
-------

The sign-off mutation runs pass their bars at both levels, with 90% of all and
90% of control mutants caught at the top, and 93% and 90% in the lane, on the
testbench as committed. These survivors remain, each with the reason that no
port-level test within the bench rules can catch it:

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
   * - top 26, MBIST ignoring frame control's idle
     - increments in flight then meet banks under BIST, whose March overwrites
       every word, and the specification already drops that frame's counts
   * - top 101, lane results taken before the lanes finish
     - shows only with a faulty memory, and the SRAM models have no faults
   * - top 109, MBIST not waiting for an outstanding lane request
     - moves only when MBIST_DONE rises, which the specification leaves free
   * - lane 3, done raised two cycles early
     - moves the top's MBIST_DONE by at most one cycle
   * - lane 24, a one-cycle glitch of ``csr_idle``
     - MBIST waits for four quiet cycles in a row before it enters
   * - lane 100, the lane MBIST state never reset
     - ``mbist_en`` is 0 after every reset and sends the state to idle on the
       first edge
   * - lane 106, the March skipping most of its descending elements
     - shows only with a faulty memory

Known weaknesses
----------------

- The latency figure is an upper bound taken through the drain, since the bank
  writes are not visible at the ports.
- Memory faults cannot be injected, so MBIST is tested only on good memories,
  and the fail bits were seen to work only in scratch runs with forced faults
  that are not part of the project.
- The resets run catches survivor 99 only when lane 3's skid register is full
  as the reset lands, which the ports cannot show; it did for every seed tried.
- The table-write check bounds the counts before and after the access rather
  than the order of each event.
- A core reset in the middle of a table access can corrupt an SRAM word in
  silicon, which the SRAM models never do. The bench reloads the tables after
  every core reset, as the specification requires, but cannot show the
  corruption itself.

Model checking
--------------

``make model`` runs the two Murphi models (see the specification, section
Banks and merge queues, and ``model/README.rst``). It is not run in CI.
