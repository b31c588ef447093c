Runs
====

Each row is one run of the flow or of the sign-off. The commit is the one the run was made at, and a record of the runs that decided something is in the file named in the last column. Slacks are at SS in ps, areas are standard-cell areas in um2, and a dash means the figure was not produced by that stage.

.. csv-table::
   :header: run, level, commit, stage reached, WNS, TNS, hold WNS, overflow, DRC, area, note

   r01, lane, 2be477d, synthesis, -, -, -, -, -, -, "20,555 cells, 3,648 registers, SLVT 11.6%; LANE_TEXELS 8 (lane-first-synthesis.rst)"
   r02, lane, 75f48ad, global placement, +46.4, 0, +13.1, -, -, "3,393", "ideal clocks; utilization 51.3% against 53%; SLVT 33.8% against 28%"
   r03, top, 2be477d, synthesis, -, -, -, -, -, -, "18,364 cells of its own, 9,002 registers; lanes and PLL as black boxes"
   r04, top, 2be477d, global placement, -66.0, -151, +4.2, -, -, -, "stand-in lane views; miss counter path (top-first-placement.rst)"
   r05, lane, f6f01f2 (with the lane flow edits), detailed route, -26 (global route estimate), -582, +5.9, 0 edges short, 46, -, "SLVT clock tree 176 to 194 ps, skew 19 ps; markers in the aligner's AO gates (lane-route.rst)"
   r06, lane, f6f01f2 (with the lane flow edits), global route, -, -, -, 119 edges short, -, -, "port buffers and routability passes; GRT-0116, passes turned off again"
   r07, lane, f6f01f2 (with the lane flow edits), sign-off, +14.1, 0, +6.1, 0 edges short, 0, "3,558", "FAIL ir 1.78% at the register files, electrical 21 hold-buffer slews; SLVT 35.7%"
   r08, lane, f6f01f2 (with the lane flow edits), sign-off, +0.2, 0, +3.7, 0 edges short, 0, "3,551", "register file straps, slew repair; FAIL ir 0.83%, electrical one slew 0.325 ns; SLVT 35.4%"
   r09, lane, 5f48f9e (with the lane flow edits), sign-off, +15.8, 0, +4.1 (FF), 0 edges short, 0, "3,599", "SIGNOFF PASS; M5 straps at 2.7 um, repair on extracted parasitics; IR 0.41%, insertion 182 ps, skew 28 ps; SLVT 36.2% against 28% (lane-route.rst)"
   r10, top, f6f01f2 (with the top flow edits), detailed route, +11.2 (global route estimate), -, -52.2 (global route estimate), 0 edges short, 114, -, "early lane views from the placed lane; texel pins under the lane pins, M5 straps cleared over the link pins (top-clock-tree-and-routing.rst)"
   r11, top, f6f01f2 (with the top flow edits), global route, -, -, -, "812 nets against 801 tracks", -, -, "routed lane views (r09), band 14 um; GRT-0116, band raised to 18 um"
   r12, top, 91f9153 (with the top flow edits), sign-off (stopped), +29.7 (extracted, flow), 0, +7.7 (flow), 0 edges short, 119, "68,353 with macros", "FAIL equiv and rtl at u_lane3/link_cmd_two and u_link3.quarter_n[98] from the scan restitching; flat insertion 637.1 ps, skew 123.3 ps"
   r13, top, 91f9153 (with the top flow edits), sign-off (stopped before drc, clocks, levels, coverage and mutants finished), +40.6, 0, "+7.5 (FF), shift -38.3", 0 edges short, 114, "68,353 with macros", "FAIL electrical, slack (shift hold), lvs 12 shorts, routing 114 markers, ir 8.21% at u_lane3; PLL rail 0.381%; flat insertion 635.6 ps, skew 124.6 ps, flat setup -109.8 ps (top-clock-tree-and-routing.rst)"
   r14, top, c787ae3, sign-off, +39.8, -, "shift -19.2", 0 edges short, 228, "68,353 with macros", "SIGNOFF FAIL, 23 passed; rebuilt with the scan_out[20] port buffer fix: port buffers pass; FAIL drc 53 markers at the link pins, record (no top row), electrical 21 slews on the scan_en tree, shift hold, lvs 27 shorts, routing, ir 8.21%; flat insertion 637.5 ps, skew 130.6 ps, flat setup -108.0 ps, flat hold -0.2 ps at FF; PLL rail 0.381%"
   r15, lane, 89fd0d5, sign-off (clean clone), +15.8, 0, +4.1 (FF), 0 edges short, 0, "3,599", "SIGNOFF PASS from a clean clone; figures equal to r09; the run was stopped in the top, whose grid had changed since (top-power-grid-and-eco.rst)"
   r16, top, 74f0495, sign-off (stopped before drc, mutants and levels finished), -1.0, -, "met, shift met", 0 edges short, 94, -, "new grid and ECO stage: slews and shift hold pass, 5 LVS shorts; IR stopped on the old typed-in supply sources (top-power-grid-and-eco.rst)"
   r17, both, 7dab22c, make signoff from a clean clone, "lane +15.8, top -1.0", "-", "top +4.5 (FF), shift +4.5 (FF)", 0 edges short, "89 (top)", "lane 3,599, top 5,460", "recorded in signoff.csv; lane SIGNOFF PASS; top SIGNOFF OPEN, 23 passed, open slack, lvs 5 shorts, routing, drc 23, ir 1.530%/1.518%; flat setup -63.2 ps, flat shift hold -5.1 ps (FF); insertion 685.2 ps, skew 133.1 ps (SS), 104.3 ps (FF); PLL rail 0.374%; scan, xcheck and latency pass, lane SLVT 36.2% (top-power-grid-and-eco.rst)"
   r18, top, ffa8ce3, ECO stage (stopped), -1.1 (ECO session), -, -, -, -, -, "0.6 um M7 pairs; the ECO check refused its edit: setup -1.1 ps at SS before, -2.9 ps after; drop and DRC not rechecked"
   r19, top, 9cb8913, "sign-off, only slack, electrical, ir and routing", +25.9, 0, +12.1 (FF), 0 edges short, "101 (ECO stage)", -, "setup margin of 10 ps in the routing stage: the ECO stage passes (+24.1 ps before, +26.3 ps after) and the slack check passes; electrical passes; ir 1.657% VDD at u_lane3, 1.764% VSS at u_lane0, both at the lanes' centre feeds (top-closure.rst)"
   r20, top, da08cb7 (grid and bumps), "sign-off, only ir", -, -, -, -, -, -, "bump columns centred on the lanes' feeds: 1.50% VDD and 1.45% VSS, worst in the band over lane 1's link pins where the M5 straps are cleared; VDD_PLL 0.45%; the floorplan-stage estimate read 1.31% and 1.25% (top-closure.rst)"
   r21, both, "0ea55e8 with the ECO setup repair of the next commit", "sign-off check by check (no function checks), flat checks", "top +14.6, flat +2.3", 0, "top +1.2 (FF), flat +5.8 (FF)", 0 edges short, "3 (router), 25 (sign-off)", "lane 3,725, top 5,594", "trunk and new lane floorplan: LVS clean, ir 1.32%/1.34%, slack and electrical pass; FAIL clocks port skew 54.7 ps at u_req.accepted; insertion 590.3 ps, skew 115.6 ps (SS); lane views agree with flat timing within 2.8 ps; scan-flat passes; SLVT 11.34% (top-closure.rst)"
   r22, both, "db86eb5, then 0f41b18 from the top's sign-off on", make signoff from a clean clone, "lane +16.1, top +14.6, flat +2.3", 0, "lane +8.9 (FF), top +1.2 (FF), flat +5.8 (FF)", 0 edges short, "top 25 (sign-off)", "lane 3,725, top 5,594", "recorded in signoff.csv; lane SIGNOFF PASS, 27 passed; top SIGNOFF OPEN, 26 passed, open routing (25 markers) and clocks (port skew 54.7 ps at u_req.accepted); LVS, DRC, ir (1.32%/1.34%) pass; insertion 590.3 ps, skew 115.6 ps (SS), 112.4 ps (FF); flat timing, PLL, scan-flat, scan, xcheck, latency, SLVT 11.34%, views readback pass; power 193.3 mW TT; the make was stopped at the top's sign-off, the clone fast-forwarded over a pending-list commit and the remaining targets run (top-closure.rst)"
   r23, top, "bd3fc9b with the tree changes of the next commit, lane of r22", "route, flat clock check", -, -, -, 0 edges short, -, -, "trunk rule double spacing only, small gates in clusters: skew 83.6 ps (SS), 70.6 ps (FF), insertion 617.5 ps fails (top-clock-alignment.rst)"
   r24, top, "as r23", "route, flat clock check", -, -, -, 0 edges short, -, -, "delay chains at the trunk buffers: skew 96.6 ps, insertion 590.0 ps; the top's registers 32 ps after the lanes'"
   r25, both, "as r23, lane at bd3fc9b", "lane sign-off; top route, flat clock check", "lane +17.6, top -9.0 (own session)", 0, "lane +1.5 (FF)", 0 edges short, "lane 0", "lane 3,685", "lane SIGNOFF PASS, 29 passed, with scan_en off the straps (a first lane build that kept the pins out in the pin placer was stopped in detailed routing at about 150 violations); top aligned on global routes: skew 80.0 ps, insertion 557.2 ps, tex_ready[3] -9.0 ps"
   r26, top, "as r23", ECO stage (refused), -39.6 (ECO session), -, -, -, -, -, "branches balanced on global routes, target 20 ps earlier: hold buffers on tex_ready"
   r27, top, "as r23", ECO stage (stopped), -23.7 (ECO session), -, -, -, -, -, "as r26 without the 20 ps; one slew over its limit; three hold buffers on tex_ready[0]"
   r28, top, "as r23", ECO stage (refused), -58.2 (ECO session), -, -, -, -, -, "LVT tap trees and delay chains"
   r29, top, "as r23", ECO stage (stopped), -23.7 (ECO session), -, -, -, -, -, "tex_ready's hold margin relieved in the routing stage: equal to r27"
   r30, top, "as r23", ECO stage (refused), -45.0 (ECO session), -, -, -, -, -, "hold into the lanes relieved by 12 ps in the routing stage"
   r31, top, "as r23", ECO stage (stopped), -13.1 (ECO session), -, "shift -0.17 (FF)", -, -, -, "no shift-mode input margin on tex_ready; correlation of the tree stage's estimates measured on its tree"
   r32, top, "as r23", "finish, flat clock check", -7.2 (ECO session), -, +6.1 (FF), 0 edges short, -, -, "clock layers at 0.7 R and 0.9 C on the tree stage's global routes, ECO repairs functional hold: skew 63.4 ps, insertion 549.5 ps; tex_ready[3] -11.5 ps"
   r33, top, "as r23", ECO stage (stopped), -, -, -, -, -, -, "ECO lane-pin balancing: the new code overwrote the ECO's record of the cells"
   r34, top, "as r23", "finish, flat clock check", -1.2 (ECO session), -, +4.5 (FF), 0 edges short, -, -, "lane pins within 2.6 ps: skew 61.9 ps, insertion 555.6 ps"
   r35, top, "as r23", "finish; sign-off of slack, electrical, routing and clocks", "+1.0 (ECO session)", 0, "+6.8 (FF)", 0 edges short, "15 (sign-off)", -, "hold into the lanes repaired only where global routes read it 18 ps short: slack and electrical pass; routing 14 end-of-line markers at VSS via stacks in the band and 1 beside tag SRAM 0; skew 66.8 ps (SS), 54.6 ps (FF), insertion 561.5 ps (top-clock-alignment.rst)"
   r36, top, "26bdafd with M3 blockages round the grid's via stacks above the lanes", ECO stage (refused), -39.4 (ECO session), -, +2.2 (FF), 0 edges short, -, -, "20,904 M3 blockages round the M3 pads of the VSS and VDD stacks, for the end-of-line keep-out that the router does not hold against the grid; the placement and tree changed with them and setup broke at u_ret.u_cg.u_icg/ENA (-40.7 ps) and tex_ready[3] (-18.5 ps); the routing markers were not reached, and the change was taken back (top-clock-alignment.rst)"
   r37, both, 26bdafd, make signoff from a clean clone, "lane +17.6, top +6.3, flat +5.8", 0, "lane +1.5 (FF), top +8.3 (FF), flat +5.9 (FF, both modes)", 0 edges short, "top 15 (sign-off)", "lane 3,685, top 5,474", "recorded in signoff.csv, excerpt in r37-signoff-excerpt.txt; release 1.0; lane SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 28 passed, open routing (14 M3 end-of-line keep-outs at the grid's VSS via stacks in the band, 1 M4 spacing at tag SRAM 0); clocks (port skew), slack, electrical, LVS, DRC and ir (1.38%/1.43%, PLL 0.45%) pass; flat skew 66.8 ps (SS), 54.6 ps (FF), insertion 561.5 ps; lane views agree with flat timing within 2.2 ps; PLL, scan-flat, scan, xcheck, latency, SLVT 11.75% and views readback pass; power 192.3 mW TT; every figure equals run r35's layout (top-clock-alignment.rst)"
   r38, top, "93bdc2b (run r37's layout, finish stage only)", "sign-off, only routing and grid", -, -, -, -, "1 (sign-off)", -, "the finish stage keeps the grid's M3 and M4 pads over the link pins: the 14 M3 end-of-line markers at the VSS via stacks are gone; 1 M4 spacing beside tag SRAM 0 remains; grid passes (top-routing-markers.rst)"
   r39, top, "93bdc2b with the tag SRAM floorplan of 973481c", "sign-off, only slack, clocks, routing and electrical", +5.1, 0, +10.0 (FF), 0 edges short, "0 (sign-off)", -, "tag SRAM 0 one row lower: routing 0 markers; clocks fail, 42 clock pins over 60 ps of slew at TT (72.96 ps) on the four SRAMs' BUFx4 leaves; flat setup +4.9 ps, hold +5.9 ps"
   r40, top, "as r39 with the SRAM leaf drivers of 973481c", ECO stage (stopped), +5.2 (ECO session), -, -, -, -, -, "one wire of the ECO's slew repair at 339.0 ps against 320 ps once routed"
   r41, top, "973481c (comments aside)", "sign-off, only slack, clocks, routing and electrical", +8.1, 0, +7.7 (FF), 0 edges short, "0 (sign-off)", -, "ECO repairs slews again on extracted wires: slack, clocks (slew at most 37.2 ps), routing and electrical pass; flat setup +10.4 ps, hold +5.9 ps; skew 61.6 ps (SS), 50.3 ps (FF), insertion 559.1 ps (top-routing-markers.rst)"
   r42, both, 973481c, make signoff from a clean clone, "lane +17.6, top +8.1, flat +10.4", 0, "lane +1.5 (FF), top +7.7 (FF), flat +5.9 (FF, both modes)", 0 edges short, "top 0 (sign-off)", "lane 3,685, top 5,562", "run r41's layout again; lane SIGNOFF PASS, 28 passed; top SIGNOFF FAIL, 28 passed, failed ir: VSS 1.55% against 1.5% at the delay chains beside the trunk buffer over lane 1 (VDD 1.39%); routing, clocks, LVS, DRC pass; every project check passes (top-routing-markers.rst)"
   r43, top, "10e2413 without the held chains", "sign-off, only ir, slack, clocks, routing and electrical; flat checks", +4.9 (top), 0, -, 0 edges short, "0 (sign-off)", -, "delay buffers padded: drop 0.83% VDD, 0.81% VSS in a run of ir without the other checks, which reads lower than the whole sign-off; the alignment did not settle, flat setup -1.1 ps at tex_ready[3], skew 87.7 ps"
   r44, top, "10e2413 (comments aside)", "sign-off, only ir, slack, clocks, routing and electrical; flat checks", +6.2, 0, "+1.4 (FF), flat +5.0 (FF)", 0 edges short, "0 (sign-off)", -, "standing delay buffers held while aligning: all five pass; drop 0.87% VDD, 0.85% VSS in that partial run (the whole sign-off of this layout, run r45, reads 1.32% and 1.33%); flat setup +10.4 ps, skew 85.7 ps (SS), 74.0 ps (FF), insertion 564.8 ps (top-routing-markers.rst)"
   r45, both, 10e2413, make signoff from a clean clone, "lane +17.6, top +6.2, flat +10.4", 0, "lane +1.5 (FF), top +1.4 (FF), flat +5.0 (FF, both modes)", 0 edges short, "lane 0, top 0 (sign-off)", "lane 3,685, top 5,653", "recorded in signoff.csv, excerpt in r45-signoff-excerpt.txt; release 1.1; run r44's layout again; lane SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29 passed: routing, LVS, DRC, clocks and ir (1.32% VDD, 1.33% VSS, PLL 0.45%) pass; flat skew 85.7 ps (SS), 74.0 ps (FF), insertion 564.8 ps; lane views agree with flat timing within 1.9 ps; PLL, scan-flat, scan, xcheck, latency, SLVT 11.66% and views readback pass; power 193.2 mW TT (top-routing-markers.rst)"
   r46, top (BEAT_COUNT ECO), "cf11964, from run r45's routed top", "ECO edit to views; sign-off only frozen, equiv, routing, slack, electrical and clocks", +4.9, 0, "+1.4 (FF)", -, "0 (sign-off)", -, "6 checks pass, SIGNOFF PARTIAL; 260 cells added, none moved, resized or removed, 385 nets rerouted; abstract equal to release 1.1's; scan-flat passes (eco-beat-count.rst)"
   r47, both, "be227eb with an input credit of 15 ps only, lane of e63de8c", "top to GDS on budget views of the previous budgets, flat checks", -, -, "flat +3.9 (FF)", 0 edges short, -, -, "flat setup +2.4 ps, hold +3.9 ps (FF); four groups short of the top's margin; its figures plus 20 ps or less 10 ps set the budgets of r48 (lane-budgets.rst)"
   r48, both, "50413a2's flow with the budgets of r47", "lane and top to GDS, lane sign-off (stopped after 20 checks passed), flat checks", "lane +4.8 (flow)", 0, "flat +10.2 (FF)", 0 edges short, "lane 0", -, "flat setup +11.5 ps; tex_ready, tex_valid, tex_data and scan_in short of the top's margin at the max side, from hold buffers on the top's strip paths (lane-budgets.rst)"
   r49, lane, "as r48 with wider texel output budgets", "route (stopped)", -, -, -, "up to 139% near (123, 11) um", "12 to 39 (router)", -, "tex_data at 505 or 535 ps and tex_valid at 465 or 540 ps: detailed routing stalled on M6 at SRAM 1's pin edge in the east channel; M5 and M6 held back along the SRAM pin edges made it worse; tex_data at 485 ps after r50 stalled at 37 (lane-budgets.rst)"
   r50, both, 50413a2, "lane and top to GDS, lane sign-off, flat checks", "lane +15.3, flat +2.3", 0, "lane +1.3 (FF), flat +4.5 (FF)", 0 edges short, "lane 0", "lane 3,731", "min sides of tex_ready, tex_data and scan_in widened: lane SIGNOFF PASS, 29 passed; every lane group keeps its budget at both ends, top margins at the max side 16.3 ps (tex_data) and more (lane-budgets.rst)"
   r51, both, 26733e7, make signoff from a clean clone, "lane +15.3, top +22.5, flat +2.3", 0, "lane +1.3 (FF), top +3.1 (FF), flat +4.5 (FF, both modes)", 0 edges short, "lane 0, top 0 (sign-off)", "lane 3,731, top 5,592", "recorded in signoff.csv, excerpt in r51-signoff-excerpt.txt; release 1.2; run r50's layouts again; lane SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29 passed: routing, LVS, DRC, clocks and ir (1.34%) pass; every lane port group keeps its budget at both ends; flat skew 56.7 ps (SS), 53.6 ps (FF), insertion 572.5 ps; lane views agree with flat timing within 1.9 ps; PLL, scan-flat, scan, xcheck, latency, SLVT 10.10% and views readback pass; power 193.45 mW TT (lane-budgets.rst)"
   r52, top (BEAT_COUNT ECO), "e9fbe26 and a0d0431, on run r46's build", "whole sign-off; flat, clock, PLL, power, scan and unknown-state checks on the ECO's top", +4.9, 0, "+1.4 (FF), flat +5.0 (FF)", -, "0 (sign-off)", "5,686", "SIGNOFF FAIL with 30 passed and record failed, because runs/signoff.csv had no rows for the ECO, ir 1.32% VDD and 1.33% VSS, flat setup +7.6 ps, skew 85.4 ps (SS) and 73.8 ps (FF), insertion 564.8 ps, PLL rail 0.374%, power 193.2 mW TT, scan-flat and xcheck pass (eco-beat-count.rst)"
   r53, top (BEAT_COUNT ECO), "dbaa90c, on run r46's build", "make signoff-eco SIGNOFF_ARGS=--record", +4.9, 0, "+1.4 (FF)", -, "0 (sign-off)", "5,686", "SIGNOFF PASS with 30 checks passed, figures as run r52, the 15 record figures written to runs/signoff.csv (eco-beat-count.rst)"
   r54, top (BEAT_COUNT ECO), "c448a3a and 513cc30, on run r46's build", "sign-off only size, placement, routing, power, slack, bench, constrained, exceptions and record, then make vt-lane-eco", +4.9, 0, "+1.4 (FF)", -, -, "5,686", "9 checks pass with record comparing the 15 rows of run r53, SIGNOFF PARTIAL, SLVT 11.65% (eco-beat-count.rst)"
   r55, top (BEAT_COUNT ECO), "0eb1eec, on copies of run r51's lane and top builds", "ECO build, whole sign-off with --record, ECO check targets", "+22.2 (sign-off), +9.3 at the ECO's ends (ECO session)", 0, "+3.1 (FF)", -, "0 (sign-off)", "5,625", "ECO on release 1.2's routed top: SIGNOFF FAIL, 28 passed, failed electrical (one slew 0.3228 ns on a net of the ECO, against 0.32) and levels (the copy lacked the lane's sign-off folder, which also left the lanes out of power and drop); 267 cells added, 380 nets rerouted, none moved; flat-timing-eco fails on the tex_ready top margin 14.97 ps against 15; clock, PLL, power (193.51 mW TT) and scan-flat pass; xcheck and SLVT not run (eco-beat-count.rst)"
   r56, top (BEAT_COUNT ECO), "0eb1eec with a 30% slew margin in the ECO's repair", "ECO repair (refused)", "-141.7 at the ECO's ends (ECO session)", -, -, -, -, -, "6 slews over the limit; the margin was taken back"
   r57, top (BEAT_COUNT ECO), "bc043a4, in run r55's build folder with the lane's sign-off folder of run r51", "ECO repair again, flat-timing-eco, sign-off on electrical, frozen, placement, routing, levels and goals, every ECO check target", "+9.3 at the ECO's ends, +2.3 flat (SS)", 0, "+4.5 flat (FF)", -, "0 (sign-off routing)", -, "second slew repair on routed wires: 4 cells, load_slew15425/A at 0.2884 ns in sign-off (was 0.3228); electrical, frozen, placement, routing and levels pass, goals judged its layout items only (270 cells added, 385 nets rerouted, none moved); flat-timing-eco passes with tex_ready's top margin 16.5 ps, which follows the budgets' reference register (eco-beat-count.rst); clock, PLL, SLVT 10.08%, xcheck, scan-flat and power (193.51 mW TT) pass"
   r58, both and the ECO, 2b140d2, make signoff from a clean clone, "lane +15.3, top +22.5, ECO +22.1, flat +2.3 (base and ECO)", 0, "lane +1.3 (FF), top +3.1 (FF), ECO +3.1 (FF), flat +4.5 (FF)", 0 edges short, "lane 0, top 0, ECO 0 (sign-off)", "lane 3,731, top 5,592, ECO 5,625", "release 1.3; recorded in signoff.csv (lane and top rows unchanged from r51, ECO rows new), excerpt in r58-signoff-excerpt.txt; lane SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29 passed; ECO SIGNOFF PASS, 30 passed: 270 cells added, none moved, resized or removed, 385 nets rerouted, worst slew 0.2884 ns, drop 1.32%/1.34%; every project check on both the base and the ECO passes, tex_ready keeps 16.5 ps on the ECO's top; power 193.51 mW TT on the ECO (eco-beat-count.rst)"
   r59, lane, "766da8a (spare groups, pins from the tables)", detailed route (stopped), "-38.6 (global route estimate)", -, -, 0 edges short, "259 (iteration 7)", -, "every pin fixed in the first placement; the router stalled at the east SRAM channel's mouth; an earlier build of the spare groups with the pin placer's pins reached 20 markers after mending (spare-cells.rst)"
   r60, lane, "766da8a with the east texel registers moved by script", detailed route (stopped), -, -, -, 0 edges short, "about 480 (iteration 8)", -, "moving 15 texel registers and inverters to their pins' columns made the mouth denser"
   r61, lane, "766da8a with every pin free in the first placement", global route, -, -, -, "GRT-0116", -, -, "98 of the east texel registers placed west; global routing overflowed"
   r62, lane, "r61 with every east texel driver moved to its pin's column", detailed route (stopped), -, -, -, 0 edges short, "1,569 (iteration 6)", -, "global route demand 616k against 542k in release 1.2"
   r63, lane, "766da8a with the texel, reset and scan pins free in the first placement", detailed route (stopped), -, -, -, 0 edges short, "1,619 (iteration 4)", -, "105 of the east texel registers placed west"
   r64, both, "r63 with cells held to half density in the channels' lowest 13.5 um", "lane to timing, top detailed route (stopped)", "lane -13.2 (extracted)", -26.0, "lane +6.1 (FF)", 0 edges short, "lane 0; top over 100 in the band", -, "the lane routed clean; the top's link spare groups stood where the band meets the centre slot, and its router stalled there"
   r65, lane, "766da8a with every pin fixed and the channel density held", detailed route (stopped), -, -, -, 0 edges short, "1,630 (iteration 4)", -, "stopped for r64"
   r66, lane, "accd14b to 3a0c363", "make lane, sign-off", "+10.6 (flow), +16.3 (sign-off)", 0, "+6.1 (flow, FF), +9.3 (sign-off)", 0 edges short, "0 (sign-off)", "3,679", "six repair rounds reach -5.7 ps; the timing ECO stage swaps 117 cells to SLVT; lane sign-off: 28 passed, record failed on the wire length against release 1.2's row (345,740 um against 312,660); spare check 108 cells"
   r67, top, "62704ed with the groups inserted after the timing-driven placement", "make top, flat checks in a scratch copy", "-50.2 (flow), +7.3 (flat)", -, "+1.5 (flow, FF), +9.8 (flat, FF)", 0 edges short, "0 (router)", -, "the ECO stage refused its edit (-50.24 after against -50.16 before); tex_ready's flat margin -3.3 ps at SS against 15, with two hold buffers; spare flops on scan_en's root broke its slew limit"
   r68, top, b350966, "make top, flat checks, sign-off", "-1.7 (flow), +10.7 (flat)", 0, "+6.9 (flow, FF), +7.1 (flat, FF)", 0 edges short, "0 (router)", -, "tex_ready's hold left to the ECO stage: its margin 45.3 ps at SS, tex_data 19.5 ps; skew 58.5 ps, insertion 554.7 ps at SS; spare check 513 cells at the top (spare-cells.rst)"
   r69, both, 73bf6a2, make signoff from a clean clone, "lane +16.3, top +25.5, flat +10.7", 0, "lane +9.3 (FF), top +8.3 (FF), flat +7.1 (FF)", 0 edges short, "lane 0, top 0 (sign-off)", "lane 3,679, top 5,726", "release 1.4; recorded in signoff.csv, excerpt in r69-signoff-excerpt.txt; lane SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29 passed; every project check passes; pins equal the tables (2,177), spare cells 108 a lane and 513 at the top; layouts equal runs r66 and r68; 76 minutes (release-1.4.rst)"
   r70, top ECO, "ca7da3a to 92f7cc2", "make eco-saturate, signoff-eco and the ECO's checks in the main build", "+15.3 (counters, top alone), +21.1 (sign-off)", 0, "+8.3 (sign-off, FF)", 0 edges short, "0 (router)", "5,726", "release 1.5's layout ECO on release 1.4's top; a first edit gated the enable with the counter's own carry and missed setup by 313 ps at SS; the spare-gate tree took 48 gates and changed 155 nets; sign-off failed only levels (no lane run in that build) and record (release 1.3's rows) (eco-saturate.rst)"
   r71, both, 92f7cc2, make signoff from a clean clone, "lane +16.3, top +25.5, ECO top +21.1, flat +10.7", 0, "lane +9.3, top +8.3, ECO top +8.3, flat +7.1 (FF)", 0 edges short, "0 (sign-off)", "lane 3,679, top 5,726", "release 1.5; base layouts equal run r69's; txd_top_eco SIGNOFF PASS, 30 passed, frozen 12 of 12, 0 cells changed, 159 nets rerouted; every project check passes on both tops; recorded in signoff.csv, excerpt in r71-signoff-excerpt.txt; 133 minutes (release-1.5.rst)"
   r72, both, "lane at 8061b61, top at 087d286 (saturating counters)", "make lane top in the development build", "-3.7 (top ECO stage, budget views)", -, "shift -3.55 (top ECO stage, FF, 2 ps in hand)", 0 edges short, "0 (router)", -, "the top's ECO stage stopped on shift-mode hold at u_lane0/tex_ready: its hold and input buffers were LVT after the stage's setup repair (799 cells resized); the repair's reroutes took four rounds (release-1.6.rst)"
   r73, both, 2da70ef, make signoff from a clean clone, "-0.81 (lane timing ECO stage)", -, -, -, -, -, "the routed lane of the frozen RTL read -10.0 ps before the SLVT swaps; eight rounds, 750 swaps, and the eighth still gained; every later target failed for want of the lane (release-1.6.rst)"
   r74, top, "2da70ef to fa293a6, development build on release 1.4's lane abstract", "make top, flat timing", "-28.2 (ECO stage, budget views), +7.4 (flat)", -, "+9.8 (flat, FF)", 0 edges short, "0 (router)", -, "port budgets: top keeps 1.1 ps at scan_in* and 4.5 ps at scan_out*; ECO stage trials (scan buffers BUFx6f or SLVT, tex_ready buffers one threshold faster) fixed those and moved tex_data*/tex_valid to 8.2/12.1 and -0.8/3.0 ps; none kept; a second shift-mode hold repair changed nothing (release-1.6.rst)"
   r75, both, fa293a6, make signoff from a clean clone, "lane +12.2, top +4.9, flat +6.8", 0, "lane +8.4, top +12.0, flat +9.3 (FF)", 0 edges short, "0 (sign-off)", "lane 3,740, top 5,777", "release 1.6; lane SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 29 passed; every project check passes but the port budgets (top keeps 5.8 ps at tex_data*); lane timing ECO 16 rounds, 790 swaps; recorded in signoff.csv, excerpt in r75-signoff-excerpt.txt; 111 minutes (release-1.6.rst)"
   r76, both, 336185d, "make signoff from a clean clone, stopped in the lane's routing", -, -, -, -, -, -, "the first commit with the budget views mended; stopped once run r77 showed its top would stop at the tree stage (release-1.7.rst)"
   r77, top, "336185d, development build on release 1.6's lane", clock tree, -, -, -, "GRT-0116, 236% at (290.7, 3.4) um", -, -, "18,660 cells after synthesis (18,628 at r75); the first placement put u_fetch's pending table and about 500 cells into the texel strip under lane 1 (release-1.7.rst)"
   r78, top, "336185d with the scan stage's first placement counting the ports", clock tree, -, -, -, "GRT-0116", -, -, "u_fetch still in the strip; taken back"
   r79, top, "336185d with the strip blocked in the scan stage's first placement", clock tree, -, -, -, -, -, -, "u_fetch in the band as at r75; the tree stage lost scan_out[19]'s chain at a CKINVDCx20 that repair had put on its way"
   r80, top, "336185d with the strip blockage and the repeater pattern of 7baa80b", "make top, flat timing", "-7.9 (ECO stage, budget views), +4.7 (flat)", -, "+7.6 (flat, FF)", 0 edges short, "29 after routing, 28 after the ECO stage", -, "port budgets FAIL: the top's part of scan_in* 4378.1 ps against 4320, because the views held the scan ports to their functional-mode budgets"
   r81, top, "e88335b, development build on release 1.6's lane", "make top, flat timing, clock, PLL and spare checks", "-13.8 (ECO stage, budget views: tex_ready[0] behind two hold buffers), +6.8 (flat)", -, "+9.3 (flat, FF)", 0 edges short, "0 (router)", -, "port budgets PASS, least top margin 21.9 ps max (tex_ready), 23.2 ps min (link_cmd_*); scan_in* 3967.9 ps; skew 71.4 ps SS, 45.9 ps FF; insertion 558.5 ps SS"
   r82, both, e88335b, "make signoff from a clean clone, stopped in the lane's routing", -, -, -, -, -, -, "stopped when CI at that commit failed its early top flow (the early views' tables by load alone); release 1.7 is run r83 at d391a39"
   r83, both, d391a39, make signoff from a clean clone, "lane +12.2, top +32.0, flat +6.8", 0, "lane +8.4, top +13.5, flat +9.3 (FF)", 0 edges short, "0 (sign-off)", "lane 3,740, top 5,739", "release 1.7; lane SIGNOFF PASS, 28 passed, release 1.6's lane; top SIGNOFF PASS, 29 passed, routed database equal to run r81's; every project check passes, port budgets at the lane pins (least top margin 21.9 ps max, 23.2 ps min); recorded in signoff.csv, excerpt in r83-signoff-excerpt.txt; 109 minutes (release-1.7.rst)"

