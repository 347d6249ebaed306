Nashira-HIB interface
=====================

Nashira-HIB bins coincidence events from four event links into a 16 x 16 x 16
voxel image of two views, and drains the image to the DMA neighbor on every
frame marker. This page gives what can be seen at the block's ports and
registers, with enough detail to verify the block from it. The arithmetic of a
lane is given bit for bit in `Lane arithmetic`_, and the reference model in
``model/`` follows it.

Every figure below is at the top level ``hib`` unless a row names the lane
partition ``hib_lane``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset (active low)
     - Logic
   * - ``clk``
     - 110 to 115 MHz (9.091 to 8.695 ns); the 130 MHz grade 110 to
       130 MHz (9.091 to 7.692 ns)
     - ``rst_n``
     - lanes, crossbar, banks, frame control, readout, registers, MBIST
   * - ``apb_pclk``
     - 50 MHz (20 ns)
     - ``apb_presetn``
     - APB4 slave and its side of the register handshake
   * - ``tap_tck``
     - 25 MHz (40 ns)
     - ``tap_trst_n``
     - TAP controller and its data registers

The three clocks are asynchronous to each other. Every figure of this page
holds for ``clk`` in the range above; below 110 MHz some do not, such as the
length of a transfer, the window after a reset and a start from the TAP. Each
reset is asserted asynchronously and released through a two-stage reset
synchronizer in its own domain. While ``scan_mode`` is 1 the synchronizers are
bypassed and the reset ports act directly.

Each reset must be held low for at least 100 ns. That covers five ``apb_pclk``
periods, so the APB side always sees a core reset, and eleven ``clk`` periods.
A reset shorter than that is outside the specification.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears every ``clk`` register of the top and the lanes: the run bit,
       counters, configuration, queues, frame state and MBIST state. The
       crystal tables and the banks keep no valid contents (see
       `After a core reset`_). ``evtN_ready`` and ``ro_valid`` are 0 from
       the assertion on. An APB transfer to any register that is waiting for
       the core, or that starts while the core is in reset, completes with
       ``apb_pslverr`` set.
   * - ``apb_presetn``
     - Clears the APB slave. ``apb_pready`` is 0 while it is asserted. A
       transfer cut short by it may or may not have taken effect in the core.
       The first transfer after it completes normally, after the core has
       finished the cut transfer.
   * - ``tap_trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected. It has no effect
       on the core. An MBIST start still runs if ``tap_trst_n`` is asserted at
       the rising edge of ``tap_tck`` after Update-DR or later.

After a core reset
~~~~~~~~~~~~~~~~~~

When ``rst_n`` is released, frame control writes zero to all 512 words of the
eight banks in parallel, one word a cycle. The clear ends 515 ``clk`` cycles
after the core's reset synchronizer releases, about 520 cycles after ``rst_n``
rises, and ``STATUS.CLEAR_BUSY`` is 1 until then. A core reset also invalidates the crystal tables, because an
access in progress when the reset is asserted can corrupt a table word.
``CTRL.RUN`` is 0 after reset, so no event is admitted until software has
reloaded the tables, confirmed that the coincidence processor restarts all four
links at the start of one frame, and set ``CTRL.RUN``. Admission starts at the
later of the end of the clear and the write of ``RUN``.

A drain cut short by ``rst_n`` ends without ``ro_last``. The DMA neighbor shares
the core reset, so it must discard a frame that it has not seen ``ro_last`` for
when the reset is asserted.

Ports
-----

Every output of ``hib`` and of ``hib_lane`` comes from a register, except
``tap_tdo`` and ``tap_tdo_en``, which come from registers clocked on the
falling edge of ``tap_tck``.

