Nashira-HIB design review
=========================

Before design work, the plan was reviewed by reviewers who had no part in it.
They worked concrete cases through it step by step and reported only faults
that they could show with a failing case. A second review of the plan, made the
same way, added S1 to S5. Every fault below is fixed in the design as built,
and the last column names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read-modify-write reads voxel X at edge n and writes it at n+2. A hit
       on X in cycle n no longer finds X queued, makes a new entry and reads X
       at n+2, the edge on which port B writes it, so an increment is lost.
     - serious
     - X stays pending until the edge that writes it. Later hits fold into its
       queue entry, or into the increment in flight up to its add cycle. The
       crossbar folds same-cycle hits from two lanes, and no address is read on
       the edge that writes it.
     - Murphi model ``model/bank_pipeline.m``, which also shows the original
       rule failing. Bench run ``+test=fold`` (one
       voxel hit 1, 2 and 3 cycles apart, and the sequences X, X and X, W, X).
       Bench run ``+test=workload`` checked against the reference model.
   * - R2
     - The banks hold random data after power-up, and the cut frame's counts
       after a core reset in mid-frame, which the next drain adds to the new
       frame. A reset during a drain leaves the rest of that frame in the banks.
     - serious
     - After every core reset, frame control writes zero to all 512 words of the
       eight banks in parallel through port B, with admission stopped. A drain
       cut short ends without ``ro_last`` and the DMA neighbor discards that
       frame.
     - Bench runs from a random start state. Bench run ``+test=resets`` (core
       reset mid-frame and mid-drain).
   * - R3
     - An MBIST start under traffic lets table reads and bank read-modify-writes
       cross the BIST enable edge, which the macros forbid. A start during a
       drain streams March data to the DMA neighbor, and at the end an event
       waiting at a link reads a table in the cycle after the enable falls.
     - serious
     - A start is refused while a drain runs or a marker is pending. Otherwise
       admission stops, the pipelines empty, one idle cycle passes and the BIST
       enables rise. The exit takes the same steps in reverse.
     - Bench run ``+test=mbist`` (start under full traffic, during a drain, and
       with ``evtN_valid`` held high at the end). The BIST_EN rule check of the
       testbench's SRAM models, in every run (finding F3).
   * - R4
     - The event links leave 2.8 ns inside the block after 5.65 ns and the
       uncertainty. Counted from the clock port, the insertion of about 2 ns to
       the ingress registers of ``u_lane3`` leaves almost nothing, and the
       lane's own sign-off cannot see it.
     - serious
     - Budgets count from the mean clock arrival at the port registers. The
       top's tree brings its own registers to the lanes' internal arrival, and
       the lanes' ``evt_*`` budgets are 5.65 ns plus the top's path from port to
       lane pin.
     - Sign-off clocks and sdc checks at both levels (run record
       top-signoff-readout: port registers within 49 ps of their mean at the
       top and 68 ps in the lane), and flat timing of the top with all four
       routed lanes (``make flat-timing``: setup +0.631 ns, hold +0.057 ns in
       every mode).
   * - R5
     - TopMetal1 runs north-south and the TopMetal2 straps did too, so only
       Metal5, about seven times as resistive, spread the three tap columns'
       current east-west. At about 190 mW the drop at a lane's west end could
       use the lane's whole share.
     - serious
     - TopMetal2 tap rails along the north and south core edges join every tap
       to every strap, with TopMetal1 jogs where a strap passes under the other
       net's rail.
     - Sign-off ir check at both levels (8.7 mV at the top, 0.5 mV in a lane)
       and the combined drop (``make ir-share``: 10.9 mV at 1.25 times the
       power-virus power against 24 mV).
   * - R6
     - ``evt_ready`` is registered and still high in the cycle after a marker is
       taken, so the next event enters behind the marker and is binned into the
       old frame.
     - moderate
     - The frame boundary is at admission from the ingress register, which holds
       that word until the lanes resume.
     - Bench run ``+test=frames`` (a marker followed at once by events on every
       lane, checked against the reference model's per-frame images).
   * - R7
     - A table read finds no free SRAM cycle while its lane admits an event
       every cycle. It waits forever, or takes the port from an event, which
       then gets the wrong crystal.
     - moderate
     - A table read refuses one admission and uses that cycle, as a write does.
     - Bench run ``+test=tables`` (read-back of every copy under full traffic).
   * - R8
     - A word is cleared once read and at least three reads are in flight. When
       ``ro_ready`` falls the reads already issued have nowhere to go, and their
       counts are lost.
     - moderate
     - A readout FIFO of at least four beats, and the drain issues a read only
       when the FIFO has room for every read in flight.
     - Bench run ``+test=readout`` (random ``ro_ready`` with long stalls during
       the drain).
   * - R9
     - A lane holds about 2,900 flops, so two chains would hold about 1,450
       each, over the limit of about 1,000.
     - moderate
     - Four chains per lane on ``scan_in[3:0]`` and ``scan_out[3:0]``.
     - Floorplan and scan target script (four chains of at most 487 flops in
       a lane) and the shift simulation through all 26 chains
       (``make scan-shift``).
   * - R10
     - With 8 ns of input delay on the lane's ``rst_n``, about 1.2 ns remains to
       bring the reset to about 3,000 pins across 1,600 um, which takes about
       1.45 ns.
     - moderate
     - Each lane releases ``rst_n`` through a reset synchronizer of its own at
       its east end, bypassed while ``scan_mode`` is 1.
     - Sign-off crossings check (reset scheme) and the recovery and removal
       slack at both levels, both passing in the runs of record
       top-signoff-readout and lane-signoff-virus. The lanes now take the
       top's synchronized reset, so that path starts at a register.
   * - R11
     - The core loads the read data register and raises the acknowledge. A core
       reset just before the APB side captures that register clears it
       mid-capture, and the transfer ends with bad data and no error. An APB
       reset during a write does the same to the write data.
     - moderate
     - The handshake's data registers have no reset, so a reset of one side
       changes only the request or the acknowledge.
     - Bench run ``+test=apb_resets`` (each reset asserted in each cycle of an
       APB transfer, then a transfer in the first cycle after release).
   * - S1
     - A core reset after some lanes have sent a frame's marker and before the
       others have clears the barrier. The late lanes' markers then close the
       first frame after reset, and the lanes stay one frame apart for good.
     - serious
     - ``CTRL.RUN`` is 0 after every core reset. The coincidence processor
       restarts all four links at the start of one frame, and software confirms
       this by setting ``RUN``.
     - Bench run ``+test=resets`` (core reset between the lanes' markers, links
       restarted, ``RUN`` set, frames checked against the reference model).
   * - S2
     - The start check sees only markers at the top. A marker admitted just
       before the start is still inside its lane, reaches the top after the BIST
       enables have risen, and the drain then reads banks under BIST.
     - serious
     - MBIST enters only after every lane reports idle and the top is empty, and
       the start is refused after all if a marker reached the top meanwhile.
     - Bench run ``+test=mbist`` (start in each cycle from a marker's admission
       to its arrival at the top).
   * - S3
     - Lanes admit events before the crystal tables have been loaded, after
       power-up and after MBIST, and bin them through random or zeroed
       positions.
     - serious
     - Admission needs ``CTRL.RUN``, which is 0 after every core reset and after
       MBIST. Software sets it after reloading the tables.
     - Bench runs ``+test=resets`` and ``+test=mbist`` (events offered before
       ``RUN`` is set are not admitted).
   * - S4
     - An asynchronous core reset during a table write can corrupt the word
       being written, and nothing tells software which word to reload.
     - moderate
     - Every core reset invalidates the tables, and software reloads all of them
       before setting ``RUN``.
     - Bench run ``+test=apb_resets`` (core reset in each cycle of a table
       write, tables reloaded, images checked).
   * - S5
     - APB table accesses are not excluded while MBIST enters, runs and leaves,
       so an access can reach an SRAM under BIST or in the cycle around a BIST
       enable edge.
     - moderate
     - From the MBIST start until one cycle after its end, table accesses
       complete with ``apb_pslverr`` and touch no SRAM.
     - Bench run ``+test=mbist`` (a table access in each phase, expecting the
       error and a passing result).

Faults found in the signed-off design
-------------------------------------

Reading the layout, maps, testbench and records of the first signed-off design
(commit d6777a1) showed three faults that the sign-off does not judge. They are
fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The die was 2,713.92 x 2,358.72 um, 1.15:1. The tap-rail margins lie
       inside the outline that the chip reserves, and the floorplan check held
       only the core's ratio, which was 1.20:1.
     - moderate
     - A die of 2,762.40 x 2,302.02 um (1.200:1) at 51.1%, with narrower outer
       pair bands and a wider crossbar band. The check holds the die's ratio,
       1.2:1 within 1% at the top and 3:1 within 2% at a lane.
     - ``make check-floorplan``, which fails on the outline of d6777a1. Run
       record top-outline.
   * - F2
     - The VSS map was not symmetric north to south although the grid was. The
       south VSS taps delivered 9.5 mA of 111.4 mA, because the IR solver
       joined the VSS straps to the south rail, which they overlapped on
       TopMetal2 with no via, by one resistor.
     - moderate
     - Every strap meets its rails through a TopMetal1 jog with via arrays at
       both ends, and the strip west of the lanes gets a VSS strap of its own.
       The worst VSS drop fell from 8.70 to 3.63 mV.
     - ``make tap-currents`` (current into every tap against the rail's
       total). Run records vss-rail-join and hotspots.
   * - F3
     - MBIST was verified on good memories only, so an engine that reports a
       pass early or skips part of March C- went unseen (mutants top 101, lane
       106), and nothing checked the macros' rule that no functional port is
       enabled in the cycle before or after BIST_EN changes (mutants top 26,
       109).
     - moderate
     - The testbench's SRAM models inject one fault into one memory at a time
       and check the BIST_EN rule at every macro in every run.
     - Bench run ``+test=mbist_faults`` on the RTL and the final netlists
       (stuck-at, address and coupling faults in a lane table and a bank).
       Verification notes, sections Memory faults and Mutants.

Review of ECO 1
---------------

The plan's ECO 1 (saturation status, release 1.1) had the same review before
its patch was written. The five faults below are fixed in the ECO as built.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The leaf buffer nearest the flags lies behind the write-back clock gate,
       which is on only in cycles with a port-B write. The drain's last clear
       runs ahead of the last beat when ``ro_ready`` is low, so at the
       last-beat edge the gate is off, ``SATURATED`` loads the flags but they
       are not cleared, and the next clean frame still reads a clip.
     - serious
     - Every new flop is clocked from a ``clk`` leaf that has no clock gate
       above it and only flops below it, found by query, or from a new leaf
       buffer on such a branch. Enables are hold multiplexers on D.
     - Bench run ``+test=fold``: a frame that clips, then a clean frame, both
       with ``ro_ready`` stalls over the last eight beats. The equivalence
       check of ``hib_saturation`` (ECO netlist against the patched RTL's
       synthesis). Run record eco-saturation.
   * - E2
     - Release 1.0's database is filled, so the new cells find no free site
       near the banks, and legalization moves standing cells or fails.
     - serious
     - The ECO removes the fillers only, places the new cells with every
       standing cell locked, and fills again after routing. Fillers are left
       out of the frozen comparison by the sign-off command itself.
     - The frozen check of ``hib_saturation`` (0 standing cells moved or
       resized). Run record eco-saturation.
   * - E3
     - The read data and error registers change, and their whole cone is the
       register read multiplexer, so a second copy is added and the first is
       left without loads. The flags' cones would also copy each view's adder
       carry.
     - moderate
     - The new logic is cut at nets of release 1.0 (each view's carry out of
       the add stage, the last-beat term, the accept term of the APB slave and
       the read multiplexer's outputs), each proved equal to its function in
       the patched synthesis before it is used. No standing cell loses its
       loads, so none is removed.
     - Run record eco-saturation (cells added and removed against the patch's
       synthesized size, the proofs of the cut nets). The goals of
       ``hib_saturation`` on cells added and removed.
   * - E4
     - Software reads ``FRAMES`` = 41, frame 42 ends, and ``SATURATED`` then
       holds frame 42's flags but is booked against frame 41.
     - moderate
     - ``SATURATED[31:16]`` holds ``FRAMES[15:0]`` after the same edge.
     - Bench run ``+test=fold``: ``SATURATED`` read with the last beat taken
       from three cycles before the read's setup phase to four reads past the
       edge, each read checked as the whole state before or after the edge.
   * - E5
     - The central voxel's word holds both views. View 0 clips at 70,000 hits
       and view 1 reaches 65,535 exactly, both read 65535, and one bank bit
       cannot say which view clipped.
     - moderate
     - One flag per bank and view, view 0 in bits 7:0 and view 1 in bits
       15:8.
     - Bench run ``+test=fold``: banks 5 and 2 with view 0 clipped and view 1
       at exactly 65,535 in one word, and the reverse, from repeat hits that
       four lanes fold. The model's unit tests.

Review of the 130 MHz speed grade
---------------------------------

The plan's 130 MHz grade (release 1.2) had the same review before its
constraints were written. The review recomputed the budgets at 7.692 ns and
worked cases through the grade. The SRAM arcs, the +0.13 ns left on the bank
read paths, and the estimates of about 152 mW, 6 mV and 41% of the current
limit at 1.25 times were recomputed and stood. G1 to G3 below are fixed in
the grade as built (release 1.2). G4, a fault of the testbench that the
grade's first sign-off run found, is fixed in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``rst_n`` sat with the APB and test ports under an 8 ns budget, but it
       belongs to ``clk``. At 115 MHz that left 0.695 ns inside, at 130 MHz
       -0.308 ns, so any input delay that met the budget broke the reset's
       bound of one core period by at least 0.3 ns in ``func`` and ``mbist``.
     - serious
     - ``rst_n`` has no port budget at either level of the grade. It stays an
       asynchronous input bounded to one core period from its pin (7.692 ns),
       and the lanes' ``rst_n`` bound follows from the same period.
     - The grade's sign-off timing in ``func`` and ``mbist`` (the reset's
       bound, and the recovery and removal checks at the synchronizers).
       Run record grade-130.
   * - G2
     - The plan scaled the event links to 65% (5.0 ns) and the readout to
       3.45 ns. The outside delays are a wire across the die and the DMA
       neighbour's logic, which do not shrink with the clock on an unchanged
       chip floorplan, so the grade would pass sign-off while the chip misses
       by 0.65 and 0.45 ns.
     - serious
     - The port budgets keep their values in ns (5.65, 3.9 and 8 ns), and the
       block absorbs the whole period change. The lanes' ``evt_*`` budgets
       stay 6.0 ns, which leaves 1.432 ns inside the lane.
     - The grade's sign-off port budgets, flat timing over the four lanes,
       and the event-link and readout paths in run record grade-130.
   * - G3
     - A period computed as 1000/115 gives 8.6957 ns, longer than the locked
       8.695 ns, so ``hib``, ``hib_lane`` and ``hib_saturation`` fail their
       clock limit. A budget derived as 65% of 8.695 gives 5.652 ns and moves
       timing repair, so release 1.0's rebuild under ECO 1 is no longer the
       released database. 1000/130 = 7.6923 ns is likewise longer than the
       grade's 7.692 ns.
     - serious
     - Release 1.1's constraints keep their literal values, as defaults that
       only the grade's own files change, and the grade's figures are
       literals equal to its limits.
     - ``make check-release``: the final DEFs of release 1.0 and the ECO
       against the checksums of release 1.1's run, after the grade's changes.
       Release 1.1's sign-off figures against its recorded ones in run record
       release-1.2.
   * - G4
     - The bench's stimulus followed the clock ratio. The ``vectors`` run's
       probe search (at most 1,500 random tries) shared the bench's one random
       stream with ``ro_ready``, which draws in ``clk`` cycles, and the idle
       APB master, which draws in ``apb_pclk`` cycles. At 7.692 and 7.7 ns the
       search for a probe with S in [35 x 2^28, 36 x 2^28) ran out at
       183,546.5 ns, so ``bench``, ``gatesim``, coverage and mutants of both
       grade levels failed, and no probe of that range reached the design.
       Over 400 seeds that search needs up to 6,618 tries.
     - serious
     - Generated stimulus draws from a stream of its own, each port driver
       from another, and each source whose number of draws follows the
       design's timing (free-running feeds, the accesses while MBIST runs,
       the sweep of MBIST starts beside a marker) from a stream started from
       the stimulus stream. The probe search goes
       on past its budget up to 100,000 tries. No check, bar or run of the
       bench changed.
     - The stimulus digest, equal at 7.692, 7.7 and 8.695 ns for every run
       of release 1.0's bench and at 7.692 and 8.695 ns for every run of the
       grade's, and different at the ``vectors`` run in release 1.2's bench
       (``make GRADE=130 stimulus-digest`` and ``stimulus-digest-planted``);
       the
       ``vectors`` run with its own seed and ten others at 7.692 and
       8.695 ns on release 1.0's and release 1.1's sources (run record
       grade-130-bench, ``make GRADE=130 bench-sweeps``); coverage and
       mutants of all five levels; the grade's sign-off (run record
       release-1.3).