Releases
--------

Releases are named by commit. The RTL in ``rtl/`` and ``models/`` was frozen at commit ``2be477d`` up to release 1.3, whose beat counter ECO carried its RTL changes as a patch, at commit ``9f8165c`` for releases 1.4 and 1.5, and is frozen at commit ``358fe80`` from release 1.6 on (the specification, section "RTL freeze"). To build an old release, check out its commit in a clean clone and run the make line that the README gives for it.

Release 1.7
~~~~~~~~~~~

Release 1.7 is commit ``d391a39``, and its record is run r83 (``release-1.7.rst``, ``r83-signoff-excerpt.txt``): ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit, which gave SIGNOFF PASS for the lane (28 checks) and the top (29), passed every project check and wrote ``signoff.csv``. The RTL, the lane, the pins, the pin tables, the constraints, the floorplan and the spare groups are release 1.6's. The top is a new layout on mended budget views, and the port budget check reads the lane pins in the top timed against the lane's extracted models. The commits after ``d391a39`` change records and documents.

Release 1.6
~~~~~~~~~~~

Release 1.6 is commit ``fa293a6``, and its record is run r75 (``release-1.6.rst``, ``r75-signoff-excerpt.txt``): ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit. It is a new layout of both levels from the RTL frozen at ``358fe80``, which holds release 1.5's counter saturation and mends the PLL word write that ``presetn`` cuts and the lane that a malformed body stopped. The run gave SIGNOFF PASS for the lane (28 checks) and the top (29) and passed every project check but the port budget check, which found the top keeping 5.8 ps of the ``tex_data*`` budget where it must keep 15 ps, so release 1.6 is not signed off. That check counted the lane's own wire from its last cell to its pin as the top's; read at the lane pins, the same layout keeps 41.1 ps (``release-1.7.rst``). The pins, the pin tables, the constraints, the floorplan and the spare groups are release 1.4's. Release 1.5's layout ECO is no longer built; its files stay in the tree and run at ``92f7cc2``. The commits after ``fa293a6`` change records and documents.

