run,level,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC,area um2,cells,commit
first-placement,hib_lane,placed,0.88,0.00,-0.27,0.0995,not routed,459173,20826,e1c3967 and working tree
first-placement,hib,placed,1.18,0.00,-0.54,0.0994,not routed,4824321,20852,e1c3967 and working tree
placement-buffers,hib_lane,placed,1.17,0.00,-0.27,0.0990,not routed,458823,20579,e1c3967 and working tree
placement-buffers,hib,placed,1.19,0.00,-0.43,0.0986,not routed,4806299,18609,e1c3967 and working tree
lane-first-route,hib_lane,routed and signed off but the testbench checks,0.84,0.00,0.075,0 tracks,0,468742,21322,4fac4be and working tree
lane-route-repair,hib_lane,routed and signed off but the testbench checks,0.61,0.00,0.072,0 tracks,0,468073,21239,4fac4be and working tree
top-first-route,hib,detailed route (global-route figures),0.68,0.00,0.10,126 tracks,20,4762652,not counted,4fac4be and working tree
top-route-layers,hib,routed and signed off in part (electrical failed),0.61,0.00,0.061,212 tracks,0,4765736,16441,4fac4be and working tree
lane-signoff,hib_lane,signed off (SIGNOFF PASS),0.61,0.00,0.072,0 tracks,0,468073,21239,46b52b2 and working tree
top-signoff,hib,signed off (SIGNOFF PASS),0.86,0.00,0.041,50 tracks,0,4766395,16685,46b52b2 and working tree
top-readout-room,hib,GDS (sign-off run in part),0.83,0.00,0.029,0 tracks,0,4762296,16348,d1107a8 and working tree
lane-signoff-virus,hib_lane,signed off (SIGNOFF PASS) with the power of the virus window,0.61,0.00,0.072,0 tracks,0,468073,21239,a80f010
top-signoff-readout,hib,signed off (SIGNOFF PASS) with the power of the virus window; current density open,0.83,0.00,0.029,0 tracks,0,4762296,16348,f82f1a3
current-density-banks,hib,power and ir only on two grid variants (not kept),,,,0 tracks,,,,f82f1a3 and working tree
bank-straps,hib,signed off (SIGNOFF PASS); every own check passes,0.85,0.00,0.063,0 tracks,0,4762296,16100,d6777a1
clean-make-signoff,hib_lane and hib,make signoff from a clean checkout: SIGNOFF PASS at both levels and every own check,0.85,0.00,0.063,0 tracks,0,4762296,16100,d6777a1
vss-rail-join,hib,power and ir on the routed top with the new outline and grid,,,,0 tracks,0,,,412f81a
lane-density,hib_lane,routed; power and ir,0.83,0.00,0.09,0 tracks,0,471063,21514,97b3913 (flow's own final report)
top-outline,hib,signed off but record (figures moved),0.91,0.00,0.047,0 tracks,0,not taken,15716,195cfa9
clk-pin-inside,hib_lane and hib,signed off (SIGNOFF PASS) with --record,0.87,0.00,0.068,0 tracks,0,4758092,15710,9f62b02
release-1.0,hib_lane and hib,make signoff from a clean checkout: SIGNOFF PASS at both levels; every own check and the hand-off check pass,0.87,0.00,0.068,0 tracks,0,4758092,15710,d8c64c0
tree-leaves,hib,power and ir only (the tree builder's own leaf buffers at the banks),,,,0 tracks,0,,,d8c64c0
eco-saturation,hib_saturation,ECO routed and signed off but drc (kit SRAM pins off grid; tool row in pending),0.86,0.00,0.066,"2 edges over adjusted capacity, free tracks",0 router; 4096 kit-deck markers on the kit SRAM,4762170,15935,8a9b4f1
clean-make-signoff-1.1,hib_lane hib and hib_saturation,make signoff from a clean checkout: SIGNOFF PASS for all three (two pending rows with nothing failing under them); every own check and the hand-off check pass,0.86,0.00,0.066,"2 edges over adjusted capacity, free tracks",0,4762170,15935,e82b995
release-1.1,hib_lane hib and hib_saturation,make signoff from a clean checkout: SIGNOFF PASS for all three; every own check and the hand-off check pass; signoff run --release for all three,0.86,0.00,0.066,"2 edges over adjusted capacity, free tracks",0,4762170,15935,5b5c0d9
grade-130-first,hib_lane_130,routed; sign-off slack and electrical only,0.17,0.00,0.092,not read,not run,469465,21632,9fd4fa7 less the read-register buffers
grade-130-first,hib_130,routed; sign-off slack and electrical only (bank read paths +0.122 ns),0.12,0.00,0.085,not read,not run,4763044,15286,9fd4fa7 less the read-register buffers
grade-130-read-registers,hib_130,routed with 32 read-register clock buffers; sign-off slack and electrical only,0.14,0.00,0.087,not read,not run,4763152,15288,9fd4fa7
grade-130-signoff,hib_lane_130 and hib_130,whole sign-off with --record: OPEN on the listed vectors miss (bench and gatesim run; coverage and mutants not run); flat timing and every own check pass,0.14,0.00,0.087,not read,0,4763152,15288,a9f60c3 with the 12-run bench of 5d33065
grade-130-tree-leaves,hib_130,power ir and slack only (the tree builder's own leaf buffers at the banks),0.078,0.00,0.087,not read,not run,,,a9f60c3
release-1.2,all five levels,make signoff from a clean checkout: SIGNOFF PASS for hib_lane hib and hib_saturation; OPEN for hib_lane_130 and hib_130 on the listed vectors miss; every own check and both hand-off checks pass; release 1.1 DEF checksums unchanged; --release not run,0.14,0.00,0.087,not read,0,4763152,15996,5fcf093
release-1.2,all five levels,make signoff from a clean checkout: SIGNOFF PASS for hib_lane hib and hib_saturation; OPEN for hib_lane_130 and hib_130 on the listed vectors miss; every own check (vectors-reseeded included) and both hand-off checks pass; release 1.1 DEF checksums unchanged; --release: PASS for the three 115 MHz levels and FAIL for the two grade levels on the same items,0.14,0.00,0.087,not read,0,4763152,15996,6bb88c7
grade-130-bench,all five levels,bench coverage mutants gatesim power ir (and the ECO's faults) with the fixed bench on release 1.2's layouts (--only with --record): every item passes; vectors passes at 7.692 ns; no mutant score lower,not run,not run,not run,not read,not run,,,6bad900 with a0f941e's bench
release-1.3,all five levels,make signoff from a clean checkout: SIGNOFF PASS for all five; every own check and both hand-off checks pass; the five final DEFs equal to their release checksums; --release: PASS for all five,0.14,0.00,0.087,not read,0,4763152,15996,6bad900
spares-first-build,all four grade levels,routed; slack and electrical pass at every mode and corner; the floorplan check failed on the spares' open supply pins (fixed by global_connect),0.17,0.00,0.067,0,not run,,,6677c80
spares-final-plan,hib_lane_115,signed off with --record: SIGNOFF PASS; spare check PASS (36 groups; 2.79% of placed cells),1.028,0.00,0.083,0,0,320741,22083,19a0909 layouts (runs at 1983ddb)
spares-final-plan,hib_115,signed off with --record: every check passes but levels (run before its lane's record); spare check PASS (34 groups; 4.62%; ECO 1 146 of 146),1.151,0.00,0.076,0,0,258819,16723,19a0909 layouts (runs at 1983ddb)
spares-final-plan,hib_lane_130,signed off with --record: SIGNOFF PASS; spare check PASS (35 groups; 2.71%),0.227,0.00,0.082,0,0,319763,22219,19a0909 layouts (runs at 1983ddb)
spares-final-plan,hib_130,signed off with --record: SIGNOFF PASS; spare check PASS (34 groups; 4.52%; ECO 1 146 of 146),0.265,0.00,0.068,0,0,261350,17114,19a0909 layouts (runs at 1983ddb)
no-spares,all four grade levels,routed without spares (SPARE_CELLS=none) and timed by sign-off --only slack: 130 MHz lane +0.172 and top +0.141 ns (release 1.3's); 115 MHz lane +0.752 and top +0.891 ns,0.141,0.00,0.077,0,not run,,,ab27c2a
spare-trial,hib_lane_130,scratch copy with spare_g28_nand2 inserted in metal before the TOF stage's worst endpoint: slack +0.235 to -0.130 ns (estimate -0.311 ns); no router or antenna violation,-0.130,,,0,0,,,7381696
leaf-buffers-115,hib_115,top from the tree on with the tree's own leaf buffers: setup +1.109 ns against +1.151; pair-band drops mixed; spread kept,1.109,0.00,0.085,0,not run,,,ab27c2a
release-2.0,all four grade levels,make signoff from a clean checkout: SIGNOFF PASS for hib_lane_115 hib_115 hib_lane_130 and hib_130; every own check of both grades and both hand-off checks pass (the 130 MHz hand-off check finished in a second call); release 1.1 DEF checksums unchanged; --release: PASS for all four; worst setup and hold over the four levels,0.227,0.00,0.068,not read,0,,,5e179e9
antenna-strict,hib_115,release 2.0's final GDS (lanes inside) under the stricter antenna reading: ANTENNA-STRICT PASS with no item; the planted inverter fails,,,,,,,,6e89f7c script on 5e179e9 layouts
antenna-strict,hib_130,release 2.0's final GDS (lanes inside) under the stricter antenna reading: ANTENNA-STRICT PASS with no item; the planted inverter fails,,,,,,,,6e89f7c script on 5e179e9 layouts
antenna-strict-without-diodes,hib_130,the same with the top's 724 antenna cells taken out: FAIL as it must (442 faults; worst ratio 1363),,,,,,,,6e89f7c on 5e179e9 layouts
release-1.1-again,hib_lane hib hib_saturation,make signoff-release-1.1 on release 2.0's clean checkout: SIGNOFF PASS for all three; final DEF checksums OK; own checks and hand-off check pass,0.752,0.00,0.066,not read,0,,,5e179e9
antenna-strict,hib_saturation,release 1.1's ECO top (final GDS with its lanes) under the stricter antenna reading: ANTENNA-STRICT PASS with no item,,,,,,,,6e89f7c script on 5b5c0d9 layouts rebuilt
eco-delayed-trial,hib_lane_130,metal trial of ECO 2 on a scratch copy with the cells chosen (whole-net reroute of touched nets): slack pass (60 items); event link +0.258 ns unchanged; admission +2.756 ns; new flags +0.534 and +0.622 ns; no router or antenna violation,0.219,0.00,0.090,0,0,,,f7cb2ee
eco-delayed-stage,hib_lane_130,ECO 2 stage with held parts kept: 26 spares; 70 nets routed; 4 nets moved by the router on Metal1 to Metal3; 168 held statements unchanged; sign-off (whole run) all pass but equiv (33 arithmetic registers undecided; tool row) and record (no row yet); frozen and goals pass; masks Via1 Metal2 Via2 Metal3,0.206,0.00,0.083,0,0,319760,,layouts of 098cbee
eco-delayed-stage,hib_130,ECO 2 at the top (one pin moved; lanes of the ECO): sign-off (whole run) all pass but levels (the lane's verdict) and record (no row yet); power 158.23 mW,0.265,0.00,0.068,0,0,261350,,layouts of 098cbee
eco-delayed-stage,hib_lane_115,ECO 2 stage: 26 spares; 71 nets routed; 1 net moved by the router; layout and timing checks of sign-off pass,1.027,0.00,0.085,0,0,,,layouts of 098cbee
eco-delayed-record,hib_lane_130_delayed,ECO 2 whole sign-off with --record (reference synthesis following release 2.0's operator choices): SIGNOFF OPEN; equiv open (tool row: 20 registers undecided); hand-off check pass,0.206,0.00,0.083,0,0,319760,22219,922a6e6 on layouts of 098cbee
eco-delayed-record,hib_130_delayed,ECO 2 whole sign-off with --record: SIGNOFF OPEN; levels open (the lane's verdict); faults 12 of 12; power 158.23 mW; hand-off check pass,0.265,0.00,0.068,0,0,,17114,922a6e6 on layouts of 098cbee
eco-delayed-record,hib_lane_115_delayed,ECO 2 whole sign-off with --record: SIGNOFF OPEN; equiv open (tool row: 20 registers undecided); hand-off check pass,1.027,0.00,0.085,0,0,,22083,922a6e6 on layouts of 098cbee
eco-delayed-record,hib_115_delayed,ECO 2 whole sign-off with --record: SIGNOFF OPEN; levels open (the lane's verdict); faults 12 of 12; power 140.54 mW; hand-off check pass,1.146,0.00,0.076,0,0,,16723,922a6e6 on layouts of 098cbee
release-2.1-clean-partial,all,clean-checkout make signoff stopped after the 115 MHz grade: 11 final DEFs match their checksums; four ECO sign-offs OPEN on the tool row only (record passes); 115 MHz own checks and hand-off check pass,,,,,,,,9fde209
mbist-enable,hib_lane_130,whole sign-off with --record on release 2.0's layout and eb078b7's constraints (memory test enable timed in func and mbist): SIGNOFF PASS; enable's paths +0.421 setup (slow) +0.282 hold (fast),0.227,0.00,0.082,0,0,319763,22219,eb078b7 on 5e179e9 layouts
mbist-enable,hib_130,whole sign-off with --record: SIGNOFF PASS; enable's paths +2.915 setup +0.546 hold with the lanes' views; flat +2.908 +0.546,0.265,0.00,0.068,0,0,261350,17114,eb078b7 on 5e179e9 layouts
mbist-enable,hib_lane_115,whole sign-off with --record: SIGNOFF PASS; enable's paths +1.200 setup +0.217 hold,1.028,0.00,0.083,0,0,,22083,eb078b7 on 5e179e9 layouts
mbist-enable,hib_115,whole sign-off with --record: SIGNOFF PASS; enable's paths +3.765 setup +0.400 hold with the lanes' views; flat +3.758 +0.400,1.151,0.00,0.076,0,0,,16723,eb078b7 on 5e179e9 layouts
mbist-enable-planted,hib_lane and hib,release 2.0's case analysis on the enable read after each mode's constraints: make mbist-enable-planted fails at both levels in func and mbist as it must (36 of 38 and 6 of 22 endpoints untimed),,,,,,,,eb078b7
mbist-enable-clean,all four grade levels,make signoff-release-2.0 from a clean checkout: SIGNOFF PASS for hib_lane_115 hib_115 hib_lane_130 and hib_130 (record and lock pass); every final DEF matches its checksum; own checks of both grades (mbist-enable-final among them) and both hand-off checks pass; worst setup and hold over the four levels,0.227,0.00,0.068,not read,0,,,e0f046d
mbist-enable-others,ECO 2 levels and release 1.1's levels,whole sign-offs with --record on eb078b7's constraints: ECO lanes SIGNOFF OPEN on the equiv tool row (retried: 20 registers undecided) and ECO tops on levels; hib_lane hib hib_saturation SIGNOFF PASS; setup and hold as before,0.206,0.00,0.066,0,0,,,eb078b7 on recorded layouts
mbist-enable-release,all four grade levels,signoff run --release on the constraints that time the memory test enable: SIGNOFF PASS for hib_lane_115 hib_115 hib_lane_130 and hib_130,0.227,0.00,0.068,0,0,,,da5813d on 5e179e9 layouts
supply-wide-space,hib_130_delayed,supply stage on release 2.0's top (3 TM2.bR pairs mended: VDD rails and first VDD strap drawn back) then the metal stage as before; whole sign-off with --record: SIGNOFF OPEN on levels; frozen and goals pass; static IR VDD 4.75 mV VSS 4.30 mV,0.265,0.00,0.068,0,0,,,3c0824b
supply-wide-space,hib_115_delayed,the same at 115 MHz; whole sign-off with --record: SIGNOFF OPEN on levels; frozen and goals pass; static IR VDD 4.19 mV VSS 3.79 mV,1.146,0.00,0.076,0,0,,,3c0824b
supply-wide-space-lanes,hib_lane_130_delayed and hib_lane_115_delayed,whole sign-off of the unchanged ECO lanes for the tops' levels and DRC: SIGNOFF OPEN on the equiv tool row (20 registers undecided); worst of both,0.206,0.00,0.083,0,0,,,3c0824b
wide-space-check,every top and lane of releases 1.1 2.0 and 2.1,scripts/wide_space.py (M1.e M1.f Mn.e Mn.f TM2.bR with every pair counted): no marker on the four ECO levels and on every lane; 3 TM2.bR markers on hib hib_saturation hib_115 and hib_130 (known issue); make wide-space-cases 10 of 10 as expected,,,,,3,,,3c0824b
