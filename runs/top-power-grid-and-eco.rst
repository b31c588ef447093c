Top power grid, ECO stage and link pins
======================================

Runs r15 to r17 rebuilt the top's power grid for the drop into the lanes, added an ECO stage for the scan enable tree and shift-mode hold, and tried to spread the lanes' link pins. Run r17 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``7dab22c`` (its project checks and flat checks were run again in the same clone after the next two commits, which let the scan trace pass through clock inverters and make each flat check run all its sessions), and the figures of ``runs/signoff.csv`` come from it.

Drop into the lanes
-------------------

Run r14 read 8.21% on ``VDD`` at lane 3. The sign-off's current map (``ir/VDD.current.csv``) showed where: the analysis feeds a whole lane, 58.6 mW, at one column of nodes, the centre of the lane's M6 supply pins, on each of its 15 pins. Each pin then carried its share of the lane's current along M6 (1.3 ohm/um) from the two nearest M7 straps, 4 to 6 um away::

   M6 751.779,26.577 -> 758.0,26.577     4.2 mA
   M6 747.2,4.977    -> 751.779,4.977    3.7 mA

The M8 and M9 straps, 1.6 um wide every 20 and 50 um, added the rest, because M8 and M9 have the same 0.4 ohm a square as M7 here. The grid was changed step by step and judged at the floorplan by a drop analysis of the floorplan database with the lanes and SRAMs at their specified powers and no standard cells. These estimates are the project's own and read lower than the sign-off, which adds the standard cells:

.. csv-table::
   :header: grid, VDD drop (mV), VSS drop (mV), note

   "r14 grid, two bump rows 50 um apart", 55.6, -, "sign-off read 57.4 mV (8.21%)"
   "M8 1.8 um every 6 um, M9 every 6 or 12 um", 28.2 to 29.9, -, "the lanes' M6 pins still carry the current"
   "as above, four bump rows", 23.9, -, "more bumps help little while the M6 path stays"
   "as above, M7 pair on each lane's centre column", 13.7, -, "PLL's ground cut off from the core's"
   "M8 every 20 um (ground joined again)", 27.9, 25.9, "committed in 89fd0d5"
   "M8 every 6 um, PLL's VSS straps bridged, 0.288 um pair", 11.8, 11.3, ""
   "as above, 0.8 um pair", 9.9, 9.9, "committed in 0f8de30"

Wider pairs (1.2 um) lowered ``VDD`` a little more, but the VSS strap then met an M7 VDD strap in lane 3 and the grid dropped it (24.9 mV on ``VSS``). A dense M8 cut the PLL's ground off, because the grid cuts the core's straps round the PLL's own grid, and the PLL's VSS straps then touched no core strap (PSM-0069). The PLL's M8 straps now lie on the core's M8 tracks, and plain M8 bridges join its VSS straps to the core's across the halo.

The sign-off's supply sources were typed into its configuration for the old bump rows, so run r16 stopped with ``power.sources ... lies on no wire``. They are now written from the routed top's M9 pins by ``scripts/bump_sources.py`` into ``signoff/txd_top.bumps.toml``, and ``make signoff-top`` first checks that the list matches the layout.

Run r17 read 1.530% on ``VDD`` at a cell in the band above lane 1 (331.7, 90.5 um) and 1.518% on ``VSS`` at lane 0, against the top's 1.5%. The ``VDD`` worst is in the band over a lane's link pins, where the M5 straps and their via stacks are cleared for the pins' wires, so the rows there are fed from the ends of the cleared span only. That miss stays open.

ECO stage
---------

The case analysis that holds ``scan_en`` constant in both modes hides its buffer tree from the timer. With it lifted, the tree's worst input read 360 ps against 101 ps with it held, and 18 of its pins were over the 0.32 ns limit; repair had never seen them, and the placement and tree stages had even resized its buffers. Hold was repaired in the functional mode only, so shift-mode hold from ``scan_in`` missed by 19.2 ps at SS (r14).

``flow/top/eco.tcl`` runs after routing on the routed database. It extracts, reads both modes' constraints after the parasitics, repairs the tree's slews with ``scan_en`` free and shift-mode hold with margins, legalizes only new and resized cells, destroys the wires of every changed net, routes them again and checks the result. On r14's routed database it added 6 slew buffers, resized 6 cells and added 11 hold buffers in about two minutes; ``signoff --only slack,electrical`` then read shift-mode hold +26.4, +12.5 and +3.9 ps at SS, TT and FF and no slew over the limit.

