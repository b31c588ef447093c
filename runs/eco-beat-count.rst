BEAT_COUNT ECO (runs r46 and r52 to r58)
========================================

The ECO adds the read-only register ``BEAT_COUNT`` at APB address 0x1C to the routed top of release 1.1 (run r45) as netlist edits, without touching the RTL, constraints or scripts that build the release. Run r46 is ``make views-eco`` at commit ``cf11964`` in a working build folder that holds run r45's build, followed by the sign-off command on the checks ``frozen``, ``equiv``, ``routing``, ``slack``, ``electrical`` and ``clocks`` (``--only``), the goals check with ``frozen`` alone, and ``make scan-flat`` on the ECO's netlist in a folder of its own. The patched copy in ``build/eco/src`` was made by applying the ECO's patch to a copy of ``rtl``, ``tb``, ``models``, ``tests`` and ``doc`` as the ECO's own make include does, because that include is not on this branch. The sign-off checks ran on the layout of the commit before, whose DEF and GDS are byte for byte those of this one.

How the edit works
------------------

The reference is the synthesis of the patched copy of the sources. Its registers that the start lacks are 34: ``beat_count[31:0]``, ``beat_event_q`` and ``snap_sel_beat_q``. Each is added as the scan twin of its synthesized flop under the same name, and the gates of its fan-in are copied from the patched netlist down to registers and ports (152 gates). The start's logic is changed at two points only, with 71 gates:

* The start's address decode reads bit 3 of ``apb_paddr`` cleared at 0x1C, so that the new address behaves as ``REQ_COUNT`` in every start register. The patched RTL treats the two addresses alike except in the counter selects, and ``snap_sel_beat_q`` decodes the raw address.
* Each bit of the snapshot register takes ``beat_count`` when a snapshot is loaded with ``snap_sel_beat_q`` set, and the start's next state otherwise, which keeps the RTL's order of the selects.

The new flops hang on the clock leaves of their module's registers, as ``req_count`` and ``miss_count`` do (no clock gate), take ``scan_en`` from the tree net of their nearest neighbour, and join core chain 16 and the APB chain 20. Every start cell is locked while the new cells are placed and repaired.

Timing closure
--------------