Release 1.5
~~~~~~~~~~~

Release 1.5 is commit ``92f7cc2``, and its record is run r71 (``release-1.5.rst``, ``eco-saturate.rst``, ``r71-signoff-excerpt.txt``): ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit. The run rebuilt release 1.4's lane and top byte for byte, signed both off, then built the counter saturation ECO on that top, which gave SIGNOFF PASS (30 checks) with its frozen table and goals met, and passed the project's flat timing, clock, PLL, scan, unknown-state, SLVT and spare checks on the ECO's top. The ECO connects 48 spare gates of the counters' groups and reroutes 159 nets, and adds, moves, resizes or removes no cell. The ports, pins, abstract and constraints are release 1.4's; the timing views and parasitics are the ECO's.

At commit ``92f7cc2``, ``make lane top views`` builds release 1.4's layouts, and ``make eco-saturate`` then builds release 1.5 from that top in ``build/eco``, whose ``views`` folder holds its hand-off views under the top's names. ``make signoff`` does both and signs both off. The commits after ``92f7cc2`` change records and documents.

Release 1.4
~~~~~~~~~~~

Release 1.4 is commit ``73bf6a2``, and its record is run r69 (``release-1.4.rst``, ``spare-cells.rst``, ``r69-signoff-excerpt.txt``): ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit, which gave SIGNOFF PASS for the lane and the top, passed every project check, the pin and spare cell checks included, and wrote ``signoff.csv``. It is a base spin: the beat counter is in the RTL, both levels carry the specification's spare groups (108 cells in each lane, 513 at the top), and every pin is placed from the pin tables at release 1.3's place (``pin-tables.rst``). The lane's flow holds cells to half density at the mouths of its SRAM channels and gained a timing ECO stage, and the top inserts its spare groups after its timing-driven placement and leaves ``tex_ready``'s hold to its ECO stage. For integration, the ports, the pins and the abstract are release 1.3's, and the timing views and port margins are this run's (the integration notes). The ECO of release 1.3 is no longer built, because its patch is in the RTL. The commits after ``73bf6a2`` change records and documents, and add release 1.5's counter saturation patch and its layout ECO.

