Top clock tree against the routed layout (runs r23 to r35)
=========================================================

Run r22 left the top open on the clock checks: the flat skew read 115.6 ps at SS against the specification's 100 ps, and one port register, ``u_req.accepted``, was clocked 54.7 ps before the mean of the port registers against 47.2 ps. This record covers the runs that took the tree stage (``flow/top/cts.tcl``, ``flow/top/clock_trunk.tcl``) and the stages after it from there. Runs r23 to r35 are builds of the top in the working build folder, each timed flat with ``make clock-check`` and a session of its own at SS on the routed database; the lane of runs r23 and r24 is run r22's, and from run r25 on the lane with ``scan_en`` moved off the top's straps, which passes its whole sign-off (run r25). Arrivals are without derates, at SS unless named.

Cause
-----

The flat check of run r22's layout (rebuilt at the session's start with equal figures) put the lanes' registers at 547 to 590 ps and the top's at 475 to 576 ps, the top's mean 14 ps before the lanes'. The lanes alone spread their registers over 33 ps only (205 to 238 ps from their clock pin, routed, without derates); the figure of 163 to 287 ps given for run r21 was the view's early and late clock tree paths with their derates and slews, not a spread. Two things set the top's registers early:

* The trunk and branches had a non-default rule of double width, which the tree stage's estimates priced wide while the router drew the wires at the minimum width. The tree stage saw the lane pins at about 316 ps when it aligned the top's groups to them; routed, they were at 355 to 365 ps.
* The 60 small clock gates of the west tap shared one driver, and their registers spread over 50 ps once routed (493 to 542 ps).

Runs
----

.. csv-table::
   :header: run, change, lane pins routed, top registers, lane registers, skew SS / FF, insertion SS, outcome
   :widths: 6, 30, 10, 12, 12, 10, 8, 22

   r22, "(start, rebuilt)", 355 to 365, "475 to 576, mean 548", "547 to 590, mean 562", 115.6 / 112.4, 590.3, "skew fails, port skew fails"
   r23, "trunk rule double spacing only; small gates in clusters of 8 on drivers of their own", 352 to 365, "546 to 618, mean 589", "544 to 590, mean 564", 83.6 / 70.6, 617.5, "insertion fails: the tree stage now saw the lane pins at 386 to 390 ps, 45 ps later than before its delay chains were hung on the trunk"
   r24, "delay chains stand at the trunk buffer that feeds them, so the trunk carries short stubs", 312 to 330, "501 to 590, mean 560", "505 to 555, mean 527", 96.6 / 69.7, 590.0, "passes narrowly; the placement estimates read the tap and gate trees up to 40 ps early and the chains and branches up to 30 ps late"
   r25, "lane rebuilt (scan_en off the straps); groups aligned again on global routes", 316 to 329, "508 to 557, mean 531", "484 to 534, mean 511", 80.0 / 53.2, 557.2, "setup -9.0 ps at tex_ready[3]: lane 3's pin 12 ps before the others'"
   r26, "branches balanced again on global routes; target 20 ps earlier", -, -, -, -, -, "ECO stage refused: setup -39.6 ps at tex_ready, which took hold buffers in the routing stage"
   r27, "as r26 without the 20 ps", -, -, -, -, -, "ECO stage stopped: setup -23.7 ps, three hold buffers on tex_ready[0]"
   r28, "LVT buffers in the tap trees and delay chains", -, -, -, -, -, "ECO stage refused: setup -58.2 ps; the top later against the lanes at SS and earlier at FF"
   r29, "SLVT again; tex_ready's hold repaired to 2 ps in the routing stage", -, -, -, -, -, "equal to r27: the buffers came from another repair"
   r30, "hold of paths into the lanes' functional inputs repaired to 12 ps less in the routing stage", -, -, -, -, -, "ECO stage refused: setup -45.0 ps"
   r31, "tex_ready without the shift-mode input margin in the routing stage", -, -, -, -, -, "ECO stage stopped: shift hold -0.17 ps at a link register at FF; its tree gave the correlation below"
   r32, "clock layers at 0.7 R and 0.9 C on the global routes of the tree stage; ECO repairs functional hold", 322 to 334, "500 to 550", "490 to 541", 63.4 / 53.5, 549.5, "ECO stage passed at -7.2 ps; tex_ready[3] -11.5 ps, lane 3's pin 12 ps early"
   r33, "ECO balances the lane pins by SLVT-to-LVT swaps of branch buffers; tree stage relieves hold into the lanes", -, -, -, -, -, "ECO stage stopped: the new code overwrote the ECO's record of the cells, so 36,084 cells read as changed"
   r34, "r33 mended", 332 to 334, "499 to 556, mean 530", "501 to 541, mean 520", 61.9 / 54.7, 555.6, "ECO stage passed at -1.2 ps; a routing-stage hold buffer on tex_ready[3]"
   r35, "routing stage repairs hold into the lanes only where global routes read it 18 ps short", 333 to 335, "500 to 562, mean 532", "502 to 542, mean 521", 66.8 / 54.6, 561.5, "ECO stage passed at +1.0 ps setup, +6.8 ps hold at FF (its own session); core_clk_out +3.0 ps (SS) and +0.1 ps (FF) from the mean register arrival"

Correlation of the estimates
----------------------------

Against extraction of the routed layout of run r31, the tree stage's estimates read:

.. csv-table::
   :header: estimate, lane pins, groups (mean and spread)
   :widths: 40, 25, 35

   "placement (run r24's tree)", "15 to 30 ps late", "-21 to +40 ps"
   "global routes, the kit's layer values", "52 to 63 ps late", "+36 ps, 12 to 53"
   "global routes, M2 to M7 at 0.6 R and 0.85 C", "7 to 15 ps early", "-14 ps, -43 to +5"
   "global routes, M2 to M7 at 0.8 R and 0.9 C (run r25, lane pins only)", "21 to 23 ps late", -

The global routes themselves follow the routed wires: the trunk and branch nets of run r26's tree stage were within 5 um of their routed length in run r25, whose trunk is placed alike, but for one net (134 um against 114 um). So the difference is in the layer values. The tree stage now aligns on global routes with M2 to M7 at 0.7 of the kit's resistance and 0.9 of its capacitance, a value between the two measured settings, and restores the kit's values after. With the kit's values the global routes read the lanes' clock pins about 20 ps later against the top's registers than extraction does, and the routing stage, which estimates with the kit's values, read hold into the lanes that much worse and more: tex_ready[3] read -4 ps at FF on global routes and about +30 ps extracted without the buffer it then got. Hold buffers there cost about twice their FF delay in setup at SS, and tex_ready has the narrowest window of any port (380 ps outside the top, about 240 ps of setup inside the lane). So the routing stage now repairs hold into the lanes' functional inputs only where global routes read it 18 ps short, and the ECO stage repairs functional hold on the extracted wires at the ends that miss it.

What changed
------------

* ``flow/top/clock_trunk.tcl``: the trunk's rule is double spacing at minimum width; the branch balancing is a procedure, run on placement and again on global routes; estimates can come from placement or from global routes in incremental mode.
* ``flow/top/cts.tcl``: small gates in clusters of up to 8 neighbours, each with a driver and a group of its own; delay chains at the trunk buffer that feeds them; after the placement alignment, branches and groups are aligned again on global routes with the clock layers' values above; hold into the lanes' functional inputs is repaired to 15 ps less on placement estimates.
* ``flow/top/route.tcl``: hold into the lanes' functional inputs is repaired to 30 ps less on global routes, in both modes, and tex_ready keeps no shift-mode input margin there.
* ``flow/top/eco.tcl``: the lanes' clock pins are balanced on the extracted wires by swapping branch buffers from SLVT to LVT (same cell size and pins), and functional hold is repaired at the ends that miss it before setup is won back.

Hold buffers in run r35: 4,081 in the tree stage (most on ``u_ret.beat_data`` and the scan chains' SI pins, as before) and 2,195 in the routing stage, about 6,300 with the ECO's, against about 7,800 in run r22. The delay chains hold 491 buffers.

What was not done
-----------------

* The alignment rests on a correlation of layer values measured on one tree (run r31); a later tree may read differently, and the tree stage does not check it. The ECO stage balances the lane pins on extracted wires, but not the top's groups.
* The top's registers still come about 10 ps after the lanes' on average, and the groups spread about 60 ps, so the skew is bounded by the top's groups, not by the lanes.
* The delay chains stand together at the trunk buffers, and the top's worst static drop is now at one of them, beside the trunk buffer over lane 1: 1.38% on VDD and 1.43% on VSS against 1.5% (run r37; 1.32% and 1.34% in run r21).
* The lane's hold at FF is +1.5 ps in its sign-off (run r25), down from +8.9 ps on the earlier floorplan.
* The lane port budget for tex_ready (380 ps outside, about 240 ps of setup at the lane pin) leaves the narrowest window of any port; it was not re-derived.

Routing markers
---------------

Run r35's top leaves 15 of the sign-off's routing markers: 14 M3 end-of-line keep-outs at seven spots in the band (x 324 to 541 um, y 87 to 104 um), each between the M3 pad of a VSS via stack under an M5 strap and a signal wire, and 1 M4 spacing beside tag SRAM 0. The two at lane 0's ``scan_en`` pin are gone since the lane moved that pin off the straps (run r25). The router counts none of the keep-outs: the kit's M3 rule reaches 0.031 um past a line's end and 0.0125 um beside its corners, and the router does not hold its wires to it against the grid's vias. That reading was wrong: the router's wires were legal against the pads it saw, which the finish stage removed after routing (run r38).

Run r36 put an M3 blockage round each of the 20,904 M3 pads of the grid's via stacks above the lanes, covering the keep-out. The placement and the clock tree came out differently with it, and the ECO stage refused its edit at -39.4 ps of setup (``u_ret.u_cg.u_icg/ENA`` -40.7 ps, tex_ready[3] -18.5 ps), so the markers were not judged, and the change was taken back. The routing markers stay open after three attempts: the link pins' pitch and the strip below the band (run r21, 89 to 25), the reset and scan pins off the straps (run r25, 25 to 15) and the blockages (run r36, stopped). Runs r38 to r41 found the causes: the finish stage removed the stacks' pads after routing, and the tag SRAMs abutted; both are closed (top-routing-markers.rst).

Run r37
-------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``26bdafd`` rebuilt both levels and gave every figure of run r35's layout again: lane SIGNOFF PASS (28 passed), top SIGNOFF OPEN (28 passed, open routing with 15 markers), flat skew 66.8 ps at SS and 54.6 ps at FF, insertion 561.5 ps, top setup +6.3 ps and hold +8.3 ps in the sign-off, flat setup +5.8 ps and hold +5.9 ps. ``runs/r37-signoff-excerpt.txt`` holds the lines of its log that give the verdicts.
