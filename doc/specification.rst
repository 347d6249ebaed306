Nashira-HIB design specification
================================

Nashira-HIB is the time-of-flight histo-image binner of the PET acquisition
chip, built in IHP SG13G2 for 115 MHz at the slow corner. Four identical lane
partitions take one coincidence stream each and turn every event into an
increment of one voxel of a 16 x 16 x 16 image, kept in two views. The top
steers the increments into eight count banks, folds repeat hits on a voxel into
one read-modify-write, and drains the image to the DMA neighbor on every frame
marker. Software loads the crystal tables and runs memory BIST over APB, and a
TAP gives test access.

What is visible at the ports and registers, including the bit-true lane
arithmetic, is defined in the interface specification. This document explains
how the block is built to meet it. Figures marked as estimates rest on planning
figures (18 um2 per placed cell, the SRAM outlines and a first power estimate),
and the first synthesis and placement replace them.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - SRAMs
   * - top
     - ``hib``
     - 1
     - 15,000
     - eight ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685 x 220 um)
   * - lane partition
     - ``hib_lane``
     - ``u_lane0`` to ``u_lane3``
     - 17,000 each
     - two ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (417 x 191 um)

The lane is hardened once and placed four times, with no parameter override.
That gives 83,000 placed cells and 16 SRAMs in all, of which 32,000 cells are
unique.

Data flow
---------

Lane units
~~~~~~~~~~

A lane runs without internal stalls. Every stage advances on every cycle, and
back-pressure from the top is handled only at admission.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ingress
     - skid register on ``evt_*``, credit counter, marker tagging
   * - crystal tables
     - tables A and B (one SRAM each) give x and y of the two crystals, and
       z comes from the ring
   * - geometry
     - midpoint, direction from A to B and squared length
   * - reciprocal length
     - seed ROM on the normalized squared length and one Newton step
   * - TOF shift
     - moves the midpoint toward the earlier detection by the TOF distance
   * - quantizer
     - picks the view, forms the coarse voxel and drops events outside the
       field of view
   * - egress
     - output FIFO on ``inc_*``, registered
   * - lane registers
     - configuration copies, counters, table access, and the MBIST engine of
       both tables

The credit counter counts the words that the output FIFO may still have to
hold, which are the events and markers in flight plus the words already in the
FIFO. A word is admitted only while that count is below the FIFO depth, so the
FIFO never overflows when the top holds ``inc_ready`` low. An event that the
quantizer drops returns its credit. To admit one word per cycle with
``inc_ready`` high, the FIFO must be at least as deep as the cycles from
admission to the return of the credit, which is the pipeline depth plus the
return path.

The voxel picks the bank and the word. Take voxel (7, 8, 7): its low bits
{z[0], y[0], x[0]} = 101 select bank 5, and {z[3:1], y[3:1], x[3:1]} = 011 100
011 select word 227. The eight central voxels (x, y and z in 7 and 8) differ in
their low bits, so they land in eight different banks and the hot spot spreads
over all of them.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - increment ingress
     - one registered skid buffer per lane at the partition boundary
   * - crossbar
     - steers increments to the banks, folds same-cycle hits and rotates lane
       priority
   * - merge queue (x8)
     - ``MERGE_DEPTH`` entries, each an address and two increment counts (one
       per view)
   * - bank (x8)
     - one two-port SRAM, read on port A and written on port B, with its read
       data register, forwarding and write-back in the pair band
   * - frame control
     - marker barrier over the four lanes, drain, and the clear after reset
   * - readout
     - FIFO of at least four beats on the 64-bit ``ro_*`` stream
   * - APB slave and registers
     - APB4 in the ``apb_pclk`` domain, registers and table access in the
       ``clk`` domain, joined by one request and acknowledge handshake
   * - MBIST controller
     - March C- on all 16 SRAMs at speed, started from APB or the TAP
   * - TAP
     - IEEE 1149.1 with IDCODE, BYPASS and an MBIST data register

Latency
~~~~~~~

Without contention, an event must reach the clock edge that writes its bank
within 30 cycles of the edge that takes it from ``evtN_data``. The budget is
split between the levels.

.. list-table::
   :header-rows: 1

   * - Span
     - Cycles
   * - lane, from the taking edge to the edge that raises ``inc_valid``
     - 22
   * - top, from there to the edge that writes the bank
     - 8
   * - total
     - 30

The bank pipeline uses three of the top's eight cycles (read, read data
register, write). The increment ingress, the crossbar and the queue share the
rest.

Banks and merge queues
----------------------

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank retires one read-modify-write per cycle. The SRAM's clock-to-output is
6.4 to 6.7 ns at the slow corner, so the read data is registered beside the
DOUT pins and the add happens in the following cycle.

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Action
   * - edge n
     - port A reads voxel X
   * - edge n+1
     - the read data register captures the word
   * - cycle n+1 (add cycle)
     - read data plus the increment in flight, both counts saturating at
       65535
   * - edge n+2
     - port B writes X

In the add cycle the registered read data meets the increment, which by then
also carries the hits forwarded into the write in flight, and nothing else lies
on that path.
The macro's two ports have no conflict handling, so the design never reads an
address on the edge that writes it.

Fold rule
~~~~~~~~~

A voxel stays pending from the edge that makes its queue entry until the edge
that writes it, and no second entry for it exists meanwhile. A hit folds into
the queue entry while the voxel waits, and into the increment in flight up to
the add cycle. A later hit makes a new entry, which appears no earlier than the
write edge, so its read always comes after the write.

With X read at edge n and written at edge n+2, a hit on X that the crossbar
steers to the bank

- before cycle n folds into X's queue entry,
- in cycle n, while X is read, folds into the increment in flight and is
  added in cycle n+1,
- in cycle n+1 or later makes a new entry at edge n+2 or later, which is read
  at edge n+3 at the earliest and sees the written word.

The crossbar compares each increment with the queue as it will stand after the
next edge, including the entry that retires at that edge, so that no hit falls
between these cases.

Two hits on one voxel one, two or three cycles apart therefore end up in one
read-modify-write or in two, depending on when the first was read, and never
lose a count. In the sequence X, W, X the second X is handled the same way,
whatever W does in between.

In each cycle the crossbar gives every bank at most two voxels that are not yet
pending there, and any number of hits on voxels that are. Two lanes that hit
one voxel in the same cycle are folded into one hit. When more lanes offer new
voxels to a bank than it can take, the lane priority rotates every cycle, so a
new voxel waits at most three cycles for its bank. An increment that is not
taken waits in its lane's ingress skid buffer. A full queue takes a new voxel
only into the entry that retires at the same edge.

Taking two new voxels per bank and cycle is what carries the hot-spot load. An
early cycle-level estimate of the queues (random pairs, a quarter of the events
on the central voxels) gave about 3.3 events per cycle with one new voxel per
bank and cycle, and about 3.95 with two at depth 4. The testbench's workload
run measures the real figure, which must be at least 3.5 at depth 4.

