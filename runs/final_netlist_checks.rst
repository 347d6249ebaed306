Scan shift, reset and IR maps of the final netlists
====================================================

These are the project's own checks that the sign-off command does not make,
run on the final netlists and sign-off runs of the signed-off layouts at
both levels. Both simulations run the routed netlists in the simulator in
four states, from X, with the kit's own cell and SRAM models and without
their timing. The simulator and its options are in ``tools/sim.mk``. The
scan shift simulation and the reset check were the two rows left in
``signoff/pending``, and both rows are gone now.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``make scan-shift``
     - no check, pending
     - 26 of 26 chains pass, 5.7 s
   * - ``make reset-x``
     - no check, pending
     - no unknown output at either level, 1.3 s
   * - ``make ir-maps``
     - no pictures
     - four maps in ``runs/``, 4.7 s

Scan shift
----------

The check first traces every chain in the final netlist, from its
``scan_in`` port through buffers, delay cells and scan flops to a
``scan_out`` port, and at the top through the lanes' own chains. The
traced length must equal the length that the stitching reported in the
global placement stage, and every scan flop must lie on exactly one chain.
The simulation then holds ``scan_mode`` and ``scan_en`` at 1 and drives
``clk`` and ``apb_pclk`` together at the shift period of 40 ns for 2,100
cycles, with a pseudo-random bit on every chain in every cycle. A chain
passes when each bit comes out unchanged exactly its length later, and when
no shorter delay fits the pattern.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops each
     - Bits compared each
   * - ``hib_lane``
     - 0 to 2, 3
     - 487, 485
     - 1,613, 1,615
   * - ``hib`` through ``u_lane0`` to ``u_lane3``
     - 0 to 15
     - 487 or 485, as in the lane
     - 1,613 or 1,615
   * - ``hib``, ``clk``
     - 16 to 20
     - 343
     - 1,757
   * - ``hib``, ``apb_pclk``
     - 21
     - 86
     - 2,014

All 1,946 scan flops of the lane and all 1,801 of the top lie on a chain::

    PASS  hib chain 5 (u_lane1): stitched 487, traced 487, shifted 487, 1613 of 1613 bits as sent
    PASS  hib chain 21: stitched 86, traced 86, shifted 86, 2014 of 2014 bits as sent
    chains: 26 passed, 0 failed

The clock trees are zero-delay buffers in this simulation, which can let a
bit race through a flop when the clock reaches its successor a few gates
later. A lost bit would show as a chain one or more flops short, and none
was. We chose the simulator because it runs the kit's models as they
stand, in four states, and took 1 s for the lane and 3.5 s for the top.
Icarus gave the same result for the lane's four chains in 36 s. Verilator would
need cell models written from the Liberty and is two-state.

We gave the check two copies of the lane's netlist with a fault in chain 2.
In the first, flop 201 (``u_geometry.ring_b_s1[5]``) takes its scan input
from flop 199, so that flop 200 is skipped. In the second, its scan input
is tied high, which cuts the chain. Both failed at the lane and at the four
top chains that run through it::

    FAIL  hib_lane chain 2: stitched 487, traced 199, shifted 486, 808 of 1613 bits as sent:
          the chain forks to 2 places at net u_geometry.ring_b_s1[3] after 199 flops; ...
    FAIL  hib_lane chain 2: stitched 487, traced 200, shifted none, 790 of 1613 bits as sent:
          the chain ends at net u_geometry.ring_a_s1[1] after 200 flops; ...

Reset
-----

All inputs are held at known values, with no traffic and the scan controls
at 0. The clocks run from the start at 115, 50 and 25 MHz, with unrelated
phases. At the top, all three resets are asserted together for 100 ns,
their minimum length, and each is then asserted alone for 100 ns in
mid-run. The lane gets its ``rst_n`` the same way. From one period of its
own clock after a domain's reset is first asserted, every output of that
domain is looked at once a cycle, half a cycle after the edge that sets it.

The following outputs may be unknown, because the specification gives
them no value there:

.. list-table::
   :header-rows: 1

   * - Output
     - Undefined while
   * - ``ro_data``
     - ``ro_valid`` is 0
   * - ``apb_prdata``
     - ``apb_pready`` is 0
   * - ``tap_tdo``
     - ``tap_tdo_en`` is 0
   * - ``inc_data`` (lane)
     - ``inc_valid`` is 0
   * - ``csr_rdata`` (lane)
     - ``csr_ack`` is 0
   * - ``scan_out`` (both levels)
     - ``scan_mode`` is 0

``scan_out`` is excluded because outside shift mode it shows the last flop
of a chain, which can be a register without reset. In the lane,
``scan_out[0]``, ``[2]`` and ``[3]`` stay unknown after reset for this
reason. Every other output, such as ``evtN_ready``, ``ro_valid``,
``apb_pready``, ``tap_tdo_en``, ``csr_idle`` and ``mbist_fail``, must
be known at every sample.

So that the data checks are not empty, the top bench reads ``ID``,
``STATUS`` and lane 0's ``EVENTS`` over APB and shifts ``IDCODE`` out of
the TAP, after the reset at power-up and again after the resets in
mid-run. The lane bench reads two lane registers over ``csr_*``. Every
access was served, and ``STATUS`` read 1 during the bank clear and 0
after it::

    READ 0x000 = 0x4e484942, pslverr 0
    IDCODE 0x0a1b0001
    RESET-X PASS hib_lane: 193 samples, no unknown output
    RESET-X PASS hib: 2259 samples, no unknown output

On a copy of the lane's netlist in which the reset pin of
``u_egress.write_pointer[0]`` was tied high, the check failed six cycles
after the reset ended::

    UNKNOWN 191000 ps csr_idle = x
    UNKNOWN 200000 ps inc_valid = x
    RESET-X FAIL hib_lane: 328 unknown values in 193 samples

IR maps
-------

The maps draw the drop at every supply pin of the sign-off runs' static
IR analysis, at the power-virus power, as the worst drop in each bin of
two rows (lane) or four rows (top). Grey is where no pin lies. The top's
maps add each lane's own map, raised by the top's drop at that lane's
pins, because the drops of the two levels add. Macros and lanes are
outlined, the top's taps are black squares and the lane's TopMetal1
supply straps are dotted. The ring marks the worst point.

.. image:: ir_hib_VSS_d6777a1.png
   :width: 640

.. image:: ir_hib_lane_VDD.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - Map
     - Worst drop
     - At 1.25 times
     - Where
   * - ``ir_hib_lane_VDD.png``
     - 0.52 mV
     - 0.65 mV
     - arithmetic, mid-lane
   * - ``ir_hib_lane_VSS.png``
     - 0.45 mV
     - 0.56 mV
     - arithmetic, mid-lane
   * - ``ir_hib_VDD_d6777a1.png``
     - 4.66 mV
     - 5.82 mV
     - inside ``u_lane2`` (4.13 mV at its pins plus 0.52 mV inside)
   * - ``ir_hib_VSS_d6777a1.png``
     - 8.70 mV
     - 10.88 mV
     - port buffers west of ``u_lane0``, far from the taps

These figures come from the sign-off runs ``build/signoff/hib_lane`` and
``build/signoff/hib`` at the power of the workload run's power-virus window:
26.5 mW for each lane and 133.7 mW for the block, against the plan's
estimate of 190 mW. The drop is well inside the specification's 24 mV, so no
strap was added for drop. The one hot spot was the current density on a
bank's Metal4 supply pins, which the bank straps fixed (run record
current-density-banks, with the maps before and after). The top's maps here
are from the layout after that change, where the top's VSS drop is 8.70 mV
(10.88 mV at 1.25 times).

Not checked
-----------

- The shift runs without delays, so it shows the chains' connections and
  order but not their timing, which the sign-off timing of the ``shift``
  mode covers. Capture cycles and the reset bypass under ``scan_mode`` are
  not simulated.
- The reset check holds every input quiet apart from the few accesses. A
  reset in mid-transfer is covered by the testbench's reset runs, not here.
- The top's analysis gives one drop at each lane's pins, so inside a lane
  the top's maps add that one figure to the lane's own map and show no
  slope of the top's grid along the lane.