Top level ``hib``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``evtN_valid`` (N = 0 to 3)
     - in
     - 1
     - west
     - event word valid
   * - ``evtN_ready``
     - out
     - 1
     - west
     - event word taken when ``evtN_valid`` and ``evtN_ready`` are both 1
   * - ``evtN_data``
     - in
     - 48
     - west
     - event word (`Event word`_)
   * - ``ro_valid``
     - out
     - 1
     - east
     - readout beat valid
   * - ``ro_ready``
     - in
     - 1
     - east
     - readout beat taken when ``ro_valid`` and ``ro_ready`` are both 1
   * - ``ro_data``
     - out
     - 64
     - east
     - two voxel words (`Readout`_)
   * - ``ro_last``
     - out
     - 1
     - east
     - last beat of a frame
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1
     - north
     - APB clock and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - north
     - write strobes
   * - ``apb_pprot``
     - in
     - 3
     - north
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - north
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - transfer end and error
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - in
     - 1
     - north
     - IEEE 1149.1 test access port
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - 1
     - north
     - test data out and its enable
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - north
     - scan shift enable and scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     - north
     - scan chains (`Scan`_)
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - core clock and reset

Lane partition ``hib_lane``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All lane ports are in the ``clk`` domain. The ``evt_*`` pins are on the west
edge and all others on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - in, out, in
     - 1, 1, 48
     - event link, as ``evtN_*``
   * - ``inc_valid``
     - out
     - 1
     - increment valid
   * - ``inc_ready``
     - in
     - 1
     - increment taken when both are 1
   * - ``inc_data``
     - out
     - 14
     - increment (`Increment word`_)
   * - ``csr_valid``
     - in
     - 1
     - register or table request, held until ``csr_ack``
   * - ``csr_write``
     - in
     - 1
     - 1 for a write
   * - ``csr_addr``
     - in
     - 11
     - request address (`Lane requests`_)
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_ack``
     - out
     - 1
     - one-cycle pulse that ends the request
   * - ``csr_rdata``
     - out
     - 32
     - read data, valid with ``csr_ack``
   * - ``csr_admit``
     - in
     - 1
     - admission allowed
   * - ``csr_resume``
     - in
     - 1
     - one-cycle pulse that ends the lane's frame hold
   * - ``csr_idle``
     - out
     - 1
     - no admitted event, marker or table access in the lane
   * - ``mbist_en``
     - in
     - 1
     - BIST enable of both tables
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse that starts the March test
   * - ``mbist_done``
     - out
     - 1
     - March test finished, held until ``mbist_en`` falls
   * - ``mbist_fail``
     - out
     - 2
     - failing table (bit 0 table A, bit 1 table B), valid with
       ``mbist_done``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's four scan chains
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and the top's core reset

Event word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[8:0]``
     - crystal A transaxial index
   * - ``[15:9]``
     - crystal A ring
   * - ``[24:16]``
     - crystal B transaxial index
   * - ``[31:25]``
     - crystal B ring
   * - ``[43:32]``
     - TOF difference tA - tB in bins, signed
   * - ``[44]``
     - frame marker
   * - ``[45]``
     - delayed-window coincidence (from release 2.1)
   * - ``[47:46]``
     - ignored

A word with the marker set carries no event, and its other fields are ignored.
Releases before 2.1 ignore bit 45, and so does release 2.1 while
``EVENT_FILTER.DISCARD_DELAYED`` is 0 (`Delayed coincidences`_).

A link can be offered one word in every cycle. ``evtN_ready`` is registered and
may be 1 before ``evtN_valid`` rises. It is 0 while ``CTRL.RUN`` is 0, during
the clear after a core reset and during MBIST, and falls within one cycle when
admission stops for one of these reasons. A lane's ingress holds up to two
words, so after its frame marker it can take one or two more words, which wait
there until the frame has drained. A lane takes an offered word into its
ingress register and admits it into the pipeline when all of these hold:
``CTRL.RUN`` is 1, no clear or MBIST is in progress, the lane is not holding for
a frame boundary, no table access takes the cycle, and the lane's output queue
has room for every event already in flight. Under no back-pressure and with no
register traffic, each lane admits one word per cycle.

