Spare cells: first placement, closure and the spare check
=========================================================

Release 2.0 builds both grades from release 1.1's sources with spare cells
in the base layers (specification, section Spare cells in the base layers).
This record gives the builds that decided the spare plan, what the spares
moved and cost, the spare check's figures and its estimate against
sign-off. Every build ran with THREADS = 7 (two grades side by side) or 4,
in under four minutes a grade from synthesis to the hand-off views.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it decided
   * - first build of both grades
     - 6677c80
     - Slack and electrical passed at every mode and corner at both
       grades, but ``make check-floorplan`` failed the grid comparison with
       release 1.1 (VDD and VSS: 1 connection missing, 20,720 extra): the
       spares had been created after the grid stage's global connection, so
       their supply pins were open and the DEF listed every other
       instance's connection. ``flow/spares.tcl`` now connects them by the
       grid's rules; the check then passed on both grades.
   * - the spare check's first run (same layouts)
     - 6677c80 with the check
     - Three faults of the plan. The bank clusters stood at the mean place
       of each bank's add-stage registers, in the crossbar band, while ECO
       1's cells of view 1 lie at the pair bands' east ends (x = 2,560 to
       2,680 um): 16 needs of ECO 1 were left over (a flop and two NORs at
       banks 1, 3, 5 and 7, three NANDs and a NOR of the read decode, 393 um
       from the register-block cluster). The class table showed that at
       130 MHz the lane's table read (+0.213 ns to -0.053), event link
       (+0.171 to -0.014) and inner ports (+0.405 to -0.191, 99 um to the
       nearest group) did not close with one gate. And the check's first
       place rule, no spare box on a Metal2 or Metal3 supply shape, failed
       124 and 119 lane spares and 26 and 37 top spares: the grid's via
       stacks stand on the row edges beside a fifth of all cells, and none
       lay over a spare's signal pin.
   * - final plan
     - 19a0909
     - Clusters at ECO 1's places, read from release 1.1's routed top (one
       per bank and view at its clip flag, the register block's at the
       SATURATED flops, a decode cluster at the read decode); complete
       groups beside the thinnest classes' endpoints; grid points inside a
       band left to the band's row. The place rule holds a supply shape
       over a signal pin only. Every level passes the spare check.
   * - both grades without spares
     - ab27c2a, ``SPARE_CELLS=none``
     - The same flow with no spares (``build/nospares``), timed by sign-off
       (``build/signoff/NAME.nospares``), for the costs below. Its 130 MHz
       levels gave release 1.3's slack exactly (+0.172 ns lane, +0.141 ns
       top), so the flow without spares still builds release 1.3's layouts.
   * - spare trial
     - 7381696
     - The estimate against sign-off, below.

The first placement with spares
-------------------------------

A grade's lane is synthesized exactly as without spares (the same
``synth.v``), and global placement gives every cell the same place (``python3
scripts/placement_compare.py`` on ``4_global.def`` of release 1.1's lane and
``4_spares_input.def`` of ``hib_lane_115``: 19,239 cells, none moved). The
spares then enter at their plan's points and the placement stage legalizes
and repairs them with the rest.

.. list-table:: What the spares moved (routed or placed layouts of the same netlist)
   :header-rows: 1

   * - Comparison
     - Cells in both
     - Moved
     - Mean move
     - Over 10 um
     - Over 50 um
   * - ``hib_lane_115`` against release 1.1's lane, placed
     - 20,063
     - 16.7%
     - 20.5 um
     - 5.4%
     - 4.7%
   * - ``hib_lane_130`` against the same without spares, placed
     - 20,073
     - 17.3%
     - 18.1 um
     - 4.9%
     - 3.8%

The moves over 50 um are repair's buffers, whose names depend on the order of
repair; the cells that legalization pushed aside moved a few rows. The
lane's wire length at global route grew 2.5% (1,363,942 to 1,398,133 um at
130 MHz) and its placed utilization 1.0 point (58.1% to 59.1%); neither
grade overflowed at global route with or without spares. The top's
synthesis reads the lane's timing views, which the lane's spares change, so
the top's netlist and global placement differ from the build without spares
and only its timing is compared.

.. image:: spares_hib_lane_130.png
   :width: 700
   :alt: The 130 MHz lane with its 35 complete groups and their 150 um reach, and its two clusters

.. image:: spares_hib_130.png
   :width: 500
   :alt: The 130 MHz top with its 34 complete groups and their 250 um reach, the clusters at ECO 1's places and the crossbar band's buffers

The 115 MHz grade's maps are ``spares_hib_lane_115.png`` and
``spares_hib_115.png``; the routed levels are ``hib_lane_115_route.png``,
``hib_115_route.png``, ``hib_lane_130_route.png`` and ``hib_130_route.png``.

What the spares cost in timing
------------------------------

