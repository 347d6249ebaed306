130 MHz grade: first layout and the read registers' clock
==========================================================

The first build of the grade (``make GRADE=130 layout``, THREADS = 8, at
commit 9fd4fa7 less the read-register buffers) took release 1.1's RTL through
synthesis at 7.692 ns, the floorplan with release 1.1's pins, scan, grid,
placement, tree, repair, routing and fill at both levels in under two
minutes. ``signoff run --only slack,electrical`` then timed it
(``build/signoff/hib_lane_130.slack`` and ``build/signoff/hib_130.slack``,
with ``scripts/path_classes.py`` sorting the paths into classes). Both levels
met every mode and corner at the first try. The one change that came out of
this run is the clock of the banks' read registers, described below.

Synthesis
---------

Synthesis at 7.692 ns gave 19,371 cells for the lane (19,243 at 8.695 ns) and
10,552 for the top (10,632 for the ECO's patched synthesis at 8.695 ns). The
grade keeps the register policy of release 1.1, so the registers are the
same: 1,946 in the lane and 1,890 at the top.

.. list-table:: Flow's own slack at each stage of the first build (slow corner, estimated before routing)
   :header-rows: 1

   * - Stage
     - Lane setup (ns)
     - Lane hold (ns)
     - Top setup (ns)
     - Top hold (ns)
   * - placed
     - +0.23
     - -0.37
     - +0.19
     - -0.49
   * - repaired after the tree
     - +0.14
     - +0.10
     - +0.13
     - +0.10
   * - global route, repaired
     - +0.21
     - +0.10
     - +0.09
     - +0.10
   * - final, extracted
     - +0.21
     - +0.10
     - +0.12
     - +0.09

The lane fills 58% of its core and the top 79% of its core with the lanes'
footprints counted, as in release 1.1.

Known paths
-----------

The plan named five classes that the shorter period would strain. The table
gives sign-off's worst setup slack of each at the slow corner in ``func``.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 at 8.695 ns
     - Expected at 7.692 ns
     - First build
   * - bank read (SRAM ``A_DOUT`` to ``read_data``)
     - +0.887 (bank 4)
     - about +0.13
     - +0.122 (bank 7)
   * - lane TOF stage
     - +0.933
     - about -0.1
     - +0.386
   * - lane request clock gate (from ``csr_valid``)
     - +0.752
     - about -0.25
     - +0.395
   * - top event links (``evtN_valid`` into the lane)
     - +0.864 (``evt3_valid``)
     - about -0.14
     - +0.156 (``evt3_valid``)
   * - lane ``evt_*`` with 1.432 ns inside
     - +0.917
     - tight
     - +0.172 (``evt_valid`` to the head clock gate)

Synthesis and repair at the shorter period found the time in the TOF stage and
the event links, where the 115 MHz netlist had not needed it. The request
clock gate gains 0.5 ns from the lane's inner budget of 5.0 ns (specification,
section Speed grade 130 MHz), which the top's side of those paths affords:
its worst path into a lane pin keeps +2.5 ns.

Read registers
--------------

The bank read paths were the tightest at the top, and the tree clocked each
SRAM and its read registers within a few ps of each other. At bank 7 the
SRAM's ``A_CLK`` arrived 1 ps before the earliest read register, and at bank 3
``B_CLK`` 3 ps before (slow corner, extracted). Nothing in the tree held that
order, so routing could turn it round. Release 1.1's ECO shows what happens:
its new leaf buffer on the parent of bank 4's SRAM leaf makes bank 4's
``A_CLK`` arrive 0.159 ns after its read registers (``make sram-clocks`` on
release 1.1), and bank 4 keeps the least read slack at 115 MHz.

The clock stage now gives each leaf net's read registers a buffer of their
own at the grade, 32 ``sg13g2_buf_2`` in all (four leaves of eight per bank).
This is useful skew, and the table shows what it moved.

