ECO 1: saturation status on release 1.0's routed top
=====================================================

``make saturation`` applied ECO 1 to release 1.0's routed top (``build/hib``,
rebuilt by ``make layout`` from the release's files) at commit 8a9b4f1, with
THREADS = 6. The ECO script took about 15 s and gives the same
``final.def`` on every run (SHA-256 starting 5d869899). The sign-off runs
``build/signoff/hib_saturation`` (whole, with ``--record``) and
``build/signoff/hib_slack`` (release 1.0's top, slack only) were made from the
same build.

Size of the patch
-----------------

.. list-table:: Synthesis of the patched RTL against release 1.0
   :header-rows: 1

   * - Cells
     - Release 1.0
     - Patched
     - Change
   * - registers
     - 1,858
     - 1,890
     - +32
   * - logic
     - 7,863
     - 8,028
     - +165
   * - buffers
     - 601
     - 625
     - +24
   * - all
     - 10,411
     - 10,632
     - +221
   * - without buffers and ties
     - 9,808
     - 10,005
     - +197

The ECO's goals follow from the 197 cells. Cells added may be 1.5 times that
(296), which leaves room for the repair buffers on the long flag nets. No
standing cell may be removed, resized or moved. Nets rerouted may be 800: the
cells that the script itself adds have 582 pins, the repair buffers up to
about 200 more, and the router moves a few standing nets aside where it
makes room.

What the ECO did
----------------

The cut nets were found and proved against the patched synthesis
(``build/hib_saturation/cut_nets.txt``)::

  bank 0 view 0 carry: _00904_ (complement, driven by sg13g2_or2_1), proved over all 2097152 values of 21 inputs, 3 nets match
  bank 6 view 1 carry: _01783_ (true, driven by sg13g2_nor2_1), proved over all 2097152 values of 21 inputs, 4 nets match
  last beat: _02656_ (true, driven by sg13g2_and3_2), proved over all 8 values of 3 inputs, 2 nets match
  accept: _02651_ (true, driven by sg13g2_and2_1), proved over all 8 values of 3 inputs, 5 nets match

and sixteen carries in all. The clock leaves and the scan chain, from
``build/hib_saturation/eco.log``::

  eco: 38 leaves of clk with no gate above and flops alone below
  eco: new leaf clknet_saturation_1 on clknet_leaf_29_clk, beside clkbuf_leaf_62_clk
  ...
  eco: new leaf clknet_saturation_6 on clknet_9_5__f_clk, beside clkbuf_leaf_55_clk
  eco: shortest chain of clk ends at scan_out[16] with 343 flops
  scan: chain scan_in[16] to scan_out[16], 375 flops of clk

The script added 102 gates, 32 flops, 6 clock leaf buffers and 1 buffer on
the last-beat term (141 cells), and repair added 84 (fanout and slew buffers
on the flag and select nets, 11 hold buffers and two inverters), 225 in all.
Incremental global routing of 367 nets first left an overflow of 23, which its
own reroute passes cleared to 2 gcell edges over their adjusted capacity with
free tracks. Detailed routing reached 0 violations, the antenna check then
added 11 jumpers on 10 nets, and the last pass ended at 0 violations again.

Sign-off's frozen comparison, equivalence and goals::

  PASS  frozen       6 of 6 items passed
     outline 0 changes, pins 0 changes, pin_order 0 changes, placement 0 changes,
     clock_tree 0 changes, listed 0 frozen.except names that match no change
     note: clock_tree: frozen.except allows 38 changes
  PASS  equiv        6 of 6 items passed
     outputs   106 of 106 outputs proved equal to the synthesised netlist
     registers 1890 of 1890 registers' next states proved equal to the synthesised netlist
     macros    2924 of 2924 macro inputs proved equal to the synthesised netlist
  PASS  goals        8 of 8 items passed
     cells_added 225 (at most 296), cells_removed 0, cells_resized 0,
     cells_moved 0, nets_rerouted 599 (at most 800)

No standing cell lost its loads, so none was removed (design review E3). The
fillers are not named under ``except``: the frozen comparison leaves fill out
by itself, and an ``except`` name that matches no change is an error.

Timing before and after
-----------------------

Worst slack in ns, sign-off's timing with its own extraction. Shift and MBIST
give the same hold as func, and MBIST the same setup.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.0
     - Setup, ECO
     - Hold, 1.0
     - Hold, ECO
   * - func, slow
     - 0.871
     - 0.864
     - 0.275
     - 0.272
   * - func, typical
     - 1.605
     - 1.600
     - 0.153
     - 0.145
   * - func, fast
     - 2.016
     - 2.013
     - 0.068
     - 0.066
   * - shift, slow
     - 18.105
     - 18.105
     - 0.275
     - 0.272
   * - shift, fast
     - 19.087
     - 19.087
     - 0.068
     - 0.066

The worst paths are release 1.0's own (``evt3_valid`` into lane 3 for setup,
bank 1's port-B address into its SRAM for hold). They moved by up to 9 ps,
because the six new leaf buffers load their parent clock nets. The new
flops' worst recovery check is 4.46 ns at the slow corner, and bank 7's view 1
flag is now the latest port register of ``clk`` (2.58 ns at the slow corner,
port skew 0.373 ns against 0.5 ns).

Other results of the ECO's sign-off run
---------------------------------------

Every other check passed (bench, gate-level simulation of the synthesized and
final netlists, coverage, mutants, faults, structure, crossings, placement,
grid, routing, antennas, electrical, clocks, corners and IR) but three:

- ``drc`` failed on one rule of the kit's main deck, ``metal1_pin_Offgrid``:
  4096 markers, every one on a polygon of the kit's cell
  ``RM_IHPSG13_1P_BLDRV`` inside the lanes' SRAMs, which the kit draws 1 nm
  off the 5 nm grid; the kit's extra rules ran with no marker. The run named
  only the 2P SRAM as a black box and read the lanes' GDS through, SRAMs and
  all, because no run of ``hib_lane`` had yet passed DRC and LVS on that GDS
  on this machine. A row in ``signoff/pending`` first took this for a fault of
  the command. It was not: once the lane's own run has passed on the same GDS,
  the top's run takes the lane as a black box (its note names the passing
  run), and the clean-checkout run of release 1.1 passed DRC at both tops with
  the row gone (run record release-1.1).
- ``lvs`` and ``levels`` failed for the same reason: no sign-off run of
  ``hib_lane`` had judged the lane's GDS on this machine yet. They are run
  again after the lane's run below.

Not run here: the clean-checkout ``make signoff`` of all three levels and
``signoff run --release``; run record release-1.1 has them.

.. image:: eco_saturation.png
   :width: 480
