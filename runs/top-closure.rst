Closure of both levels
======================

Runs r19 to r22 took the misses of run r17 down class by class: the build at the head of main, the clock tree, the lane's views against flat timing, the link pins, the drop, the SLVT share and the flat scan check. Run r21 is the build of both levels in the working build folder at the flow of commit ``0ea55e8`` with the ECO change of the next commit, timed flat and signed off check by check (every check but the function checks, which the RTL did not change). Run r22 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``db86eb5``. It built both levels and passed the lane's sign-off; it was then stopped at the start of the top's sign-off, because run r21's DRC had passed and the pending list still held a DRC row. The clone was brought to commit ``0f41b18``, which changes only the pending list, the runs table and a picture target, and the rest of ``make signoff`` was run in it with every layout stage unchanged. Its figures equal run r21's and are those of the README: lane SIGNOFF PASS (27 passed), top SIGNOFF OPEN (26 passed, open routing and clocks).

Build at the head of main
-------------------------

Run r18 stopped in the ECO stage with functional setup at SS of -1.1 ps before the edit and -2.9 ps after, on the north input ``l2_req_ready`` into ``u_fetch.pending_sent[6]``. The path is 330 ps of AND2 ripple logic behind the 420 ps input budget, and its capture flop was clocked about 150 ps before the mean register arrival that the budget counts from, so the skew of the tree builder's tree was the cause. The routing stage now repairs setup to a 10 ps margin (run r19: the ECO stage read +24.1 ps before and +26.3 ps after, and the sign-off's slack check passed). With the trunk the flop is no longer early, and the path read +58 ps after routing. On the trunk build with the new lane, the ECO's 118 slew and hold cells took setup from +0.8 to -1.1 ps, so the ECO stage now repairs setup with an 8 ps margin after its hold repair (+10.0 ps after it).

Clock tree
----------

``flow/top/clock_trunk.tcl`` builds the plan's trunk: six SLVT BUFx16f from the PLL pin along the band to the centre, and four branches that reach the lanes' ``clk`` pins within about 1 ps of each other (291.2 to 292.9 ps at SS in the tree stage). ``flow/top/cts.tcl`` splits the top's sinks into four taps by place, builds each tap's tree with the tree builder, hangs the header SRAMs on register leaves, gives clock gates whose registers would land more than 15 ps from their tap's a group of their own, and delays every group, ``core_clk_out``'s branch included, to the lanes' register arrival read from the lane's view (515.8 ps at SS in the tree stage).

.. csv-table::
   :header: run, tree, insertion SS, insertion FF, skew SS, skew FF, core_clk_out against the mean
   :widths: 8, 36, 11, 11, 11, 11, 12

   r17, "tree builder, one tree", 685.2, 441.4, 133.1 (late against early), 104.3 (late against early), -
   "trunk, h", "trunk, lane views without wires", 539.9, 374.0, 137.3 (late against early), 119.8 (late against early), "-39.9, -36.8"
   "trunk, h", "trunk, views with wires", 541.4, 386.5, "103.1 (130.7)", "101.3 (119.9)", "+2.5, -6.1"
   r21, "trunk, new lane floorplan and LVT lane tree", 590.3, 413.4, "115.6 (140.4)", "112.4 (130.5)", "+13.7, +5.7"

The rows marked h are trial builds at the lane of run r17. The check judged the latest late arrival against the earliest early one until commit ``0ea55e8``; that figure (in parentheses) adds the timer's min and max slews and coupling, 40 to 50 ps at this insertion, which setup and hold timing already cover. Skew is now the spread of the late arrivals, or of the early ones, whichever is larger.