.. list-table:: Worst slack by class at the top, sign-off, before and after the read-register buffers
   :header-rows: 1

   * - Class, check, corner
     - Before (ns)
     - After (ns)
   * - bank read, setup, slow
     - +0.122
     - +0.302
   * - read-modify-write (``read_data`` onward), setup, slow
     - +0.972
     - +0.839
   * - read-modify-write, hold, fast
     - +0.085
     - +0.087
   * - SRAM inputs, hold, fast
     - +0.086
     - +0.091
   * - whole top, setup, slow
     - +0.122 (bank read)
     - +0.141 (``evt1_valid`` into the lane)
   * - whole top, hold, every mode and corner
     - +0.085
     - +0.087

The read paths gain 0.18 ns and the paths that the read registers launch
give up 0.13 ns of the 0.97 ns that they had. Hold costs nothing: the paths
into the read registers start at ``A_DOUT``, several ns after the clock, and
the paths out of them launch later. The SRAMs' clock pins now lead their
read registers by 0.18 to 0.32 ns at the slow corner:

.. code-block:: text

  ok  u_bin.gen_bank[0].u_bank.u_sram.u_macro  A_CLK 2.223 ns, 32 read registers from 2.411 ns, lead 0.187 ns
  ok  u_bin.gen_bank[2].u_bank.u_sram.u_macro  A_CLK 2.089 ns, 32 read registers from 2.405 ns, lead 0.316 ns
  ok  u_bin.gen_bank[7].u_bank.u_sram.u_macro  A_CLK 2.240 ns, 32 read registers from 2.419 ns, lead 0.179 ns

``make GRADE=130 sram-clocks`` checks this order for every SRAM of both routed
levels at the slow and fast corners, and fails on a copy with 0.5 ns of wire
delay planted on bank 0's ``A_CLK`` (lead -0.338 ns). The lanes' tables lead
their read registers by 0.12 ns at the slow corner and 0.05 ns at the fast
one without help, since their leaf buffers sit beside the clock pins. At the
fast corner the banks lead by 0.08 to 0.12 ns.

Flat timing over the four lanes after the change (``make GRADE=130
flat-timing``): setup +0.286 ns at the slow corner and hold +0.074 ns at the
fast corner, in every mode.

Floorplan
---------

The grade's pins first came out with status FIXED where release 1.1 has
PLACED, though in the same places. The pins now take the status of the
release's DEF as well, and the placed and routed DEFs of both levels match
release 1.1's in die, rows, pins, pin order, macros, supply grid and taps
(``make GRADE=130 check-floorplan check-floorplan-top``, 30 and 38 targets).

.. image:: hib_130_route.png
   :width: 480
   :alt: The grade's routed top, with the four lanes at the west edge and the eight banks at the east edge

The testbench's vectors run
---------------------------

The grade's first whole sign-off of the lane ran the bench at 7.692 ns, and
every run passed but ``vectors``::

  fail run/test=vectors,period_ns=7.692: BENCH FAIL (1 errors), after: ERROR 183546.5 ns [vectors]
       bench found no probe with S in [9395240960, 9663676416)

The run builds its arithmetic probes by a random search of at most 1,500 tries
each, from a random stream that the port drivers share (the readout's
``ro_ready`` draws in ``clk`` cycles, the idle APB master in ``apb_pclk``
cycles), so the stream that reaches the search follows the clock ratio. The
same run was simulated by hand on the grade's RTL (release 1.1's sources) in
the project's simulator:

.. list-table::
   :header-rows: 1

   * - Period and plusargs
     - Result
   * - 8.695 ns
     - BENCH PASS
   * - 7.692 ns
     - BENCH FAIL, no probe in [35 x 2^28, 36 x 2^28) at 183,546.5 ns
   * - 7.7 ns
     - BENCH FAIL, the same probe at 183,999.2 ns
   * - 7.692 ns, ``+seed=1``
     - BENCH PASS

So the fault is in the bench's stimulus search, before any probe of that
range reaches the design. The testbench is held unchanged for the grade, so
the run stays as a listed miss in ``signoff/pending``, with the checks that
need every run to pass (coverage, mutants, and the run on both netlists).
Sign-off's bench takes at most 12 runs, so the seeded run could not be added
beside it.

What was not checked here
-------------------------

These runs timed the layout only. The whole sign-off, power and IR drop of the
grade are in run record release-1.2.
