First routed top
================

This run took the top from its placement, with the routed lanes as macros,
through the clock tree, repair at both corners, routing, fill, GDS and
sign-off. The top's RTL was taken at ``MERGE_DEPTH`` = 2, as the first
placement proposed, and rebuilt once the testbench had landed with its two
fixes to the APB slave and the TAP. Four faults came up on the way, each
in a stage of its own, and are described below in the order they were
met. The last layout passed the whole sign-off.

Clock tree
----------

The banks' 32 clock pins lie within 30 um in the middle of each bank's
inner edge, so the eight pins of a pair meet at one spot of the pair band.
Each pin got a buffer of its own before the tree, and the buffers of a
pair stand in two rows of four spread along the 685 um of the band. The
tree builder counts the lanes' own insertion delay from their timing
views, so the top's registers came out beside the lanes' inner registers.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Value
   * - arrival at the lanes' clock pins
     - 0.87 to 1.02 ns
   * - lanes' own latency from their views
     - 0.86 to 1.54 ns, by the slew at their pin
   * - top's registers, estimated after the tree
     - 2.05 to 2.25 ns
   * - mean arrival at the top's registers (sign-off)
     - 2.05 ns
   * - skew between the top's registers joined by a path
     - 409 ps
   * - port registers from their mean
     - 90 ps (limit 500 ps with macros)

Global route
------------

With the lanes' layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
above) the global route overflowed by 184 tracks, and by 126 after the
repairs, almost all on Metal2 in the crossbar band and then on TopMetal1
over the banks. TopMetal1 is the only layer that crosses a bank from north
to south, with one or two tracks in each 7.2 um routing cell there.

The picture of the placement showed the cause. The readout belongs between
the middle pairs, but the gap there is 35 um, which leaves about 15 um of
rows between the banks' keep-outs. The readout was placed west of the bank
column instead, at the middle of the crossbar band, so the read data of all
four pair bands converge on one point, over the banks or through the
band's east edge.

The top's cells have far fewer pins for their area than a flat block,
which is what the heavy Metal2 adjustment is for. With 0.4 on Metal2, 0.3
on Metal3 and 0.1 above, the same placement overflowed by 61 tracks and
by 26 after repair, all in single columns of TopMetal1 where two nets met
one track. Giving TopMetal1 its full capacity made it worse (350 tracks),
because the router then crowded it further.

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, above)
     - Overflow before repair (tracks)
     - After repair
   * - 0.65, 0.5, 0.15
     - 184
     - 126
   * - 0.5, 0.4, 0.15
     - not recorded
     - 144
   * - 0.4, 0.3, 0.1
     - 61
     - 26
   * - 0.4, 0.3, 0.1, TopMetal1 at 0
     - 123
     - 94

Every later placement of the same flow left between 26 and 212 tracks of
overflow, which shows how narrow the middle of the die is. Detailed
routing was nonetheless started on them, and it closed every time within
five iterations with no violation, so the overflow is local and the router
finds its way round it. The lasting fix is room for the readout between
the middle pairs, which is a floorplan change.

Grid against the lane's edge
----------------------------

The first detailed route left 20 spacing markers on TopMetal1 along the
north edge of ``u_lane0``. Each VDD strap passes under the north VSS rail
on a TopMetal1 jog, and the jog overlapped the strap by a full strap
width, so its lower end came 1.3 um from the lane's edge, which the lane's
abstract blocks on TopMetal1. The jogs now overlap the straps by 4 um,
and the markers are gone.

Limits on the routed wires
--------------------------

The first sign-off of the routed top failed ``electrical``::

  FAIL  electrical   19 of 28 items passed, 62 s
        fail slew/func/slow_1p08V_125C: 9 pins over; worst max_length26270/A 3.281 ns (at most 2.507), _13039_/Y 3.274 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer27813/Y 335.8 fF (at most 300)

