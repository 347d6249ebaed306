ECO 2: the delayed-coincidence filter in metal only
====================================================

ECO 2 adds ``EVENT_FILTER.DISCARD_DELAYED`` to release 2.0 at both grades by
rewiring release 2.0's spare cells in Metal1 to Metal3 (specification,
section ECO 2). This record gives the mapping, the metal trial on the
130 MHz lane, the runs that shaped the metal-only stage, and the masks that
the change touches. Every layout run used THREADS = 4.

Mapping
-------

``make GRADE=N delayed`` synthesizes the patched RTL as the reference,
writes each level's edits with ``scripts/eco_delayed_map.py`` and runs the
stage. The synthesized difference of the patched lane against release 2.0's
lane at 130 MHz is 3 registers and 34 cells of logic (19,038 cells without
buffers and ties against 19,001); synthesis restructures some of the
surrounding logic, so that count is an upper bound. The mapping builds the
function from spare kinds alone:

.. list-table:: Spares used in the lane (130 MHz grade; the 115 MHz lane uses the same roles on its own spares)
   :header-rows: 1

   * - Role
     - Spare
     - Place (um)
   * - bit 45 port buffer
     - ``spare_g04_buf10`` (buf_8)
     - 87, 268
   * - head flag, skid flag
     - ``spare_g00_flop11``, ``spare_g03_flop11``
     - 220, 318 and 305, 284
   * - head flag load (AOI21), skid flag load (NOR2)
     - ``spare_g00_aoi6``, ``spare_g00_nor5``
     - 238, 310 and 232, 306
   * - head flag hold and next, skid flag next (MUX2)
     - ``spare_g03_mux8``, ``spare_g00_mux8``, ``spare_g02_mux8``
     - 302, 276; 211, 314; 275, 318
   * - discard (NAND2, NOR2), marker or discard (AOI21, INV)
     - ``spare_g03_nand3``, ``spare_g03_nor4``, ``spare_g03_aoi6``, ``spare_g03_inv1``
     - 305 to 318, 272
   * - kept admission and its complement (NOR2, INV, NAND2)
     - ``spare_g02_nor5``, ``spare_g19_inv0``, ``spare_g19_nand2``
     - 288, 314; 540, 333
   * - ``EVENT_FILTER`` flop and hold MUX2
     - ``spare_g12_flop11``, ``spare_cfg_mux13``
     - 535, 204 and 619, 265
   * - index 9 write decode (NAND2, NOR2, NOR2, INV, NOR2, NAND2)
     - ``spare_g20_nand3``, ``spare_g20_nor4``, ``spare_g19_nor5``, ``spare_g20_inv1``, ``spare_g20_nor5``, ``spare_cfg_nand38``
     - 545 to 702, 268 to 329
   * - index 9 read (NAND2, NOR2, MUX2)
     - ``spare_cfg_nand37``, ``spare_cfg_nor43``, ``spare_cfg_mux14``
     - 606 to 624, 265 to 272

Five standing pins move in each lane: ``csr_rdata[0]``'s D to the new read
multiplexer, the marker pin of the NOR2 that forms ``admit_event`` to the
marker-or-discard term, and the three pins of the credit count's adder that
read ``admit`` and its complement. At each top one pin moves (the OAI21 of
the configuration range reads ``word[1]``'s buffered copy in place of
``word[1] | word[0]``) and no spare is used. The script proves every edited
cone over all values of its inputs (up to 4,096) and fails on its planted
fault; ``eco_map.txt`` in each ECO level's folder keeps the proofs.

Metal trial at 130 MHz
----------------------

Design review D1 asked for the lane's fit to be proven before the 130 MHz
lane is committed to a metal-only change. The first mapping (commit
f7cb2ee, without the port buffer) was routed on a scratch copy of the
routed lane with the cells actually chosen, and timed with ``signoff run
--only slack``. At that point the stage rerouted every touched net whole,
so 15 nets lost their Metal4 and Metal5 wire in the trial; none of them is
on the classes below.

.. list-table:: Setup slack at the slow corner, func (ns)
   :header-rows: 1

   * - Class or endpoint
     - Release 2.0
     - Trial
   * - event link (``evt_valid`` to the head clock gate)
     - +0.258
     - +0.258
   * - skid clock gate
     - +0.336
     - +0.336
   * - admission: ``credit_ok``
     - +3.407
     - +2.756
   * - admission: ``in_flight``
     - +3.564
     - +2.913
   * - admission: ``event_valid[1]``
     - +4.342
     - +4.229
   * - head and skid flags (new)
     - 
     - +0.534, +0.622
   * - ``csr_rdata[0]``
     - +2.975
     - +2.613
   * - whole lane
     - +0.227
     - +0.219