Insertion now meets the specification's 595 ps, by 4.7 ps. Skew does not: the lane alone spreads its registers over 163 to 287 ps at SS, because the tree builder leaves the lane's gated branches (the output buffer's clock gates) unbalanced, and the LVT buffers that the lane now uses for its SLVT share lengthened its tree from 182 to 207 ps. The earliest registers of the top are ``u_fetch``'s pending registers behind clock gates that share one driver. The plan's double-width trunk is not drawn as such: the kit has no legal M4 to M7 width between the minimum and five times it, so the router draws those wires at the minimum width with double spacing, and the tree stage's estimates price them wider than they are built. Lane pins arrived 40 to 48 ps later than planned in the first trunk build.

Correction (after run r22): the figure of 163 to 287 ps is the lane view's early and late clock tree paths, with their derates and slews, not a spread of arrivals. Timed directly, the routed lane spreads its registers over 33 ps at SS without derates (205 to 238 ps from its clock pin), and the top's registers, clocked up to 70 ps early, bounded the skew. ``runs/top-clock-alignment.rst`` records the fix.

The routing stage's 12 ps hold margin was compared with extraction on 2,785 hold endpoints of the first trunk build at FF: median +0.1 ps, 1% tail -3.3 ps, worst -9.8 ps, so it stays. The hold buffers did not go down. Run r21's tree stage inserted 4,029 and its routing stage 3,762, against 3,557 and 2,859 in r17, because the corrected lane views (next section) ask for 50 ps more hold at the link inputs than the old ones did. Most of the tree stage's are on ``u_ret.beat_data``, whose inputs have a minimum delay of 0 and go straight into registers, and most of the routing stage's on the link data into the links' registers and the lanes' ``link_qtr_data`` pins.

Lane views against flat timing
------------------------------

``flow/lane/views.tcl`` wrote the SPEF after extraction but never read it back before writing the timing model, so the lane's Liberty was timed without wires. The model's clock tree was 82 to 130 ps at SS against 158 to 188 ps flat, and its clock-to-output on ``tex_valid`` 204 to 220 ps against 482 to 496 ps once the wires were read. The top's hold repair therefore padded ``tex_valid``, and flat setup read -63.2 ps there (r17). The views now read the written parasitics before the model is written, and stop when a driver with a load has none. Flat timing also read its constraints before its parasitics, so its port budgets counted from another register than the sign-off's (33 ps apart); it now reads the parasitics first, and each mode and corner runs in a session of its own, since with both corners loaded the forwarded clock's latency mixed them.

``scripts/flat_timing.tcl`` now tables every lane pin but ``clk`` (1,604 pins) as the top alone times it against the lane's views and as flat timing times it with the lane's SPEF, at SS and FF in both modes, and fails on a pin whose two figures differ by more than 10 ps after the port reference is taken off. In run r21 every pin agrees within 2.8 ps. The 32 functional-mode scan pins, bounded by ``set_max_delay -ignore_clock_latency``, differ by the lane's own insertion, which a view cannot take out of its arcs, and are accepted within that range. Fed a view of the wrong corner, 1,309 of 1,604 pins failed.

.. csv-table::
   :header: flat check, r17, r21
   :widths: 40, 30, 30

   functional setup at SS, -63.2 ps (``tex_valid[0]``), +2.3 ps (``tex_ready[3]``)
   functional hold at FF, +1.3 ps, +5.8 ps
   shift hold at FF, -5.1 ps (``scan_in[0]``), +5.8 ps
   "functional setup at SS, one corner a session, r17's top", -107.7 ps, -

Link pins
---------

The lane's global routing was 143% full over its third SRAM at x = 118.6 to 120.8 um. The nets there are not link nets: 127 of the 128 in the hottest cells are output buffer SRAM data nets. SRAMs 0 and 2 share the low write word and SRAMs 1 and 3 the high one, but 0 and 1 stood in the west channel and 2 and 3 in the east one, so both words crossed the lane over SRAM 2 on M6. The link pins' wires end at input buffers 55 um away. SRAMs 0 and 2 now face the west channel and 1 and 3 the east one: the first global route's worst spot fell from 144% to 115%, the share of the lane over 100% from 38.5% to 6.2%, and the lane's wire length from 416,599 to 319,314 um.

The 134 link pins now stand 0.192 um apart (four M5 tracks) in bus order, in the gaps between the top's M5 straps, so the top keeps the straps and their via stacks over them; the top's grid stage stops when a strap comes within 0.1 um of a link pin (it stopped on r17's lane abstract with 66 conflicts). The M2 to M4 strip at the lanes' north edge now ends at the first row above the lane, because at 0.35 um the cells in that row had 21 pins the router could not reach. The lane passes its whole sign-off on this floorplan (setup +16.1 ps, hold +8.9 ps at FF, drop 0.413%).

.. csv-table::
   :header: top, r17, r21
   :widths: 40, 30, 30

   router markers after detailed routing, 89, 3
   sign-off routing markers, 89, 25
   LVS shorts, 5, 0
   DRC markers (deck), 23, 0

Of run r21's 25 routing markers, 22 are M3 end-of-line keep-outs between VSS via stacks and signal wires in the band over lane 2's link pins (x = 518 to 525 um), which the router does not count; two stand at lane 0's ``scan_en`` pin, which ``place_pins`` put under a top VSS strap on M5; one is beside tag SRAM 0. They stay open.

Static drop
-----------

The sign-off's drop analysis feeds each lane's whole current at the centre column of its M6 supply pins. With the 0.6 um M7 pairs (under the deck's 0.64 um limit) the drop rose to 1.657% on VDD at lane 3's feed and 1.764% on VSS at lane 0's (run r19). With the uniform 50 um bump array the nearest bumps stood about 12 um off those columns. Each lane now has a bump column on its centre column and every 25 um across it, and the slots and channels between are filled at 25 um or more, with the rails alternating by row and column. A fifth bump row gained nothing in the estimate, and 2 um M8 and M9 straps left the PLL's ground unbridged (PDN-0179).

.. csv-table::
   :header: grid, estimate VDD, estimate VSS, sign-off VDD, sign-off VSS
   :widths: 40, 15, 15, 15, 15

   "r19: uniform array, M5 straps cleared over the link pins", "1.63 (straps kept)", "1.66 (straps kept)", 1.657, 1.764
   "r20: centred columns, straps cleared", -, -, 1.50, 1.45
   "r21: centred columns, straps kept", 1.31, 1.25, 1.32, 1.34

The estimate (``make ir-estimate``, ``scripts/ir_estimate.tcl``) analyses the floorplan's grid with the lanes, SRAMs and PLL at the sign-off's powers and no standard cells, in about a minute. On run r21's grid it reads 0.01 points below the sign-off on VDD and 0.09 on VSS. In r20 the worst spot moved to the band over lane 1's link pins, where the straps were still cleared, and putting them back (previous section) cleared it. The estimate fails on a grid whose shapes are not all connected, as the cleared one was. The PLL rail reads 0.45% and the lane 0.413%.

SLVT share
----------

The lane's share was 36.2%, from its clock tree's SLVT buffers and from setup repair after global routing. The lane's tree now uses LVT buffers, SLVT is barred from every lane stage but placement, which spends slack for area and power, and the lane reads 13.8% of its logic cells. An SLVT tree was tried again and failed the lane's drop check (0.528% on VSS at a leaf buffer). ``make vt-lane`` now reports the whole design, the top's cells and four times the lane's, logic cells only, as the target's figure, with each level's beside it: 11.34% in run r21 (lane 13.8%, top 3.42%).

Scan shift through every chain
------------------------------

``make scan-flat`` traces the 22 chains of the routed top with its four routed lanes (23,596 scan flops: 16 lane chains of 912, four top chains of 2,224, 80 flops on ``pclk`` and 28 on ``ref_clk``), holds each to the specification's chain plan and clock root, and shifts zero, one, alternating and random patterns from ``scan_clk`` through the PLL bypass in about 200 s. It failed, as it should, on a tied SI, two swapped chain heads, a tied SE and a PLL without bypass. It passes on run r21. It has no delays, so shift timing is left to static timing.

What was not done
-----------------

* The skew target is missed by 15.6 ps at SS, for the reason above. Balancing the lane's gated branches needs a new lane tree and sign-off, which was not tried.
* The 22 band markers and the two at lane 0's ``scan_en`` pin were found after the last build and were not worked on.
* The hold buffers stay at about 7,800 in all; no attempt was made to lower the link inputs' hold need.
* The specification's lane port budgets are broken by the built top at several groups (``make port-budgets``); flat timing still closes every path through them, and the budgets were not re-derived.