These are read data of pair 1 on their way to the readout. An
``sg13g2_a22oi_1`` in the band drove 240 fF of wire over bank 3, and an
``sg13g2_inv_1`` drove 500 um over banks 3 and 4. The estimates of the
global routes had them within the limits, and the detours of the detailed
route did not. The route stage now extracts the routed wires, repairs
slew and load with 20% in hand (sign-off takes 12% more wire capacitance
at the slow corner), and routes the changed nets again. One round left a
new buffer at 312.9 fF, because its own wire is known only once routed,
so the stage repeats until a round changes nothing.

Scan output nets
----------------

The first whole run failed ``structure`` on the scan outputs of the top's
own chains::

  fail drivers: 6 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[16], scan_out[17], ...

Synthesis drove the tied outputs ``scan_out[21:16]`` through buffers.
Stitching moved each port to its chain's last flop, but the old net kept
its buffer and its name, which then clashed with the port's. The stitching
now removes such a net with its buffers and tie cell.

Results
-------

From the sign-off run ``build/signoff/hib`` (10 min 1 s, 3.6 GB)::

  PASS  electrical   28 of 28 items passed, 71 s
  PASS  slack        69 of 69 items passed, 73 s
  PASS  clocks       33 of 33 items passed, 99 s
  PASS  bench        16 of 16 items passed, 100 s
  PASS  power        5 of 5 items passed, 212 s
  PASS  ir           2 of 2 items passed, 239 s
  PASS  lvs          11 of 11 items passed, 329 s
  PASS  drc          3 of 3 items passed, 598 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS hib: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Flat setup (ns)
     - Flat hold (ns)
   * - func, slow
     - +0.859
     - +0.233
     - +0.631
     - +0.184
   * - func, fast
     - +2.014
     - +0.041
     - +2.067
     - +0.045
   * - shift, slow
     - +11.23
     - +0.233
     - +11.19
     - +0.184
   * - shift, fast
     - +11.53
     - +0.041
     - +11.51
     - +0.045
   * - mbist, slow
     - +0.859
     - +0.233
     - +0.631
     - +0.184
   * - mbist, fast
     - +2.014
     - +0.041
     - +2.067
     - +0.045

Setup TNS is 0 in every mode. The sign-off columns time the top with the
lanes by their views. The flat columns come from ``make flat-timing``,
which times the routed top with the four routed lanes inside it; its worst
setup path is the lanes' own TOF path, and its worst hold is a scan path
into the core reset synchronizer at the fast corner. The worst setup path
of the top itself runs from the readout's ``flight_pair`` register to a
FIFO entry, through gates that drive up to 170 fF of wire to and from the
middle of the bank column, with edges of up to 1.9 ns.

In the power-virus workload the block draws 54.2 mW, of which 41.4 mW in
the four lanes, and the static drop at the top is 1.61 mV on VDD and
3.69 mV on VSS (0.31%, limit 1.0%). Added to each lane's own drop and
scaled to 1.25 times the power, the worst is 4.1 mV against the 24 mV of
the specification (``make ir-share``). No supply wire or via carries more
than 31% of the LEF's DC limit at that power (``make current-density``).
The testbench measured 3.87 events per cycle under the hot-spot load, at
depth 2, and a latency of 18 cycles.

The top has 16,685 placed cells (678 of them antenna cells beside the
lanes' pins), 252,889 um2 of cells, 1,533 mm of signal wire and 78.8%
utilization with the lanes. A clean build of both levels from synthesis
to GDS takes under a minute on 6 threads, and gave the same DEF and
netlists as the build that was signed off. The GDS is now streamed without
time stamps, so that a rebuild gives the same bytes, and the top's
``levels`` check finds the lane's run on the same GDS.

Not checked
-----------

The kit's density rules were not run. No simulation has yet shifted a
pattern through the 22 scan chains, and no four-state simulation of the
final netlist has checked the control outputs after reset. The power is
far under the planned 190 mW, so the hot spots that the plan expected
never came near the limits and no strap was added.

.. image:: hib_route.png