The bank pipeline and its fold rule are model-checked cycle by cycle with a
Murphi model (``model/bank_pipeline.m``), and the increments, markers, drain and
resume at the level of messages with a second one (``model/bank_protocol.m``).
Both run by ``make model`` at the smallest size at which hits collide: one
bank, two lanes, three voxels, two views, a queue of two entries and two
increments per lane and frame. They check that every increment is counted
exactly once, that no increment crosses a marker, that no address is read on
the edge that writes it, and that nothing deadlocks. Both pass, with 192,633
and 769,202 states, in 71 s and 25 s. Three variants that break a rule fail as
they should: the plan's original rule of design review R1 (a hit one cycle
after the read opens an entry that is read on the edge that writes the first),
lanes that resume before the last clear is written, and a drain that counts
only the FIFO's occupancy and not its reads in flight. ``model/README.rst``
says what the models leave out, and ``tests/cases/murphi_cases.rst`` turns each
counterexample into a bench case.

The models fixed two details that the RTL follows. A voxel has exactly one
place while it is pending: a queue entry, the read stage or the registered read
data. A hit during the read cycle folds into the increment in flight, and a hit
in the add cycle opens a new entry at the write edge, which is read two edges
later at the earliest, so the add takes two inputs.

Frames
------

Barrier and drain
~~~~~~~~~~~~~~~~~

Each lane passes its frame marker down its pipeline in order, as an increment
with the marker bit set, and admits nothing more after it. The boundary is at
admission from the ingress register, so a word taken in the cycle after the
marker waits there until the lanes resume, even though ``evt_ready`` was still
high when it came in.

Frame control counts the markers at the top. When all four have arrived and
every queue and bank pipeline is empty, the drain reads the 4,096 words in
voxel order, one word of each bank in a pair per beat, and clears each word
through port B after reading it. Beats 0 to 7 read words 0 to 7 of banks 0 and
1, beats 8 to 15 the same words of banks 2 and 3, and beats 16 to 23 words 8
to 15 of banks 0 and 1. The pairs of banks 4 to 7 hold the odd z planes.
After the 2,048th beat is taken and the last clear is written, frame control
pulses ``csr_resume`` and every lane resumes admission. Throughput is counted between markers, so the drain is
outside it.

Readout FIFO
~~~~~~~~~~~~

A word is cleared as soon as it is read, so a read that has been issued must
always find room. The readout FIFO holds at least four beats, and the drain
issues a read only when the FIFO's free entries exceed the reads in flight.
For example, with two beats waiting and two reads in flight, the drain waits.
A beat reaches the FIFO two edges after its read, so four beats are enough for
the drain to send one beat per cycle while ``ro_ready`` is high.

Clear after reset
~~~~~~~~~~~~~~~~~

After every core reset, frame control writes zero to all 512 words of the eight
banks in parallel through port B. That takes 512 cycles, during which
``STATUS.CLEAR_BUSY`` is 1 and no lane admits anything. Power-up contents and a
frame cut short by a reset therefore never reach the next frame.

Registers and tables
--------------------

The APB slave runs on ``apb_pclk`` and the registers and tables are in the
``clk`` domain. They are joined by one four-phase handshake. The APB side
holds the address, the write flag and the write data in registers and raises
the request. The core side synchronizes the request, performs the access, loads
its read data and error flag into registers and raises the acknowledge. The APB
side synchronizes the acknowledge, ends the transfer, and drops the request,
and the core drops the acknowledge in turn. A new request waits until the last
acknowledge has fallen.

The handshake's data registers have no reset, so a reset of either side changes
only the request or the acknowledge and never the data that the other side is
capturing. The APB side also sees the core's reset through a synchronizer and
ends any transfer that meets the core in reset with ``apb_pslverr``.

A table access goes to the lanes over their ``csr_*`` ports and takes the
lane's table port for one cycle, in which that lane admits no event. Reads and
writes both work this way, so an access completes under full traffic.

Memory BIST
-----------

The MBIST controller at the top runs March C- on the eight banks and starts the
lanes' own engines over ``mbist_*``. The steps, the results and the refusals
are given in the interface specification, section Memory BIST. The design
keeps to these rules:

- MBIST enters only after every lane reports ``csr_idle`` and every queue and
  bank pipeline at the top is empty. That wait also covers the bank clear
  after a reset, which holds port B of every bank.
- A marker that reaches the top while MBIST waits for the empty condition
  refuses the start after all, and the frame drains as usual. A marker can be
  inside a lane when the start is accepted, and without this rule it would
  start a drain on banks under BIST.
- From the start until one cycle after the end, table accesses complete with
  an error and touch no SRAM.
- The macros allow no access in the cycle before or after a BIST enable edge,
  so one idle cycle is left on each side of both edges.
- MBIST clears ``CTRL.RUN`` when the BIST enables rise. Every memory is zero
  afterwards, and no event is binned through an unloaded table until software
  has reloaded the tables and set ``RUN`` again.

Run bit and tables
------------------

Admission needs ``CTRL.RUN``, which is 0 after every core reset and after
MBIST. Setting it is how software confirms that the block may bin again, and
it covers two conditions:

- Every core reset invalidates the tables, because an access in progress when
  the reset is asserted can corrupt a table word and nothing records which.
  Software reloads all of them before setting ``RUN``.
- After every core reset, the coincidence processor must restart all four
  links at the start of one frame. The reset clears the barrier, so a lane
  whose marker had not yet arrived would otherwise close its old frame with
  the first marker after reset and stay one frame behind the others for good.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage reset synchronizer clocked in that domain. What
each reset does alone, and the minimum length, are in the interface
specification, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset port
     - Synchronizer
   * - ``clk``, top
     - ``rst_n``
     - beside the ``rst_n`` pin at the north edge
   * - ``clk``, each lane
     - lane ``rst_n``
     - the lane's own, at its east end
   * - ``apb_pclk``
     - ``apb_presetn``
     - beside the APB slave
   * - ``tap_tck``
     - ``tap_trst_n``
     - beside the TAP

The ``rst_n`` port enters the top's synchronizer alone. Every lane's ``rst_n``
pin takes the top's synchronized core reset, and each lane releases its reset
tree from a synchronizer of its own at its east end, because a lane is too
long (about 1,600 um and 3,000 reset pins) for a reset that arrives with little
of the cycle left. The path into a lane therefore starts at a register
(design review R10), and a lane leaves reset two ``clk`` cycles after the top,
which is harmless because the clear holds admission for 512 cycles.

While ``scan_mode`` is 1 every synchronizer is bypassed, so the tester drives
every reset directly.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func and mbist
     - shift
     - Contents
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - lanes, crossbar, banks, frame control, readout, registers, MBIST
   * - ``apb_pclk``
     - 20 ns
     - 40 ns
     - APB4 slave and its side of the handshake
   * - ``tap_tck``
     - 40 ns
     - 40 ns
     - TAP controller and its data registers