Legalizing the new cells straight from the centre of what they connect strung the new counter's carry chain over the gaps between start cells. Its nets carried about twice the capacitance of ``req_count``'s (3.4 fF against 1.8 fF on the chain), and setup from ``beat_count[2]`` to ``beat_count[31]`` read -111.3 ps at SS on extracted wires. Removing the fillers in a wider window (four times the new cells' area) and placing the new cells among themselves before legalizing brought it to -44.2 ps. Setup repair of the new cells then stopped at once, because the router weighs each step against the whole top's area; with its area setting raised in the repair's hook it closed at +7.6 ps.

.. csv-table::
   :header: step, worst setup at the ECO's endpoints (SS), note
   :widths: 30, 20, 50

   "legalized from centres, repair with pin swaps off", -111.3 to -90.5 ps, "repair resized 16 cells and stopped"
   "placed among themselves, default repair", -44.2 ps, "repair made no move"
   "placed among themselves, repair hook", +7.6 ps, "9 cells swapped or sized, 3 buffers"

Whole sign-off (runs r52 to r54)
--------------------------------

Run r52 is the sign-off command on every check of the ECO's configuration at commit ``e9fbe26``, on the build of run r46, followed by the project's checks on the ECO's top through the make targets that commit ``a0d0431`` adds. Every stage stamp of the ECO matched its inputs except that of the patched copy, which was made again for one changed line of the bench notes and changes no RTL. Run r53 is ``make signoff-eco SIGNOFF_ARGS=--record`` at commit ``dbaa90c`` on the same build. Run r54 is ``make signoff-eco`` with ``ECO_SIGNOFF_CHECKS`` set to the checks that give the 15 recorded figures and ``record``, at commit ``c448a3a``, and ``make vt-lane-eco`` of commit ``513cc30``. Each sign-off ran at four cores, one at a time.

Run r52 passed 30 checks and failed one:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 2716 s
   PASS  drc          3 of 3 items passed, 3228 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for txd_top_eco: run once with --record, and commit it
   SIGNOFF FAIL txd_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The record check holds a run's main figures to the rows of ``runs/signoff.csv``, and no run had written rows for the ECO's configuration, since run r46 used ``--only``. The layout was not at fault. Run r53 wrote the 15 figures with ``--record``, which the record check then notes and does not compare, and the rows are committed beside this record. A run without ``--record`` holds the ECO to them from now on, and run r54's record check compared them (``PASS  record  16 of 16 items passed``).

Run r53 gave the same figures and results, and its last lines read:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3046 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. csv-table::
   :header: check, run r46 (six checks), run r52, run r53
   :widths: 16, 20, 32, 32

   "frozen, equiv, routing, slack, electrical, clocks", pass, pass, pass
   "lock, size, structure, design, bench, coverage, mutants, gatesim, rtl, crossings", not run, pass, pass
   "placement, macros, grid, power, ir, drc, lvs", not run, pass, pass
   "corners, parasitics, sdc, constrained, exceptions, levels, goals", "not run (goals on the ECO's own)", pass, pass
   record, not run, "fail, no rows for the ECO", "n/a, 15 figures written (pass in run r54)"
   verdict, SIGNOFF PARTIAL, SIGNOFF FAIL, SIGNOFF PASS

Sign-off figures
----------------

.. csv-table::
   :header: figure, run r52, release 1.1 (run r45)

   "setup, functional SS", "+4.9 ps (tex_ready[3] to u_lane3/tex_ready)", +6.2 ps
   "hold, functional FF", "+1.4 ps (u_ret.beat_data[234] to u_link1)", +1.4 ps
   "setup, shift SS", +4469 ps, -
   "static drop (ir)", "1.32% VDD, 1.33% VSS, 0.45% VDD_PLL", "1.32% VDD, 1.33% VSS, 0.45% VDD_PLL"
   "power of the workload (power check)", 270.5 mW, 270.5 mW
   "cell area", 5686 um2, 5653 um2
   "synthesized cells", "18,541", "18,390"
   "wire length", "429,565 um", "427,992 um"
   "coverage, lines and branches", "98.0%, 98.3%", -
   "mutants caught, all and control", "93.3%, 90.0%", -
   cells added, 260, -
   "cells moved, resized, removed", 0, -
   nets rerouted, 385, -
   "routing, DRC", "0 violations, 0 DRC errors", "0, 0"

The worst setup and hold paths of the sign-off are start paths that the ECO did not touch. ``frozen`` passes with the 34 new flops listed as the clock tree's only new sinks. The goals check judged the locked goals (32 texels a cycle from the bench, die area 88,126 um2 against 89,000) and the ECO's own (cells added at most 300, nets rerouted at most 450, no start cell moved, resized or removed). The abstract written by ``make views-eco`` equals the released one, and the stage was seen to fail against a copy of the released abstract with its width changed (run r46). The mutants check caught 93.3% of all mutants and 90.0% in control logic. Its four survivors lie in logic that the ECO does not change (the header data SRAM's write data, a lane clock gate, the APB side's reference-ready term and link 3's read quarter), and release 1.1's sign-off left these four alive too.

Project checks on the ECO's top (runs r52 and r54)
--------------------------------------------------

Each target runs the base target's recipe on the ECO's final netlist, parasitics and DEF in ``build/eco``. Two of them were seen to fail on a bad input given on make's command line. ``make pll-check-eco`` with a cut-off DEF ended with ``pll_check: FAIL (1)``, and ``make flat-timing-eco`` with a missing top SPEF with ``flat_timing: FAIL (1)``, and make stopped on each. The other targets pass the same settings to their base recipes and were not run on a bad input.

.. csv-table::
   :header: target, run r52, release 1.1 (run r45)
   :widths: 20, 45, 35

   ``flat-timing-eco``, "setup +7.6 ps func SS, hold +5.0 ps func FF, shift +4462.9 / +5.0 ps; each of the 1,604 lane pins agrees with the lane views or differs by the lane's insertion", "+10.4 ps, +5.0 ps, shift +4489.6 / +5.0 ps"
   ``clock-check-eco``, "insertion 564.8 ps, skew 85.4 ps at SS and 73.8 ps at FF", "564.8 ps, 85.7 ps and 74.0 ps"
   ``pll-check-eco``, "no cell, strap or signal wire in the keep-out, VDD_PLL 0.374% from 2 bumps", "the same"
   ``power-eco``, "193.20 mW at TT, 180.71 mW at SS", "193.15 mW, 180.66 mW"
   ``scan-flat-eco``, "23,630 scan flops on 22 chains, chains 16 and 20 inverting, no error in four patterns", "23,596 flops"
   ``xcheck-top-eco``, "725 core and 117 APB samples after reset, none unknown", pass
   ``vt-lane-eco`` (run r54), "SLVT 11.65% of the whole design, 1,262 SLVT cells at the top", "11.66%, 1,246 at the top"
   "bump list (``signoff-eco``)", "the ECO's DEF has the listed 63 VDD, 63 VSS and 2 VDD_PLL bumps", -

Flat setup at SS fell from +10.4 ps to +7.6 ps, which equals the repair stage's worst setup at the ECO's own endpoints (+7.60 ps, the new counter). The flat check does not print that path, so this is inferred from the two figures. The port budget table holds the same broken lane budgets as release 1.1, each within 1 ps of its figure there (the worst, ``max broken by 342.5 ps``), and only a group that cannot be measured fails that target. The unknown-state check reads the ECO's routed netlist, where the base target reads the synthesized top, because the ECO exists only as edits on the routed database.

On release 1.2's routed top (runs r55 and r56)
----------------------------------------------

Release 1.2 (run r51) reached SIGNOFF PASS, so the ECO moved to its routed top. Run r55 is ``make views`` and ``make eco-beat-count`` at commit ``0eb1eec`` in a build folder that holds copies of run r51's lane and top builds, then ``make signoff-eco SIGNOFF_ARGS=--record`` and every ECO check target. Every base stage of the copy was skipped as current.

The first repair on this start failed. The top's own stages now time the lanes on budget views, which read release 1.2's start 21.9 ps short at ``tex_ready``. The ECO cannot change that path, since the start cells are locked, but the repair works on the worst path first and stopped there, with the new counter's carry at -10.6 ps (``beat_count[31]``). The ECO's edit, repair and finish stages now read the lanes' extracted models, as its sign-off does (commit ``0eb1eec``). The repair then closed the ECO's ends at +9.3 ps at SS and the whole top at +2.3 ps on its own extracted wires, with 267 cells added, none moved, resized or removed, and 380 nets rerouted.

Run r55's sign-off gave SIGNOFF FAIL, with 28 checks passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 494 s
           fail slew/func/SS: 1 pins over; worst load_slew15425/A 0.3228 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 495 s
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed, 0 s
           fail txd_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL txd_top_eco (not signed off): 28 passed; failed: electrical, levels; not applicable: antenna, rebuilt, faults, record

* The slew miss is on a net that the ECO made, ``eco_10116_``. Run r57 traced it: the ECO's inverter ``eco_19592_`` (sized to an SLVT INVx6 by the repair), placed beside ``u_ret.beat_valid`` at (285, 87) um, drives the start's slew buffer ``load_slew15425`` at (35, 49) um over 250 um of wire (50 fF). The ECO's own extraction read 0.2924 ns at that buffer's input and sign-off's 0.3228 ns, 10% more. The repair's first round had sized the driver for the edit's estimated wire and reported two drivers still over the limit less its margin (RSZ-9430, which names a start buffer as its example, so whether this net was the other was not read); its post-route check counted only pins over the limit itself.
* The levels check failed because the build copy held the lane's layout but not the lane's own sign-off folder, which a ``make signoff`` run writes first. For the same reason the power check counted no lane power (42.9 mW against release 1.2's 270.9 mW), and the drop read 0.80% VDD against 1.32% in release 1.2. These figures are artefacts of the copy and were written to ``runs/signoff.csv`` by ``--record``. They were taken out again, so the file still holds run r53's rows for the ECO on release 1.1.
* Setup at SS was +22.2 ps, on the new counter (``beat_count[4]`` to ``beat_count[31]``), and hold +3.1 ps at FF. ``frozen``, ``equiv`` (9,038 registers) and ``goals`` (267 cells added, 380 nets rerouted) pass.

Of the project checks, clock, PLL and the flat timing itself pass with release 1.2's figures (flat setup +2.3 ps, hold +4.5 ps, skew 56.7 ps at SS). ``flat-timing-eco`` fails in its port budget table: the top keeps 14.97 ps at the max side of ``tex_ready``, against 15 ps and against 20.0 ps on release 1.2. Run r57 found the cause in the budgets' reference, not on the path (below). ``power-eco`` gives 193.51 mW at TT and ``scan-flat-eco`` passes (23,630 scan flops on 22 chains). The unknown-state and SLVT targets did not run on run r55's ECO: run r56 was started in the same build folder before they came, rebuilt the ECO under them and failed, so they failed with it.

Run r56 raised the slew margin of the ECO's repair to 30%. The repair then buffered far more and failed (6 slews over the limit, -141.7 ps at the ECO's ends), and the change was taken back.

Second slew repair and the budgets' reference (run r57)
-------------------------------------------------------

Run r57 is ``make repair-eco`` at commit ``bc043a4`` in the build folder of run r55, then ``make flat-timing-eco``, the sign-off command on ``electrical``, ``frozen``, ``placement``, ``routing``, ``levels`` and ``goals`` (``ECO_SIGNOFF_CHECKS``), and ``make clock-check-eco``, ``pll-check-eco``, ``vt-lane-eco``, ``xcheck-top-eco``, ``scan-flat-eco`` and ``power-eco``. The lane's sign-off folder of run r51 had been copied into that build folder, so ``levels`` could pass.

The repair stage now holds the pins of every net that joins an ECO cell to 90% of the cells' Liberty slew limit (288 of 320 ps) after routing, since sign-off read one such pin 10% above the stage's own extraction. Where a pin is over, it repairs slews once more on the extracted wires, with the first round's new cells open and the start cells still locked, and routes what that changes. On release 1.2's start the first round left ``load_slew15425/A`` at 292.4 ps; the second round put a buffer beside the driver and added or resized 4 cells, and 5 nets changed. From the repair log:

.. code-block:: text

   eco: 1 pins of the ECO's nets over 90% of their slew limit: load_slew15425/A 292.4 ps
   eco: the second slew repair added or resized 4 cells
   eco: 5 nets changed, wires of 1 destroyed
   eco: 0 router markers
   eco: after   slow       setup     2.30 ps  hold    36.68 ps, at the ECO's ends setup     9.33 ps  hold    40.51 ps
   eco: after   fast       setup   243.44 ps  hold     4.99 ps, at the ECO's ends setup   442.78 ps  hold    14.70 ps
   eco: 0 pins over their slew limit
   eco: repair passed

Sign-off's electrical check then passed, with ``load_slew15425/A`` still the worst pin at 0.2884 ns against 0.32. ``frozen``, ``placement``, ``routing`` and ``levels`` passed; ``goals`` passed its six layout items (270 cells added, none moved, resized or removed, 385 nets rerouted, die area 88,126 um2) and stopped on the bench's figure, which a run without the bench does not measure, so it was not judged.

The port budgets count from the register nearest the mean clock arrival (the sign-off command's ``at_mean_arrival``, which the top's constraints use as the reference pin of every port delay), and a max-side input is launched at that register's late arrival. The ECO's 34 flops moved the mean at SS by 0.03 ps, and another register became the nearest: a lane register whose late arrival is 5 ps after that of release 1.2's reference, because its early and late arrivals lie further apart. The path from ``tex_ready[0]`` into lane 0 is the same cell for cell and delay for delay in both builds. Measured in flat sessions at SS:

.. csv-table::
   :header: build, mean register arrival, registers, reference register, its late arrival, top margin at ``tex_ready`` (max)
   :widths: 14, 14, 10, 34, 12, 16

   "release 1.2 (r51)", 535.11 ps, "23,516", ``u_fetch.g_pending[8].entry[1]``, 571.73 ps, 20.0 ps
   "ECO, r55", 535.15 ps, "23,549", ``u_lane2/u_align.g_ring[6].data[90]``, 576.69 ps, 14.97 ps
   "ECO, r57", -, -, ``u_lane3/u_align.g_ring[5].data[38]``, 575.17 ps, 16.5 ps

With the second slew repair, which changes no clock net, the nearest register changed again, and ``flat-timing-eco`` passed: flat setup +2.3 ps and hold +20.8 ps at SS, hold +4.5 ps at FF, every lane pin in agreement with the lane views, and every lane port group within its budget at both ends (``tex_ready`` at 503.5 of 520 ps, 16.5 ps kept). The margin that the ECO leaves at ``tex_ready`` therefore follows which register is nearest the mean, within about 5 ps, and not the ECO's wires; the ECO has no means to choose it.

The other checks on run r57's ECO passed: clock insertion 572.5 ps and skew 56.7 ps at SS, 380.2 ps and 53.6 ps at FF; no cell, strap or signal wire in the PLL's keep-out and 0.374% drop on VDD_PLL; SLVT 10.08% of the whole design (1,263 SLVT cells at the top, 3.93%); 725 core and 117 APB samples after reset with no unknown output; all 23,630 scan flops on the 22 chains as planned, and the flat scan run passed; power 193.51 mW at TT and 180.69 mW at SS.

Release 1.3 (run r58)
---------------------

Run r58 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``2b140d2`` into an empty build folder, at the flow's default thread counts: both base levels from RTL to GDS, their sign-off and the project's checks, then the ECO on the top that the same run built, its whole sign-off and the project's checks on the ECO's top. Every target passed and make ended with status 0. The base levels gave the figures of run r51 again: ``runs/signoff.csv`` was rewritten with the same rows for the lane and the top, so the run rebuilt release 1.2 exactly as its start. Its excerpt is ``runs/r58-signoff-excerpt.txt``, with the lines of the sign-off reports that give the figures below, and the ECO's rows of ``runs/signoff.csv`` are this run's.

.. code-block:: text

   SIGNOFF PASS txd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   eco views: abstract equals build/views/txd_top/txd_top.lef
   PASS  frozen       7 of 7 items passed, 190 s
   PASS  electrical   13 of 13 items passed, 621 s
   PASS  drc          3 of 3 items passed, 3251 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS txd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   port_budgets: PASS, every lane port group keeps its budget at both ends

The ECO against its start, both from run r58's sign-off reports (``build/signoff/txd_top`` and ``build/signoff/txd_top_eco``) and the ECO's stage logs:

.. csv-table::
   :header: figure, start (release 1.2's top), ECO, source
   :widths: 30, 22, 22, 26

   "cells added", -, "270: 265 by the edit (34 flops, 160 copied gates, 71 for the alias and the snapshot select), 2 buffers by the repair, 3 by the second slew repair", "goals ``cells_added``; edit and repair logs"
   "start cells moved, resized, removed", -, "0, 0, 0", "goals; ``frozen`` placement"
   "ECO cells resized by repair", -, "9 in the first round, 1 in the second", repair log
   "nets rerouted", -, 385, "goals ``nets_rerouted``"
   "fillers removed", -, "5,243 (4,723 by the edit, 520 by the repair), gaps refilled as ``ECO_FILLER_*``", "edit and repair lists"
   "setup, functional SS", "+22.5 ps (``u_hcache.s1_hdr[0]`` to ``s2_base[12]``)", "+22.1 ps (the same path)", "slack setup/func/SS"
   "setup, functional FF", +237.9 ps, +237.1 ps, "slack setup/func/FF"
   "hold, functional SS", "+36.5 ps", "+36.7 ps", "slack hold/func/SS"
   "hold, functional FF", "+3.06 ps (``u_ret.beat_data[238]`` to ``u_link2``)", "+3.09 ps (the same path)", "slack hold/func/FF"
   "setup, shift SS", +4492.9 ps, +4472.3 ps, "slack setup/shift/SS"
   "the ECO's own endpoints, setup SS / hold FF", -, "+9.33 ps / +14.70 ps", "repair log, on the stage's extraction"
   "worst slew", "0.2541 ns at ``rebuffer2445/A``", "0.2884 ns at ``load_slew15425/A``, on the ECO's net (limit 0.32)", "electrical slew/func/SS"
   "static drop", "VDD 1.319%, VSS 1.336%, VDD_PLL 0.453%", "the same", ir
   "power, workload at TT", "270.9 mW (sign-off), 193.45 mW (``make power``)", "271.0 mW, 193.51 mW", "power; power-eco"
   "cell area, placed cells", "5,592 um2, 31,876", "5,625 um2, 32,146", "figures"
   "synthesized cells, registers", "18,427, 9,004", "18,573, 9,038", "figures"
   "wire length, vias", "420,603 um, 418,953", "422,470 um, 422,016", "figures"
   "clock insertion, skew at SS (flat)", "572.5 ps, 56.7 ps", "572.5 ps, 56.7 ps", "clock-check; clock-check-eco"
   "flat setup SS / hold FF", "+2.3 ps / +4.5 ps", "+2.3 ps / +4.5 ps", "flat-timing; flat-timing-eco"
   "top margin of the port budgets, SS max / FF min (least)", "16.3 ps (``tex_data*``) / 11.6 ps (``link_cmd_*``)", "16.5 ps (``tex_ready``) / 11.6 ps (``link_cmd_*``)", "port budget tables"
   "SLVT share of the whole design", "10.10%", "10.08% (top 1,263 SLVT cells)", "vt-lane; vt-lane-eco"
   "scan", "23,596 flops on 22 chains", "23,630 flops on 22 chains; chain 16 has 2,257 (was 2,224) and chain 20 has 81 (was 80), both now inverting", "scan-flat; scan-flat-eco"

The worst paths of the ECO's sign-off are start paths: setup at SS and hold at FF run through the same cells as in the start's sign-off, and their slacks moved by 0.3 ps or less. The ECO's own endpoints keep +9.33 ps of setup at SS on the repair stage's extraction, which sign-off does not list separately. ``equiv`` proved 9,038 registers, 1,115 outputs and 947 macro inputs of the ECO's routed netlist equal to the synthesis of the patched copy; ``frozen`` found no change to the ports, pins, pin order, outline, clock tree (the 34 new flops listed) or placement; the mutants check caught 28 of 30 mutants and 18 of 20 in control logic on the patched RTL, and coverage reached 98.0% of lines and 98.3% of branches. Its survivors are listed under the weak points below.

What was not run
----------------

The latency check and the lane's own scan and unknown-state checks were not run on the ECO, which changes neither the lane nor the request and body paths. The ``faults`` check has no entry for the ECO's configuration, and ``antenna`` does not apply to the kit. The DRC deck ran on 185 of the die's 924 windows in runs r52 and r58, as the command draws them. The picture of the ECO's top (``doc/images/txd_top_eco.png``, drawn by ``make picture-eco`` at that time) was drawn after run r58 from the ECO's DEF of run r57's build, which is byte for byte run r58's, and not by run r58 itself.

Weak points of release 1.3: hold at FF is +3.1 ps, on a start path; the top keeps 16.5 ps at the max side of ``tex_ready`` against the 15 ps that the port budget check asks, and that figure follows which register is nearest the mean clock arrival, which moved it by 5 ps between runs r51, r55 and r57 without a change on the path; the repair stage's extraction read the ECO's worst slew 10% below sign-off's, so its 90% bar is the only margin against that difference; the mutants check leaves four survivors, three of them in logic that the ECO does not change (the header data SRAM's write data bit 81, a lane clock gate, link 3's read quarter) and one in the APB side's reference-ready term, and the start's own sign-off, which draws its mutants from the unpatched RTL, leaves survivors at the same four places and one more in the snapshot select of ``MISS_COUNT``, where the ECO's draw has no mutant; the testbench notes (section "Surviving mutants") explain each as a change that no test at the ports can see in zero-delay simulation, which is reasoning and was not proved formally.

Weak points of the ECO on release 1.1 (runs r52 to r54): the top's setup slack at SS is 4.9 ps, on a start path; the fillers that the edit and repair remove are not counted by ``frozen``, so their number (about 8,900 on this start) is only in the edit log; a tester's scan patterns must follow the new lengths and inversions of chains 16 and 20. The abstract that ``views-eco`` compares with is the top's hand-off view in ``build/views``, which follows ``build/top`` and not ``ECO_START``, so a start from another folder needs ``ECO_RELEASED_LEF`` set to that release's abstract. The tree stage's script has changed since release 1.1 (a comment), so ``make signoff`` builds the top again from the tree stage on, and the ECO is then made again on that database.
