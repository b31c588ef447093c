Top routing markers and the drop at the delay chains (runs r38 to r45)
=====================================================================

Run r37 left the top at SIGNOFF OPEN on one check, routing, with 15 markers. This record covers the runs that found their causes and closed them, and the static drop that the first clean-clone run after them missed. Runs r38 to r41, r43 and r44 are builds in working build folders with the lane of run r37, each judged by the sign-off command run on the checks named (``--only``) and by the project's flat checks; runs r42 and r45 are ``make signoff SIGNOFF_ARGS=--record`` from a clean clone.

The markers
-----------

Run r37's routing check listed, in the band over the lanes and the centre slot:

.. code-block:: text

   Lef58EolKeepOut/M3: VSS and _03807_ at 335.327 102.570 um
   Lef58EolKeepOut/M3: VSS and _12265_ at 524.327 88.588 um
   Lef58EolKeepOut/M3: VSS and clknet_leaf_22_clk_tap_lane1_clk at 324.527 103.709 um
   Lef58EolKeepOut/M3: VSS and net2670 at 324.527 87.450 um
   Lef58EolKeepOut/M3: VSS and net3847 at 535.127 102.570 um
   Lef58EolKeepOut/M3: VSS and net4283 at 524.327 97.228 um
   Lef58EolKeepOut/M3: VSS and scan_en_tree_0_288290 at 540.527 100.410 um
   Metal Spacing/M4: _09224_ and inst:u_hcache.u_tag0.u_mem at 439.138 45.048 um

(each end-of-line marker twice, 0.002 um apart, in the report.)

Diagnosis
---------

End-of-line keep-outs at the VSS via stacks. The router's own rule check (``drt::check_drc``) over the whole die found the seven spots in the final database, and none in the ECO stage's database, which the router had left. The finish stage made them: it removed every M3 and M4 pad of the VDD and VSS stacks over the lanes' link pins, 1,881 of them. It was written when an earlier grid cleared the stacks over the link pins and left pads that joined nothing; the stacks have stood there again since the link pins were spaced between the straps (run r21). At the marker at x = 335.3 um the stack kept its two via enclosures on M3, 0.080 x 0.034 um and 0.090 x 0.028 um, which the 0.090 x 0.034 um pad had covered. Their union has steps of 0.003 to 0.005 um at its corners, and the M3 keep-out (0.025 um, reaching 0.0125 to 0.031 um beside the line) reads each step as a line end, against the signal wire that the router had drawn beside the whole pad. Every one of the 1,881 pads lay under a via of its own net, so none was cut off.

The attempts of run r36, which put an M3 blockage round every pad before placement, treated the router as the cause; the wires were legal against the pads that it saw.

M4 spacing beside tag SRAM 0. The tag SRAMs stood abutted, tag SRAM 1 on top of tag SRAM 0. Tag SRAM 1's output pin ``rd_out[0]`` is an M4 rectangle 0.048 um above its lower edge, and tag SRAM 0's M4 obstruction covers the whole macro, so any wire on that pin lies 0.048 um from it. The kit's M4 table wants 0.072 um beside metal wider than 0.024 um. No route could mend it.

Fixes and runs
--------------

.. csv-table::
   :header: run, change, routing markers, outcome
   :widths: 6, 40, 10, 44

   r37, "(start, clean clone of 26bdafd)", 15, "SIGNOFF OPEN on routing alone"
   r38, "finish stage keeps the pads (run r37's layout, finish stage only)", 1, "the M4 spacing at tag SRAM 0 remains; grid passes (9 of 9)"
   r39, "tag SRAM 0 one row (0.27 um) lower, so the tags stand 0.288 um apart; top rebuilt from the floorplan", 0, "slack and electrical pass (+5.1 ps setup, +10.0 ps hold); clocks fail: 42 of 9,004 clock pins over 60 ps of slew at TT, worst 72.96 ps at u_hcache.s1_hdr[12]"
   r40, "each SRAM's clock leaf driven by BUFx12f in the tree stage", -, "ECO stage stopped: one wire of its slew repair at 339.0 ps against 320 ps"
   r41, "ECO stage repairs slews again on extracted wires and routes again", 0, "slack (+8.1 ps setup, +7.7 ps hold), clocks (slew at most 37.2 ps), routing and electrical pass; flat setup +10.4 ps, hold +5.9 ps"

Clock slew in run r39: the tree stage hangs each SRAM's clock pin (25 fF) on the nearest leaf of the centre tap after the tree is built. With the new floorplan the builder gave those four leaves BUFx4 drivers with 10 to 14 registers each, where run r37's had BUFx8; the SRAM's pin then took most of the load, and every register on the four leaves read 68 to 73 ps at TT in a session at TT on the routed database. A BUFx12f on each of these leaves put the worst clock slew of the top at 37.2 ps (run r41).

