Spare cells and the rebuild of both levels
==========================================

Release 1.4 gives both levels spare gates and flops, so that a fix after the base layers are fixed can be made in metal alone, and it holds every pin at release 1.3's place from the pin tables. The specification gives the mix and the places (section "Spare cells"), and the pin tables are described in ``pin-tables.rst``. This record covers the runs that rebuilt both levels with them, r59 to r68 in the run table, and what each change was for.

Insertion
---------

Each group is 26 RVT cells and a ``TIELOx1``, 3.40 um\ :sup:`2`. The lane holds 4 groups and the top 19. A script finds each place as the centre of the ungated registers of one unit, lays the groups out in rows next to it, and ties every input to the group's tie cell. The spare flops take the clock and scan enable nets of the registers they stand by. The lane inserts them after its first global placement, so its chain stitching picks up the spare flops. The top inserts them after its timing-driven placement, because its first placement has no timing and spreads the logic over the band (run r66's first try put the counter and APB groups in the band), and its clock tree stage stitches them into the chains by leaf.

The first placement of the lane read the anchors as::

   spares: ingress, 1 groups at (92.5, 74.1) um, clock clk, anchored on 209 registers
   spares: stage, 1 groups at (150.7, 79.7) um, clock clk, anchored on 51 registers
   spares: align, 1 groups at (27.0, 70.6) um, clock clk, anchored on 235 registers
   spares: obuf, 1 groups at (25.2, 54.0) um, clock clk, anchored on 49 registers

Before the closure, an early sign-off of the first placed lane with its spare groups (``make early-lane``) passed the five checks that it runs (lock, placement with its taps, exceptions, constrained and sdc). The floorplan check counts them in the lane's utilization (``spare groups 108 cells, 13.6 um2, 0.21 points of utilization``). The lane's sign-off passed structure, equivalence (``equiv``), ``rtl``, gate-level simulation and crossings with the spares in place, and the equivalence check of the placed lane against the RTL in CI passed too. None of these needed an entry for the spares: their outputs drive nothing in function mode.

The lane's east SRAM channel
----------------------------

With the spares in, the lane's router stalled at the mouth of its east SRAM channel, where release 1.2 had routed clean:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r59
     - every pin fixed from its table in the first placement
     - 259 markers at iteration 7, all at the east channel's mouth
   * - r60
     - 15 east texel registers and inverters moved to their pins' columns
     - about 480 markers
   * - r61
     - every pin free in the first placement
     - global routing overflowed
   * - r62
     - every east texel driver moved to its pin's column
     - 1,569 markers at iteration 6
   * - r63
     - only the texel, reset and scan pins free, as the pin placer left them
     - 1,619 markers at iteration 4
   * - r64
     - r63, and cells held to half density in the lowest 13.5 um of both channels
     - 0 markers after detailed routing

The cause is in the SRAMs' pins and the output buffer. Each ``fakeram7_64x256`` brings out its 256 read data pins on M4 at every track in the lowest 12.3 um of its pin edge, so the channel's M4 there is taken by pin escapes from both sides. The low half of the output buffer is fed by the west SRAM pair and drives texel pins in both channels, so 128 of its bits cross the lane, over the SRAMs on M6, and come down into that part of the east channel. Release 1.2's placement spread them enough by chance. Holding cells to half density there (a placement blockage with a density limit) leaves room for the wires to come down, and lets the texel, reset and scan pins float in the first placement as before. It routed clean, at the cost of longer wires: setup read -128.9 ps on the first global route and -46.0 ps once routed, against -29.8 and +3.1 ps in release 1.2.

Six rounds of the router's own repair on extracted wires took the lane to -5.7 ps at SS (run r66), on two paths into one bit of the output buffer's part registers behind 28 ps of clock skew from their clock gate. A timing ECO stage now swaps the cells of the paths under 10 ps of setup slack to their SLVT twins, which have the same footprint, and checks setup and hold at both corners:

.. code-block:: text

   eco: round 1, 17 paths under 10.0 ps, worst -5.73 ps, 108 cells swapped to SLVT
   eco: round 2, 1 paths under 10.0 ps, worst 8.93 ps, 9 cells swapped to SLVT
   eco: 117 cells swapped to SLVT

The lane's sign-off of that build (run r66) passed 28 checks, with setup +16.3 ps and hold +9.3 ps, and failed only ``record``, whose wire length of 345,740 um lies 11% over release 1.2's row.

The top
-------

Three problems of the top came from the spares and were mended before the release run:

* The link groups, placed at their registers in the band, stood where the band meets the centre slot, and the router left over 100 markers there (run r64). The top's groups now keep out of the band, the south strip and the lane channels, and stand in the west and centre slots.
* The clock tree stage removed the spare inverters and buffers as repeaters that drive nothing when it stitched the chains again. It now leaves dont_touch cells alone.
* Spare flops on the root of ``scan_en`` broke its slew limit in three places (run r67). They now take the scan enable leaf of the registers they stand by.

Run r67 also read ``tex_ready`` short: its flat margin at SS was -3.3 ps against 15, with two hold buffers (30.5 and 44.4 ps at SS) that the tree and routing stages had put on its path on their estimates, while its min side kept 27.2 ps against 10. Those stages now leave ``tex_ready``'s hold to the ECO stage, which repairs it on extracted wires. In run r68 the top's flow read -1.7 ps on the budget views after the ECO (-21.1 ps in release 1.2), and flat timing gave:

.. code-block:: text

   PASS flat func slow setup slack 10.7 ps
   PASS flat func fast hold slack 7.1 ps
   port_budgets: PASS, every lane port group keeps its budget at both ends
   PASS slow insertion 554.7 ps, at most 595
   PASS slow skew 58.5 ps (late 55.9, early 58.5), at most 100

The spare cell check counted the routed layouts of runs r66 and r68:

.. code-block:: text

   check_spares: txd_lane has 104 spare cells with every input still tied low
   check_spares: txd_lane has 108 spare cells in 4 groups at 4 places, 8 of them flops, 4 ties
   check_spares: txd_top has 494 spare cells with every input still tied low
   check_spares: txd_top has 513 spare cells in 19 groups at 10 places, 38 of them flops, 19 ties
   check_spares: PASS

It failed on a copy of the lane's DEF with one spare cell removed (``3 AND4x1_ASAP7_75t_R, the table gives 4``), on one with a spare cell of another size, and on one of the top's with a spare flop's scan input cut (``spare flop spare_counters_0_24 has no net on SI``).

The figures of the release build and their comparison with release 1.2 are in ``release-1.4.rst``.

Weak points
-----------

* The lane's routing at the east channel's mouth still rests on the density limit there: runs r59 to r63 show how far the result moves with the placement.
* The lane needs the timing ECO stage's SLVT swaps to meet setup with the spares in, and its wire length grew by 11%.
* The kit's scan flops have only an inverted output (``QN``), so the counters' registers offer their bits inverted, and an all-ones detection on them needs a NOR where the mix planned AND4 trees. Each counter group's ``XNOR2x2`` cells, with one input left on the tie, serve as inverters (four a group), and the counters' own incrementers already form the AND of their lower bits as the carry into the top bit. Which of the two a fix takes was not worked out when the mix was chosen.
* The counter groups stand in the west slot where the counters are placed, but some groups of the band's units (return, request, fetch, cache, links) stand up to 200 um from the registers they serve, because the band is kept free of them.