Delayed coincidences
~~~~~~~~~~~~~~~~~~~~

From release 2.1 the coincidence processor may also send delayed-window
coincidences, from which randoms are estimated elsewhere, and flags each of
them in bit 45. With ``EVENT_FILTER.DISCARD_DELAYED`` set, a lane discards an
event word with bit 45 set in place of admitting it. The word is taken from the
link like any other and leaves the ingress under the same conditions as an
admitted event (``CTRL.RUN``, no clear or MBIST, no frame hold, no table
access in the cycle, room in the output queue). It takes no room in the output
queue, makes no increment and is counted in neither ``EVENTS`` nor
``DROPPED``. A discard takes no more link cycles than an admission, so a lane
still takes one word per cycle whatever share of the words is delayed.

A marker is handled as before whatever bit 45 holds. With ``DISCARD_DELAYED``
clear, bit 45 is ignored and the block behaves exactly as release 2.0.
``DISCARD_DELAYED`` is applied when a word leaves the ingress, so after a
write of ``EVENT_FILTER`` the words already in a lane's ingress (up to two) may
be judged with either value, and every later word with the new one.

As an example, with ``DISCARD_DELAYED`` set, lane 0 takes the words E1, D2,
E3, M4 on four successive cycles, where D2 has bit 45 set and M4 is a marker
with bit 45 set. E1 and E3 are admitted and binned, D2 leaves the ingress in
the cycle between them, and M4 ends the frame as any marker does. ``EVENTS``
of lane 0 grows by 2, ``DROPPED`` by the number of E1 and E3 that fall outside
the field of view, and ``MARKERS`` by 1.

Increment word
--------------

A lane sends one increment for each event that falls inside the field of view,
in admission order, and one marker increment for each marker.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[8:0]``
     - bank address ``{z[3:1], y[3:1], x[3:1]}``
   * - ``[11:9]``
     - bank ``{z[0], y[0], x[0]}``
   * - ``[12]``
     - view
   * - ``[13]``
     - frame marker; the other fields are 0

Lane arithmetic
---------------

All quantities are two's complement where marked signed. ``>>`` is a logical
and ``>>>`` an arithmetic right shift, and a product has the full width of its
operands' sum. Crystal positions are in units of 1/32 mm.

Table lookup
~~~~~~~~~~~~

Table A is read at the transaxial index of crystal A, and table B at that of
crystal B. Both tables hold the same map. A table word holds x in ``[15:0]`` and
y in ``[31:16]``, both signed.

The axial position of a crystal is

``z = (ring * RING_PITCH + AXIAL_ORIGIN) mod 2^16``, read as signed,

with ``ring`` and ``RING_PITCH`` unsigned and ``AXIAL_ORIGIN`` signed.

Geometry
~~~~~~~~

For each axis i in x, y, z, with A and B the two crystals' positions:

- ``s_i = A_i + B_i`` (17 bits signed, twice the midpoint)
- ``d_i = B_i - A_i`` (17 bits signed, the direction from A to B)
- ``S = d_x^2 + d_y^2 + d_z^2`` (34 bits unsigned)

Reciprocal length
~~~~~~~~~~~~~~~~~

``S`` is normalized by an even shift. If ``S`` is 0, ``h = 16`` and
``Sn = 0``. Otherwise, with ``lz`` the count of leading zeros of ``S`` in 34
bits, ``h = lz >> 1`` and ``Sn = S << (2 * h)``, kept to 34 bits.

The seed table has 64 entries of 10 bits, indexed by ``Sn[33:28]``. Entry ``k``
holds ``floor(512 / sqrt((k + 0.5) / 16) + 0.5)`` for k from 16 to 63, and 512
for k below 16. One Newton step follows:

- ``Y0 = SEED[Sn[33:28]]``
- ``M = Sn[33:16]`` (18 bits)
- ``T = (M * (Y0 * Y0)) >> 18``
- ``U = 3 * 2^16 - T``
- ``R = (Y0 * U) >> 10``

