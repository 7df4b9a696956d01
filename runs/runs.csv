run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-20,68cd3f4,synthesis,,,,,,7579.1,"trial synthesis at 12 and 16 range table entries; 16 gives 46163 cells"
002,2026-12-20,3f3b6d1,detailed placement,0.0,0.0,4.2,,,,"func at SS with ideal clocks and placement parasitics; worst setup slack +110.9 ps; 50468 cells; utilization 48.0%"
003,2026-12-20,3f3b6d1,detailed placement,,,,,,,"static drop at estimated activity 0.2 and 1.5 mW per macro: VDD 2.73%, VSS 2.35%"
004,2026-12-20,8785e22,clock tree,0.0,0.0,5.1,,,,"bank clock pins on their own leaves made before the tree; 7800 hold buffers; worst setup +16.9 ps on placement parasitics"
005,2026-12-20,3f3b6d1,global route,0.0,0.0,6.8,1,,,"M6 adjustment 0.10 over the bank columns: overflow 2392 to 1 track; worst setup +62.9 ps after repair"
006,2026-12-20,da622ed,detailed route,,,,,0,,"columns moved off the M5 tracks at their pin edges: 2880 markers to 0 after three router calls"
007,2026-12-20,da622ed,whole sign-off,0.0,0.0,4.0,,0,,"SIGNOFF FAIL: slack, clocks, routing, drc, lvs pass; ir 3.85% VDD and 7.48% VSS, 62 slew misses, 11 unread inputs"
008,2026-12-20,4822d3f,sign-off --only,0.0,0.0,7.6,0,0,,"ir 1.75% VDD 2.18% VSS on the 2 um M8 and M9 straps (122d26b); electrical and slack pass after the repair stage on extracted routes; setup +116 ps"
009,2026-12-20,4368eba,sign-off,0.0,0.0,3.6,0,0,,"SIGNOFF FAIL: ir VDD 4.87% VSS 5.36% with the banks' own M6 straps at 10.8 um, record; 27 checks passed; setup +92.2 ps; power 104.4 mW"
010,2026-12-20,7dc6471,sign-off,0.0,0.0,8.2,0,0,10013.0,"SIGNOFF FAIL only on the record of figures: 27 checks pass; ir 1.75% VDD 2.18% VSS; setup +110.4 ps; 63050 cells, 51.3% utilization"
011,2026-12-20,4230bda,detailed route,0.0,0.0,7.6,0,0,9837.9,"netlist with vi_cmd_emul: 2 tracks of overflow in the margin under the east load column, 0 with the south end of the load channel free of the density limit; setup +106.3 ps after repair"
012,2026-12-20,60c931f,sign-off,0.0,0.0,6.2,0,0,9837.9,"frozen RTL from a clean checkout: SIGNOFF PASS, 28 checks; ir 1.75% VDD 2.18% VSS; setup +113.1 ps; project checks pass but utilization 50.7% at the final database"
013,2026-12-20,96528fd,hand-off views,,,,,,,"base revision by make views: LEF of 2085 pins; Liberty at SS, TT and FF with clk to l2_req_valid 592.6, 435.1 and 342.8 ps late, without derates; three SPEF of 65978 nets and 100.04 pF each"
014,2026-12-20,f6db6ca,sign-off (slack),0.0,0.0,-0.4,0,0,,"hold repair by delay per area and without padding of ends that meet hold: hold buffers 9458 to 3537, utilization 50.7% to 49.6%; one port register 0.4 ps short at FF, after which the last stage pads to 3 ps"
015,2026-12-20,2f49d0c,ECO one,0.0,0.0,1.2,0,0,9900.3,"1806 cells added, 3 resized, 0 moved, 3314 nets routed again; SIGNOFF PASS (run 017); C2 +372.2 ps; utilization 50.9%"
016,2026-12-20,2f49d0c,ECO two,0.0,0.0,1.4,0,0,9958.0,"469 cells added, 0 resized, 0 moved, 669 nets routed again; SIGNOFF PASS (run 017); C2 +332.8 ps; utilization 51.2%"
017,2026-12-20,2f49d0c,sign-off,0.0,0.0,1.3,0,0,9637.7,"release run of all three levels from an empty build folder: SIGNOFF PASS vlsu (28), vlsu_eco1 (29), vlsu_eco2 (29); setup +83.3 ps; every project check passes but utilization (50.0%, 50.9%, 51.2%)"
018,2026-12-20,1e6a71a,checks,,,,,,,"make checks on the release build of 2f49d0c: every check passes at all three levels; final fill by class, not judged, 50.0% / 50.9% / 51.2% (hold buffers 1.4%, ECO logic 0.9% and 1.1%); placed 47.9% within 46 +- 3; VDD and VSS unchanged at both ECO levels"
019,2026-12-20,5ea670b,hand-off views,,,,,,,"ECO revision by make views on the release layout: LEF of 2087 pins, the same file as the release base's; Liberty at SS, TT and FF with clk to l2_req_valid 550.8, 402.6 and 316.0 ps late, without derates; three SPEF of 61363 nets and 98.02 pF each; 58435 instances"
020,2026-12-20,e9d2cd6,sign-off,0.0,0.0,1.3,0,0,9637.7,"release 1.1 run of all three levels from an empty build folder, without --record: SIGNOFF PASS vlsu (29), vlsu_eco1 (30), vlsu_eco2 (30), record check within 2% at every level; every project check passes; final fill 50.0 / 50.9 / 51.2% by class, not judged; layouts equal to release 1.0"
021,2026-12-20,83e4820,detailed placement,0.0,0.0,4.2,,,,"900 MHz grade trial: ECO revision RTL synthesized at 1.111 ns, 46222 cells; placed +73.1 ps (ideal clocks), every path class met, none needs the RTL; to the GDS with the base's pins: +37.5 ps setup and +3.0 ps hold on the flow's extraction, 0 routing markers"
022,2026-12-20,dc0cc11,sign-off,0.0,0.0,2.2,0,0,9802.7,"release 1.2 run, make signoff limited to vlsu_900 from an empty build folder: SIGNOFF PASS vlsu_900 (29), every project check passes; setup +45.7 ps, hold +2.2 ps after a 5 ps pad (+0.1 ps with 3 ps); 113.5 mW at 900 MHz; drop 1.91% and 2.38%; base and ECO levels rebuilt to the same layouts as run 020"
023,2026-12-20,278f6ba,hand-off views,,,,,,,"900 MHz grade by make views on its final layout: LEF of 2087 pins, the same file as the ECO revision's; Liberty at SS, TT and FF with clk to l2_req_valid 586.0, 426.6 and 333.5 ps late, without derates, and minimum periods of 1073.7, 773.4 and 609.9 ps against 1111; three SPEF of 59965 nets and 92.64 pF each; 57052 instances"
024,2026-12-20,0fcb3f7,CI,,,,,,,"make ci alone on a clean clone with an empty HOME: passed in 1233 s (20.6 min) in four lanes; the base mutants end at 1228 s, the other lanes after 12.5 to 16.1 min"
025,2026-12-21,c5d0ba5,detailed route,0.0,0.0,2.8,0,0,,"low-power revision trial: ECO revision RTL with gated bank clocks, 46646 cells; a gate driving its 25 fF pin landed up to 15 ps late, so each gate drives a leaf buffer, and every bank pin lands within -5.0 to +1.0 ps of the register mean; placed +119.4 ps, worst gate enable +431.8 ps placed and +371.1 ps routed; to the GDS at +90.3 ps setup and +2.8 ps hold on the flow extraction, 0 overflow, 0 routing markers"
026,2026-12-21,c5d0ba5,sign-off,0.0,0.0,-4.3,0,0,9683.9,"low-power revision, first sign-off on the trial layout: SIGNOFF FAIL, hold -4.3 ps at FF at 25 port registers that the flow read as met, and no record row; 38.99 mW; cause: the flow's extraction reads 9% more capacitance, its timer a shielded load at near-pin bank buffers, and its three-corner session picks the port reference register at another corner; bank use measured; the store line read enable by mask made the east load column 91% full on M6 and left 1563 routing markers, so it was left out"
027,2026-12-21,713df8e,sign-off,0.0,0.0,3.0,0,0,9696.9,"low-power revision sign-off with --record: SIGNOFF PASS vlsu_lp (29), every project check passes with the drop-in check; setup +107.8 ps, hold +3.0 ps at FF; 39.00 mW against 104.23 (goal 70); drop 0.75% and 0.71%; 4293 hold buffers against 5129; base, ECO levels and grade rebuilt equal to release 1.2"
028,2026-12-21,6c0cf3a,CI,,,,,,,"make ci alone on a clean clone with an empty HOME: passed in 1167 s (19.5 min) in four lanes, the fourth now the low-power revision's bench with the grade's lock and design checks and both early sign-offs; the base mutants end at 1163 s, the other lanes after 14.0 to 14.9 min"
029,2026-12-21,ffdb44c,sign-off,0.0,0.0,1.3,0,0,9637.7,"release 1.3 run of all five levels from an empty build folder with --record, 3 h 19 min: SIGNOFF PASS vlsu (28), vlsu_eco1 (29), vlsu_eco2 (29), vlsu_900 (29), vlsu_lp (29); every project check passes; runs/signoff.csv written unchanged; all five layouts equal to release 1.2 and record 027; vlsu_lp 39.005 mW against its 70 mW goal"
030,2026-12-21,9da3bfb,sign-off,0.0,0.0,3.0,0,0,9851.4,"low-power revision with 44 groups of spare cells (616 cells, 68.0 um2) and the tree stage's RVT leaf for gated bank pins at FF, with --record: SIGNOFF PASS vlsu_lp (29), every project check passes; placed utilization 48.6% (48.3% before); setup +108.9 ps, hold +3.0 ps at FF; 39.13 mW (39.00 before); drop 0.72% and 0.75%; 4816 hold buffers (4293 before); routed C2 +421.9 ps (+418.4 before); base and grade rebuilt to their release DEFs"
031,2026-12-21,9da3bfb,sign-off,0.0,0.0,3.0,0,0,9851.4,"ECO three in metal only on vlsu_lp's spares (vlsu_lp_eco3), first sign-off with --record: SIGNOFF PASS vlsu_lp_eco3 (29), every project check passes; 17 spares used (3 SDFH, 8 INV, 4 AOI22, 1 NAND2, 1 OAI21), 555 left; 30 nets rerouted on M1 to M7; frozen: 0 cells added, removed, resized or moved, 0 changes on every keep item; setup +108.9 ps, hold +3.0 ps; 39.13 mW; 30 of 30 ECO mutants killed"
032,2026-12-21,1d95797,CI,,,,,,,"make ci alone on a clean clone with an empty HOME: passed in 1398 s (23.3 min), over the 20-minute aim; the fourth lane now runs vlsu_lp_eco3's bench (787 s) and ends at 23.3 min; the unchanged function lane took 23.1 min against 19.4 in record 028, so the machine ran about 20% slower"
033,2026-12-21,1ff4e81,CI,,,,,,,"make ci alone on a clean clone with an empty HOME, after the T2 bench case: passed in 1315 s (21.9 min), over the 20-minute aim; function and afresh lanes both end at 21.9 min (record 032)"
034,2026-12-21,6397789,sign-off,0.0,0.0,1.3,0,0,9637.7,"release 1.4 run of all six levels from an empty build folder with --record, 2 h 34 min: SIGNOFF PASS vlsu (27), vlsu_eco1 (28), vlsu_eco2 (28), vlsu_900 (28), vlsu_lp (29), vlsu_lp_eco3 (29), lock not applicable at the first four (no locked files beside the clone at their start) and LOCK PASS after; every project check passes; runs/signoff.csv written unchanged; all six final DEFs equal to records 029, 030 and 031"
035,2026-12-22,bf9bc60,sign-off,,,1.3,,,,"scan shift timing check (scripts/shift_timing.tcl) on release 1.4's six final DEFs in openroad at SS and FF, every scan flop's SE held at 1 instead of the case analysis on scan_en: all 14,820 to 15,004 scan inputs timed (554 to 620 with the kit's Liberty as it ships; sign-off's own Liberty copy clocks every gated flop, so the check repeated sign-off's and was removed, see the record's correction), hold +1.2 to +3.0 ps at FF and scan inputs +1.6 to +3.5 ps, setup over 3.6 ns; fails on the base's clock tree stage before the shift hold repair (-30.3 ps, 2,420 ends)"
036,2026-12-22,601e714,CI,,,,,,,"make ci alone on a clean clone with an empty HOME at release 1.4: passed in 897 s (14.9 min), within the 20-minute aim; lanes unchanged since record 032, each about 36% faster; function lane last at 14.9 min, afresh at 14.1"