Hold at the fast corner stayed positive on the new flags (+0.115 and
+0.090 ns) and the lane passed all 60 slack items. The event link, which D1
protects, did not move, and the admission classes keep more than 2.7 ns. The
130 MHz lane was therefore committed to the change.

Runs of the stage
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it decided
   * - whole-net reroute (first stage)
     - A net that gains or loses a pin was rerouted from scratch on Metal1 to
       Metal3. 15 of the 67 nets that the 130 MHz lane touches (the request
       address bits, ``head_valid``, ``request_wdata[0]``, the complement of
       ``admit``, a read multiplexer net and six spare tie nets) had wire on
       Metal4 or Metal5, which such a reroute removes. The router, asked to
       keep a net's wire and add a pin, reroutes the whole net too. The stage
       now keeps each touched net's wire above Metal3 as fixed special wire,
       routes the rest to temporary pins at its Via3 landings, and merges the
       two: 176 held statements of 15 nets came back unchanged.
   * - every other net fixed
     - With every untouched net's wire fixed, two spare multiplexers'
       outputs had no access point (``spare_g03_mux8/X`` under
       ``u_mbist.address[6]``, ``spare_g00_mux8/X`` under ``_00226_``, both
       nets without held wire). Only nets with held wire are fixed now, and
       the router moved 4 others on Metal1 to Metal3, which the stage
       reports. At 115 MHz a spare output lay under a held net's Metal2
       (``spare_req_inv9/Y``); the mapping now leaves out spares whose
       unconnected pin lies under held Metal2 (59 at 130 MHz, 62 at
       115 MHz).
   * - first sign-off of the ECO lane
     - Two electrical faults: a configuration reset net with 9 loads (limit
       8), and ``evt_data[45]`` reaching logic with no buffer. The filter's
       reset now comes from a reset net with room, and bit 45 takes a spare
       buf_8 beside its port.
   * - final mapping and stage (layouts of 098cbee)
     - Both grades build with no router or antenna violation. The
       130 MHz lane routes 70 nets and the router moves 4 more on Metal1 to
       Metal3 (sign-off counts 74 rerouted); 14 of the touched nets keep
       their 168 statements above Metal3. The 115 MHz lane routes 71 and
       moves 1 (72). Each top moves one pin (2 nets).

Sign-off
--------

