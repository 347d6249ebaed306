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

Known weaknesses
----------------

- The latency figure is an upper bound taken through the drain, since the bank
  writes are not visible at the ports.
- The fault models inject one static fault into one memory at a time. Faults
  that depend on the macro's timing, such as a write that fails at speed, are
  not modelled.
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