Worst setup slack by path class, ``func`` at the slow corner, sign-off
(``signoff run --only slack,electrical``, ``scripts/path_classes.py``), the
same flow without and with spares.

.. list-table:: 130 MHz grade (ns)
   :header-rows: 1

   * - Class
     - Without spares
     - With spares
   * - lane: event link in (ingress)
     - +0.172
     - +0.258
   * - lane: TOF stage
     - +0.386
     - +0.235
   * - lane: request clock gate
     - +0.395
     - +0.682
   * - lane: table read
     - +0.283
     - +0.227
   * - lane: other
     - +0.288
     - +0.228
   * - lane: worst, every mode
     - +0.172
     - +0.227
   * - top: event links in
     - +0.141
     - +0.265
   * - top: bank read
     - +0.302
     - +0.287
   * - top: readout in
     - +0.864
     - +0.775
   * - top: worst, every mode
     - +0.141
     - +0.265

.. list-table:: 115 MHz grade (ns)
   :header-rows: 1

   * - Class
     - Without spares
     - With spares
   * - lane: event link in
     - +0.917
     - +1.145
   * - lane: TOF stage
     - +0.933
     - +1.141
   * - lane: request clock gate
     - +0.752
     - +1.445
   * - lane: worst, every mode
     - +0.752
     - +1.028
   * - top: event links in
     - +0.891
     - +1.151
   * - top: worst, every mode
     - +0.891
     - +1.151

The spares took 0.151 ns from the 130 MHz lane's TOF stage and 0.056 ns from
its table read, the groups in the arithmetic pushing the stage's cells apart;
every other thin class gained, by the changed placement around the ingress
and the request gate and by the top's changed tree. Every class keeps
positive slack at both grades, and no fix was needed. Hold stays at +0.067
to +0.092 ns.

The spare check
---------------

``make GRADE=115 spare-check`` and ``make GRADE=130 spare-check`` on the
final plan's layouts (reports ``build/checks_N/spares/LEVEL.txt``; sign-off
timing from ``build/signoff/LEVEL.slack``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hib_lane_115``
     - ``hib_115``
     - ``hib_lane_130``
     - ``hib_130``
   * - complete groups
     - 36
     - 34
     - 35
     - 34
   * - spare cells, share of placed cells
     - 617, 2.79%
     - 773, 4.62%
     - 602, 2.71%
     - 773, 4.52%
   * - spare area
     - 8,424 um2
     - 10,812 um2
     - 8,225 um2
     - 10,816 um2
   * - tied inputs, ties, largest fan-out
     - 1,145, 126, 8
     - 1,449, 170, 8
     - 1,118, 123, 8
     - 1,449, 170, 8
   * - spare flops
     - 46 on ``clk``
     - 64 on ``clk``, 2 on ``apb_pclk``
     - 45 on ``clk``
     - 64 on ``clk``, 2 on ``apb_pclk``
   * - worst distance, lane: tables' band / arithmetic / egress (reach 150 um)
     - 128.4 / 148.4 / 137.3 um
     - not a lane
     - 135.1 / 141.4 / 136.8 um
     - not a lane
   * - worst distance, top: register block / crossbar band / pair bands / readout gap (reach 250 um)
     - not a top
     - 228.7 / 230.0 / 183.6 to 200.4 / 211.1 um
     - not a top
     - 229.6 / 223.8 / 178.1 to 209.4 / 208.9 um
   * - ECO 1's needs mapped
     - not a top
     - 146 of 146
     - not a top
     - 146 of 146

ECO 1's 136 added cells other than repair buffers need 48 AND-OR-capable
gates, 32 flops, 16 MUX2, 37 NOR2, 7 NAND2 and 6 inverters; every need maps
onto an unused spare within 250 um at both grades, and 76 AND-OR, 34 flops, 34
MUX2, 87 NOR2, 69 NAND2, 84 inverters and 34 XOR2 stay free at 130 MHz.
Each planted fault fails the check for its own reason: the tables' band
without its groups leaves ``u_ingress.skid_word[10]`` 564 um from a group
(573 um at 115 MHz), a floating ``spare_g00_nand2/A`` is named, and the top
without ``spare_regs`` leaves 56 needs (28 AND-OR, 14 flops, 14 MUX2).

The slack with one gate
-----------------------