Whole sign-off runs with ``--record`` on the ECO layouts of 098cbee (the
same layouts, checked against ``runs/release_2_1_final_def.sha256``), with
the committed ECO bench and the reference synthesis of 922a6e6, one after
the other from 07:13 UTC; they wrote the ECO levels' rows of
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - Release 2.0
   * - ``hib_lane_130_delayed``
     - SIGNOFF OPEN: 29 checks pass; equiv open (tool row)
     - +0.206 / +0.083
     - +0.227 / +0.082
   * - ``hib_130_delayed``
     - SIGNOFF OPEN: 31 checks pass (faults 12 of 12); levels open (the
       lane's verdict)
     - +0.265 / +0.068
     - +0.265 / +0.068
   * - ``hib_lane_115_delayed``
     - SIGNOFF OPEN: 29 checks pass; equiv open (tool row)
     - +1.027 / +0.085
     - +1.028 / +0.083
   * - ``hib_115_delayed``
     - SIGNOFF OPEN: 31 checks pass (faults 12 of 12); levels open (the
       lane's verdict)
     - +1.146 / +0.076
     - +1.151 / +0.076

The runs took 20, 27, 13 and 28 minutes. Sign-off's mutants reach 96.7% of
all and 95% of control mutants in the lanes and 93.3% and 95% at the tops.

From the 130 MHz lane's run::

  OPEN  equiv        5 of 6 items passed, 790 s
          error registers: 20 of 1949 registers' next states are undecided:
          u_tof.below[2], u_tof.offset[38], ... [open: tool: ...]
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN hib_lane_130_delayed (not signed off): 29 passed; open: equiv;
          not applicable: rebuilt, levels, faults, record

The lane's worst path, table A's read data into the geometry's magnitude
(``u_table_a.read_data[17]`` to ``u_geometry.magnitude_s3[30]``), loses
0.028 ns against release 2.0: the gated clock of table A's read registers
gains 1.2 fF and the long net ``remap10926`` 1.9 fF of coupling from the new
wires beside them. Power is 31.65 mW a lane and 158.23 mW at the top at 130 MHz (31.64
and 158.17 in release 2.0), 27.89 and 140.54 mW at 115 MHz (27.88 and
140.48).

Sign-off's equivalence check pairs the ECO lane with a synthesis of the
patched RTL. A fresh synthesis built the geometry's square sums and the TOF
offset products in another form than release 2.0's, and 33 registers
stayed undecided at both grades (20 at four times the time allowance,
after 39 minutes). The ECO lane's routed netlist is the release's with the
spares rewired, so the reference should build its arithmetic as release
2.0 did. Synthesis now writes the choices behind each operator, and the
ECO levels are synthesized with release 2.0's choices of the same level
(tools notes, section Synthesis): the lane follows 28 of its 29 operators
and the top all 19, and release 2.0's four netlists come out byte for byte
as before.

That decides the square sums and the first two axes' offsets. Twenty
registers stay undecided, the third axis's offset product and sum::

  OPEN  equiv        5 of 6 items passed, 624 s
          error registers: 20 of 1949 registers' next states are undecided:
          u_tof.below[2], u_tof.offset[38], u_tof.offset[39], ... and 15 more

The one operator that synthesis builds anew is exactly this product and
sum (a 36-bit sum of an 18 x 17 product). Trial builds of the patched RTL
show the discard's two terms move it: with ``head_discard`` tied to 0 all
29 operators follow, and with either the event term or the credit term
left alone 28 do. The check's prover ends on its conflict limit, and the
same 20 registers stayed at twenty times the time allowance (29 min) and
at 115 MHz. The equivalence
checker proves the ECO lane equal to the patched RTL in 11 s (``make
GRADE=N delayed-own-checks``), and sign-off's rtl check, which compares
the same netlist with the patched RTL, passes. The item stays in
``signoff/pending`` as a tool row.

Masks
-----

``make GRADE=130 mask-compare`` on the final GDS of both levels::

  Metal2.drawing 10/0: 540.189 um2 changed ... (changeable)
  Via1.drawing 19/0: 1.780 um2 changed ... (changeable)
  Via2.drawing 29/0: 18.597 um2 changed ... (changeable)
  Metal3.drawing 30/0: 1204.219 um2 changed ... (changeable)
  MASK-COMPARE PASS hib_lane: masks changed Via1 Metal2 Via2 Metal3
  MASK-COMPARE PASS hib: masks changed Via1 Metal2 Via2 Metal3

A box planted on Activ and one on Metal4 fail it, one on Metal2 passes. At
115 MHz both levels give the same four masks (``MASK-COMPARE PASS hib_lane``
and ``hib``: Via1 Metal2 Via2 Metal3).

These runs predate the tops' supply stage, which since changes TopMetal2 at
the top as well (run record supply-wide-space).

The spare check after the ECO at 115 MHz passes too: 12 spares used in the
lane's tables' band and 14 east of it.

Own checks of the 130 MHz grade
-------------------------------

``make GRADE=130 delayed-own-checks`` on the same layouts and sign-off runs
(the spare check again after its after-ECO mode was added):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 26 chains shift as stitched (lane chains 497 and 498 flops, top 88 to
       363), the same chains as release 2.0
   * - four-state reset
     - RESET-X PASS at both levels (193 and 2,259 samples)
   * - flat timing, four lanes inside
     - func slow +0.266 / +0.275 ns, fast +1.188 / +0.084 ns; mbist the
       same; shift +10.77 ns
   * - IR per lane instance at 1.25 times
     - at most 6.10 mV (limit 24 mV); taps within 0.00% of the power
   * - current density at 1.25 times
     - lane 27.4%, top 42.8% of the DC limit (Metal4)
   * - SRAM clocks, off-grid, stricter antenna reading
     - pass; ``ANTENNA-STRICT PASS hib: 0 faults``
   * - random streams (G4)
     - 36 runs at three periods and 20 vectors runs with ten seeds pass with
       one digest; release 1.2's bench still fails it
   * - spare check after the ECO
     - pass; 13 spares used in the tables' band and 13 east of it, 28
       complete groups left (lane); the reach away from used groups is
       reported (294 um in the tables' band) and no longer held
   * - equivalence checker, ECO lane against the patched RTL
     - EQUIVALENT

At 115 MHz ``make GRADE=115 delayed-own-checks`` passes on both ECO levels
as well: 26 chains shift, RESET-X passes, flat timing func slow +1.086 /
+0.256 ns and fast +2.166 / +0.096 ns, IR at most 5.74 mV at 1.25 times,
current density 24.6% (lane) and 38.5% (top), SRAM clocks, off-grid,
``ANTENNA-STRICT PASS hib: 0 faults``, the spare check after the ECO, the
masks and the equivalence checker (EQUIVALENT).

Hand-off views
--------------

``make GRADE=N delayed-handoff`` writes each grade's hand-off of the ECO
levels in ``build/handoff_N_delayed``: the lane's GDS, LEF, netlist, SPEF
and its timing views (written again, one corner a session), the top's
views written from the ECO lane's views in the same way, the SDC of each
mode, and the power, IR and parasitics of the sign-off runs above. The
lane's abstract is release 2.0's but for the antenna figures of
``evt_data[45]`` (7 lines added); the top's is release 2.0's to the byte
apart from its comment lines. The hand-off check against the sign-off runs
above, from the summary of the 130 MHz grade::

  Abstracts against the GDS
    HANDOFF-LAYOUT PASS hib_lane: 0 faults
    HANDOFF-LAYOUT PASS hib: 0 faults

  HANDOFF-CHECK PASS: 0 faults

The views' slack in every mode and corner equals sign-off's (aligned
variant, 0.0 ps), and the Liberty port arcs lie within 8.5 ps of the routed
levels. At 115 MHz ``make GRADE=115 delayed-handoff`` ends
HANDOFF-CHECK PASS with 0 faults as well (both abstracts against their GDS
pass).

Mutants and coverage of the changed lines
-----------------------------------------

``make delayed-mutants`` (``scripts/eco_mutants.py``) puts 65 mutants on
the 15 lines of logic that the RTL patch adds and runs the patched bench on
each: all 65 are caught at 7.692 ns (47 minutes on 6 threads) and at
8.695 ns (43 minutes). A planted mutant that changes nothing survives and
fails the check. ``make delayed-coverage`` reaches all 15 added lines
(``ECO-COVERAGE PASS: 15 of 15 added lines reached``), and a planted
unreachable line fails it.

Clean-checkout run (partial)
----------------------------

``THREADS=8 make signoff`` ran on a fresh clone of 9fde209 in
``/var/cache/rel21/main`` from 08:42 UTC (the local run of ``.ci/run``
shared its first 40 minutes). In 18 minutes it rebuilt release 1.1's levels,
both grades of release 2.0 and ECO 2 on each, and every final DEF matched
its checksum::

  hib_lane_115/final.def: OK
  hib_115/final.def: OK
  hib_lane_130/final.def: OK
  hib_130/final.def: OK
  hib_lane_115_delayed/final.def: OK
  hib_115_delayed/final.def: OK
  hib_lane_130_delayed/final.def: OK
  hib_130_delayed/final.def: OK

(release 1.1's three as well). The sign-off command on the four ECO levels
then gave the same figures as the runs above, now with the record check
passing against ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - Power (mW)
   * - ``hib_lane_115_delayed``
     - SIGNOFF OPEN: 30 passed; open: equiv
     - +1.027 / +0.085
     - 27.89
   * - ``hib_115_delayed``
     - SIGNOFF OPEN: 32 passed; open: levels
     - +1.146 / +0.076
     - 140.54
   * - ``hib_lane_130_delayed``
     - SIGNOFF OPEN: 30 passed; open: equiv
     - +0.206 / +0.083
     - 31.65
   * - ``hib_130_delayed``
     - SIGNOFF OPEN: 32 passed; open: levels
     - +0.265 / +0.068
     - 158.23

The 115 MHz grade's own checks on its ECO levels then passed (scan shift of
26 chains, RESET-X, flat timing, IR at most 5.74 mV at 1.25 times, tap
currents, off-grid, ``ANTENNA-STRICT PASS hib: 0 faults``, SRAM clocks,
the spare check and its planted faults, the masks Via1, Metal2, Via2 and
Metal3 with the planted Activ and Metal4 boxes failing, the equivalence
checker), and its hand-off check ended ``HANDOFF-CHECK PASS: 0 faults`` at
12:01 UTC. The run was stopped there, at the start of the 130 MHz grade's
own checks, so that the session could land; those, the 130 MHz hand-off
check and the mutants and coverage of the changed lines were not run in it
(each passed on the development build, above).

Not yet run or open
-------------------

The release run to its end, ``make signoff-release-2.0`` on the release's
clean checkout, and the ``--release`` runs, which fail while the
equivalence item above stands.