Release 1.3
~~~~~~~~~~~

Release 1.3 is commit ``2b140d2``. It is release 1.2 with the beat counter ECO, which adds the read-only register ``BEAT_COUNT`` at APB address 0x1C (beats taken on the L2 return port) as netlist edits on release 1.2's routed top. Its record is run r58 (``eco-beat-count.rst``, section "Release 1.3 (run r58)", and ``r58-signoff-excerpt.txt``): ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit. The run rebuilt release 1.2 with run r51's figures, gave SIGNOFF PASS for the lane (28 checks), the top (29) and the ECO's top (30), and passed every project check on both tops. The ECO added 270 cells, moved, resized or removed no start cell and rerouted 385 nets. Its setup at SS is +22.1 ps and its hold at FF +3.1 ps, both on start paths, and its drop is the start's (1.32% on VDD, 1.34% on VSS).

At commit ``2b140d2``, ``make lane top views`` builds release 1.2, and ``make eco-beat-count`` then builds release 1.3 from that top in ``build/eco``, whose ``views`` folder holds the ECO's hand-off views under release 1.2's names. ``make signoff`` does both and signs both off. At commit ``26733e7``, ``make signoff`` builds and signs off release 1.2 alone, because the ECO's targets are not part of it there.

Release 1.3 changes nothing for integration: the ports, the pins and their positions, the abstract, the clocks and the port budgets are release 1.2's. The driver gains ``BEAT_COUNT``, and an access to 0x1C no longer ends in ``apb_pslverr`` while the core is out of reset. The integration notes say so, and the section that the ECO's patch adds to them describes the register.