Review of the spare cells (release 2.0)
---------------------------------------

The plan's spare cells for release 2.0 had the same review before the flow
was changed. The review worked ECO 1's change, the lane's rows and the 130 MHz
grade's thin paths through the plan. The reach away from the tables, the
top's grid, the chains' lengths with spare flops, the spare flops' clock power
and the IR and current-density margins were recomputed and stood. Its
faults are numbered S1 to S4 within this review; they are not the S1 to S5 of
the second review above.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ECO 1 added 32 flops and 102 gates (2 flops, 2 AND-OR-inverts and 4
       NORs at each bank's add stage; 16 flops, 16 hold multiplexers, 32
       AND-ORs and a decode at the register block, with flag nets up to
       2,600 um). A group has one flop, one multiplexer and one buffer, so
       the change needs about 48 groups, 32 of them at the register block,
       where only 3 to 5 grid groups lie within reach, and the planned 3%
       ceiling holds about 33 for the whole top.
     - serious
     - Capacity clusters at ECO 1's places, read from release 1.1's routed
       top: ``spare_regs`` at the SATURATED flops (16 flops, 16 MUX2, 40
       AND-OR-capable gates and a few NANDs, NORs and inverters),
       ``spare_decode`` at the read decode, a cluster per bank and view at
       its clip flag (2 flops and 10 gates a bank), long-net buffers every
       400 um along the crossbar band; a 5% ceiling.
     - ``make GRADE=115 spare-check`` and ``make GRADE=130 spare-check``:
       ECO 1's 136 added cells (less repair buffers) mapped by function onto
       unused spares of each grade's top within 250 um, none left over; the
       planted removal of ``spare_regs`` leaves 56 needs over and fails. Run
       record spare-cells.
   * - S2
     - One spare gate 150 um away adds 0.45 to 0.6 ns in a lane (0.65 to
       0.85 ns at the top's 250 um). At 130 MHz the event ingress (+0.172
       ns), the top's event link (+0.141 ns), the TOF stage and the request
       gate (about +0.39 ns) end at -0.05 to -0.7 ns, while at 115 MHz the
       same fix closes; a distance alone does not show it.
     - serious
     - The reach is also stated as timing: the spare check gives, per path
       class and grade, the slack left with one NAND2 of the nearest group
       inserted before the worst endpoint, with a wire of twice the
       Manhattan distance. Complete groups stand beside the endpoints of the
       thinnest classes (each table's read registers, the ingress handshake,
       the MBIST engine, each bank pair's read registers). The integration
       notes list the classes that a metal-only change cannot close at
       130 MHz.
     - The spare check's class table at both grades; ``make GRADE=130
       spare-trial``, the estimate against sign-off's slack on a scratch copy
       of ``hib_lane_130`` with one spare NAND2 inserted in metal before the
       TOF stage's worst endpoint. Run record spare-cells.
   * - S3
     - The tables fill the lane's northwest and southwest corners, so west
       of x = 428.6 um rows exist only at y = 203.3 to 318.3 um. The grid's
       rows at 66, 198, 330 and 462 um put all 12 western points on a table
       or its halo, and the ingress skid register near (5, 261) is about
       604 um from the nearest group.
     - serious
     - Grid points on a macro, halo or channel move to the nearest free
       rows and stay where a register needs them; every band of rows
       between two macros gets a row of groups at mid-height; any register
       still beyond reach gets a group beside it; the groups beside the
       tables' read registers, the ingress and the MBIST engine stand in the
       band too.
     - The spare check's worst register-to-group distance per lane region,
       on both grades' routed lanes (tables' band at most 135.1 um at
       130 MHz); the planted removal of the band's groups leaves a register
       564 um away and fails.
   * - S4
     - A group is 12 cells and two ties, so 30 top groups are 2.75% of the
       130 MHz top's placed cells and the named extra groups bring it to 3.3
       to 4.0%, over the planned 3%; utilization was measured before spares
       exist, while the placed top already stood at 53.8 to 54.0%.
     - moderate
     - About 2.5% of a lane's placed cells and 4% of the top's, ceiling 5%.
       The 52% plus or minus 2 points stays the floorplan's starting
       figure, and the spares' area is reported beside the placed
       utilization.
     - The spare check's share and area per level against the ceiling
       (lane 2.71 to 2.79%, top 4.52 to 4.62%); ``make check-floorplan``'s
       utilization at the floorplan (51.9% lane, 51.2% top). Run record
       spare-cells.