The check's estimate for the worst endpoint of each class, one spare NAND2
of the nearest complete group inserted before it with a wire of twice the
Manhattan distance d (130 MHz; at 115 MHz every class of both levels closes
but the top's event links, whose nearest group is 1,725 um away):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ns)
     - d (um)
     - Added (ns)
     - With one gate (ns)
   * - lane: table read
     - +0.227
     - 135
     - 0.336
     - -0.109
   * - lane: event link in
     - +0.258
     - 60
     - 0.239
     - +0.019
   * - lane: request clock gate
     - +0.682
     - 34
     - 0.181
     - +0.501
   * - lane: TOF stage
     - +0.235
     - 100
     - 0.547
     - -0.311
   * - lane: inner ports in
     - +0.296
     - 9
     - 0.197
     - +0.099
   * - lane: other (reciprocal)
     - +0.228
     - 43
     - 0.312
     - -0.083
   * - top: bank read
     - +0.287
     - 149
     - 0.403
     - -0.116
   * - top: event links in
     - +0.265
     - 1,739
     - 3.855
     - -3.590
   * - top: event links out
     - +0.641
     - 1,767
     - 6.216
     - -5.575
   * - top: readout in
     - +0.775
     - 180
     - 0.885
     - -0.111

``make GRADE=130 spare-trial`` inserted the named NAND2 (``spare_g28_nand2``,
100 um from ``u_tof.offset[37]``) before the TOF stage's worst endpoint in a
scratch copy of the routed lane, in metal only: every cell locked, the
NAND2's input taken off its tie onto the endpoint's net and its output onto
the endpoint, both nets rerouted (no router or antenna violation). Sign-off
timed the copy (``build/signoff/hib_lane_130.spare_trial``): the endpoint's
slack went from +0.235 ns to -0.130 ns, an added 0.365 ns against the
estimate's 0.547 ns. The estimate is 0.18 ns pessimistic here: it counts
the endpoint's pin on the driver's net after the cut, takes the worst edge
and arc of both cells, and routes the legs at the full Manhattan distance,
while the router shared part of the way.

The classes that a metal-only change cannot close at 130 MHz with one gate
from the nearest group are the lane's table read, TOF stage and reciprocal,
and the top's bank read, readout inputs and event links (no group of the top
within reach of the west-edge ports: the rows beside the lanes' west edge are
a channel). The integration notes list them.

The banks' leaf buffers at 115 MHz
----------------------------------

The spread of the banks' clock leaf buffers along the pair bands was decided
again for the 115 MHz grade. ``make GRADE=115 hotspot-before`` rebuilt the
grade's top from the clock tree on with the tree builder's own leaf buffers
(``build/tree_leaves_115``, the same placement and spares), and sign-off
solved its power and IR drop and timed it
(``build/signoff/hib_115.tree_leaves``, after the lane's run, so that the
lanes' power is counted). ``make hotspots`` read both layouts
(``build/hotspots_115`` against ``build/signoff/hib_115``, and
``build/hotspots_115_tree``).

.. list-table:: Pair bands and bank 0 at 115 MHz: worst drop at 1.25 times the power (mV) and current density (% of the DC limit)
   :header-rows: 1

   * - Window, rail
     - Spread
     - Tree's own
   * - pair 0/1, VDD
     - 2.34, 17.3% Metal1
     - 2.27, 13.5% Metal1
   * - pair 2/3, VDD
     - 2.75, 12.0%
     - 3.17, 19.0%
   * - pair 2/3, VSS
     - 2.76, 14.3%
     - 3.06, 11.5%
   * - pair 4/5, VDD
     - 3.00, 17.0%
     - 2.87, 15.3%
   * - pair 4/5, VSS
     - 2.61, 14.0%
     - 2.72, 25.7%
   * - pair 6/7, VDD
     - 2.37, 26.0%
     - 2.29, 22.2%
   * - bank 0 worst piece, VDD
     - 2.25, 38.5% Metal4
     - 2.27, 38.4% Metal4
   * - worst setup of the top (sign-off, slow corner)
     - +1.151 ns
     - +1.109 ns

As at 130 MHz, neither is better everywhere: the tree's own buffers drop up
to 0.13 mV less in three bands, the spread up to 0.42 mV less in pair 2/3
and keeps pair 4/5's VSS density at 14.0% against 25.7%. Every figure is far
inside the limits (24 mV and 70%). The grade keeps the spread, for its
0.042 ns of setup and so that both grades build one tree.

What the spares cost in power
-----------------------------

Sign-off's power of the power-virus window, by instance
(``build/signoff/hib_lane_115/power/instances.tsv`` against release 1.1's
lane in release 1.3's run, the same netlist without spares, both at
8.695 ns):

.. list-table:: Lane power by kind of cell (mW)
   :header-rows: 1

   * - Kind
     - Release 1.1's lane
     - ``hib_lane_115``
   * - clock buffers
     - 3.699
     - 4.122
   * - spare flops (46)
     - 0
     - 0.243
   * - other spares (gates and ties, leakage only)
     - 0
     - under 0.001
   * - flops, clock gates, logic, SRAMs
     - 23.508
     - 23.513
   * - total
     - 27.208
     - 27.879

The spare flops cost 0.67 mW a lane, 2.5%: their own clock pins (5.3 uW
each) and the tree's buffers that drive them. The plan's estimate of about
0.2 mW for the whole chip's spare flops counted the flops' pins alone; the
block's power-virus power grows from 136.7 to 140.5 mW at 115 MHz. The idle
gates and ties only leak.