``R`` approximates ``2^16 / sqrt(Sn / 2^32)``, so 1/L is ``R * 2^(h - 32)`` per
unit of 1/32 mm.

TOF shift
~~~~~~~~~

- ``D = (tof * TOF_SCALE) >>> 8`` (20 bits signed, the TOF distance in 1/32 mm;
  ``tof`` signed, ``TOF_SCALE`` unsigned)
- ``Q = (D * R) >>> (16 - h)``, then saturated to the 18-bit signed range
  -131072 to 131071 (``Q`` is ``2^16 * D / L``)
- ``P_i = s_i + ((Q * d_i) >>> 15)`` for each axis (21 bits signed, the shifted
  point in 1/64 mm)

A negative ``tof`` means crystal A fired first, and ``P`` then lies on A's side
of the midpoint.

Quantizer and view
~~~~~~~~~~~~~~~~~~

For each axis:

- ``E_i = P_i - 2 * FOV_MIN_i`` (22 bits signed)
- the event is outside if ``E_i < 0``
- ``V_i = (E_i * VSCALE_i) >> 22``, with ``VSCALE_i`` unsigned
- the event is outside if ``V_i > 15``

An event outside on any axis is dropped and counted in the lane's ``DROPPED``
counter. Otherwise the voxel is ``(V_x, V_y, V_z)``, and the view is 0 when
``|d_x| >= |d_y|`` and 1 otherwise.

As an example, a field of view from -256 mm with 32 mm voxels has
``FOV_MIN = -8192`` and ``VSCALE = 2048`` on that axis.

Banks and counts
----------------

A voxel lives in bank ``{z[0], y[0], x[0]}`` at word ``{z[3:1], y[3:1],
x[3:1]}``. A word holds the view 0 count in ``[15:0]`` and the view 1 count in
``[31:16]``. Each count is 16 bits and saturates at 65535.

Every increment of a frame is counted exactly once, whatever its order against
other increments. Repeat hits on one voxel from one lane or several, in the
same cycle or in any later cycle, add up exactly, and the order of increments
within a frame is free.

The image of a frame holds all increments of events admitted between the
previous marker and this frame's marker on each lane. An event that a lane
admits after its own marker belongs to the next frame, even if another lane has
not yet sent its marker.

Frames and readout
------------------

When a lane admits a marker, it admits nothing more until the frame has
drained. When all four lanes' markers have reached the top and every queue and
bank pipeline is empty, the drain starts. It reads all 4,096 voxels in voxel
order, two voxels a beat, and clears each word after reading it. A lane admits
again from the second ``clk`` edge after the edge that takes the last beat.

Readout
~~~~~~~

A frame is 2,048 beats. Beat ``k`` (0 to 2047) holds the voxels with
``x = 2 * (k mod 8)`` and ``x + 1``, ``y = (k >> 3) mod 16`` and
``z = k >> 7``. ``ro_data[31:0]`` is the word of the even voxel and
``ro_data[63:32]`` that of the odd voxel. ``ro_last`` is 1 on beat 2047 only.
``ro_valid`` stays 1 until a beat is taken, and ``ro_data`` and ``ro_last`` do
not change meanwhile. ``ro_ready`` may be held low for any time.

Saturation status
~~~~~~~~~~~~~~~~~

From release 1.1 each bank keeps one flag per view that tells whether a count
of that view clipped in the current frame. An increment clips when the view's
count plus the increment exceeds 65535, so that 65535 is written. A count that
reaches 65535 exactly sets nothing, but every later increment of at least 1 to
that count clips. The flags are set by clipped increments alone. The clear
after a core reset, the drain's clear and MBIST writes never set them.

