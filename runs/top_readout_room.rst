Room for the readout
====================

Every earlier route of the top left overflow at global route, 74 tracks
before the repairs and 50 after them in the signed-off run. The record of
the first routed top traced it to the readout. Its gap between the middle
bank pairs was 35 um, so the placer put it west of the bank column, and
the read data of all four pair bands met at one point in the crossbar
band. This run gives the readout its own room and takes the top to GDS
with no overflow at global route.

Floorplan
---------

The die stays at 2,713.92 x 2,358.72 um (core 2,694.72 x 2,245.32 um,
1.2:1). A larger die would bring the top's own utilization under the 50%
that the floorplan target allows, since it is already at 50.2%, so the
room comes from inside the bank column:

- The outer pairs now lie within 6 um of the core's north and south
  edges, and the pairs that sit back to back are 2.9 um apart instead of
  17 um.
- The pair bands are 90.4 um instead of 100 um. The bands of the outer
  pairs held 15,000 um2 of cells, less than a third of their rows.

The readout with its multiplexers and the ``ro_*`` port buffers takes
about 30,000 um2. At the placement's density of 0.65 that is 67 um of
rows across the 687 um of the bank column, and the banks' halos add
20 um, so the gap must be at least 90 um. It is now 110.9 um, between
y = 1,125.4 and 1,236.2 um, and after routing its rows hold 29,600 um2
(47% full). The ``ro_*`` pins sit on the east edge within the gap. The
supply taps did not move.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap x (um)
     - North y (um)
     - South y (um)
   * - VDD
     - 452.32, 1,356.96, 2,261.60
     - 2,342.02
     - 16.70
   * - VSS
     - 527.92, 1,432.56, 2,337.20
     - 2,316.02
     - 42.70

The readout's cells are steered into the gap by a region around it,
filled by query with every instance under ``u_bin.u_readout`` and with
the unnamed gates whose loads all lie in the readout (349 registers and
clock gates and 508 gates, 26,900 um2). The first try kept the region for
the whole flow and gave 1,090 tracks of overflow and -1.84 ns of setup
slack before repair. The legalizer keeps every cell outside the group
out of a region, so the port buffers of ``ro_*`` and the buffers that
repair put on the read data were pushed into the pair bands. The region
now holds only during global placement and is removed before
legalization.

The rest of the overflow
------------------------

With the readout in its gap the overflow fell to 2 or 3 tracks, and the
congestion map showed three places where it stayed.

Bank pins. The pin rows of banks 4 and 5 lay in gcells that the banks
covered, so every wire to a pin had to cross a gcell edge that the bank
blocks in part. Nine control pins lie within 7 um on each bank, and that
edge overflowed. Each bank is now placed so that its pin row lies 1.6 um
inside a gcell that it otherwise leaves free (the gcells are 7.2 um
square, counted from the die's origin). That costs a few microns of the
column, and the pair bands come out at 90.4 um.

TopMetal1. It is the only layer that crosses a bank from north to south,
and the read data of the outer pairs must cross two or three banks to
reach the readout. Its wires need 3.28 um, so a 7.2 um gcell holds two,
and the cut of 0.1 rounded that down to one in most gcells. The router's
resource report showed it::

  TopMetal1    Vertical        82354         50548          38.62%

TopMetal1 now keeps its full capacity.

Lane edge. The remaining overflow sat in columns beside the lanes' east
edge, around the channel between ``u_lane1`` and ``u_lane2``, always
under a TopMetal1 strap. The lanes' register bus (``csr_rdata`` of the
lower lanes going north to the read multiplexer, ``csr_wdata`` and
``csr_addr`` going south) and the scan links run along that edge. The
stacked vias from the Metal1 rails to each strap spanned its full 4 um
width and blocked about ten Metal2 and ten Metal4 tracks under it, so a
gcell column there had 8 or 9 vertical tracks where its neighbours had
over 20. We made three changes:

- The stacked vias are three cuts wide, the narrowest that needs no
  Metal3 fill for minimum area (two cuts did, which the floorplan check
  counts as a Metal3 grid layer).
- Metal2 is cut by 0.3 instead of 0.4.
- Cells are held to half density in the 20 um beside the lanes.

We checked each change at global route by leaving it out and keeping
the others.

.. list-table:: Overflow at global route, before and after repair (tracks)
   :header-rows: 1

   * - Floorplan
     - Routing settings
     - Before repair
     - After repair
   * - signed-off
     - signed-off
     - 74
     - 50
   * - signed-off
     - new
     - 20
     - 13
   * - new
     - signed-off
     - 2
     - 1
   * - new
     - new, full-width vias
     - 0
     - 6
   * - new
     - new, Metal2 cut 0.4
     - 6
     - 6
   * - new
     - new, no density limit at the lane edge
     - 0
     - 0
   * - new
     - new
     - 0
     - 0

The new floorplan alone brought the overflow down to 1 or 2 tracks, and
only the whole set of routing changes removed it. Without the density
limit at the lane edge the route also closed, but the router's estimate
put 0.4% of the die beyond what detailed routing can fill, against 0.1%
with it, so the limit stays. Two further placements with other
seeds gave 0 tracks before and after repair.

Results
-------

The last global route of the stage::

  Metal2          339710         41746           12.29%             0 /  0 /  0
  TopMetal1          82353         16617           20.18%             0 /  0 /  0
  Total          2104907        219616           10.43%             0 /  0 /  0

Detailed routing started from 1,495 violations, against 973 before,
since TopMetal1 now carries more. It closed in six iterations, one fewer
than before, with no violation left and no antenna fault.

.. list-table:: Flow reports, slow corner setup and worst hold
   :header-rows: 1

   * - Stage
     - Before: setup (ns)
     - Before: hold (ns)
     - After: setup (ns)
     - After: hold (ns)
   * - placement
     - +1.15
     - -0.47
     - +1.16
     - -0.50
   * - global route, before repair
     - +0.86
     - -0.02
     - +0.84
     - -0.01
   * - global route
     - +0.86
     - +0.10
     - +0.82
     - +0.10
   * - routed, extracted
     - +0.93
     - +0.07
     - +0.90
     - +0.06
   * - sign-off, func
     - +0.859
     - +0.041
     - +0.825
     - +0.029

Hold at placement is before the clock tree and its repair. After routing
the worst setup paths are the event links' port budgets (+0.90 ns) and
the SRAM read paths (+1.13 ns). The readout's worst path, from
``flight_pair`` to a FIFO entry before, went from +1.48 to +1.98 ns. The
top has 16,348 placed cells (337 fewer), 1,506 mm of signal wire against
1,533 mm, and a port skew of 49 ps against 90 ps.

A partial sign-off of this layout (slack, electrical, clocks, routing,
antenna, grid, power, ir and drc) passed every check it ran::

  PASS  slack        69 of 69 items passed, 70 s
  PASS  ir           2 of 2 items passed, 187 s
  PASS  drc          3 of 3 items passed, 495 s
  figures: wire_length_um=1.5055e+06 power_mw=133.75 period_ns=8.695 setup_slack_ns=0.82534 hold_slack_ns=0.028548

The narrower vias raise the supply drop. With the present power-virus
workload (133.7 mW) the same flow with full-width vias gave a VSS drop of
7.61 mV (0.63%). With three cuts it is 8.59 mV (0.72%, limit 1.0%). The
worst point moved from ``u_lane3`` to a port buffer in the strip west of
the lanes. VDD is unchanged at 4.13 mV.

Not checked
-----------

The other sign-off checks, LVS among them, were not run on this layout,
and neither were flat timing, the split of the supply drop between the
levels or the current density. The lane was rebuilt unchanged and gave
the same DEF as before.

.. image:: top_readout_room.png
