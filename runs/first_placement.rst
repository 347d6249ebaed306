First synthesis and placement of both levels
============================================

This run took the lane and then the top from their first complete RTL
through synthesis, floorplan, scan swap, power grid, global placement,
scan stitching and placement with timing repair, at the slow corner with
5% derates, 0.26 ns of setup uncertainty and ideal clocks. It fixed the
outlines, the merge-queue depth to propose, and the flow's checks.

Cell counts
-----------

Synthesis counted the cells of each level, the lane alone and the top with
the lanes as black boxes. Only the top depends on ``MERGE_DEPTH``, so the
top was synthesized again at each depth with the same lane.

.. list-table::
   :header-rows: 1

   * - MERGE_DEPTH
     - lane
     - top
     - block, four lanes and top
     - without buffers and ties
   * - 2
     - 19,329
     - 10,484
     - 87,800
     - 85,338
   * - 3
     - 19,329
     - 12,206
     - 89,522
     - 87,051
   * - 4
     - 19,329
     - 13,837
     - 91,153
     - 88,560
   * - 6
     - 19,329
     - 18,011
     - 95,327
     - 92,512
   * - 8
     - 19,329
     - 21,570
     - 98,886
     - 95,540

The counts include the SRAMs. Every depth lands above the 83,000 placed
cells of the plan, and depth 2 comes nearest, so depth 2 is the one to
set. The four lanes make 78 to 88% of the total, so the depth moves the total
by only 13% across its whole range.

Outlines
--------

The lane's cells and tables came to 421,161 um2, so its core at 52% and
3:1 is 1,553.28 x 521.64 um (138 rows), in a die of 1,562.88 x 529.20 um.
The top's own cells and banks came to 1,422,837 um2. At 52% of the core
less the lanes' footprints and 1.2:1, the core is 2,694.72 x 2,245.32 um.
The columns fit it: the lanes take 2,176.8 um of height with their
channels, the banks 2,158.2 um in four pairs, and the crossbar band is
about 425 um wide. The die is 2,713.92 x 2,358.72 um, with 56.7 um
margins north and south for the TopMetal2 tap rails.

Results
-------

Both levels met setup at placement, with ideal clocks. Hold was not yet
repaired.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS
     - Hold WNS
     - Placed cells
     - Utilization
   * - hib_lane
     - +0.88 ns
     - -0.27 ns
     - 20,826
     - 57%
   * - hib
     - +1.18 ns
     - -0.54 ns
     - 20,852
     - 80% with the lanes

The worst lane path ran through the TOF stage (``u_tof.ratio_product_s8``).
The worst top paths were the lanes' ``evt_valid`` pins, 0.12 ns behind the
west ports, and the banks' read paths into ``read_data``, as the plan
expected::

  u_lane0/evt_valid (hib_lane)            6.95    5.77    1.18 (MET)
  u_bin.gen_bank[3].u_bank.read_data[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.10    6.91    1.19 (MET)

The placed lane's netlist, with its four chains of 487, 487, 487 and 485
flops, was proved equal to the RTL with ``scan_en`` and ``scan_mode`` held
low. The early sign-off passed at both levels on the placed DEF.

Checks of the flow
------------------

Each of the flow's stops was seen to fail once on a copy of the project:
an SDC line naming a missing port stopped the floorplan at reading the
constraints, an event input left without its delay stopped it at the
constraint check, a table moved onto the other stopped it at the macro
check, and a grid without the tables' ``VDDARRAY!`` connection stopped the
grid stage with two unconnected supply pins. The floorplan check failed on
a placed DEF with table B turned to R0, and the equivalence check failed
(not equivalent) on a netlist with one NAND gate turned into a NOR gate.

Not checked
-----------

No clock tree, routing, extraction, hold repair or fast corner was run.
The top was timed on the lane's views from its placed database, with
placement parasitics.

``make images`` draws the placed level from its DEF.

.. image:: hib_lane_place.png
