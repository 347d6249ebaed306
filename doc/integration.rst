Nashira-HIB integration notes
=============================

Nashira-HIB is delivered as one hard block, ``hib``, with its four lane
partitions inside. Its outline is about 2,850 x 2,380 um (an estimate until the
first placement), with the event links on the west edge, the readout on the
east edge, and APB, TAP, scan, ``clk`` and ``rst_n`` on the north edge. Ports,
registers and behavior are defined in the interface specification, and the
design in the design specification.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. Nothing in that folder is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``hib`` merged with the lane and SRAM layouts
   * - LEF
     - abstract of ``hib`` with its pins, obstructions and supply taps
   * - Liberty
     - timing model of ``hib``, one file per corner: slow (1.08 V, 125 C),
       typical (1.2 V, 25 C) and fast (1.32 V)
   * - netlist
     - final Verilog netlist, with the lanes as instances of ``hib_lane``
   * - SPEF
     - parasitics per corner, slow with maximum RC and fast with minimum RC
   * - SDC
     - one file per mode: ``func``, ``shift`` and ``mbist``
   * - power
     - power-virus activity and the final netlist's power on it
   * - IR maps
     - static drop of the top and of every lane instance, with each hot spot
       before and after its added straps, vias and clock-buffer moves

Supply
------

The block takes supply only at six taps per rail on TopMetal2, three on the
north edge and three on the south edge. VDD taps lie at x = W/6, W/2 and 5W/6
of the block's width and VSS taps one strap pitch east of each, matching the
chip's straps, which must land on them. The block uses every layer up to
TopMetal2 inside its outline, and the chip routes nothing across it.

The first power estimate under the power virus is about 190 mW, which at 1.25
times gives about 200 mA per rail. The chip's straps must deliver about 33 mA
at each tap at the nominal 1.2 V. The block's IR limit of 2% (24 mV) at that
load counts from the taps inward, and the drop of the chip's own grid up to
the taps is outside it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Operation and MBIST
     - Scan shift
   * - ``clk``
     - 115 MHz
     - 25 MHz from the tester
   * - ``apb_pclk``
     - 50 MHz
     - 25 MHz from the tester
   * - ``tap_tck``
     - 25 MHz
     - 25 MHz

The three clocks are asynchronous to each other. The Liberty views carry the
block's clock insertion, so the chip's tree can balance ``clk`` at the block's
pin against them.

Each clock has its own active-low reset (``rst_n``, ``apb_presetn``,
``tap_trst_n``), which may be asserted asynchronously and must be held for the
minimum length given in the interface specification, section Clocks and
resets.

The DMA neighbor shares ``rst_n``. A drain cut short by a core reset ends
without ``ro_last``, and the neighbor must discard any frame whose ``ro_last``
it has not seen when the reset is asserted.

After every core reset the coincidence processor must restart all four links
at the start of one frame. Admission waits for ``CTRL.RUN``, and software sets
it only once the links have restarted. A link may still take one word into its
lane before ``RUN`` is set, so every word offered after the reset must already
belong to the restarted frame.

Port budgets
------------

Each budget is the part of the period that the chip's path may take outside
the block. It counts from the block's mean clock arrival at its registers on
that port, which the Liberty views give.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``evtN_*``
     - ``clk``
     - 5.65 ns (65% of 8.695 ns)
   * - ``ro_*``
     - ``clk``
     - 3.9 ns
   * - ``apb_*``
     - ``apb_pclk``
     - 8 ns
   * - ``tap_*``
     - ``tap_tck``
     - 8 ns
   * - ``scan_*``, ``rst_n``
     - ``clk``
     - 8 ns
   * - every port in scan shift
     - all three at 40 ns
     - 8 ns

The block assumes that every input is driven by ``sg13g2_buf_4`` and that every
output drives 20 fF. The coincidence processor sits across the die, which is
why the event links leave it most of the period.

Test
----

For scan, ``scan_mode`` is held at 1 and ``scan_en`` at 1 while the 22 chains
shift at 25 MHz on ``clk`` and ``apb_pclk``. With ``scan_mode`` at 1 the reset
synchronizers are bypassed and the tester drives the resets directly. The TAP
is outside the chains. The chains are listed in the interface specification,
section Scan.

MBIST is started from the TAP's ``MBIST`` instruction or by a write to
``MBIST_CTRL.START``, and its status and result can be read from either. It
tests all 16 SRAMs at ``clk`` speed, leaves every memory at zero and clears
``CTRL.RUN``. The counts of a frame in progress are lost with the banks, so
MBIST is best run after a reset and before ``RUN`` is first set. Otherwise the
frame during which it ran should be discarded.

Software bring-up
-----------------

1. Release the resets.
2. Poll ``STATUS`` until ``CLEAR_BUSY`` is 0.
3. At test, run MBIST here and check ``MBIST_RESULT``.
4. Write the 512 words of the crystal table through the table window. Each
   write goes to all eight copies.
5. Write the configuration registers.
6. Confirm that the coincidence processor restarts all four links at the start
   of one frame.
7. Set ``CTRL.RUN``.

After any later core reset, the sequence starts again at step 2. After MBIST
the tables are zero, so steps 4 and 7 are repeated. The configuration
registers are not memories and keep their values.

Status
------

Both levels pass the whole sign-off, and every check of the project's own
passes. The README gives the measured figures and the runs they come from. The power-virus power is 26.5 mW for each lane and
133.7 mW for the block.

``make signoff`` ends with ``make handoff-power``, which adds to each level's
folder the power-virus activity (``power/activity.tcl``), the power of every
instance and the power figures, and the IR results and maps (``ir/``).