The ECO is built as follows. ``eco/beat_count.patch`` changes the RTL, the testbench and the interface and integration documents in a copy, and ``make eco-beat-count`` adds the new logic to the routed database in ``build/top`` (or the one that ``ECO_START`` names) without moving a start cell. ``make signoff`` builds the ECO after the base levels, and runs its whole sign-off and the project's flat, clock, PLL, power, scan, unknown-state and SLVT checks on the ECO's top. On release 1.1's top the ECO also gave SIGNOFF PASS (runs r52 to r54). On release 1.2's top its first run (r55) failed one slew by 2.8 ps on a net of the ECO and left ``tex_ready`` at 14.97 ps against 15. The repair stage now repairs slews a second time on the routed wires, and the ``tex_ready`` figure was traced to the budgets' reference register (run r57). The patched testbench passes every run, and its new checks were seen to fail on planted faults.

``doc/images/txd_top_eco.png`` shows release 1.3's top from its west edge to 297 um, without fill, wires and grid, drawn by ``make picture-eco``. The 270 cells that the ECO added are boxed in red, most of them south-west of the PLL and a few beside the return logic at x = 285 um. The picture comes from the ECO's DEF of run r57's build, which is byte for byte that of run r58.

The commits after release 1.3 change records and documents, put the ECO repair's two rounds into one procedure (which gives run r57's repair database again byte for byte) and add the ECO's picture target.

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit ``26733e7``, and its record is run r51 (``lane-budgets.rst``, ``r51-signoff-excerpt.txt``). Run r51 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of that commit. It rebuilt both levels to GDS, signed off the lane and the top, ran the flat checks with the port budgets, the project's checks, the hand-off views and the power analysis, and wrote ``signoff.csv``. It gave SIGNOFF PASS at both levels, passed every project check, and made every figure in the README's table of targets. ``doc/images/txd_top.png`` and ``doc/images/txd_lane.png`` show release 1.2's routed top (839 x 105 um) and lane (174.5 x 84 um, four output buffer SRAMs along the south edge and two register files at the north-east corner).