The three clocks are asynchronous to each other. Every clock has 0.26 ns of
setup and 0.05 ns of hold uncertainty. Setup is timed at the slow corner
(1.08 V, 125 C) and hold at the slow and fast corners, both with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Timed
   * - ``func``
     - ``scan_en`` 0, ``scan_mode`` 0
     - operation: the functional and the BIST paths, and the memory test
       enable's
   * - ``shift``
     - ``scan_en`` 1, ``scan_mode`` 1
     - the chains, with the tester's 25 MHz on ``clk`` and ``apb_pclk``
   * - ``mbist``
     - ``scan_en`` 0, ``scan_mode`` 0
     - memory test: the same paths as ``func``

The MBIST controller's register that drives the BIST enables of all 16 macros
and the lanes' ``mbist_en`` toggles in operation, at each MBIST entry and
exit, so no mode holds it by case analysis and its paths are single-cycle
paths. The SRAMs' Liberty has no timing arc on their BIST enables and checks
the functional and the BIST ports whatever the enables hold, so ``func`` and
``mbist`` time the same paths. The lane has the same three modes.

Port budgets
------------

Sign-off counts every port budget from the mean clock arrival at the registers
on that port's paths, and holds those registers within 300 ps of that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Period (ns)
     - Budget outside (ns)
     - Left inside after 0.26 ns (ns)
   * - ``evtN_*``
     - ``clk``
     - 8.695
     - 5.65 (65%)
     - 2.785
   * - ``ro_*``
     - ``clk``
     - 8.695
     - 3.9
     - 4.535
   * - ``apb_*``
     - ``apb_pclk``
     - 20
     - 8
     - 11.74
   * - ``tap_*``
     - ``tap_tck``
     - 40
     - 8
     - 31.74, or 11.74 for ``tap_tdo`` and ``tap_tdo_en`` from the falling
       edge
   * - ``rst_n``
     - ``clk``
     - 8.695
     - 8
     - 0.435
   * - every port in ``shift``
     - all three
     - 40
     - 8
     - 31.74

Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. The 0.435 ns
on ``rst_n`` is why the top's core synchronizer sits right at its pin.

Event links
~~~~~~~~~~~

The event links' registers are in the lanes, which the top's own sign-off sees
only through their timing views. We therefore derive the lanes' ``evt_*``
budgets from the top's. Let T be the period, U the setup uncertainty, D the
top's budget of 5.65 ns, and t_in and t_out the top's delay from an
``evtN_*`` port to the lane's ``evt_*`` pin and back (port buffer and wire, at
the slow corner with derates). Both levels count from the mean arrival at the
same registers, the lanes' ingress and ``evt_ready`` registers, so the lane's
budgets are

- input: D_lane_in = D + t_in
- output: D_lane_out = D + t_out

leaving T - D - t - U inside the lane. For hold, the lane keeps the top's
minimum of 0 ns, which ignores the top's shortest path and is pessimistic. The
lanes sit against the west edge with only the port buffer strip between them
and the pins, and we estimate t_in and t_out at 0.35 ns each. With the
period's figures that gives

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
   * - left inside the block, T - D - U
     - 2.785
   * - top's path from port to lane pin (estimate)
     - 0.35
   * - lane ``evt_*`` input and output budget, D + 0.35
     - 6.0
   * - left inside the lane
     - 2.435

The lanes are hardened with 6.0 ns, so the 0.35 ns becomes the top's own
budget for its path from an ``evtN_*`` port to the lane pin, which its first
placement must meet. The top's tree brings its own registers to the same
arrival, so the ``ro_*`` ports and the paths between the top and the lanes
count from it too. Counting from the clock port instead
would have lost the clock insertion to the lanes' ingress registers, about 2 ns
for ``u_lane3``, out of those 2.8 ns. The four lanes' ingress registers must
lie within 300 ps of their common mean, so the top's tree delivers ``clk`` to
the four lanes' clock pins with less skew than that. Flat timing over all four
lanes judges the result.

Every partition output is registered, and every partition input but ``rst_n``
reaches a register through at most a few gates. The lane's other ports face
the top's own registers and get 5.5 ns. That leaves the top about 3.5 ns for
clock-to-output, some 2.4 mm of buffered wire to the far lane and a few gates,
and the lane 2.935 ns for the few gates behind each of its pins.

Clock tree
----------

``clk`` enters at the north edge where the lane column meets the crossbar band,
so that the lanes and the banks are about equally far from it. The top's tree
balances its own registers to the lanes' clock pins plus the latency that the
lanes' timing views give, so the whole block shares one clock arrival.

Each bank has four clock pins (``A_CLK``, ``B_CLK`` and the two BIST clocks),
32 in all. Their leaf buffers are spread along the pair bands rather than
bunched at the pins, to keep the clock current out of the densest corner. The
SRAM read path is the tightest in the design, so the first register sits
beside the DOUT pins and no other logic lies on that path.

As built, both trees use clusters of at most eight sinks, because the kit's
fan-out limit of 8 holds on clock nets too. Both tables of a lane and each of
the banks' 32 clock pins get a leaf buffer of their own before the tree is
built, and the banks' buffers stand in two rows of four along each pair band.
At the slow corner the lane's registers see a mean latency of 1.22 ns with
110 ps of skew, and the top's registers 2.05 ns, which the tree reaches
because it counts each lane's latency from its timing view.

Floorplan
---------

Utilization at a level is its standard cells and SRAMs over its core, less the
footprints of the lanes that it contains. Both levels start at 52%.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (estimate)
   * - 17,000 cells at 18 um2
     - 306,000 um2
   * - two tables of 417 x 191 um
     - 159,000 um2
   * - core at 52%
     - 894,000 um2
   * - outline at 3:1
     - about 1,640 x 550 um

Table A sits at the northwest corner (R0, pins facing south) and table B at
the southwest corner (MX, pins facing north). The ingress lies in the 168 um
between them, where the ``evt_*`` pins are. The arithmetic fills eastward, and
the egress, lane registers and MBIST engine sit at the east end beside the
``inc_*``, ``csr_*``, ``mbist_*``, ``scan_*``, ``clk`` and ``rst_n`` pins.
That places 50 pins on the west edge and 114 on the east edge.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (estimate)
   * - 15,000 cells at 18 um2
     - 270,000 um2
   * - eight banks of 685 x 220 um
     - 1,205,000 um2
   * - own core at 52%
     - 2,840,000 um2
   * - four lane footprints
     - 3,608,000 um2
   * - core needed
     - 6,448,000 um2
   * - core chosen
     - about 2,830 x 2,300 um (6,509,000 um2)
   * - die at 1.2:1
     - about 2,850 x 2,380 um

The core height is set by the lane column, four lanes of 550 um and three
channels of 30 um (2,290 um). Across the core, the lanes, the crossbar band
(about 420 um) and the bank column (685 um) leave about 85 um for the port
buffer strip and the channels beside the band. The margins of about 40 um on
the north and south edges hold the tap rails, and those on the east and west
edges are about 10 um. The top's own utilization at this outline is about 51%.

