Nashira-HIB integration notes
=============================

Nashira-HIB is delivered as one hard block, ``hib``, with its four lane
partitions inside. Ports, registers and behavior are defined in the interface
specification, and the design in the design specification. Release 2.0, the
current release, delivers both speed grades with spare cells in their base
layers (section Release 2.0 below, run record release-2.0); the sections
after it describe release 1.1's views, which release 2.0's replace with the
same outline, pins, supplies and budgets. Release 1.1 is
release 1.0's lanes with the top of ECO 1 (``build/hib_saturation``), which
adds the saturation status. Unless a figure is marked as an estimate, it comes
from that layout and from the run named beside it: the sign-off runs of
``make signoff`` from a clean checkout of release 1.1's commit 5b5c0d9 (run
record release-1.1), ``build/signoff/hib_saturation`` for the top and
``build/signoff/hib_lane`` for the lane. Run record eco-saturation gives the
same figures from the ECO's first runs.

Changes in release 1.1
----------------------

The block gains one read-only register, ``SATURATED`` at offset 0x01C. Bits
7:0 tell which banks clipped a view 0 count in the last drained frame, bits
15:8 the same for view 1, and bits 31:16 hold ``FRAMES[15:0]`` after that
frame, so one read after each frame tells software which frame the flags
belong to (interface specification, section Saturation status). A write to it
ends with ``apb_pslverr``, as every access to 0x01C did in release 1.0. Ports,
pins, outline, taps, budgets and the lanes are unchanged. The figures that
moved are given below in place: the top's slack and clock insertion, the
power, the IR drop, the tap currents and the length of scan chain 16, which
grows from 343 to 375 flops.

Speed grades (releases 1.2 and 1.3)
-----------------------------------

Release 1.2 offers the block in two speed grades with the same function,
release 1.1's. Release 1.3 signs off the 130 MHz grade at every check of the
sign-off command; in release 1.2 it was open on one testbench run (run
record release-1.3). Only the testbench changed between the two releases, so
the layouts, netlists, Liberty, LEF, SPEF and SDC of both grades are the same
files, as their checksums show. The power-virus activity, power and IR maps
come from the fixed testbench's workload run and moved by under 2%.

