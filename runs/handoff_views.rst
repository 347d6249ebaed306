Hand-off views against the signed-off design
============================================

``make handoff-check`` compares the hand-off views of both levels with the
last sign-off runs, and ``make signoff`` ends with it. Each mode's SDC is read
with the hand-off netlist and a SPEF, and its worst setup and hold slack is
compared with the sign-off report. The Liberty models are compared port by
port with the routed level that they were written from, and each LEF abstract
with its GDS. The figures below are from the layout of commit 9f62b02 and its
whole sign-off runs. The check takes about 8 minutes on six threads, most of
it the top's abstract (about 4 GB).

Two faults of the hand-off were found and fixed on the way. The top's ``clk``
pin stood half outside the die, because the floorplan gave its centre on the
edge: the GDS was 0.3 um taller than the LEF's SIZE. It now stands inside.
And the hand-off held only the router's nominal extraction, while sign-off
extracts its own and times it with the wire capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one. An integration run with the nominal SPEF
saw up to 76 ps more setup slack at the top's slow corner than sign-off, so
``make handoff-power`` now adds sign-off's SPEF of each corner
(``LEVEL.CORNER.spef``).

Slack from the views
--------------------

Each session reads the corner's Liberty (cells, SRAMs and, at the top, the
lane's hand-off model), the hand-off netlist, the mode's hand-off SDC and a
SPEF, and applies what sign-off's timing scripts apply: propagated clocks,
on-chip-variation analysis, recovery, removal and clock-gating checks, and the
SPEF read after the SDC. The 5% derates and the uncertainties come from the
SDC. Three variants are timed:

- aligned: sign-off's SPEF, with every port budget counted from the register
  that sign-off chose for it at that corner. It must agree within 5 ps.
- own SDC: the same with the SDC's own reference registers, which the flow
  chose at the slow corner with its extraction. Reported only.
- hand-off: the hand-off's SPEF of the corner. It must agree with the own-SDC
  variant within 10 ps.

The sessions run in the timer that sign-off runs. The router's own timer gave
the top's shift path to ``tap_tdo``, launched on the falling edge of
``tap_tck``, 22 to 33 ps less slack than sign-off from the same files. The two
timers differ on the delay of the clock port's driving cell and on the derate
of a reference register's clock path.

.. list-table:: Worst setup and hold slack (ps), sign-off's and the differences from it
   :header-rows: 1

   * - Level and mode
     - Corner
     - Sign-off
     - Aligned
     - Own SDC and hand-off
   * - hib_lane func, mbist
     - slow / typ / fast
     - 751.7, 260.9 / 1507.6, 140.2 / 1834.9, 76.6
     - 0.0, 0.0 everywhere
     - setup -2.4 / -8.3 / -7.9, hold 0.0
   * - hib_lane shift
     - slow / typ / fast
     - 29556.7, 260.9 / 30428.9, 140.2 / 30922.1, 76.6
     - 0.0, 0.0 everywhere
     - setup -2.4 / -8.3 / -7.9, hold 0.0
   * - hib func, mbist
     - slow / typ / fast
     - 870.8, 274.8 / 1604.7, 153.3 / 2016.4, 67.8
     - 0.0, 0.0 everywhere
     - setup +2.2 / +4.0 / +8.0, hold 0.0
   * - hib shift
     - slow / typ / fast
     - 10991.1, 274.8 / 11291.7, 153.3 / 11457.7, 67.7
     - 0.0, 0.0 everywhere
     - setup 0.0 / -14.0 / -10.2, hold 0.0

An integrator who uses the hand-off SDC as written sees the worst slack move
by up to 14 ps against sign-off, because the SDC's reference registers are
the flow's and sign-off picks them again at each corner.

Liberty port arcs
-----------------

The flow writes each Liberty model from the routed level and the router's
extraction, one corner per session, under the func constraints in their
layout variant. We time each port twice under those constraints with zero
port budgets and no uncertainty: through the routed netlist and the same
extraction, and through the model alone as one instance. The difference of
the two slacks is the arc's error, with a margin of 10 ps.