The lanes are stacked against the west edge, ``u_lane0`` at the north, all in
R0, with channels of at most 30 um and a strip at the west edge for the port
buffers. East of them a band of about 420 um holds the increment ingress, the
crossbar and the merge queues, with the APB slave, TAP, MBIST controller and
registers at its north end under their pins. The banks form one column against
the east edge as four facing pairs, bank 2p in R0 above and bank 2p+1 in MX
below, with their pins facing a band that holds the pair's read data
registers, forwarding and write-back. The readout sits between the middle two
pairs, beside the ``ro_*`` pins on the east edge. The pair bands and the
readout hold logic. Every gap between macros or partitions that holds none is a
channel of at most 30 um.

As built (run records first-placement, top-readout-room and top-outline),
the first synthesis set the outlines. The lane's die is 1,562.88 x 529.20 um
(2.95:1). The top's own cells and banks take 1,377,408 um2 at the floorplan
and the lane footprints 3,308,306 um2, so at 52% a 1.2:1 die needs a core of
about 2,180 um in height. That is 60 um less than the lane column above
allows for, so the channels, the pair bands and the readout gap shrink to
their least workable sizes. We keep the rail margins of 56.7 um, since a
thinner margin gains almost no core height and costs IR drop, and make the
core wider instead.

.. list-table:: Top outline as built
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 2,762.40 x 2,302.02 um (1.200:1)
   * - core
     - 2,743.20 x 2,188.62 um, 5,715 sites by 579 rows
   * - margins
     - 56.7 um north and south (tap rails), 9.6 um east and west
   * - utilization at the floorplan
     - 51.1%
   * - lanes
     - 11.3 um from the north and south core edges, channels of 15.1 to
       18.9 um, 20 um from the west core edge
   * - pair bands
     - 68.8 um for pairs 0 and 3, 90.4 um for pairs 1 and 2
   * - readout gap between banks 3 and 4
     - 96.5 um

The outer pair bands were less than a third full at 90 um, so they give up
the height. The inner two carry the read data of the outer pairs on its way to
the readout and keep 90.4 um: with all four at about 80 um, global routing
ended with four gcell edges over capacity beside bank 4. The readout, about
27,000 um2 of cells at a placement density of 0.65 plus its halos, needs at
least 90 um, and a region keeps it in the gap during global placement. The
top's global route ends with no overflow. The banks sit 1.8 um from the east
core edge and the back-to-back pairs 2.9 um apart. Each bank's row of pins
sits 1.6 um inside a router cell of 7.2 um, which leaves the pins' cell free
for their wires.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``evtN_*``
     - 200
   * - east
     - ``ro_*``
     - 67
   * - north
     - ``apb_*``, ``tap_*``, ``scan_*``, ``clk``, ``rst_n``
     - 144

Power grid
----------

Supply enters only at six taps per rail on TopMetal2, three on the north edge
and three on the south edge. VDD taps are at x = W/6, W/2 and 5W/6 (460.4,
1,381.2 and 2,302.0 um as built) and VSS taps one strap pitch east of each.
Two of those columns lie over the lane column and one over the banks.

- The top's TopMetal2 straps run north-south across the core and 6.5 um past
  its north and south edges, so current can flow over the lanes.
- TopMetal2 tap rails, 18 um wide, along the north and south core edges tie
  each tap to every strap, VSS inside (12.5 um from the core) and VDD outside
  it. Every strap meets its rails through a TopMetal1 jog with a via array on
  the strap's end and another across each rail, and a VDD jog passes under
  the VSS rail. TopMetal1 runs vertically and Metal5 is about seven times as
  resistive as TopMetal2, so without these rails nothing thick would spread
  tap current east-west. A VSS strap that ran into its rails on TopMetal2
  alone, with no via there, was joined to the south rail by one resistor in
  the sign-off's IR solver (run record vss-rail-join).
- The rows west of the lanes lie under the first VDD strap, and a narrower
  VSS strap runs beside it there.
- Up to release 2.0 the VDD and VSS rails of each edge lie 4.0 um apart and
  the first VDD strap 2.0 um from the west VSS strap, closer than the kit's
  rule TM2.bR allows (5.0 um beside a line wider than 5.0 um over a run of
  more than 50 um). Release 2.1's tops draw the VDD rails and that strap
  back to 5.0 um but beside their via arrays and tap pins (section ECO 2,
  TopMetal2 of the supply).
- Each lane draws its TopMetal1 straps, which are its supply pins, at the same
  pitch and offset as the top's TopMetal2 straps, which lie along them and join
  them by via arrays. The pitch is chosen so that every tap falls on a strap of
  its own net.
- Inside a lane, Metal1 rails joined to the TopMetal1 straps feed the cells,
  and Metal5 straps cross the tables' Metal4 supply pins. The top's own area uses Metal1
  and TopMetal1 under the TopMetal2 straps, and one pair of Metal5 straps
  crosses each bank's Metal4 pins across its middle. A strap every 22.68 um,
  as in the lanes, made the bank pins a north-south path beside the TopMetal
  straps, and one of them went over the current-density limit (run record
  current-density-banks).
- Lanes route signals on Metal1 to Metal5. The top routes signals up to
  TopMetal1, none across a lane and none on TopMetal2.

The IR limit is 2% (24 mV) at 1.25 times the power-virus power. Drop scales
with current, so that is 1.6% at the power that sign-off simulates. The levels'
drops add, and the limit is shared as 1.0% (12 mV) for the top, from the taps to
the lanes' pins, and 0.6% (7.2 mV) inside a lane.

The power virus runs every lane at one event per cycle with random crystal
pairs spread over all banks, and its power on the final netlist is the
reference for IR drop. A first estimate of that power is about 190 mW (56 mW of
SRAM access, 80 mW of clock for about 15,000 flops, and the rest logic). At
1.25 times that is about 200 mA per rail, or about 33 mA per tap. Current
density must stay under 70% of the technology LEF's DC limit at 1.25 times the
simulated power. The tap current is small against the TopMetal2 rails, so the
limit matters mainly on Metal5 and the via stacks around the SRAMs.

As built (release 1.0), the workload run's power-virus window gives 26.7 mW
for each lane and 134.3 mW for the block, below the estimate. The static drop
is 3.7 mV at the top and 0.5 mV in a lane, and at most 5.3 mV for both at 1.25
times the power. The six taps of each rail carry between 9.3 and 25.9 mA, the
north and south taps of a column within 1 mA of each other. The current
density is at most 36.5% of the DC limit, on a bank's Metal4 supply pin.

The bank cluster, where eight SRAMs, the crossbar and the queues draw current
far from the taps, and the lanes' multiplier region are the expected hot spots.
Their added straps and vias, and the moves of their clock buffers, are steps of
their own in the grid and clock scripts, so that the IR maps can show each hot
spot before and after (run record hotspots). As built, none comes near a
limit: at 1.25 times the power the pair bands drop at most 3.1 mV, the strip
west of the lanes 2.8 mV and a lane instance with both levels 5.2 mV.

Test
----

Full scan covers the ``clk`` and ``apb_pclk`` domains. The TAP stays outside
the chains because it controls test. A chain never crosses a clock domain,
holds at most about 1,000 flops, and never ends on a synchronizer's first
stage. A lane holds about 3,000 flops and has four chains on its own scan
ports. The top has 22 chains in all, the lanes' 16 and six of its own, as listed
in the interface specification, section Scan.

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with their test enable on
``scan_en``, so every gate is open while the chains shift. SRAMs, clock gates
and synchronizers are all instantiated through wrappers.

