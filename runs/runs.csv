run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,note
tile-1,ime_tile,synthesis,,,,,,2863.7,,17319,5502 registers; the synthesis estimate met the clock by 4 ps
tile-1,ime_tile,placed,-17.7,-58.6,0.43,,,3375.5,63.5,19222,ideal clocks; scan_en timed at 300 ps
tile-1,ime_tile,routed,22.7,0,6.13,,0,3595.9,67.6,21575,
tile-2,ime_tile,placed,-19.6,-40.4,0.41,,,3375.7,63.5,19239,scan_en given the shift period in the flow
tile-2,ime_tile,routed,20.1,0,6.45,,0,3610.2,67.9,21710,
tile-3,ime_tile,placed,26.2,0,0.45,,,3381.9,63.6,19321,setup repair after global placement
tile-3,ime_tile,routed,10.5,0,5.78,0,0,3604.9,67.8,21673,
top-1,ime,synthesis,,,,,,55014.0,,27281,9716 registers; tiles and macros as instances
top-1,ime,placed,-465.0,-846064,,,,75933.1,54.1,68157,scan_en timed at 370 ps into every SE pin
top-2,ime,placed,-243.6,-15746,,,,75547.4,53.8,67690,worst u_plane write data into the bank macros
top-3,ime,placed,-188.1,-12763,,,,75645.4,53.9,68512,chains stitched towards their edge ports
top-4,ime,placed,2.1,0,-8640,,,75680.7,53.9,67863,setup repair after global placement; flow-only hold multicycle wrong
top-5,ime,synthesis,,,,,,55114.2,,27425,9720 registers; scan ports at the shift period in the flow
top-5,ime,placed,-10.0,-11.0,3.12,,,75675.0,53.9,67856,hold multicycle counted at the capture clock
top-6,ime,synthesis,,,,,,55129.5,,27591,typical-only bank macros derated 10%
top-6,ime,placed,-0.6,-0.6,2.74,,,75712.6,54.0,68236,macros put on their pin tracks by the macro placer
top-6,ime,routed,-118.6,-29976,-0.81,5745,0,78264.1,55.8,94222,stock clock tree; global route overflowed; GDS merge lacked the tile GDS
top-7,ime,synthesis,,,,,,55199.3,,28464,9788 registers; newer top RTL
top-7,ime,placed,0.4,0,2.33,,,75754.3,54.0,68472,SLVT 23.3% of the cells without taps
top-7,ime,routed,-75.4,-9667,-20.3,3956,0,78012.8,55.6,93083,stock clock tree
ci-1,ime_tile,routed (sign-off routing and slack),16.8,0,5.8,0,0,,,,make ci on a clean checkout; setup and hold from signoff's slack check
rows4-1,ime_tile,synthesis,,,,,,1331.4,,8072,2577 registers; SOURCE_ROWS 4; worst slack -74.5 ps before repair
rows4-1,ime,synthesis,,,,,,56514.8,,35553,12780 registers; SOURCE_ROWS 4; tiles timed by the 8-row tile view; worst slack -211.0 ps before repair
rows4-1,ime,synthesis,,,,,,55406.2,,29038,10513 registers; SOURCE_ROWS 8 from the same RTL; for comparison
top-8,ime,routed,-75.7,-1348.5,-0.9,80,,,,,bank gates moved up the tree; upper-layer reserve 15%; worst ref_valid to the head gate enable
top-9,ime,routed,-49.3,-6160.8,0.0,93,,78348.9,55.8,96102,stream gates open on ready; hold repair put 115 ps on each ref_data bit; TNS from the final report metrics
top-10,ime,routed,-68.8,-3220.7,0.0,118,,78178.0,55.7,93784,reference lanes gated apart; bank macros 58 to 86 ps early; TNS from the final report metrics
top-11,ime,routed,-68.8,-3220.7,0.0,118,,78178.0,55.7,93784,as top-10 with a repair on the routed database; every round of that repair was undone
top-12,ime,routed,-22.7,-84.4,0.0,89,,79097.8,56.4,99513,running minima select by data; price of area raised to 20; 28.9% SLVT logic cells
top-13,ime,routed,-41.0,-732.3,0.0,112,,78792.2,56.2,99093,SLVT buffers and inverters barred (5.45% SLVT); whole sign-off run
scan-1,ime,routed,-203.5,-7331.4,0.0,97,,78364.1,55.9,96822,experiment: scan_in at its functional budget in the flow; scan_in ports -77 ps instead of -475 ps; not kept
top-14,ime,routed,-41.0,-736.2,0.0,112,,78792.2,56.2,99093,bump feed points on their own straps and M8/M9 straps to the die edge; power and IR run
top-15,ime,routed,5.1,0,,,0,,,97565,constraints with one set for the flow and sign-off and array bits named as the RTL check reads them; flow as before
top-16,ime,routed,17.7,0,,,0,,,95321,clock nets routed on M5 and above
top-17,ime,routed,10.6,0,6.0,61,0,75171,54,60598,repair hooks: no crosstalk terms or noise cures; hold padding only where missed; tree evened out by skew; routed repair against the routed tree's mean arrival (runs/cells.rst)
tile-17,ime_tile,routed,20.5,0,,,0,,,20956,the tile of top-17 with the same repair hooks; 1502 hold buffers
release-1,ime_tile,signed off,22.2,0,3.1,,0,,,,make signoff on a clean checkout of 8429750; sign-off slack over both modes and three corners; SIGNOFF PASS and --release PASS (runs/release.rst)
release-1,ime,signed off,19.7,0,6.2,,0,,,,make signoff on a clean checkout of 8429750; sign-off slack over both modes and three corners; SIGNOFF PASS (runs/release.rst)
hold-1,ime_tile,routed,18.6,0,,,0,,,19817,scan chains walked gate group by gate group; 352 hold buffers (runs/hold_buffers.rst)
hold-1,ime,routed,8.3,0,,,0,,,60627,scan chains by gate group; 6409 hold buffers
hold-2,ime,routed,,0,,,0,,,60914,port capture gates ahead of the mean and tree skew bound of 20 ps; 4 threads; 6353 hold buffers
hold-3,ime_tile,routed,15.9,0,10.0,,0,,,19786,hold repaired on the routed layout alone; 320 hold buffers; flow's routed repair figures
hold-3,ime,routed,11.4,0,10.0,,0,,,55926,hold repaired on the routed layout alone; 1967 hold buffers; flow's routed repair figures
ir-margin-0,ime,routed,8.1,0,8.6,550,0,75227,54,61465,the release commit routed again with the same DEF as release-2; sign-off drop 13.08 mV VDD and 12.53 mV VSS at full load (runs/ir_margin.rst)
ir-margin-1a,ime,routed,7.4,0,10.0,630,0,75306,54,,experiment: an M6 pair along the bank row's south halo alone; not kept
ir-margin-1,ime,routed,25.3,0,3.3,627,0,75209,54,60200,M6 pair along the bank row's south halo and M5 pairs beside each bank macro's halos; sign-off drop 9.82 mV VDD and 9.65 mV VSS; four edges lost one strap
ir-margin-2,ime,routed,10.4,0,9.2,654,0,75259,54,62030,bank edge pairs kept a strap step clear of the regular straps; sign-off drop 9.81 mV VDD and 9.36 mV VSS (1.946% of 0.63 V at 1.25 x)
merge-1,ime,routed,11.9,0,10.1,,0,,,56590,hold-3's flow with the bank edge straps; 2243 hold buffers; sign-off drop 9.09 mV VDD and 9.79 mV VSS at full load (runs/ir_margin.rst)
snap-1,ime,routed,11.4,0,-3.0,,0,,,57006,experiment: snapshot gates moved up to 45 ps ahead of their minima; 2791 hold buffers; dropped
snap-2,ime,routed,13.6,0,10.1,,0,,,56674,experiment: snapshot gates moved up to 20 ps ahead; 2441 hold buffers; dropped
release-3,ime_tile,signed off,22.7,0,9.2,,0,,,19786,make signoff on a clean checkout of f6a4bda (release 1.1); sign-off slack over both modes and three corners; SIGNOFF PASS and --release PASS (runs/release.rst)
release-3,ime,signed off,15.4,0,7.7,,0,,,56590,make signoff on a clean checkout of f6a4bda (release 1.1); SIGNOFF PASS and --release PASS; 2243 hold buffers; drop 1.943% of 0.63 V at 1.25 x (runs/release.rst)
eco-up,ime,routed,,,1.9,,0,,,,experiment: ECO clock gate one tree level up; hold column is flat FF hold: +1.94 ps on res_tready to u_result.count[2]; not kept (runs/eco.rst)
eco-buf2,ime,routed,,,5.1,,0,,,,experiment: ECO gate one level up behind a BUFx2 of its own; read path +10.4 ps in the flow view; hold is flat FF; not kept
eco-buf4,ime,routed,,,4.0,,0,,,,experiment: ECO gate one level up behind a BUFx4f; read path +13.7 ps in the flow view; hold is flat FF; not kept
eco-margin40,ime,routed,,,-1.4,,0,,,,experiment: ECO repair margin 40 ps; hold column is flat FF hold (-1.37 ps); not kept
eco-1,ime,routed,10.9,0,8.5,,0,,,56803,ECO gate on the nearest gate's leaf net; flow view; 275 cells added and 62 removed; flat FF hold +6.20 ps; 1 hold buffer; kept (runs/eco.rst)
release-4,ime_tile,signed off,22.7,0,9.2,,0,,,19786,make signoff on a clean checkout of 2ed6a8c (release 1.2); tile unchanged from release-3; SIGNOFF PASS and --release PASS (runs/release.rst)
release-4,ime,signed off,15.4,0,7.7,,0,,,56590,make signoff on a clean checkout of 2ed6a8c; the frozen start of the ECO; netlist and DEF equal release-3's; SIGNOFF PASS and --release PASS
release-4,ime_eco,signed off,16.2,0,7.1,,0,,,56803,make signoff on a clean checkout of 2ed6a8c; ECO'd top: 275 cells added and 62 removed; 476 nets rerouted; read path +16.5 ps at SS; 2244 hold buffers; drop 1.943% of 0.63 V at 1.25 x; SIGNOFF PASS and --release PASS (runs/eco.rst)
stuck-at-1,ime_tile,scan test,,,,,,,,19018,first top-off: 5488 of 7248 open classes left undecided by the search; fixed by treating a dead frontier as a conflict and branching on any free source (runs/stuck_at.rst)
stuck-at-2,ime,scan test,,,,,,,,194453,flat replay: injections 36 of 37; a tie net driving eleven outputs was predicted at one; aborted classes were not re-graded on later top-off patterns; both fixed
stuck-at-3,ime_tile,scan test,,,,,,,,19018,tile alone: TC 98.02% random (1024 patterns) and 99.18% after 353 top-off patterns; FC 95.46%; replay and injections 37 of 37 (runs/stuck_at.rst)
stuck-at-3,ime,scan test,,,,,,,,194453,flat block: TC 98.23% random (4096 patterns) and 99.19% after 1916 top-off patterns; top's own logic 96.13% and 98.30%; FC 93.97%; 17.925 ms at 100 MHz; replay and injections 37 of 37
stuck-at-4,ime_tile,scan test,,,,,,,,19018,after the review: tile rst_n driven as data; TC 98.14% random (1024 patterns) and 99.24% after 316 top-off patterns; FC 95.57%; replay and injections 37 of 37 (runs/stuck_at.rst)
stuck-at-4,ime,scan test,,,,,,,,194453,after the review: TC 98.24% random (4096 patterns) and 99.19% after 1939 top-off patterns; top's own logic 96.18% and 98.27%; FC 93.97%; 17.993 ms at 100 MHz; replay with X macros and injections 37 of 37
release-5,ime_tile,signed off,22.7,0,9.2,,0,,,19786,make signoff on a clean checkout of ec09584 (release 1.3); tile unchanged from release-3; SIGNOFF PASS and --release PASS; stuck-at test coverage 99.24% (runs/release.rst)
release-5,ime,signed off,15.4,0,7.7,,0,,,56590,make signoff on a clean checkout of ec09584; the ECO's frozen start; netlist and DEF equal release-4's; SIGNOFF PASS and --release PASS
release-5,ime_eco,signed off,16.2,0,7.1,,0,,,56803,make signoff on a clean checkout of ec09584; ECO'd top equal to release-4's; SIGNOFF PASS and --release PASS; flat stuck-at test coverage 99.19% after 4096 random and 1939 top-off patterns; 24 of 24 own steps
ir-slow-1,ime_tile,IR drop,,,,,,,,,TT 0.298% / SS 0.263% of 0.63 V at 1.25 times full load (runs/ir_slow.rst)
ir-slow-1,ime_eco,IR drop,,,,,,,,,TT 1.943% / SS 1.827% of 0.63 V; flat with tiles 1.942% / 1.826%; SS current 7% below TT
xtalk-1,ime_tile,crosstalk,-5.9,,-14.0,,,,,,window view at SS of release 1.3's tile; quiet run within 0.15 ps of sign-off at the registers; tool view -66.2/-22.2 ps (runs/crosstalk.rst)
xtalk-1,ime_eco,crosstalk,-148.8,,-77.5,,,,,,window view at SS of release 1.3's ECO'd top; 931 setup and 1607 hold ends fail; tool view -445.7/-88.4 ps
xtalk-1,flat,crosstalk,-148.8,,-77.5,,,,,,window view at SS of the flat block with the tile's extraction under each instance
noise-1,ime_tile,noise bound,,,,,,,,,177 counting nets over their DC noise margin at SS (172 at FF); ngspice peaks of the worst two 43 to 79 mV against margins of 192 to 231 mV
noise-1,ime_eco,noise bound,,,,,,,,,5690 counting nets over their DC noise margin at SS; bound not checked in ngspice at the top
si-2,ime_eco,SI ECO trial,-34.8,,-58.7,1400,0,,,,1068 clock nets respaced after the tree was balanced; the quiet run failed; rejected
si-6,ime_tile,SI ECO,0.75,,0.49,,0,,,,"window view of two passes met at every corner; 139 nets respaced, 31 threshold swaps, 607 buffers; make si-tile rebuilds it; signoff/ime_tile_si.toml SIGNOFF PASS (28) with +29.5/+9.216 ps"
si-7,ime_eco,SI ECO trial,-106.9,,-77.9,110,0,,,,390 nets of 75% coupling respaced and 833 threshold swaps; quiet hold -1.2 ps on 2 ends
si-8,ime_eco,SI ECO trial,-172.1,,-54.7,68,0,,,,si-7 and a repair against the window view with 10954 buffers; quiet setup -62.5 ps on 690 ends; rejected
si-9,ime_eco,SI ECO trial,-208.3,,-149.9,,,,,,1068 clock nets respaced and the tree repair of the layout tool (no cell changed); clock coupling 1.2 to 1.1 pF; quiet -34.8/-58.7 ps; rejected (runs/crosstalk.rst)
si-10,ime_eco,SI ECO trial,-98.9,,-43.9,,,,,,"1066 clock-tree drivers RVT to LVT; quiet +33.8/+7.4 ps, FF hold +0.8 ps; kept as the clock class's fix"
si-11,ime_eco,SI ECO trial,-93.1,,-37.0,,,,,,clock-tree drivers to SLVT; quiet hold -8.0 ps on 1 end; rejected
si-12,ime_eco,SI ECO trial,-103.6,,-44.5,,,,,,si-10 with 406 victims of 75% coupling respaced and 863 weak drivers one threshold faster (flow/si/ime_fixes.tcl)
si-13,ime_eco,SI ECO trial,-77.0,,-28.9,,,,,,si-12 and a repair with budgets set back by the reference clock's crosstalk: 8382 buffers; second and third rounds gained hold and lost setup
si-16,ime_eco,SI ECO trial,-64.9,,1.5,,,,,,si-12's list on the fixed tile's views and two repair rounds with sign-off's budgets and a 40 ps setup margin (7762 and 1538 buffers); FF hold -12.2 ps (132 ends); quiet +13.7/+22.6 ps FF hold +9.7 ps; project flat timing -33.3 ps at 28 input ends; sign-off electrical failed on 14 slew pins at SS
si-17,ime_eco,SI ECO trial,-83.5,,1.1,,,,,,si-16 with a second round of wires and thresholds before the second repair: -38.4 ps before that repair; rejected
noise-2,ime_tile,noise check,,,,,,,,,fixed tile of si-6: each of the 165 counting nets over the bound's margin at SS and the 155 at FF simulated in ngspice and under its margin (worst 133.6 mV against 244.9 mV at SS and 145.8 mV against 248.3 mV at FF)
si-18,ime_eco,SI ECO trial,-67.4,,3.2,,,,,,si-16 with inputs' late side 45 ps later in the repairs and a slew repair after each round; FF hold -11.4 ps (155 ends); quiet +1.4 ps; project flat timing -47.4 ps at 108 ends; rejected
si-19,ime_tile,SI ECO,6.8,,18.1,,,,,,make si-tile with the clock-tree drivers to LVT (328 swaps; 139 spaced; 388 buffers); window view at SS of func; FF hold +5.7 ps; signoff/ime_tile_si.toml SIGNOFF PASS (28) with +36.8/+10.332 ps
si-19,ime_eco,SI ECO trial,-64.0,,1.0,,,,,,make si-top on si-19's tile: 7917 and 1438 buffers; FF hold -15.4 ps (178 ends); quiet +9.5/+22.5 ps FF hold +9.7 ps; project flat timing +6.30 ps setup and +10.18 ps FF hold
noise-3,ime_tile,noise check,,,,,,,,,fixed tile of si-19: each of the 150 counting nets over the bound's margin at SS and the 150 at FF peaks under its margin in ngspice (worst 132.5 mV against 244.9 mV at SS and 145.2 mV against 248.3 mV at FF)
noise-3,ime_eco,noise check,,,,,,,,,fixed top of si-19: 5300 counting nets over the bound's margin at SS and 4634 at FF; of the 40 worst simulated in ngspice 6 (SS) and 13 (FF) peak over their margin (up to 294.5 mV against 230.9 mV at FF) on the input buses; 8 SS decks did not settle
xtalk-2,ime_tile,crosstalk,6.8,,5.3,,,,,,window view of make si-tile (si-19) in every mode and corner against its own sign-off's budgets: met everywhere (setup +6.8 ps at SS; hold +5.3 ps at FF in shift); quiet run within 0.5 ps of sign-off
xtalk-2,ime_si,crosstalk,-67.1,,-14.9,,,,,,window view of make si-top (si-19): setup -67.1 ps at SS (172 ends); hold +0.9 ps at SS and -6.1 ps (11) at TT and -14.9 ps (143) at FF; signoff/ime_si.toml SIGNOFF PASS (30) with +6.497/+9.731 ps
xtalk-2,flat,crosstalk,-67.1,,-14.9,,,,,,window view of the flat block on the fixed tile and top: setup -67.1 ps at SS (347 ends); hold -14.9 ps at FF (143 ends); the project's flat timing +6.30 ps setup and +10.18 ps FF hold
eco2-bench,ime_eco2,RTL simulation,,,,,,,,,bench of build/ime_eco2/src: abort_edge/error_pair/reset_event fail on release 1.3's RTL (14/5/9 errors) and pass on the mended RTL; every run of the list passes (runs/eco_abort.rst)
pins-1,ime_tile,floorplan,,,,,,,,,PDN_STRAP_PITCH=5.4: pin-straps FAIL with the old pin script (28 of 401 pins on M5 strap tracks) and pass with the mended one; released tile unchanged byte for byte
eco2-1,ime,routed,12.0,0,9.1,,0,,,,second ECO on release 1.3's ECO'd top; flow view; 135 cells created and 81 removed; 249 nets routed; EQUIVALENT to the twice patched RTL (runs/eco_abort.rst)
signoff-eco2-1,ime_tile,signed off,22.7,0,9.2,,0,,,,signoff run signoff/ime_tile.toml -j 6 --record on the rebuilt tile (equal to release 1.3's byte for byte); SIGNOFF PASS (27)
signoff-eco2-1,ime_eco2,signed off,13.0,0,7.2,,0,,,,signoff run signoff/ime_eco2.toml -j 8 --record; SIGNOFF PASS (30); 180 cells added and 81 removed; 488 nets rerouted; 0 moved; flat func SS +12.84/+8.66 ps and FF hold +6.21 ps; flat stuck-at TC 99.19% (runs/eco_abort.rst)
ci-eco2,all,CI,,,,,,,,,.ci/run on a clean clone of a9eec33 with an empty HOME: 32 of 32 steps passed in 66 minutes
power-eco2-1,ime_eco2,power and IR drop,,,,,,,,,make power-ratios ir-maps ir-slow POWER_TOP=ime_eco2: idle 3.42% / half 52.56% of 155.84 mW (TT); drop 1.943% VSS / 1.803% VDD at TT and 1.827% at SS at 1.25 times full load; flat with tiles 1.942% / 1.826%; all PASS (runs/eco_abort.rst)
ci-eco2-2,all,CI,,,,,,,,,.ci/run on a clean clone of 5ba64f6 with an empty HOME on a newly laid machine: 32 of 32 steps passed in 42 minutes
eco3-bench,ime_eco3,RTL simulation,,,,,,,,,"make error-event-bench: reset_end_error fails on the second ECO's RTL at 8 and 4 rows (2 errors each, aborted without src_error at c) and passes on the mended RTL; the sign-off bench's twelve runs pass (runs/eco_event.rst)"
eco3-1,ime,routed,11.96,0,9.08,,0,,,,third ECO on the second ECO's top; flow view; 8 cells created and 4 removed; 20 nets routed; EQUIVALENT in two proofs through the synthesized netlist (runs/eco_event.rst)
signoff-eco3-1,ime_tile,signed off,22.7,0,9.2,,0,,,,signoff run signoff/ime_tile.toml -j 6 --record on the tile as built before (unchanged); SIGNOFF PASS (27)
signoff-eco3-1,ime_eco3,signed off,13.8,0,7.7,,0,,,56906,signoff run signoff/ime_eco3.toml -j 8 --record; SIGNOFF PASS (30); 8 cells added and 4 removed; 27 nets rerouted; 0 moved (runs/eco_event.rst)
ci-eco3,all,CI,,,,,,,,,.ci/run on a clean clone of 95afc56 with an empty HOME: 38 of 38 steps passed in 52 minutes
own-eco3-1,ime_eco3,own checks,,,,,,,,,"own checks on the third ECO's top: scan flush 200 of 200 chains (54562 flops); reset simulation 7 of 7 RTL and netlist; flat func SS +13.27/+9.09 ps and FF hold +4.34 ps; SLVT 9.95% flat; gated flops 99.56%; idle 3.43% / half 52.56% of 155.85 mW; drop 1.943% TT / 1.827% SS; flat stuck-at TC 98.24%/99.19% (1943 top-off); replay and 37 injections pass; hand-off 16 and 16 checks (runs/eco_event.rst)"
