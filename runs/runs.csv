run,commit_or_state,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,35568cd with CAPTURE_DEPTH 1,global route probe of the placed database,-0.279,-1.361,-0.552,37747,not run,874936,"ideal clocks; synthesis ties and registers far from the sram pins, about 1,700 nets across each band-side sram"
002,001 plus ties and registers packed in the channels and soft keep-outs after placement,global route probe of the placed database,0.572,0.000,-0.640,715,not run,not read,"ideal clocks; overflow left at the inner channels' east mouths"
003,002 plus 70 um channels and routability-driven placement and kept read registers and no legalization after the trunk,detailed route,0.289,0.000,0.100,84,0,not read,"flow figures after the tree; sign-off could not read the DEF (soft and partial blockages)"
004,003 plus global-route adjustments 0.5 and 0.3 on Metal2 and Metal3 and soft-only blockages,sign-off layout checks,0.335,0.000,0.035,7,0,1182200,"fails: port_buffers (184 ports) and sdc port entries"
005,004 plus buffer_ports and timing.port entries and 110 um corridor,sign-off layout checks,0.173,0.000,0.017,3,0,1182400,"fails: port_buffers on 3 scan ports at dont_touch read registers"
006,005 plus port buffers ahead of dont_touch and Metal4 adjustment 0.1,sign-off layout checks,-0.054,-0.054,0.075,0,0,1181225,"fails: one framer endpoint in setup at the slow corner"
007,006 plus setup and hold ECO on the routed database,sign-off layout checks,0.241,0.000,0.096,0,0,1192832,"all eleven layout checks pass; power 71.2 mW and IR drop 0.06% in a separate power and ir run"
008,35568cd,synthesis at CAPTURE_DEPTH 1 2 and 3,,,,,,,"45,690 / 51,043 / 55,044 cells; depth 1 chosen"
009,9ed4392 clean clone,whole sign-off,-0.054,-0.054,0.096,0,0,1188958,"fails structure, crossings, slack (ECO on nominal RC), mutants 23/30, record; DRC and LVS pass; IR 0.06%"
010,1e564b4,function checks,,,,,,,"mutants 27/30 all and 20/20 control; coverage passes"
011,76fbd3a clean clone,whole sign-off,0.239,0.000,0.098,0,0,1189250,"SIGNOFF PASS; IR 0.06%; power 71.2 mW; port traces identical over 4,244 cycles"
012,be0f465 clean clone,whole sign-off,0.239,0.000,0.098,0,0,1189250,"SIGNOFF PASS, 30 checks, record check against run 011"
013,flow example design outside the repository,"small routed case, KLayout DRC",,,,,,,"decap cells after detailed routing: M1.b 1 (decap_4 beside a Via1 pad); before: M1.b 0; 6 global density markers and 0 extra-rule markers in both; router 0 in both"
014,f14d405 with the layout of the current netlist and its sign-off parasitics,hand-off package and model check,,,,,,,"check-views fails: 152 port checks on 14 link 1 inputs whose port buffers sit 0.6 to 1.4 mm from the pins (model hold up to 104 ps optimistic); other ports within +5.2 and -12.6 ps; package constraints within 1.0 ps of the project's"
015,"82e864c to fc9dd99 (release-rule change, fixed outline, decap before detailed routing, port buffers at the pins)",whole sign-off then slack groups,0.608,0.000,0.098,0,0,1190032,"whole sign-off at e2d5f0f: every check passes but record (setup 0.534 against 0.239 recorded); 77,626 decap_8 and 10,974 decap_4 with DRC 0; after fc9dd99 slack groups give setup 0.608, hold 0.098, port skew 39 ps"
016,98ba2c6 clean checkout,make signoff: block to GDS and sign-off; package; trial top and its sign-off; own checks,0.608,0.000,0.098,0,0,1191772,"cetu SIGNOFF PASS recorded; trial_top SIGNOFF FAIL on gatesim (bench reset at time 0) and mutants 80%; check-views, flat timing and own checks pass; IR 0.08%; power 72.4 mW"
017,98ba2c6 clean checkout (the build of run 016),release run (--release),0.608,0.000,0.098,0,0,1191772,"cetu SIGNOFF PASS, 30 checks; extra DRC rules and density not run at a release; record within 2% of run 016"
018,4ae3ba1 clean checkout (release 1.0),make signoff: block; package; trial top; own checks,0.608,0.000,0.098,0,0,1191772,"cetu SIGNOFF PASS and trial_top SIGNOFF PASS, both recorded; 11 of 11 steps pass; trial top mutants 90%; same routed DEF as run 016"
019,225a9da to a722d07 with the build of run 018,strict antenna deck on the block and the trial top; package budgets and virtual clocks; trial top sign-off recorded,0.608,0.000,0.098,0,0,1191772,"strict antenna deck: 0 markers on the block (16 min) and the trial top (19 min) of release 1.0, the small case caught; check-views within +7.5/-13.7 ps with the reset pins held; trial_top SIGNOFF PASS recorded (setup +1.322 ns, hold +0.143 ns through the models); FLAT PASS, most optimistic port +26 ps"
020,1478f9a clean checkout (release 1.0.1),make signoff: block; package; trial top; own checks; stricter antenna deck,0.608,0.000,0.098,0,0,1191772,"cetu SIGNOFF PASS and trial_top SIGNOFF PASS; 13 of 13 steps pass in 87 min; routed DEF equal to run 018; antenna markers 0 (block) and 0 (trial top); check-views within +7.5/-13.7 ps with the reset pins; FLAT PASS"
021,1478f9a clean checkout (the build of run 020),release run (--release),0.608,0.000,0.098,0,0,1191772,"cetu SIGNOFF PASS, 30 checks, 28 min; figures equal to run 020; extra DRC rules and density not run at a release"
022,3adb494 with the build of run 020,link_en interlock ECO on the routed block: edit; ECO sign-off recorded; package and trial top from the ECO; own checks,0.432,0.000,0.098,0,0,1192200,"cetu-eco SIGNOFF PASS recorded (equiv with the patched RTL, frozen, goals: 33 cells added, 0 removed or moved, 92 nets rerouted); earlier tries: loop through the enable gate, setup -1.626 ns with weak drivers, +0.183 ns with a double crossing; trial_top SIGNOFF PASS recorded from the ECO package; FLAT PASS; own checks pass; strict antenna 0 markers on the ECO"
023,4fd51ba clean checkout (release 1.1),make signoff: frozen block; ECO; package and trial top from the ECO; own checks; stricter antenna deck,0.432,0.000,0.098,0,0,1192190,"cetu SIGNOFF PASS (setup +0.608 ns), cetu-eco SIGNOFF PASS and trial_top SIGNOFF PASS; 15 of 15 steps pass in 127 min; both routed DEFs equal to the development build's; ECO 33 cells added, 0 removed or moved, 92 nets rerouted; antenna markers 0, 0 and 0; check-views within +7.5/-13.7 ps; FLAT PASS; figures equal to runs 020 and 022"
024,4fd51ba clean checkout (the build of run 023),release run of the ECO (--release),0.432,0.000,0.098,0,0,1192190,"cetu-eco SIGNOFF PASS, 31 checks, 21 min; figures equal to runs 022 and 023; extra DRC rules and density not run at a release"
025,4fd51ba clean checkout (the build of run 023),kit's density deck on the ECO block's GDS,,,,,,1192190,"no fill in the block: Activ, GatPoly and Metal1 pass; Metal2 to Metal5 below 35% (15.5 to 19.7%) and in 18 windows each below 25%; TopMetal1 13.0% and TopMetal2 0% against 25%; left to the chip top's fill"
026,4fd51ba build of run 023 and the RTL of f947f7c,power analysis: power by unit and register group; load rates on the workload; clock report,0.432,0.000,0.098,,,1192190,"72.30 mW: flops 40.0 mW, clock buffers 19.7 mW in 21 levels and 3,192 buffers; 3,624 flops in groups loading in 0 to 44% of cycles per link, expected saving 11.8 mW from flops and 4 to 6 mW from the leaves (estimates)"
027,development builds of 8b49625 and earlier,gated layouts: four layouts to final DEF; power; equivalence; gatesim; electrical; slack; tree settings at CTS,0.386,0.000,0.101,0,not run,1162268,"first gated layout: SRAM clock pins on gated leaves, workload fails on the netlist and equivalence fails on A_CLK; 54.06 mW with free leaves; 50.11 mW with all gates but 17 B_DOUT pins over 64 fF; 49.80 mW with the read registers held; tree 10 to 11 levels; gating traces match on all twelve runs, proof undecided"
030,the development build (routed DEF equal to run 028),fill timing: kit-rule fill on Metal2 to Metal5; extraction with grounded fill; slow and fast timing,0.266,0.000,0.094,,,1162268,"density 39.9/39.7/51.6/45.5% on Metal2 to Metal5, no density or spacing marker; setup +0.386 to +0.266 ns slow, hold +0.101 to +0.094 ns fast; capacitance +9.1%; upper bound, coupling through floating fill not modelled"
028,edf3ec5 clean checkout (block build of release 1.2); trial top again at 584e0cb,make signoff: block; clock report; package; trial top; own checks; stricter antenna deck,0.386,0.000,0.101,0,0,1162268,"cetu SIGNOFF PASS 29 checks recorded (power 49.80 mW, DRC 0, LVS clean); trial_top SIGNOFF FAIL on mutants 24/30 at edf3ec5, SIGNOFF PASS at 584e0cb with its second bench (26/30); 13 of 14 steps, then trial top and flat timing again; check-views within +8.6/-14.0 ps; FLAT PASS; antenna 0 and 0; 73 min"
029,584e0cb clean checkout (the build of run 028),release run (--release),0.386,0.000,0.101,0,0,1162268,"cetu SIGNOFF PASS, 30 checks, 24 min; record passes against run 028's figures; extra DRC rules not run at a release"
031,routed DEF of run 028 and its ECO with the scan_en port buffer (development build),shift timing with scan_en timed; ECO; scan enable report,0.386,0.000,0.042,,,1162283,"before the ECO: port_buffers fails on scan_en and shift hold -0.0014 ns at the fast corner on two flops on the pin's net; after: shift hold +0.042 ns, tree 11,527 pins, 2,051 buffers, 1 to 16 levels, worst slew 1.39 ns at slow; full sign-off stopped after power, repeated by run 037 on the same DEF"
032,c0ae8b3 (RTL of release 1.2),per-gate proofs of the clock gates,,,,,,,"149 of 149 gates proved (53 hold, 92 load, 4 both) by k-induction to depth 12, 62 to 66 s at three threads; two planted short enables fail at steps 2 and 1"
033,build of run 028 (release 1.2 layout),grid EM and worst-cycle drop,,,,,,1162268,"EM worst 0.207 of the limit at the workload and 0.573 with every gate open (Metal1 cell pin); drop 60.2 mV in the busiest cycle and 103.6 mV with every gate open against 60 mV (estimates); three planted inputs refused"
034,build of run 028 with the trial top's own bench,trial top function checks (lock design bench coverage mutants),,,,,,,"own bench alone 26/30 (86.7%), control 18/20; block bench alone 24/30; the two moved cases fail on their planted faults"
035,build of run 028 and the trial top of run 028,clock report with pclk; models against flat timing,,,,,,,"pclk 3 levels, 17 buffers, 9.8 ps skew; flat against models +26.8 ps before, +9.1 ps after counting the virtual clocks from the block's clock pins; +9.2 ps on a trial top placed again with its scan_en buffer"
036,routed DEF of run 028,fill timing with fill kept off the SRAMs on Metal1 to Metal4,0.261,0.000,0.095,,,1162268,"squares over the macros on Metal2 to Metal4: 0 (46,040 in run 030); density 39.7/39.4/44.6/45.5%; setup +0.386 to +0.261 ns slow, hold +0.101 to +0.095 ns fast; grounded fill, upper bound"
037,6f4ebfb clean checkout on an empty build folder (release 1.2.1),make signoff: block; clock and scan enable reports; package; trial top; own checks; fill timing; grid EM and drop; stricter antenna deck,0.386,0.000,0.042,0,0,1162283,"cetu SIGNOFF PASS 30 checks (record check against runs/signoff.csv passes; power 49.80 mW, DRC 0, LVS clean; shift setup +13.181 ns); trial_top SIGNOFF PASS 30 checks, own bench 26/30; 20 of 20 steps; MANIFEST names 6f4ebfb, work tree clean; routed DEF sha256 564413ed...; check-views +8.6/-14.0 ps; FLAT PASS +9.2 ps; EM 0.573 of the limit; drop 103.6 mV open in pending; 72 min"
038,6f4ebfb (the build of run 037),release runs (--release) of cetu and trial_top,0.386,0.000,0.042,0,0,1162283,"cetu SIGNOFF PASS 30 checks, 22 min (kit's extra DRC rules not run at a release); trial_top SIGNOFF PASS 30 checks, 11 min, mutants 26/30 and 18/20 by its own bench"
039,6f4ebfb (the build of run 037),sign-off runs with --record of cetu and trial_top,0.386,0.000,0.042,0,0,1162283,"cetu SIGNOFF PASS 29 checks, 15 figures written, 45 min; trial_top SIGNOFF PASS 29 checks, 14 figures written, 11 min; runs/signoff.csv left byte for byte as committed in 07a240a"
040,development builds of c187588 to 7c16d6e,metal-only patch of release 1.2.1's routed layout: nets by function; spare cells; routing on Metal1 to Metal3 with other wires held; frozen; equivalence; slack; decks,0.386,0.000,0.042,0,0,1162283,"36 spare cells, 56 nets routed whole, 28 base nets with a branch; frozen 13/13; setup -0.541 ns when a tap took a 500 um branch of the access decode, +0.025 ns with the ID revision at bit 4, +0.386 ns with it at bit 6 ([7:6]); DRC 0 on the layout of try 7"
041,7c16d6e clean checkout on an empty build folder,make signoff: base from 6f4ebfb; patch; block sign-off; package; trial top; own checks,0.386,0.000,0.042,0,0,1162283,"cetu SIGNOFF FAIL on record alone (excepted endpoints 35,334 against 35,310); trial_top fails levels, which reads the block's report; 18 of 20 steps; --record of the figure checks wrote the block's 15 figures"
042,d9946cb clean checkout on an empty build folder (release 1.3),make signoff: base from 6f4ebfb; patch; block sign-off with frozen; clock and scan enable reports; package; trial top; own checks; fill timing; grid EM and drop; stricter antenna deck,0.386,0.000,0.042,0,0,1162283,"cetu SIGNOFF PASS 31 checks, frozen 13/13 (0 cells added, removed, resized or moved; 84 nets rerouted), record against runs/signoff.csv; trial_top SIGNOFF PASS 30 checks; 20 of 20 steps, 66 min; routed DEF sha256 33a64556; drop 60.19/103.59 mV open; fill setup +0.230 ns"
043,d9946cb (the build of run 042),release runs (--release) of cetu and trial_top,0.386,0.000,0.042,0,0,1162283,"cetu SIGNOFF PASS 31 checks, 16 min (kit's extra DRC rules not run at a release); trial_top SIGNOFF PASS 30 checks, 5 min, mutants 26/30 and 19/20 by the block bench with its own two cases"
044,development copies of the work tree between e2ecfe4 and 26c4f2b,layouts through the ECO stage; slack and electrical; scan enable tree; revision cells and rehearsal; drop method on release 1.3's build,0.152,0.000,0.092,0,not run,not read,"release 1.3's RTL on release 1.4's flow: setup +0.152 ns, hold +0.092 ns; scan_en tree 1,656 cells in 12 levels (2,018 before); revision nets on Metal1 and Metal2 after four tries, rehearsal raised the revision to 3; drop busiest 48.0 mV of 60, shift 329.0 of 411 mV; gate miters 49 of 149 proved"
045,8708f92 clean checkout on an empty build folder,make signoff with --record on both levels,0.435,0.000,0.101,0,0,1162100,"cetu SIGNOFF PASS 29 checks and trial_top SIGNOFF PASS 29 checks, 15 and 14 figures written; 20 of 23 steps: grid-em, dynamic-drop and em-drop-check stopped on the rst_n recovery path in the shift report, and passed on that build with the script of 58545b3 (busiest 45.7 of 60 mV, shift 327.9 of 420 mV); check-views (scan_en +151.3 ps, APB +13.2/-23.7 ps), trial-top-flat (+173.4 ps) and equiv-gating (49 of 149) open; 107 min, 42 of them compiling the workload bench"
046,58545b3 clean checkout on an empty build folder (release 1.4),make signoff: block from its sources; sign-off; clock and scan enable reports; package; trial top; own checks; revision check and rehearsal; fill timing; grid EM and drop; stricter antenna deck; gate miters,0.435,0.000,0.101,0,0,1162100,"cetu SIGNOFF PASS 30 checks and trial_top SIGNOFF PASS 30 checks, record against runs/signoff.csv; 23 of 23 steps, 63 min; check-views, trial-top-flat and equiv-gating OPEN through signoff/pending; routed DEF sha256 0c8bd541 as in run 045; drop busiest 45.7 of 60 mV, shift 327.9 of 420 mV; fill setup +0.189 ns"
047,58545b3 (the build of run 046),release runs (--release) of cetu and trial_top,0.435,0.000,0.101,0,0,1162100,"cetu SIGNOFF PASS 30 checks, 18 min (kit's extra DRC rules not run at a release); trial_top SIGNOFF PASS 30 checks, 7 min, mutants 86.7% and 95%"
048,run 045's build with two scan_en false paths in a copy of the shift constraints,signoff --only constrained exceptions sdc slack,0.435,0.000,0.101,0,not run,1162100,"constrained FAIL: sign-off asks a latency-free bound of every crossing, the scan-enable pins of the 90 pclk flops included, so the crossing bound that the models cannot carry stays; nothing committed"
049,run 045's placed database with a buf_16 at the pclk pin ahead of the clock tree (copy of the work tree),clock tree to final layout; signoff --only parasitics slack clocks electrical; package; check-views; trial top; trial-top-flat,0.350,0.000,0.102,0,not run,not read,"check-views: every port within tolerance (+8.0/-11.1 ps; APB +13.2/-23.7 and scan_en +151.3 ps before); trial-top-flat scan_en +20.0 ps (+173.4 before); pclk insertion 0.667 ns; the wire ahead of the pclk root, not the insertion, set the differences"
050,f263307 clean checkout on an empty build folder (release 1.4),make signoff: block from its sources; sign-off; clock and scan enable reports; package; trial top; own checks; revision check and rehearsal; fill timing; grid EM and drop; stricter antenna deck; gate miters,0.350,0.000,0.102,0,0,1162606,"cetu SIGNOFF PASS 30 checks and trial_top SIGNOFF PASS 30 checks, record against runs/signoff.csv; 23 of 23 steps, 65 min; check-views passes; trial-top-flat (scan_en +20.0 ps) and equiv-gating (49 of 149) OPEN; routed DEF sha256 ed031dfb; drop busiest 45.9 of 60 mV, shift 328.0 of 410 mV; fill setup +0.113 ns"
051,f263307 (the build of run 050),release runs (--release) of cetu and trial_top,0.350,0.000,0.102,0,0,1162606,"cetu SIGNOFF PASS 30 checks, 20 min (kit's extra DRC rules not run at a release); trial_top SIGNOFF PASS 30 checks, 7 min, setup +0.798 ns, mutants 86.7% and 95%"
052,release 1.5 RTL at 41e7c65 in a copy of the work tree; then the scan_en pclk branch sized to a 0.15 ns slew aim,synthesis to final layout; signoff --only parasitics slack clocks electrical; package; check-views; trial top; trial-top-flat,0.236,0.000,0.100,0,not run,not read,"first pass setup +0.382 ns; second pass: trial-top-flat passes (+8.7 ps; scan_en +20.0 ps before) and check-views fails on 168 checks (up to +11.4 ps, link inputs with 1 ns of slew at the band registers)"
053,052 plus buf_4 input port buffers,detailed placement to final layout; signoff --only parasitics slack clocks electrical; package; check-views; trial top; trial-top-flat,0.519,0.000,0.093,0,not run,not read,"check-views +8.2/-9.7 ps and trial-top-flat +8.8 ps pass; trial top setup +1.272 ns"
054,053 (and 053 with the driving revision cells mirrored),make signoff THREADS=8 on the built layout with release 1.4's bench; check-revision; revision rehearsal; equiv-gating,0.622,0.000,0.100,0,0,not read,"layout checks pass (DRC 0, LVS clean); bench steps fail on the old bench; revision bit 1 on Metal3 until mirrored (then check-revision passes and the rehearsal leaves 3 router markers); the clean-start bench unfinished (crc, realign, regs fail); not released, main keeps release 1.4"
055,c317f2a to d4ac3eb in copies of the tree (grant rule; revision blockages; deframer idle rule),synthesis to final layout; signoff --only slack electrical routing placement size exceptions power; check-revision; revision rehearsal; package; check-views; trial top; trial-top-flat,0.601,0.000,0.083,0,0,1188400,"c317f2a: 1 Metal2 short under the overlapping revision Metal3 bars; 2 um side margin: route clean, rehearsal 2 router markers; Metal2 bar up to the used pin: route clean, check-revision and rehearsal pass; d4ac3eb layout: check-views pass, trial-top-flat +8.7 ps pass, trial top setup +1.071 ns; figures recorded (power 49.62 mW)"
056,9ba9e99 (release 1.5) on a clean clone,make finish THREADS=4 then make signoff THREADS=8,0.601,0.000,0.083,0,0,1188400,"SIGNOFF PASS cetu 29 and trial_top 29; own steps 23 of 23 (equiv-gating OPEN through signoff/pending); check-views +8.2/-9.5 ps; trial-top-flat +8.7 ps; 49.62 mW; an earlier clean build of 4b38df6 failed only gate-level test=capture on a reference model count (mended in 0503b85)"
057,9ba9e99 (the build of run 056),release runs (--release) of cetu and trial_top,0.601,0.000,0.083,0,0,1188400,"cetu SIGNOFF PASS 29 checks, about 25 min; trial_top SIGNOFF PASS 29 checks, about 9 min, setup +1.071 ns, mutants 86.7% and 90%"
058,fdd1ed9 on a shallow clone (specification text of the first credit pulse after held records),.ci/run only,not run,not run,not run,not run,not run,not read,"22 of 22 CI steps pass in 9 min 26 s, held_grant exact grant check passes; no layout or sign-off run, figures of run 056 stand"