Size
----

The merge-queue depth per bank is the package parameter ``MERGE_DEPTH``. It is
planned at 4, and 2 to 8 is accepted. It is the parameter that moves the size
most, and it is set after the first synthesis to bring the total nearest
83,000 placed cells. The throughput is stated at depth 4.

.. list-table:: Planned size (estimates)
   :header-rows: 1

   * - Item
     - Cells
     - SRAMs
   * - lane, each
     - 17,000
     - 2
   * - top
     - 15,000
     - 8
   * - unique
     - 32,000
     - 10
   * - placed
     - 83,000
     - 16

The first synthesis replaced these estimates, and the first full pass gave the
placed counts (run records first-placement and lane-signoff, top-signoff). Every
depth came out above 83,000 cells, because the kit has no full-adder cell and
the lane's fourteen multipliers map to many small gates. The lane's standard-cell
area (about 260,000 um2) is still below the plan's 306,000 um2. Depth 2 comes
nearest to 83,000, so ``MERGE_DEPTH`` is 2, and the throughput is recorded at
both depths.

.. list-table:: Size at the first synthesis
   :header-rows: 1

   * - ``MERGE_DEPTH``
     - lane
     - top
     - block, four lanes and top
   * - 2
     - 19,329
     - 10,484
     - 87,800
   * - 4
     - 19,329
     - 13,837
     - 91,153
   * - 8
     - 19,329
     - 21,570
     - 98,886

At depth 2 the sign-off runs count 18,779 logic cells in a lane and 9,860 in the
top, 84,976 in all, and 21,239 and 16,100 placed cells with the clock trees,
repair buffers and tie cells, 101,056 in all. The counts include the SRAMs.

ECO 1: saturation status
------------------------

Release 1.1 adds one function to release 1.0: a flag per bank and view that a
clipped increment sets, and the read-only register ``SATURATED`` that takes the
flags at each frame's last beat (interface specification, section Saturation
status). It is made as an ECO on release 1.0's routed top, so the lanes, their
views and every standing cell of the top stay as they are.

Logic
~~~~~

In each bank the add stage already forms ``sum[view]``, the 17-bit sum of a
view's count and its increment, and writes 65535 when bit 16 is set. A clipped
increment is ``adding_valid & ~adding_zero & sum[view][16]``, so a drain or a
clear, which write zero, never sets a flag. The two flags sit beside the add
stage on the free ``clk`` and are cleared by ``frame_done``, the term at which
``FRAMES`` counts. The drain's last clear can come several cycles before the
last beat is taken (``ro_ready`` low), and in that cycle none of the bank's
clock gates need be open. This is why the flags must not sit on a gated leaf
(design review E1).

The register block keeps ``saturated[15:0]``, loaded from the sixteen flags by
``frame_done``, and reads word 7 as ``{frames[15:0], saturated}``. Both
halves change at the same edge, so a read sees either the state before the
last beat or the state after it (E4). Offset 0x01C joins the read-only words,
so a write to it ends with ``apb_pslverr`` as it did before.

The change is kept as patches (``eco/saturation/rtl.patch``, ``tb.patch`` and
``model.patch``). ``make saturation-sources`` copies ``rtl/``, ``tb/``,
``model/`` and ``design.json`` into ``build/hib_saturation/src`` and applies
them with no fuzz, so ``make layout`` still builds release 1.0 from the
unpatched files.

Method
~~~~~~

The patched RTL is synthesized exactly as the top is. Its synthesis has 10,632
cells against release 1.0's 10,411. Without buffers and tie cells the patch
adds 197 cells: 32 flops and 165 gates, the rest being buffers that synthesis
spreads differently. The synthesis is only the reference. The ECO does not copy
its cells but builds the same function from release 1.0's own nets:

1. ``scripts/eco_saturation_nets.py`` finds the nets of release 1.0 that the
   new logic must read: each view's carry out of each bank's adder, the
   last-beat term and the APB slave's accept term. For each candidate net it
   evaluates the cone of the final netlist over every input value and keeps
   the one equal to the function (or its complement) that the patched
   synthesis gives. A carry cone has 21 inputs, so each proof covers 2,097,152
   values.
2. ``flow/hib/eco_saturation.tcl`` reads ``build/hib/final.odb`` and its
   parasitics, removes the filler cells, and adds per bank and view a NOR for
   the clipped term, an AOI and a NOR for the hold and clear, and a scan flop.
   The register block gets sixteen hold multiplexers and flops, a decode of
   word 7, an AND-OR in front of each ``response_rdata`` flop and a gate in
   front of ``response_error``. The read multiplexer of release 1.0 answers 0
   for word 7, so the new value is ORed into its output, which keeps every
   standing load. Reset and scan enable come from a standing flop of the same
   reset.
3. Each new flop is clocked from the nearest leaf of ``clk`` that passes no
   clock gate and drives flops alone, found by tracing every clock net back
   through buffers to the port. Release 1.0 has 38 such leaves. Where the
   nearest one already drives eight sinks (the library's fanout limit), a new
   leaf buffer of the same cell is added on its parent, so the new flops are
   clocked at the depth of their neighbours. Six new leaves were needed.
4. The 32 new flops are appended to the shortest ``clk`` chain of the top,
   found by tracing each chain back from its ``scan_out`` port. Chain 16 grows
   from 343 to 375 flops.
5. Every standing cell is locked while the new cells are legalized in the
   freed sites, and kept as it is (``set_dont_touch``) while repair buffers
   the long flag nets (bank 7 to the register block is about 2,600 um) and
   fixes hold. Only the nets that gained or lost a pin are routed again,
   incrementally. The top is then filled and extracted again.

The ECO's configuration, ``signoff/hib_saturation.toml``, includes the top's
locked limits, times every mode at every corner, and adds a frozen comparison
with release 1.0's routed top (outline, pins, pin order, placement and clock
tree). Its own goals are derived in the run record eco-saturation from the
patch's size at synthesis: at most 296 cells added (1.5 times 197, which leaves
room for repair buffers on the long flag nets), none removed, resized or moved,
and at most 800 nets rerouted. The sign-off command's equivalence check proves
the ECO's netlist equal to the patched synthesis.

Speed grade 130 MHz (release 1.2)
---------------------------------

Release 1.2 adds a second speed grade beside the 115 MHz one. It is release
1.1's function, the RTL with ECO 1's patch, implemented afresh at 7.692 ns
(130 MHz) at the same slow corner, and it drops into the chip in place of
release 1.1's views. Its levels are ``hib_lane_130`` and ``hib_130``, with the
same modules, instance, clock, mode and port names. ``make GRADE=130`` builds
them in ``build/hib_lane_130`` and ``build/hib_130``, and a plain ``make``
still builds release 1.0 and the ECO exactly as released.

Why 130 MHz
~~~~~~~~~~~