Review of ECO 2 (release 2.1)
-----------------------------

The plan's ECO 2, the delayed-coincidence filter made in metal only, had the
same review before any change was made. The review read the lane's ingress,
the lane's registers and the top's decode, the spare inventory and the slack
table with one inserted gate, and worked the change through at both grades.
The top's decode change, the lane's index 9 and its read term, the filter
register's reset in scan, the discard under the frame hold, the table slot,
MBIST and ``csr_idle``, the credit count of markers with bit 45 set, the
Metal3 lane pins for bit 45, the five masks and the 115 MHz grade stood.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At 130 MHz the lane's thinnest path runs from ``evt_valid`` through
       ``take`` to the head word's clock gate enable (+0.258 ns with
       spares), and one NAND2 from the nearest group leaves +0.019 ns. The
       plan put the flags on spare flops whose selects were
       ``head_free & (skid_valid | take)`` and ``take & !head_free``, so a
       multiplexer select, a wire and a setup joined that path and the
       enable net gained load. With one complete group beside the ingress
       and the next ones 200 to 250 um away, the second flag would end
       about 0.2 to 0.5 ns negative.
     - serious
     - ``take`` stays out of the new logic. Bit 45 is stored raw: the head's
       flag loads whenever the head is free, the skid's whenever the head
       is blocked and the skid is empty, and ``evt_data[45]`` passes one
       multiplexer. The discard is applied at admission from registers, on
       the event enable and the credit only. The lane's fit is proven by a
       metal trial before the 130 MHz lane is committed.
     - The metal trial on a scratch copy of the 130 MHz lane with the cells
       chosen: event link +0.258 ns before and after, admission +2.76 ns
       or more, new flags +0.53 and +0.62 ns (run record eco-delayed). The
       ECO levels' sign-off at both grades. The ECO bench's discard tests
       under a full link, a blocked head and a credit stall (the ``frames``
       and ``workload`` runs), which catch all 65 mutants on the changed
       lines at both grades' periods, including each one on the skid's
       and the head's flag (verification notes, section Delayed-coincidence
       filter (ECO 2, release 2.1)).