.. list-table:: Model minus layout (ps)
   :header-rows: 1

   * - Level
     - Arcs
     - Input setup
     - Input hold
     - Output, late
     - Output, early
   * - hib_lane, every corner
     - 317
     - -0.5 to 0.0
     - 0.0
     - -0.9 to 0.0
     - -0.4 to 0.0
   * - hib, slow
     - 731
     - +0.5 to +5.2
     - -5.7 to +2.5
     - -8.8 to -3.4
     - +2.0 to +5.2
   * - hib, fast
     - 731
     - +0.3 to +4.3
     - -4.8 to +2.7
     - -6.1 to -1.8
     - +1.1 to +4.0

The typical corner lies within the same ranges. An integration run should
expect the following of these models:

- The setup and hold arcs at the inputs hold the block's 5% derate on its
  inner paths and clock tree.
- The clock-to-output arcs are written without the derate, so the same 5% OCV
  must be set on the model cell, or the outputs come out about 5% fast.
- The top's arcs start after the port driver, so its pins should be driven as
  its SDC drives them. The lane's arcs include no driver.
- The resets get a setup arc that counts the clock tree's latency, while the
  SDC bounds them with ``set_max_delay -ignore_clock_latency``. The arc is
  looser by that latency (0.4 to 1.8 ns at the slow corner), so integration
  must keep the SDC's bound on the resets. These arcs are reported, not
  judged.
- The models come from the router's extraction, and against sign-off's
  extraction of each corner their arcs differ by up to about 230 ps at the
  slow corner, on the late side. The slack figures above, which use
  sign-off's extraction, are the ones that sign-off judged.

Abstracts against the GDS
-------------------------

The layers come from the kit's stream map. For each level, the LEF SIZE must
equal the GDS cell's extent, every pin rectangle must lie inside the outline
and be covered by a pin shape and metal of its layer, every pin must have a
label of its name, every GDS label and pin shape must belong to a LEF pin, and
all metal of each routing layer that is not a pin must lie under the LEF
obstructions. Both levels pass: the lane with 166 pins and the top with 413,
and no metal uncovered.

Failing inputs
--------------

Each check was run on an altered copy of the lane's hand-off and failed:

.. list-table::
   :header-rows: 1

   * - Alteration
     - Result
   * - a line appended to ``hib_lane.v`` after its hash was taken
     - SHA256SUMS mismatch
   * - ``clk`` period 8.0 ns in ``hib_lane.func.sdc``
     - func setup 695.0 ps off sign-off at every corner, in sign-off's timer
       (three faults, the check fails)
   * - ``csr_ack`` clock-to-output raised by 30 ps in the slow Liberty
     - ``csr_ack`` arc 32.5 ps off, and the file differs from what the top's
       sign-off read
   * - a pin of ``hib_lane.lef`` moved by 1 um, Metal3 obstruction removed
     - pin without shape, metal or label, and 130,665 um2 of Metal3 uncovered
   * - a missing SPEF, GDS or result file
     - the session or the comparison stops with an error, and the check fails
   * - the top of d6777a1 with its ``clk`` pin on the edge
     - GDS extent 0.3 um taller than the LEF's SIZE, and the pin outside the
       outline

The checksum, Liberty and LEF alterations were run with the router's timer
before the sessions moved to sign-off's timer.

Not compared
------------

- The Liberty's pulse-width, minimum-period and clock-tree-latency arcs, and
  the top's ``scan_en`` arcs against ``apb_pclk`` and ``tap_tck``.
- The models in shift and mbist, since each corner has one model, written
  for func.
- Cut layers and antenna figures of the abstracts.
- Slew, capacitance and fanout limits, DRC and LVS, which sign-off checks on
  the same GDS.
- The power, activity and IR files of the hand-off.