The banks' two-port SRAM takes 6.56 to 6.70 ns from clock to ``DOUT`` at the
slow corner, about 7.03 ns with the 5% late derate. At 7.692 ns, less the
0.26 ns of uncertainty and the read register's setup, about 0.25 ns is left
for wire and skew, and release 1.1's bank read paths (+1.13 ns at 8.695 ns)
keep about +0.13 ns. A faster grade would need the read-modify-write timing
of the banks changed, which is fixed by the requirements.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Only ``clk`` in ``func`` and ``mbist`` changes, from 8.695 to 7.692 ns.
``apb_pclk``, ``tap_tck``, the uncertainty, OCV, corners, drivers and loads
are those of the 115 MHz grade, and ``shift`` is unchanged.

The delays outside the block do not shrink with the clock. The coincidence
processor still sits across the die, the DMA neighbour's logic is the same,
and the chip's floorplan is kept, so the port budgets keep their values in ns
and the block absorbs the whole 1.003 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside (ns)
     - Left inside at 115 MHz (ns)
     - Left inside at 130 MHz (ns)
   * - ``evtN_*``
     - 5.65 (73% of 7.692)
     - 2.785
     - 1.782
   * - ``ro_*``
     - 3.9
     - 4.535
     - 3.532
   * - ``apb_*``, ``tap_*``, scan
     - 8
     - as at 115 MHz
     - as at 115 MHz
   * - ``rst_n``
     - none, bounded to 7.692 ns from the pin
     - 0.435
     - 7.692 less the reset tree

At 115 MHz ``rst_n`` sat under the test ports' 8 ns budget, which left
0.435 ns. At 7.692 ns that budget would leave -0.308 ns, so any input delay
within it would break the reset's bound. ``rst_n`` is an asynchronous input
of ``clk`` and has no port budget at either level of the grade. It stays
bounded to one core period from its pin (``set_max_delay`` with the period),
and the recovery and removal checks at the synchronizers time its release.
The crossing bounds between ``clk`` and ``apb_pclk`` or ``tap_tck`` are one
core period as well, so they shrink to 7.692 ns.

The lane's budgets follow the same derivation as at 115 MHz (section Event
links). The top's path from an ``evtN_*`` port to the lane pin still takes up
to 0.35 ns, so ``evt_*`` keep 6.0 ns outside and 7.692 - 6.0 - 0.26 =
1.432 ns inside the lane, against 2.435 ns at 115 MHz. The top's paths to the
lane's other ports (clock-to-output, up to 2.4 mm of buffered wire and a few
gates) still take some 3.5 ns, so those ports get 5.0 ns outside. That keeps
1.5 ns in hand at the top and leaves 2.432 ns inside the lane.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Budget outside, 115 MHz (ns)
     - Budget outside, 130 MHz (ns)
     - Left inside, 130 MHz (ns)
   * - ``evt_*``
     - 6.0
     - 6.0
     - 1.432
   * - ``inc_*``, ``csr_*``, ``mbist_*``, scan
     - 5.5
     - 5.0
     - 2.432
   * - every port in ``shift``
     - 8
     - 8
     - 31.74

The constraints keep one file per level. ``constraints/hib.sdc`` and
``constraints/hib_lane.sdc`` take the core period from ``core_period`` and
the lane's inner budget from ``operation_budget``, whose defaults are release
1.1's literal values (8.695 and 5.5 ns). The grade's files
(``constraints/hib_130.sdc`` and ``constraints/hib_lane_130.sdc``) set them to
7.692 and 5.0 ns and source the common file, and each grade has its own mode
files. Every figure is written once, and none is computed, because 1000/115 =
8.6957 ns and 1000/130 = 7.6923 ns are both longer than the periods that the
limits give. Release 1.1's final DEFs were rebuilt after this change and
matched the checksums of its release run (``make check-release``).

Floorplan
~~~~~~~~~

The grade is a drop-in replacement. Its die, core and rows, its pins and their
order, the lanes' outline and pins, the placement and orientation of every
SRAM and lane, the power grid and the six supply taps of each rail are release
1.1's. The floorplan scripts compute the die, macros and grid as before, and
take every pin's layer, shape and place from the 115 MHz level's floorplan
(``place_pins_from``), since the pin placer would otherwise follow the new
netlist. ``make GRADE=130 check-floorplan check-floorplan-top`` compares the
grade's placed and routed DEFs with release 1.1's routed ones, item by item.
Standard cells are synthesized, placed, clocked and routed anew.

Clock tree
~~~~~~~~~~

The tree is built as at 115 MHz, with the banks' leaf buffers spread along
the pair bands. The builder then clocks a bank's SRAM and its read registers
within a few ps of each other, in either order, which leaves the bank read
paths no margin for routing. At the grade each leaf net's read registers
(``read_data`` of every bank, eight per leaf, four leaves per bank) get an
``sg13g2_buf_2`` of their own after the tree is built. The read registers are
then clocked 0.18 to 0.32 ns after their SRAM's clock pins. This is
useful skew: the read paths gain that much, and the read-modify-write paths
that the read registers launch lose it out of about 1 ns in hand. Hold only
gains, since the SRAM's clock-to-``DOUT`` is several ns at every corner and
the read registers launch later. ``make GRADE=130 sram-clocks`` holds every
SRAM clock pin of both routed levels, at the slow and fast corners, to no
later than the earliest register that captures its read data. The lanes'
tables meet this without help, since their leaf buffers sit beside the clock
pins.

Power
~~~~~

The power virus is the same workload at the grade's period (the bench's
``+period_ns``), so its power rises with the clock, to roughly 152 mW from
release 1.1's 134.6 mW. The IR limit and its split between the levels, the
1.25 times factor and the 70% current-density bar are unchanged and are
measured again on the grade.

Spare cells in the base layers (release 2.0)
--------------------------------------------

Release 2.0 puts spare cells into the base layers of every level of both
grades, so that a later functional change can be made by rewiring spares in
metal alone. The function is release 1.1's (the RTL with ECO 1's patch, and
release 1.3's testbench and model). Both grades are built by the one grade
flow from those sources: the 115 MHz grade as ``hib_lane_115`` and
``hib_115`` (``make GRADE=115``, held to the specification's 115 MHz limits,
those of release 1.1's levels) and the 130 MHz grade as ``hib_lane_130`` and
``hib_130`` (``make GRADE=130``). Module, clock, mode, port and instance
names are unchanged; every spare's name starts with ``spare_``. Both grades
are drop-in replacements for release 1.1's views, held to release 1.1's die,
core, rows, pins and pin order, lane outline, macro places and orientations,
power grid and taps by ``make check-floorplan check-floorplan-top``.

Constraints of the 115 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``constraints/hib_115.sdc`` and ``constraints/hib_lane_115.sdc`` set
release 1.1's figures as literals (``core_period`` 8.695 ns, the lane's
``operation_budget`` 5.5 ns) and source the common files, so the grade meets
the 115 MHz limits as they stand, ``rst_n`` under the 8 ns budget of the test
ports included. Its clock tree follows the 130 MHz grade's rule: each bank's
read registers get leaf buffers of their own, so no SRAM clock pin is later
than the registers that capture its read data (``make GRADE=115
sram-clocks``); this ends release 1.1's late bank 4 clock.