At the edge at which a frame's last beat is taken, which is the edge at which
``FRAMES`` counts, the sixteen flags are copied into ``SATURATED`` and cleared.
``SATURATED[7:0]`` holds view 0 of banks 0 to 7 and ``SATURATED[15:8]`` view 1.
``SATURATED[31:16]`` holds ``FRAMES[15:0]`` as it stands after that edge, so
one read tells which frame the flags belong to. It always equals the low half
of a ``FRAMES`` read in the same state. A frame that clips nothing reads 0 in
``[15:0]``. An increment that clips belongs to the frame whose image holds
it, because no increment is written between the drain's start and the frame's
last beat.

As an example, a voxel of bank 5 whose view 0 count stands at 65530 takes an
increment of 8. The word's view 0 count becomes 65535 and bit 5 is set. If its
view 1 count reached 65535 exactly in the same frame, bit 13 stays 0.

A core reset clears the flags and ``SATURATED``. A drain that a core reset
cuts short updates neither. In release 1.0 the offset 0x01C is outside the
map, and an access completes with ``apb_pslverr``.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Throughput is counted from the first event admission after a marker to the
next marker's admission. With every lane offered one event per cycle, random
crystal pairs and a quarter of the events on the eight central voxels (x, y and
z in 7 and 8), the block sustains at least 3.5 events per cycle.

With no other traffic, an event reaches the clock edge that writes its bank
within 30 ``clk`` cycles of the edge that takes it from ``evtN_data``. The lane
takes up to 22 of these cycles, up to ``inc_valid``.

The bank writes are not visible at the ports, so a testbench bounds the latency
through the drain. ``ro_valid`` of the drain's first beat rises exactly 5
cycles after the later of two edges: the one that writes the frame's last
increment and the one at which the top takes the last marker. An event
followed at once by markers on all four lanes therefore reached its bank write
at most ``t_first - 5`` cycles after its acceptance, where ``t_first`` counts the cycles from the acceptance
edge to the edge at which the drain's first beat is offered.

Registers
---------

Every register access is carried into the ``clk`` domain by one handshake, so
a transfer takes 5 to 9 ``apb_pclk`` cycles from its setup phase. A write
with a strobe error completes with no wait state, and a transfer that meets
the core in reset completes within three cycles. The slave starts a transfer on ``apb_psel`` and raises
``apb_pready`` only in the access phase, so ``apb_penable`` is not needed.
``apb_pprot`` and ``apb_paddr[1:0]`` are ignored.

A transfer completes with ``apb_pslverr`` set, and changes nothing, when:

- the address is not in the map
- it writes a read-only register
- it is a write with ``apb_pstrb`` other than ``4'b1111``
- the core is in reset, or enters reset before the transfer completes. The
  APB side learns of the core's reset through a synchronizer, so a transfer
  that starts up to 100 ns after ``rst_n`` rises may still complete with this
  error. A transfer that starts later is served. A transfer that starts
  within three ``apb_pclk`` cycles after ``apb_presetn`` rises, while ``rst_n``
  is low, may instead be served once the core has left reset.
- it accesses the table window from the MBIST start until one cycle after the
  end of MBIST (`Memory BIST`_)