On the rebuilt top (r16) the routing stage left functional hold at -9.1 ps at FF on extraction, with a 2 ps margin at global routing. The margin is now 12 ps, which inserted 2,859 hold buffers and left -6.4 ps. The ECO then needed 352 new or resized cells, and its incremental routing at first left more markers than it found (179 against 110 with the 2 ps margin), so it now routes again while the count is higher. The stage's own check allowed a setup loss of 5 ps at first; the hold buffers took setup at SS from +42.7 to +4.4 ps in the stage's timing, and the rule now only forbids a met slack from failing. The sign-off read -1.0 ps at SS on the input path from ``l2_req_ready`` into ``u_fetch.pending_sent[6]``, which is open.

Link pins
---------

The router's markers, the LVS shorts and the DRC markers at the top all sit where the top's wires reach the lanes' link pins, 134 pins on M5 at the lanes' north edge, most 0.096 um apart. The lane floorplan was changed to push them to at least 2, 3, 4 or 6 M5 tracks apart (0.096 to 0.288 um), keeping place_pins' order or their bus order. Every variant stopped the lane's global routing with overflow (GRT-0116) at the same place as before, over the third SRAM at x = 118.6 to 120.8 um, where the passing lane had read 143% of capacity already. A lower layer adjustment (0.2 against 0.25) did not help. An abstract without whole-layer obstructions would not help either, since the lane's own M6 reaches within 0.07 um of its north edge over the pins. The lane floorplan was left as it was. With the new grid the top's router left 89 markers in r17, with 5 LVS shorts and 23 DRC markers (r14: 228, 27 and 53), still at the link pins.

Results of run r17
------------------

Excerpt of the top's sign-off (``build/signoff/txd_top``), which the table in ``runs/README.rst`` sums up:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.001023 ns (at least 0), l2_req_ready to u_fetch.pending_sent[6]$_SDFF_PP0_/D
   PASS  electrical   13 of 13 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  routing      4 of 16 items passed
   OPEN  drc          3 of 9 items passed
           fail rule/M7.W.2: 4 of 'Max. horizontal width of M7 : 640nm' at (567.72, 52.20) in txd_top ...
   OPEN  ir           1 of 3 items passed
           fail drop/VDD: 1.5304 % (at most 1.5), 10.7 mV at _18779_ (331.749, 90.45)
           fail drop/VSS: 1.5179 % (at most 1.5), 10.6 mV at u_lane0 (123.237, 45.093)

Four of the 23 DRC markers were new: M7.W.2, the deck's 0.64 um width limit for M7, on the 0.8 um pairs over lane 2. The pairs are 0.6 um wide since commit ``ffa8ce3``. Run r18 rebuilt the top with them and stopped in the ECO stage: functional setup at SS read -1.1 ps before the edit and -2.9 ps after, and the stage refuses an edit that worsens a failing slack. The drop and DRC checks were not run on r18.

The project's flat checks on r17 (``make flat-timing clock-check``):

.. code-block:: text

   FAIL flat func slow setup slack -63.2 ps
     boundary func slow setup: -63.2 ps from u_lane0/u_obuf.valid$_SDFF_PP0_/QN to tex_valid[0]
   PASS flat func fast hold slack 1.3 ps
   FAIL flat shift fast hold slack -5.1 ps
     boundary shift fast hold: -5.1 ps from scan_in[0] to u_lane0/u_ingress.queue[8][2]$_DFFE_PP_/SI
   FAIL slow insertion 685.2 ps, at most 595
   FAIL slow skew 133.1 ps, at most 100
   PASS fast insertion 441.4 ps, at most 595
   FAIL fast skew 104.3 ps, at most 100

Insertion at SS rose from 637.5 ps (r14) to 685.2 ps. The tree script is unchanged, so the rise comes with the placement and routes over the new grid; it was not traced further. The plan's trunk is still not built.

Not checked in these runs: the ECO's handling of DRT-1231 (the router never stopped with it), and the ECO's functional-slack check on a bad input.