A group
~~~~~~~

A group is one fixed set of cells, chosen from the kinds that the control
logic uses most: two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_a21oi_1`` (AND-OR-invert), one
``sg13g2_o21ai_1`` (OR-AND-invert), one ``sg13g2_mux2_1``, one
``sg13g2_xor2_1``, one ``sg13g2_buf_8`` (the drive that repair uses for long
nets) and one ``sg13g2_sdfrbpq_1`` (the chains' scan flop with asynchronous
reset), with one ``sg13g2_tiehi`` and two ``sg13g2_tielo``: 15 cells. The plan
has one tie of each kind, 14 cells; but a group has 24 inputs to tie, and the
kit's Liberty gives every output, the tie cells' too, a fan-out limit of 8,
which sign-off's electrical check holds. The tie-high takes the flop's reset,
both NANDs' inputs, the XOR's and the buffer's (8 pins), and the two
tie-lows take the rest, the flop's D among them (16 pins).

Every spare gate input is tied through its set's tie cells, never straight to
a rail, and every output is open. Gates and ties are ``dont_touch``, so repair
neither removes nor resizes them. A spare flop is left free for the tree
builder (a ``dont_touch`` flop stops it): it is clocked from the clock port of
the register nearest to it, ``clk`` or, beside the APB slave, ``apb_pclk``,
never ``tap_tck``, ungated, and the tree balances it like any other sink. Its
D is tied low, its reset high (inactive), its scan enable is ``scan_en``, and
stitching by place puts it into the nearest chain of its domain, never at a
chain's end, where its state, which no reset clears, would reach a scan
output. Repair may resize a spare flop's drive (two at each top are
``sg13g2_sdfrbpq_2``).

Placement
~~~~~~~~~

``scripts/spares.py`` draws the plan from the level's DEF after global
placement, and ``flow/spares.tcl`` creates the cells there, before the chains
are stitched; the placement stage legalizes them with the rest. The plan
takes the rows less the macros' and lanes' halos with a margin (14 um at the
tables, 12 um at the banks, 24 um beside the lanes), and takes any span of
free rows narrower than 40 um as a channel, which gets no spare. In that
area it puts:

- a complete group beside the endpoints of each of the thinnest 130 MHz path
  classes (design review S2): in a lane each table's read registers, the
  ingress's handshake registers behind ``evt_valid`` and the MBIST engine
  behind ``mbist_*``; at the top the read registers of each bank pair;
- a row of groups at mid-height in each band of rows between two macros
  (design review S3): the lane's rows between its tables, the top's four pair
  bands and the readout gap;
- groups on a grid over the rest, 156 by 132 um in a lane and 225 by 240 um
  at the top, centred on the free rows; a grid point on a macro, halo or
  channel moves to the nearest free rows and stays only if a register needs
  it, and a point inside a band is left to the band's row;
- a group beside any register that would still lie beyond the level's reach
  (150 um in a lane, 250 um at the top, Manhattan, less 5 um for
  legalization).

The lane's grid gives points at about x = 80 + 156 k and y = 66 + 132 j; the three
westmost columns lie on the tables, so the band between them is served by its
own row and by the groups beside the tables' read registers, the ingress and
MBIST. At the top the lanes take the west of the core and the crossbar band
(about 436 um of free rows between the lanes' keep-out and the banks') gets
two columns; the banks' column is served by the pair bands' rows.

Clusters of capacity
~~~~~~~~~~~~~~~~~~~~

The spares are sized against the one change the block has seen (design
review S1). ECO 1 added 32 flops and 104 gates besides its repair buffers. At
the top, clusters stand at the places where ECO 1 put its cells, which the
plan reads from release 1.1's routed top: ``spare_regs`` at the SATURATED
flops (16 flops, 16 MUX2, 20 AND-OR-invert, 20 OR-AND-invert, 4 NAND2, 4
NOR2, 4 inverters and their ties), ``spare_decode`` at ECO 1's read decode
beside the APB slave (4 NAND2, 4 NOR2, 2 inverters), and for each bank and
view a cluster ``spare_bankKvV`` at that view's clip flag (1 flop, 1
AND-OR-invert, 3 NOR2, 1 inverter): 2 flops and 10 gates a bank. Long-net
buffers ``spare_xbarN`` (``sg13g2_buf_8``, each with its own tie) stand every
400 um along the crossbar band. A lane gets ``spare_cfg`` at its
configuration registers (8 flops, 8 MUX2, 10 AND-OR-invert, 10
OR-AND-invert, 4 NAND2, 4 NOR2, 4 inverters) and ``spare_req`` at its
request handshake and clock gate (2 flops, 2 AND-OR-invert, 1
OR-AND-invert, 2 NOR2, 2 NAND2, 2 inverters).

Budget
~~~~~~

The plan aims at about 2.5% of a lane's placed cells and 4% of the top's,
with a ceiling of 5% at any level. The 52% utilization (plus or minus 2
points) is the floorplan's figure, before spares exist, and stays met (51.9%
in a lane, 51.2% at the top); the spares' own area is reported beside the
placed utilization.