A read that completes with ``apb_pslverr`` returns 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E484942
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``
   * - 0x008
     - ``STATUS``
     - RO
     - 1
     - [0] ``CLEAR_BUSY``, [1] ``DRAIN_BUSY``, [2] ``MARKER_PENDING``,
       [3] ``MBIST_BUSY``, [4] ``MBIST_DONE``, [5] ``MBIST_REFUSED``
   * - 0x00C
     - ``MBIST_CTRL``
     - WO
     - 0
     - [0] ``START``, a write of 1 starts MBIST (reads as 0)
   * - 0x010
     - ``MBIST_RESULT``
     - RO
     - 0
     - [7:0] failing banks, [15:8] failing tables (bit 8 + 2n for table A
       of lane n, bit 9 + 2n for table B)
   * - 0x014
     - ``TABLE_SEL``
     - RW
     - 0
     - [2:0] table copy that reads return: lane ``[2:1]``, table ``[0]``
       (0 for A)
   * - 0x018
     - ``FRAMES``
     - RO
     - 0
     - count of frames whose last beat was taken, wrapping at 2^32
   * - 0x01C
     - ``SATURATED``
     - RO
     - 0
     - [7:0] view 0 of banks 0 to 7 clipped, [15:8] view 1 clipped, in the
       frame that ended last, [31:16] ``FRAMES[15:0]`` (from release 1.1)
   * - 0x100
     - ``RING_PITCH``
     - RW
     - 0
     - [7:0] ring pitch, unsigned
   * - 0x104
     - ``AXIAL_ORIGIN``
     - RW
     - 0
     - [15:0] signed
   * - 0x108
     - ``TOF_SCALE``
     - RW
     - 0
     - [15:0] 1/32 mm per TOF bin, times 256, unsigned
   * - 0x10C, 0x110, 0x114
     - ``FOV_MIN_X``, ``_Y``, ``_Z``
     - RW
     - 0
     - [15:0] signed, 1/32 mm
   * - 0x118, 0x11C, 0x120
     - ``VSCALE_X``, ``_Y``, ``_Z``
     - RW
     - 0
     - [15:0] unsigned
   * - 0x124
     - ``EVENT_FILTER``
     - RW
     - 0
     - [0] ``DISCARD_DELAYED``, discard event words with bit 45 set (from
       release 2.1)
   * - 0x200 + 0x40 n
     - ``EVENTS`` of lane n
     - RO
     - 0
     - count of admitted events, markers aside, wrapping
   * - 0x204 + 0x40 n
     - ``DROPPED`` of lane n
     - RO
     - 0
     - count of events outside the field of view, wrapping
   * - 0x208 + 0x40 n
     - ``MARKERS`` of lane n
     - RO
     - 0
     - count of admitted markers, wrapping
   * - 0x800 to 0xFFC
     - table window
     - RW
     - none
     - word ``apb_paddr[10:2]`` of the crystal table

Unused bits read as 0 and are ignored on writes. The configuration registers
(0x100 to 0x124) are held in every lane. A write goes to all four lanes and a
read returns lane 0's copy. A configuration write while events flow takes
effect for later events, and an event in flight may be computed with either
value.

``STATUS`` reads 1 after reset because the clear starts at once. A core reset
clears ``EVENT_FILTER`` like the other configuration registers, and MBIST
leaves it as it is. In releases before 2.1 the offset 0x124 is outside the map,
and an access completes with ``apb_pslverr``. 0x128 stays outside the map.
``MARKER_PENDING`` is 1 from the first marker's arrival at the top until the
drain starts. ``DRAIN_BUSY`` is 1 from the drain's start until its last beat
is taken.

Table window
~~~~~~~~~~~~

A write to the table window writes the same word into all eight table copies
(tables A and B of four lanes). A read returns the copy that ``TABLE_SEL``
names. Each access takes its lane's table port for one cycle, in which that
lane admits no event, so an access completes under full traffic. An event
admitted before the access's cycle reads the old word and one admitted after
reads the new word.

Lane requests
~~~~~~~~~~~~~

The top turns each register or table access into a request on the lanes'
``csr_*`` ports. ``csr_addr[10]`` selects the table window, where
``csr_addr[9]`` names the table for a read (0 for A) and ``csr_addr[8:0]`` the
word. A table write goes to both tables. Otherwise ``csr_addr[4:0]`` is a
register index: 0 ``RING_PITCH``, 1 ``AXIAL_ORIGIN``, 2 ``TOF_SCALE``, 3 to 5
``FOV_MIN_X`` to ``_Z``, 6 to 8 ``VSCALE_X`` to ``_Z``, 9 ``EVENT_FILTER``
(from release 2.1), 16 ``EVENTS``, 17
``DROPPED`` and 18 ``MARKERS``. The lane answers every request with one
``csr_ack`` pulse, at least one cycle after ``csr_valid`` rises, and ignores
writes to other indices. The top lowers ``csr_valid`` in the cycle after
``csr_ack``.