ECO slews in run r40: the ECO stage's slew repair (margin 20%) put a BUFx2 at 56 um from its load along the band; once routed the load read 339.0 ps at SS. The repair works on estimates for the wires that it adds. The stage now repairs slews again on the extracted wires and routes again while a pin stays over its limit, up to two rounds; in run r41 one round of 9 cells cleared it.

.. csv-table:: Run r37 against run r41 (the top's sign-off on the checks named, and the project's flat checks)
   :header: figure, r37, r41
   :widths: 40, 30, 30

   "routing markers", 15, 0
   "top setup / hold slack, sign-off", "+6.3 / +8.3 ps", "+8.1 / +7.7 ps"
   "worst clock slew at TT, sign-off", 53.2 ps, 37.2 ps
   "flat setup at SS / hold at FF", "+5.8 / +5.9 ps", "+10.4 / +5.9 ps"
   "flat skew SS / FF", "66.8 / 54.6 ps", "61.6 / 50.3 ps"
   "insertion SS / FF", "561.5 / 368.7 ps", "559.1 / 368.7 ps"
   "ECO stage setup at SS, own session", "+1.0 ps (run r35)", "+5.2 ps"

Static drop at the delay chains (runs r42 to r45)
-------------------------------------------------

Run r42, ``make signoff`` from a clean clone of commit ``973481c``, gave the layout of run r41 again (equal DEF files) and passed every check of both levels and every project check but one: the top's static drop on VSS read 1.5501% against 1.5%, 10.9 mV at ``clk_delay_137_6`` (277.9, 96.1 um), and 1.39% on VDD. Run r37's worst spot had been at the same place, 1.43% on VSS at ``clk_delay_107_9``. The spot lies in the delay chains of the clock tree, which stand at the trunk buffer over lane 1: 373 BUFx4f buffers, each switching twice a cycle, packed into about 12 x 7 um (x 270.8 to 282.8 um, y 92.6 to 99.9 um), against 392 in run r37.

The tree stage now gives each delay buffer 8 free sites on either side (``set_placement_padding``), its own width, so that the chains take about three times the area.

.. csv-table::
   :header: run, change, drop VDD / VSS, flat setup SS / hold FF, skew SS / FF, outcome
   :widths: 6, 34, 12, 14, 12, 22

   r42, "(clean clone of 973481c)", "1.39% / 1.55%", "+10.4 / +5.9 ps", "61.6 / 50.3 ps", "SIGNOFF FAIL on ir alone, 28 checks passed"
   r43, "padding on the delay buffers", "0.83% / 0.81% (partial run)", "-1.1 / +5.9 ps", "87.7 / 78.6 ps", "the alignment on global routes did not settle in 8 rounds (15 chains changed in the last), lanes' registers 17 ps later; flat setup fails at tex_ready[3]"
   r44, "standing delay buffers held in place while new ones are placed", "0.87% / 0.85% (partial run)", "+10.4 / +5.0 ps", "85.7 / 74.0 ps", "ir, slack (+6.2 ps setup, +1.4 ps hold), clocks, routing and electrical pass"
   r45, "(clean clone of 10e2413, run r44's layout)", "1.32% / 1.33%", "+10.4 / +5.0 ps", "85.7 / 74.0 ps", "SIGNOFF PASS at both levels, every project check passes"

The drops of runs r43 and r44 come from sign-off runs of ir, slack, clocks, routing and electrical alone (``--only``), and read lower than the whole sign-off: on the layout of run r44, the partial run put the worst VDD drop at 0.87% at ``clk_trunk_3``, and the whole run r45 put it at 1.32% at lane 0's feed (123.2, 42.8 um) and VSS at 1.33% at lane 1's feed (307.7, 45.1 um). Run r42's figures come from a whole run. So the spread chains moved the worst spot from the delay chains to the lanes' feeds, where run r19 had it, and the margin is 0.17% of the 1.5%. The partial runs' drop was not taken as a figure of the layout.

In run r43 each round of the alignment placed its new chains among the standing ones with their padding, which pushed the standing ones about, so that the groups' arrivals moved from round to round. Holding the buffers that stand from the round before, and placing only the new ones, let the alignment settle as before (2 chains changed in the last round, as in run r41).

What was not done
-----------------

* The finish stage no longer checks for pads that a cleared stack leaves. None exists in this grid; a later grid that clears stacks must remove its own.
* The BUFx12f is given to an SRAM's leaf whatever its load; the leaf's delay shrinks with it, and the tree stage's alignment that follows takes the new delay in. It was not sized from the slew.
* The flat skew rose from 61.6 ps (run r41) to 85.7 ps at SS with the spread chains, and the top's hold in the sign-off fell from +7.7 ps to +1.4 ps at FF. Both pass; neither was worked on.
* The padding was set at the width of one buffer on either side, from the area that the drop asked for, and not tried at other values.
