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