Memory BIST
-----------

MBIST runs a March C- test (``w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; r0``) on all 16 SRAMs at ``clk`` speed. The banks are written on
port B and read on port A. A start comes from a write of 1 to
``MBIST_CTRL.START`` or from the TAP's ``MBIST`` register, and is ignored while
MBIST is busy.

The sequence is:

1. A start is refused, with ``MBIST_REFUSED`` set, if a drain is running or a
   marker is pending at the top.
2. Otherwise ``MBIST_BUSY`` rises and admission stops in every lane. From here
   table accesses complete with ``apb_pslverr``.
3. When every lane and every queue and bank pipeline is empty, the start is
   refused after all, and admission resumes, if a marker reached the top
   meanwhile. The frame then drains as usual.
4. Otherwise one idle cycle passes, the BIST enables of all 16 SRAMs rise,
   ``CTRL.RUN`` is cleared, and after one more idle cycle the tests run.
5. When all tests have ended, one idle cycle passes, the BIST enables fall,
   and one more idle cycle passes. Then ``MBIST_DONE`` rises, ``MBIST_BUSY``
   falls and table accesses are served again.

Each memory holds zero after MBIST, so the tables must be reloaded and
``CTRL.RUN`` set before events are admitted. The counts of a frame in progress
are lost as well, so MBIST should be run between runs, with ``CTRL.RUN`` at 0,
and a frame that was in progress must be discarded. The configuration
registers, counters, ``FRAMES``, ``SATURATED``, the saturation flags and
``TABLE_SEL`` keep their values. The tests take 5,120 ``clk`` cycles, ten
operations on each of the 512 words. ``MBIST_DONE``, ``MBIST_REFUSED`` and
``MBIST_RESULT`` are cleared by the next start, even one that is refused. Besides the lanes and the top's pipelines, the wait in step 3
also covers the clear after a core reset and any lane request that is still
outstanding. A frame marker offered during
MBIST waits at its link.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x0A1B0001, selected in Test-Logic-Reset
   * - ``MBIST``
     - 0100
     - 4 bits: captures ``{fail, refused, done, busy}``; an update with bit 0
       set starts MBIST
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit, captures 0

``fail`` is 1 when any bit of ``MBIST_RESULT`` is 1. ``tap_trst_n`` is released
through a synchronizer, so the controller stays in Test-Logic-Reset for two
``tap_tck`` rising edges after ``tap_trst_n`` rises. An MBIST start is sent at
the falling edge of ``tap_tck`` in Update-DR, so it still runs if
``tap_trst_n`` is asserted at the next rising edge or later; asserted before
that edge, it may be lost. A start that the TAP sends while ``rst_n`` is low,
or before the core's reset synchronizer releases two ``clk`` cycles after
``rst_n`` rises, is lost.

Each status bit reaches the TAP through a two-stage synchronizer on
``tap_tck``, so Capture-DR takes the status as it stood two rising edges
before, and the bits can change at different edges. Leave at least one cycle
in Run-Test/Idle between the Update-DR of a start and the next Capture-DR, and
end a poll when ``done`` or ``refused`` reads 1. ``fail`` is valid with
``done``.

``tap_tdo`` changes on the falling edge of ``tap_tck`` and ``tap_tdo_en`` is 1
in Shift-IR and Shift-DR.

Scan
----

``scan_en`` and ``scan_mode`` are 0 in functional operation and in MBIST. The
top has 22 chains: ``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]`` are the four
chains of lane n, chains 16 to 20 hold the top's ``clk`` registers and chain 21
its ``apb_pclk`` registers. The TAP is outside the chains. In the RTL every
``scan_out`` is 0, and the chains are stitched by the layout flow.
