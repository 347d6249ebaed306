First routed lane
=================

This run took the lane from its placement through the clock tree, repair
at the slow and fast corners, global and detailed routing, fill,
extraction, GDS and its views for the top, and then through the whole
sign-off. Every check of the layout, the timing and the decks passed at
once. Once the testbench landed, the whole run passed too.

Clock tree
----------

The kit's fan-out limit of 8 holds on clock nets, so the tree was built
with clusters of at most 8 sinks and a skew bound of 150 ps. Both tables
hang on ``clk`` with their ``A_CLK`` and ``A_BIST_CLK`` pins. Each got a
leaf buffer beside its clock pins before the tree was built, which the
tree then took as one sink. Both buffers ended on the same leaf net, since
the tables sit 168 um apart at the west end. After the tree the
constraints were read again, so that the port budgets count from the
registers' mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - sinks of ``clk``
     - 1,950
   * - mean latency, slow corner
     - 1.22 ns
   * - skew between registers joined by a path
     - 110 ps
   * - port registers from their mean
     - 68 ps (limit 300 ps)
   * - slowest clock edge at a register, typical corner
     - 54 ps (limit 150 ps)

Hold was repaired at both corners with 0.1 ns in hand, as IHP's SRAMs
need. That took 78 buffers after the tree and 35 more on the global
routes, where 200 more buffers mended slew and load limits.

Routing
-------

Global routing used the layer adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 on Metal4 and Metal5. It ended with no overflow after the repairs
(one track before them), the tightest area at 91% of what the detailed
router can fill. The detailed route closed with no violation and no
antenna fault, and a pass of repair on the extracted wires found no net
over its slew or load limit.

Results
-------

From the sign-off run ``build/signoff/hib_lane`` (8 min 16 s, 2.5 GB)::

  PASS  slack        60 of 60 items passed, 80 s
  PASS  clocks       15 of 15 items passed, 170 s
  PASS  power        3 of 3 items passed, 202 s
  PASS  bench        14 of 14 items passed, 205 s
  PASS  ir           2 of 2 items passed, 233 s
  PASS  gatesim      22 of 22 items passed, 235 s
  PASS  drc          3 of 3 items passed, 493 s
  SIGNOFF PASS hib_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.608
     - +0.236
   * - func, fast
     - +1.833
     - +0.072
   * - shift, slow
     - +29.77
     - +0.236
   * - shift, fast
     - n/a
     - +0.072
   * - mbist, slow
     - +0.608
     - +0.236
   * - mbist, fast
     - +1.833
     - +0.072

Setup TNS is 0 in every mode. The worst setup path runs through the TOF
stage, from ``u_tof.ratio_s9[2]`` to ``u_tof.offset[37]``, with 7.39 ns
from clock to data. The worst hold ends at the tables' BIST address pins at the fast
corner.

The layout has 21,239 placed cells, 308,633 um2 of cells at 57.8%
utilization, 865 mm of signal wire and no DRC marker from the router or
the kit's deck. A first pass of the same flow, before the repair on the
extracted wires was added, gave +0.837 ns and +0.075 ns.

The testbench runs the lane as ``u_lane0`` inside the top's RTL, so the
lane's configuration now names the banks' model too. The lane draws
10.34 mW in the power-virus workload (2.03 mW of it in the clock tree and
1.37 mW in the tables), and its own static drop is 0.32 mV on VDD and
0.29 mV on VSS (0.03%, limit 0.6%). At 1.25 times that power no supply
wire or via carries more than 16% of the LEF's DC limit.

The first whole run also failed ``structure`` on the unread event bits
``evt_data[47:45]``, which the interface specification reserves. They are
now listed as allowed.

Not checked
-----------

The kit's density rules were not run, and no simulation has yet shifted a
pattern through the scan chains of the final netlist.

.. image:: hib_lane_route.png