The 115 MHz grade is release 1.1 itself, unchanged (``build/hib_saturation``
with release 1.0's lanes). The 130 MHz grade is
the same RTL implemented afresh at 7.692 ns (``build/hib_130`` with the lanes
of ``build/hib_lane_130``, ``make GRADE=130 handoff``). Choose the 130 MHz
grade when the chip runs ``clk`` faster than 115 MHz. The 115 MHz grade runs
``clk`` at 115 MHz, the 130 MHz grade at up to 130 MHz, and either runs down to
110 MHz, at which 100 ns still covers eleven ``clk`` periods; below that some
figures of the interface specification no longer hold (section Clocks and
resets). At 115 MHz the 115 MHz grade keeps more setup slack and is the layout
already released in 1.1.

The grades drop into the same place. The outline, pins and their order,
supply pins, straps and taps, and the lanes' and SRAMs' places are the same,
and so are the interface, registers, reset lengths, scan chains' count and
length limit, and the port budgets in ns. The chip's floorplan and straps
therefore take either grade unchanged, as long as the chip meets the same
outside delays.

.. list-table:: What differs between the grades' views
   :header-rows: 1

   * - View
     - 115 MHz grade
     - 130 MHz grade
   * - SDC of ``func`` and ``mbist``
     - ``clk`` 8.695 ns
     - ``clk`` 7.692 ns; the ``rst_n`` bound and the clock-crossing bounds
       7.692 ns
   * - Liberty, netlist, SPEF, GDS and the LEF's obstructions
     - release 1.1's layout
     - the grade's own layout (standard cells placed and routed anew)
   * - Power-virus activity, power and IR maps
     - workload at 8.695 ns
     - workload at 7.692 ns

Figures that moved in the 130 MHz grade (run record release-1.3 gives the
runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - 115 MHz grade
     - 130 MHz grade
   * - Setup slack, top and lane (sign-off, slow corner)
     - +0.86 and +0.75 ns
     - +0.14 and +0.17 ns
   * - Hold slack, top and lane (fast corner)
     - +0.066 and +0.077 ns
     - +0.087 and +0.092 ns
   * - Flat timing over the four lanes, setup and hold
     - +0.895 and +0.072 ns
     - +0.286 and +0.074 ns
   * - Power-virus power, block and lane (typical corner)
     - 136.7 and 27.2 mW
     - 153.8 and 30.6 mW
   * - ``clk`` at the port registers, mean, slow / fast corner
     - 2.21 / 0.94 ns
     - 2.31 / 0.98 ns
   * - Current into each rail (six taps)
     - 113.9 mA
     - 128.2 mA
   * - Worst IR drop over a lane instance at 1.25 times the power
     - 5.38 mV (VDD, ``u_lane2``)
     - 5.92 mV (VDD, ``u_lane2``)
   * - Worst current density at 1.25 times the power
     - 38.3% of the DC limit
     - 42.7%, on a Metal4 pin of bank 7
   * - Top scan chains 16 to 21
     - 375, 343, 343, 343, 343 and 86 flops
     - 350, 350, 350, 350, 347 and 86 flops
   * - Placed cells, lanes and top (sign-off's count)
     - 4 x 21,512 + 15,923
     - 4 x 21,640 + 15,996

Release 2.0: spare cells in both grades
---------------------------------------

Release 2.0 is release 1.1's function in both grades, each built afresh by
the one grade flow with spare cells in its base layers, so that a later
change can be made in metal alone: ``hib_lane_115`` and ``hib_115``
(``make GRADE=115``, in ``build/hib_lane_115`` and ``build/hib_115``) and
``hib_lane_130`` and ``hib_130`` (``make GRADE=130``). Both are drop-in
replacements for release 1.1's views: the outline, pins and their order,
supply pins, straps and taps, the lanes' outline and pins, and every SRAM's
and lane's place and orientation are release 1.1's, and so are the
interface, registers, scan chains' count, port budgets and modes. The
module, instance, clock, mode and port names are unchanged.

What changed in the views
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.1 (115 MHz) and 1.3 (130 MHz)
   * - LEF (``hib.lef``, ``hib_lane.lef``)
     - outline and pins the same; obstructions follow the new placement
   * - GDS, netlists, SPEF
     - standard cells placed and routed anew, with the spares; every spare
       instance named ``spare_*``
   * - Liberty
     - the new layout's arcs; ports the same
   * - SDC
     - the same constraints; the 115 MHz grade's are release 1.1's figures
       as literals (``constraints/hib_115*.sdc``)
   * - Scan chains
     - the same 22 chains of the top's netlist and four of each lane, each
       longer by its spare flops (lane chains up to 498 flops, top chains
       16 to 20 up to 363 flops and chain 21 88 flops, at both grades)
   * - Clock tree
     - the spare flops are clock sinks like any other; at 115 MHz the
       banks' read registers now get leaf buffers of their own, so no SRAM
       clock pin is later than its read registers (release 1.1's bank 4
       clock was 0.159 ns late)

Spare inventory
~~~~~~~~~~~~~~~

A complete group is ``spare_gNN_*``: two ``inv_1``, two ``nand2_1``, two
``nor2_1``, one ``a21oi_1``, one ``o21ai_1``, one ``mux2_1``, one
``xor2_1``, one ``buf_8``, one ``sdfrbpq_1`` and three ties (``tiehi0``,
``tielo0``, ``tielo1``). Clusters add capacity where ECO 1 worked. Figures
from ``make GRADE=130 spare-check`` on the layouts of run record
spare-cells; the 115 MHz grade's lane has 36 groups and 617 cells.

.. list-table:: Spares of the 130 MHz grade by region
   :header-rows: 1

   * - Level and region
     - Complete groups
     - Clusters
     - Cells
   * - lane, tables' band (west of the tables' east edge)
     - 6, beside each table's read registers, the ingress handshake and
       the MBIST engine, and at mid-height
     - none
     - 90
   * - lane, east of the tables
     - 29 on a 156 by 132 um grid
     - ``spare_cfg`` (configuration registers: 8 flops, 8 MUX2, 20
       AND-OR-invert or OR-AND-invert, 4 NAND2, 4 NOR2, 4 inverters),
       ``spare_req`` (request handshake and clock gate: 2 flops, 7 gates)
     - 512
   * - top, crossbar band
     - 20 on a 225 by 240 um grid
     - ``spare_regs`` (16 flops, 16 MUX2, 40 AND-OR-capable, 4 NAND2, 4 NOR2,
       4 inverters), ``spare_decode`` (4 NAND2, 4 NOR2, 2 inverters),
       ``spare_xbar0`` to ``spare_xbar4`` (``buf_8`` every 400 um)
     - 435
   * - top, each pair band
     - 3, one beside the pair's read registers
     - ``spare_bankKvV`` for both banks and both views (1 flop, 1
       AND-OR-invert, 3 NOR2, 1 inverter each)
     - 77
   * - top, readout gap
     - 2
     - none
     - 30

Every register lies within 150 um (Manhattan) of a complete group in a lane
and 250 um at the top; the spares are 2.7 to 2.8% of a lane's placed cells
and 4.5 to 4.6% of the top's, under the ceiling of 5%.

State of an unused spare: gate inputs on the set's tie cells, outputs open,
``dont_touch``; flops clocked by ``clk`` (two at each top by ``apb_pclk``)
from the tree, D low, reset high, in a scan chain. A spare flop shifts with
its chain and captures 0 in any capture cycle; no reset clears it, so its
state after power-up is unknown until the first clock edge.

Asking for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A functional change after the base masks are made is asked for as a change
to the RTL (a patch against release 1.1's sources, as ECO 1's), naming the
grade or grades. The change is mapped onto unused spares within reach of the
logic it touches, by function (an AND-OR function on an AND-OR-invert or
OR-AND-invert with its polarity moved into the next stage, wider gates as
two-input ones), with ``make GRADE=N spare-check`` showing what stays free.
A used spare is released from ``dont_touch`` and taken off its tie, and
only the wiring layers change; the base layers are held by sign-off's
``[frozen]`` table. A spare flop that takes logic stays in its chain, so the
chains keep their order. The masks that a change needs are those of the
metal and via layers it reroutes, which its run record lists.

At 130 MHz one inserted gate costs more than the thinnest classes have.
With one NAND2 from the nearest group on the worst endpoint (run record
spare-cells), these classes do not close: the lane's table read (-0.109 ns),
TOF stage (-0.311 ns) and reciprocal stages (-0.083 ns); the top's bank read
(-0.116 ns), readout inputs (-0.111 ns) and event links in and out (no group
of the top within reach of the west-edge ports). A change on those paths at
130 MHz needs either logic that shortens the path it joins, or new base
masks. At 115 MHz every class of the lane and the top closes with one gate
but the top's event links, which only the lanes' own spares reach. The
estimate was 0.18 ns pessimistic against sign-off on one trial.

Release 2.1: ECO 2, the delayed-coincidence filter
--------------------------------------------------

Release 2.1 is release 2.0 with ECO 2 made in metal alone at both grades:
``hib_lane_115_delayed`` and ``hib_115_delayed`` (``make GRADE=115
delayed``), ``hib_lane_130_delayed`` and ``hib_130_delayed`` (``make
GRADE=130 delayed``), each in ``build/NAME``. Every cell, fill cell, pin and
the outline are release 2.0's, and so are the wiring layers above Metal3 but
the top's supply TopMetal2: its VDD tap rails and first VDD strap are drawn
back where they lay closer to a VSS line than the kit's rule TM2.bR allows,
with every via array and tap pin kept (specification, section ECO 2,
TopMetal2 of the supply).

Software sees one new register. ``EVENT_FILTER`` at 0x124 (lane register
index 9) is read-write and reset by ``rst_n``. Bit 0, ``DISCARD_DELAYED``,
makes every lane discard event words with bit 45 set (interface
specification, section Delayed coincidences). Its reset value keeps the
block exactly as release 2.0, so a coincidence processor that never sets
bit 45 needs no change of software. 0x128 still answers ``apb_pslverr``.

.. list-table:: Masks that ECO 2 changes (make GRADE=N mask-compare)
   :header-rows: 1

   * - Level
     - Changed
     - Held
   * - lane, both grades
     - Via1, Metal2, Via2, Metal3
     - Metal1 and every layer above Metal3; every base layer
   * - top, both grades (lanes inside)
     - Via1, Metal2, Via2, Metal3, TopMetal2
     - Metal1, Via3 to TopVia2; every base layer

Metal1 may change but did not: every new connection reaches its pins from
Metal2. The ECO needs five new masks: Via1, Metal2, Via2 and Metal3 for the
spares' wiring, and TopMetal2 for the top's supply lines.

.. list-table:: What changed in the views
   :header-rows: 1

   * - View
     - Against release 2.0
   * - GDS, netlists, SPEF
     - rewired spares and nets on Metal1 to Metal3; no cell added, moved or
       resized; at the top, the VDD tap rails 17 um wide but beside their
       via arrays and taps, and the first VDD strap 5 um wide but at its ends
   * - lane LEF
     - pins, outline and obstructions the same; ``evt_data[45]`` gains
       antenna figures, since it now reaches gates
   * - lane Liberty
     - written again, one corner a session; ``evt_data[45]`` gains setup
       and hold arcs to ``clk``
   * - top LEF, SDC
     - the same ports, pins, obstructions and constraints; the LEF comes
       out as release 2.0's
   * - top Liberty
     - written again from the ECO lane's views, one corner a session; the
       same ports, and ``evt0_data[45]`` to ``evt3_data[45]`` gain setup
       and hold arcs to ``clk``
   * - scan chains
     - the same chains, order and length; the three spare flops that ECO 2
       uses in each lane stay where they are

The spares used in each lane are 3 flops, 5 multiplexers, one ``buf_8``
(the port buffer of bit 45) and 17 gates, all in the tables' band and
east of it near the ingress and the configuration registers; the top uses
none. Run record eco-delayed lists them with their functions and places.
What is left for a later change:

.. list-table:: Free spares after ECO 2 in each lane (make GRADE=N spare-check on the ECO levels)
   :header-rows: 1

   * - Region
     - Used (130 / 115 MHz)
     - Free flops
     - Free MUX2
     - Free ``buf_8``
     - Free gates (inv, nand2, nor2, aoi, oai, xor)
   * - east of the tables
     - 13 / 14
     - 38 / 37
     - 35 / 34
     - 29 / 28
     - 292 / 282
   * - tables' band
     - 13 / 12
     - 4 / 6
     - 3 / 5
     - 5 / 7
     - 47 / 66

Every spare of the top is still free at both grades: 36 flops and 36
multiplexers in the crossbar band, and 7 flops and 3 multiplexers in each
pair band. A lane keeps 28 complete groups at 130 MHz and 27 at 115 MHz.

Outline and pins
----------------

The block is a rectangle of 2,762.40 x 2,302.02 um (1.2:1), with its origin
at the lower left corner. The core is inset by 56.7 um at the north and south
edges, where the supply rails run, and by 9.6 um at the east and west edges.
The lanes sit at the west edge and the eight banks at the east edge.

.. list-table:: Pins (floorplan of release 1.0, ``build/hib/final.def``)
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Span (um)
   * - ``evt0_*`` (50)
     - west, Metal3
     - y = 1,911.8 to 2,020.2
   * - ``evt1_*`` (50)
     - west, Metal3
     - y = 1,367.5 to 1,475.9
   * - ``evt2_*`` (50)
     - west, Metal3
     - y = 819.8 to 928.2
   * - ``evt3_*`` (50)
     - west, Metal3
     - y = 275.5 to 383.9
   * - ``ro_*`` (67)
     - east, Metal3
     - y = 1,117.2 to 1,184.4
   * - ``clk``
     - north, Metal2
     - x = 1,592.6
   * - ``apb_*`` (90), ``rst_n``, ``tap_*`` (6), ``scan_*`` (46)
     - north, Metal2
     - x = 1,093.4 to 2,082.2

The chip routes nothing across the block, which uses every layer up to
TopMetal2 inside its outline. The LEF abstract gives the pins and obstructions.

Supply
------

The block takes supply only at six taps per rail, on TopMetal2 pins of 20 x
18 um over its tap rails. VDD taps are centred at x = 460.4, 1,381.2 and
2,302.0 um, VSS taps at x = 536.0, 1,456.8 and 2,377.6 um. On the north edge
the VDD taps are at y = 2,288.8 um and the VSS taps at y = 2,266.8 um, and on
the south edge at y = 13.2 um and 35.2 um. The chip's straps must land on
these pins. In release 2.1 the pins and their places are the same; each
VDD rail is drawn back 1.0 um on its inner edge between its taps and via
arrays, so that it keeps 5.0 um from its VSS rail. The block's IR limit of 2% (24 mV) at 1.25 times the power-virus
power counts from the taps inward, and the drop of the chip's own grid up to
the taps is outside it.

.. list-table:: Current into each tap at the power-virus power (``make tap-currents``)
   :header-rows: 1

   * - Tap
     - VDD (mA)
     - VSS (mA)
   * - north, west
     - 24.9
     - 25.9
   * - north, middle
     - 21.5
     - 21.5
   * - north, east
     - 10.3
     - 9.6
   * - south, west
     - 24.4
     - 25.2
   * - south, middle
     - 20.9
     - 20.6
   * - south, east
     - 10.2
     - 9.4

Each rail carries 112.2 mA at 1.2 V, so at 1.25 times the power the west taps
must each deliver about 32 mA. The west and middle taps carry more because the
lanes, which draw four fifths of the power, lie under them.

Power
-----

The power-virus window of the workload run (50,985 to 77,073 ns) drives every
lane at one event per cycle with random crystal pairs spread over all banks.
On the final netlists, at the typical corner, it draws 27.2 mW in each lane and
136.7 mW for the block with release 1.3's testbench (26.7 and 134.6 mW with
release 1.2's, whose feeds drew other events). The hand-off holds the
activity (``power/activity.tcl``),
the power of every instance and the summary (``power/figures.txt``, which
names the window, the workload run and the commit that was built).

Static drop at that power is at most 3.8 mV at the top and 0.5 mV in a lane.
With both levels added, the worst drop over a lane instance is 4.3 mV (VDD,
``u_lane2``) and 4.2 mV (VSS, ``u_lane2``), or 5.4 mV at 1.25 times the power
when the lane's worst point is added to the top's worst point at the lane's
pins (``make ir-share``). The worst current density is 38.3% of the DC limit, on a VSS
Metal4 supply pin of bank 7. The maps of both rails for the top and for each
lane instance are in ``ir/``, run record hotspots lists every hot spot
before and after its fix, and run record release-1.1 the same windows on the
ECO's top.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Operation and MBIST
     - Scan shift
     - Insertion at the port registers, slow / fast corner
   * - ``clk``
     - 115 MHz
     - 25 MHz from the tester
     - 2.16 / 0.94 ns (1.35 / 0.59 ns from a lane's own clock pin)
   * - ``apb_pclk``
     - 50 MHz
     - 25 MHz from the tester
     - 0.55 / 0.23 ns
   * - ``tap_tck``
     - 25 MHz
     - 25 MHz
     - 0.53 / 0.22 ns

The insertion delays are the clock's arrival at each clock's reference
register, from the router's extraction of release 1.0's layout. In release
1.1 the latest port register of ``clk`` is bank 7's new view 1 flag, at 2.58 /
1.14 ns, and the mean over the 124 port registers is 2.21 / 0.94 ns (the
ECO's clocks check), with a port skew of 0.37 ns against the 0.5 ns limit. The three clocks
are asynchronous to each other. The Liberty views carry the block's clock
insertion, so the chip's tree can balance ``clk`` at the block's pin against
them.

Each clock has its own active-low reset (``rst_n``, ``apb_presetn``,
``tap_trst_n``), which may be asserted asynchronously and must be held low for
at least 100 ns. Each is released through a two-stage synchronizer in its own
domain.

The DMA neighbor shares ``rst_n``. A drain cut short by a core reset ends
without ``ro_last``, and the neighbor must discard any frame whose ``ro_last``
it has not seen when the reset is asserted.

After every core reset the coincidence processor must restart all four links
at the start of one frame. Admission waits for ``CTRL.RUN``, and software sets
it only once the links have restarted. ``evtN_ready`` stays 0 until ``RUN`` is
set.

Port budgets
------------

Each budget is the part of the period that the chip's path may take outside
the block. It counts from the block's clock arrival at the reference register
of that port's clock (table above), which the Liberty views give.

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
is outside the chains. Chains 0 to 15 are the four chains of each lane (at most
487 flops), chains 16 to 20 hold the top's ``clk`` registers and chain 21 its
``apb_pclk`` registers. The longest top chain is chain 16, with 375 flops
since release 1.1, and the others hold at most 343. The top's netlist has 22
chains, the lanes' 16 among them. The scan-shift check shifts a pattern
through 26 chains, because it also shifts the four chains of the lane's own
netlist alone.

MBIST is started from the TAP's ``MBIST`` instruction or by a write to
``MBIST_CTRL.START``, and its status and result can be read from either. It
runs March C- over all 16 SRAMs at ``clk`` speed, leaves every memory at zero
and clears ``CTRL.RUN``. ``MBIST_RESULT`` names each failing memory: bits 7:0
the banks, bit 8 + 2n table A of lane n and bit 9 + 2n its table B. The TAP's
``MBIST`` register captures ``{fail, refused, done, busy}``. The counts of a
frame in progress are lost with the banks, so MBIST is best run after a reset
and before ``RUN`` is first set. Otherwise the frame during which it ran
should be discarded. The testbench injects a stuck-at bit, an address fault and
a coupling fault into one memory at a time and sees MBIST name that memory
alone, on the RTL and on the final netlists (verification notes, section
Memory BIST).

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

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, and ``make GRADE=130 handoff`` the 130 MHz grade's into
``build/handoff_130/``, with the same files. ``make signoff`` adds the power
and IR results of each grade. Nothing
in that folder is committed. ``make handoff-check`` compares the views with
the signed-off design (run record handoff-views).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hib.gds``, ``hib_lane.gds``
     - the block merged with the lanes' and SRAMs' layouts, and the lane alone
   * - ``hib.lef``, ``hib_lane.lef``
     - abstracts with pins, obstructions and supply pins
   * - ``hib_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib``
     - timing models, one per corner, each written in a session of its own
   * - ``hib.v``, ``hib_lane.v``
     - final netlists, with the lanes as instances of ``hib_lane``
   * - ``hib.CORNER.spef``, ``hib_lane.CORNER.spef``
     - sign-off's parasitics of each corner, which sign-off timed
   * - ``hib.spef``, ``hib_lane.spef``
     - the router's nominal extraction, from which the Liberty models were
       written
   * - ``hib.{func,shift,mbist}.sdc``
     - constraints of each mode as the routed block resolves them. ``func``
       and ``mbist`` hold ``scan_en`` and ``scan_mode`` at 0 and nothing
       else: the memory test enable toggles in operation, so its paths into
       the lanes and the banks are timed as single-cycle paths, and the
       chip's own timing of them must not hold it either
   * - ``power/``
     - power-virus activity, power of every instance, power figures
   * - ``ir/``
     - solved drops of both rails, and their maps for the top and each lane
       instance
   * - ``SHA256SUMS``
     - checksums of every file above