.. list-table:: Spares of the first closed build (make spare-check on commit 19a0909's layouts)
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of placed cells
     - Spare area (um2)
     - Placed utilization with (without) spares
   * - ``hib_lane_115``
     - 36
     - 617
     - 2.79%
     - 8,424
     - 59.3% (58.2%)
   * - ``hib_115``
     - 34
     - 773
     - 4.62%
     - 10,812
     - 54.3% (53.9%)
   * - ``hib_lane_130``
     - 35
     - 602
     - 2.71%
     - 8,225
     - 59.1% (58.1%)
   * - ``hib_130``
     - 34
     - 773
     - 4.52%
     - 10,816
     - 54.4% (54.0%)

The lane is above the plan's 2.5% and the top above its 4%, both under the
ceiling: the third tie of a group, the groups beside the thin classes'
endpoints and the per-view bank clusters (which ECO 1's places need) add to
the plan's count.

The spare check
~~~~~~~~~~~~~~~

``make GRADE=N spare-check`` (``scripts/spare_check.py``, among each grade's
own checks) reads each final DEF and reports spares by kind and region with
their area and share against the ceiling; the tie of every spare input (a
spare tie of the same set, at most 8 pins a tie, D low and reset high on the
flops) and each spare flop's clock and scan enable; that no spare stands in a
halo, a channel, outside the core or under a tap rail, and that no supply
shape on Metal2 or Metal3 lies over a spare's signal pin; the worst distance
from a register to a complete group, by region (a lane's tables' band,
arithmetic and egress; the top's register block, crossbar band, each pair
band and the readout gap); and, for each path class of the level, the slack
left with one spare NAND2 of the nearest group inserted before the class's
worst endpoint, with a wire of twice the Manhattan distance, its delay from
the slow Liberty's tables and the kit's wire values with the late derate. At
the top it maps ECO 1's added cells, by function and place, onto unused
spares within reach and fails on any cell left over. It fails on a bare or
unread input, and on each of three planted faults: the groups of the lane's
tables' band removed, one spare input left floating, and the top's
register-block cluster removed.

``make GRADE=130 spare-trial`` compares the estimate with sign-off once: on a
scratch copy of the 130 MHz lane's routed database it inserts, in metal only,
the spare NAND2 that the check names for the TOF stage's worst endpoint, and
sign-off times the copy. The estimate is conservative (run record
spare-cells).

ECO 2: delayed-coincidence filter (release 2.1)
-----------------------------------------------

Release 2.1 adds ``EVENT_FILTER.DISCARD_DELAYED``, which keeps delayed-window
coincidences (bit 45 of the event word) out of the prompt image (interface
specification, section Delayed coincidences). Release 2.0's base layers are
held, so the change is made at both grades by rewiring release 2.0's spare
cells in Metal1 to Metal3 alone. With the bit clear the block is release 2.0.

Logic
~~~~~

The ingress keeps bit 45 of the head and skid words on two flops of their
own. They load without regard to ``take``, which is the 130 MHz lane's
thinnest path (``evt_valid`` through the handshake to the head word's clock
gate enable, +0.26 ns), so nothing new joins it (design review D1). The head's
flag loads whenever the head is free, from the skid's flag if the skid holds a
word and from ``evt_data[45]`` otherwise. The skid's flag loads whenever the
head is blocked and the skid is empty. A flag loaded without a word is never
read, because a word and its flag always load together. ``evt_data[45]``
passes one multiplexer before its flop, like the word's other bits.

The discard is applied at admission, where every input is a register::

  discard      = DISCARD_DELAYED & head_flag & !head_word[44]
  admit_event  = admit & !head_word[44] & !discard
  credit taken = admit & !discard

``admit`` itself is unchanged, so a discarded word leaves the head under
exactly the conditions of an admitted one, and ``head_valid``,
``skid_valid``, ``evt_ready``, the clock gate enables, the frame hold and
``admit_marker`` keep their logic. A discarded word never reaches the tables
or the pipeline, so it is counted in neither ``EVENTS`` nor ``DROPPED``, and
it takes no credit.

``EVENT_FILTER`` is register index 9 of the lane. Its flop is written by a
register write of index 9 and reset by the lane's core reset, like the other
configuration registers, and the read multiplexer returns it at index 9. The
top's decode lets the configuration range run to index 9, so 0x124 is served
and 0x128 still ends with ``apb_pslverr``.

The change is kept as patches (``eco/delayed/rtl.patch``, ``model.patch``
and ``tb.patch``) against release 2.0's sources, the RTL with ECO 1's patch.
``make delayed-sources`` copies the sources to ``build/eco_delayed/src`` and
applies ECO 1's patches, then ECO 2's, with no fuzz. The RTL writes the new
registers as plain flops with an enable on ``clk``, which is what the spare
flops with a hold multiplexer on D are.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_delayed_map.py`` reads a grade's routed lane or top and writes
the edits of the ECO stage. It finds each net that the new logic reads by its
function, evaluated over every value of the registers that feed it: in the
lane ``admit``, its complement, ``head_free``, ``admit_event``, the decode of
a register write and of the data state; at the top the term of the
configuration range. Synthesis names these nets differently at each grade, so
no name is taken from a netlist.

The new logic is built from spare kinds alone. In the lane, 3 flops, 5
multiplexers and 17 gates carry it:

- the flags: an AOI21 (head free and skid empty), two multiplexers for the
  head flag and one for the skid flag, and a NOR2 (head blocked and skid
  empty);
- the discard: a NAND2 and a NOR2 form ``discard``, an AOI21 and an inverter
  form ``head_word[44] | (DISCARD_DELAYED & head_flag)``, which takes the
  marker bit's pin of the gate that forms ``admit_event``, so the event
  enable gains no gate level at all; a NOR2, a NAND2 and an inverter form
  the kept admission and its complement for the three pins of the credit
  count's adder that read ``admit``;
- the register: six gates decode a write of index 9 and a multiplexer holds
  the flop; two gates and a multiplexer put the flop at index 9 of
  ``csr_rdata[0]``'s input.

At the top one standing pin moves: the OAI21 that forms ``!word[3] |
(word[2:0] == 0)`` reads ``word[1]`` in place of ``word[1] | word[0]``, and
then forms ``!word[3] | (word[2:1] == 0)``, the range to index 9. No spare
is used.

The spares are chosen to keep the touched nets short. The two flags and their
multiplexers stand among the flops of the head word, so that bit 45 has the
wire and the setup and hold margins of the word's other bits, and
``EVENT_FILTER`` stands beside the configuration registers. The script then
proves each edited cone against the patched function over every value of its
inputs (the flags, the register's write and read, ``admit_event``, and the
four credit bits with ``credit_ok``, where ``admit`` is replaced by the kept
admission), and fails on a planted swap of the head flag's hold inputs.

TopMetal2 of the supply
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's top breaks the kit's recommended rule TM2.bR, a space of 5.0 um
beside a TopMetal2 line wider than 5.0 um where the two run side by side over
more than 50 um, in three places at both grades: the VDD and VSS tap rails of
the south and of the north edge, 18 um wide and 4.0 um apart over 2,699.8 um,
and the first VDD strap (8 um) and the west strip's VSS strap (6 um), 2.0 um
apart over 2,201.6 um. The kit's deck, and so sign-off's DRC, does not report
them (verification notes, section Wide-line spacing).

ECO 2's top mends them in ``flow/eco_supply.tcl``, the first stage on
release 2.0's routed top, before the metal-only stage. Of each pair it draws
one line back until the gap is 5.0 um, but beside the via arrays and tap
pins of that line's own net, whose TopMetal2 stays as it was; a piece so kept
runs at most 50 um beside the other line, which the rule allows. Of the two
lines of a pair, one on which a kept piece would run further cannot be
narrowed, and of two that can, the one that keeps less metal is. So:

- each VDD rail loses 1.0 um on the edge that faces its VSS rail, but for 37
  pieces beside its 36 via arrays and three taps (8.0 to 22.9 um each, 334.9
  um in all), and is 17 um wide elsewhere;
- the first VDD strap loses 3.0 um on its east edge, but for 4 um at each end
  where its jogs' via arrays lie, and is 5.0 um wide elsewhere; its via array
  to the TopMetal1 strap beneath lies in the 5.0 um that stays.

No via, tap pin, cell or signal wire changes, so the top's abstract and pins
are release 2.0's and the chip's straps land as before. The stage fails
unless its DEF equals release 2.0's but for TopMetal2 stripes of the supply
nets, unless no pair breaks the rule after it, or unless every via array's
and tap pin's TopMetal2 still lies on its net's lines. TopMetal2 is the one
mask that this adds to the ECO at the top, which the ECO's layer rule
(Metal1 to Metal3 alone) did not foresee; it is listed in the top's
``[frozen]`` table and in the mask comparison as changed, with this reason.