Release 1.2 sets the lane's port budgets from the built top (the specification, section "Lane port budgets"). It writes them from one table, ``constraints/txd_lane.budgets.tsv``, into the lane's constraints and sign-off configuration, hardens the lane on them with ``tex_ready`` moved to the west SRAM channel, and builds the top on budget views of the lane, so that the top's repair keeps them. ``make views`` writes and reads back the hand-off views of both levels in the same run. The records of the closure are ``top-closure.rst``, ``top-clock-alignment.rst``, ``top-routing-markers.rst`` and, for the lane port budgets, ``lane-budgets.rst``. Later commits leave the base levels' RTL, constraints and layout scripts as they are. They add the ECO's flow and its place in ``make signoff``, and change records and documents.

What release 1.2 closes: the RTL and its testbenches, the two Murphi models, the whole sign-off of the lane and of the top, the top's timing in both modes at SS and FF, clock insertion and skew over both levels and at the port registers, flat timing across both levels with extracted parasitics, the lane views' agreement with flat timing, the lane's port budgets at both ends, the static drop at both levels and on the PLL rail, routing, LVS and DRC, the SLVT share, scan shift through every chain of the routed design, the unknown-state and latency checks, and the hand-off views. Nothing stands open in ``signoff/pending``.

Some figures of run r51 need a note on how they were measured:

* Setup and hold are the sign-off's worst slacks of each level, and flat timing's across both levels. Flat hold is +4.5 ps at FF in both modes.
* The lane views agree with flat timing within 2.1 ps over 1,604 lane pins, in both modes at SS and FF (``make flat-timing``).
* Every lane port group keeps its budget at both ends. The top keeps at least 16.3 ps at the max side (``tex_data*``) and 11.6 ps at the min side (``link_cmd_*``), and the lane alone keeps at least 17.6 ps of setup and 15.0 ps of hold (``make port-budgets``).
* The texel rate is 32.0 a cycle in the testbench's workload runs at credit latencies 2 and 6.
* The body beat to subblock latency is 10 cycles from the edge that captures the body beat to the write of the pair's second subblock into the output buffer (``make latency``, worst split). To the first texel word of that subblock at the lane's texel port it is 13 cycles, which adds the buffer's read (``bench_beat_to_texel_cycles``).
* Every port register keeps its clock skew within 5% of the period (47.2 ps) at every corner (the sign-off's ``clocks`` check).
* The SLVT share is 10.10% of the whole design's logic cells, 11.93% in the lane and 3.94% at the top (``make vt-lane``).
* Scan shift runs through all 22 chains of the routed top and its four lanes, 23,596 flops, from ``scan_clk`` through the PLL bypass (``make scan-flat``).
* The worst static drop at the top is 1.32% on VDD at lane 0's feed and 1.34% on VSS at lane 1's feed. The PLL rail reads 0.45% in the sign-off and 0.374% in ``make pll-check``.
* Power is 193.5 mW at TT and 180.6 mW at SS in the testbench's sustained workload, 6.1% of it in the clock tree at TT (``make power``). These are estimates, because the SRAM views are typical only.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit ``10e2413`` (run r45, ``top-routing-markers.rst``, ``r45-signoff-excerpt.txt``). It closes release 1.0's routing markers and gave SIGNOFF PASS at both levels. Its lane was signed off against port budgets that the built top broke by up to 342 ps, which only flat timing held. Check out the commit and run ``make signoff`` to build it.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit ``26bdafd`` (run r37, ``r37-signoff-excerpt.txt``). The lane gave SIGNOFF PASS, and the top gave SIGNOFF OPEN on 15 routing markers, which release 1.1 closes (``top-routing-markers.rst``).

Weak points
-----------

These pass their checks but leave little margin, or rest on reasoning rather than a check. Each is true at release 1.7 (run r83).

* The lane routes at the mouth of its east SRAM channel only with cells held to half density there. Without that limit, five placements of the same netlist stalled in detailed routing or overflowed in global routing (runs r59 to r63, ``spare-cells.rst``).
* The lane meets setup only after its timing ECO stage swaps 790 cells of the last failing paths to SLVT in 16 rounds. The router's own repair ended 10.0 ps short, on the alignment's header path (``release-1.6.rst``).
* The lane's texel output path keeps 6.4 ps of setup against its budget (14.7 ps in release 1.4). The top keeps 21.9 ps of the ``tex_ready`` budget at SS, the least of any group, 6.9 ps above the 15 ps asked.
* The flat design's worst setup path is +6.8 ps at SS. The clock skew over both levels is 71.4 ps at SS against the 100 ps limit (48.5 ps in release 1.6), and the skew at the top's port registers 25.6 ps against 47.2 ps.
* The top's first placement keeps out of the texel strip only through a blockage that the scan stage sets; one netlist put about 500 cells of the fetch unit into the strip without it (run r77, ``release-1.7.rst``). The later placement is not held out of the strip, and no check counts the strip's cells.
* The top's own flow, which times the lanes on budget views, ends its ECO stage with ``u_lane0/tex_ready`` at -13.7 ps at SS, about 35 ps below the margin that the port budget check finds. The reasons are known and were left in place, and the port budget check judges the budget (``tex-ready-budget-view.rst``).
* Some top spare groups stand up to 200 um from the registers they serve, because the band, the strip and the lane channels are kept free of them (``spare-cells.rst``).
* The ``saturate`` bench run, the only test that reaches all ones, runs on the RTL alone, through a deposit that the sign-off's bench may not make. On the netlists saturation rests on the sign-off's equivalence proof; no gate-level simulation reaches all ones.
* Only one PLL word waits behind an outstanding request. A third write that starts while a word waits, which needs two APB resets in a row, is taken only once that word has gone, and a ``presetn`` before then gives no write. No test drives it.
* The counter select is now taken at the access phase, but no test at the ports can see the difference, because an answer after an APB reset is dropped anyway.
* The top bench's ``malformed`` run takes the place of ``random +seed=2`` in the sign-off's list of twelve runs.
* The top bench's task that writes the malformed superblocks repeats the declarations and the header writing of the task that writes the good ones, which the duplicates tool found after run r75. It is left as it is, so that the bench stays the one that runs r75 and r83 signed off.
* The flow's budget views carry one set of checks for both modes. Each group holds the budget of the mode in which it is live, so the scan ports hold their shift-mode budgets, and their functional-mode budgets bind only in the lane, because no functional top path reaches them (``lane-budgets.rst``).
* The port budget check takes the times at the lane pins from the top timed against the lane's extracted models. Flat timing compares the two levels' boundary paths and finds their slacks at most 2.1 ps apart (run r83), which bounds the models' error on these paths' slacks.
* The mutants check leaves four survivors at the top and three in the lane. The testbench notes (section "Surviving mutants") explain each as a change that no test at the ports can see, by reasoning that was not proved formally.
* The clock tree stage's alignment rests on a correlation of the clock layers' values measured on one tree, and the tree stage does not check it (``top-clock-alignment.rst``).
