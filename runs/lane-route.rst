Lane: clock tree, routing and the first sign-off
=================================================

The lane was taken from its placement through the clock tree, routing, fill, GDS and hand-off views, and the whole sign-off was run on the result. These runs fixed the SRAM channel width, the clock buffers, the port buffers, the placement mode and the register files' supply straps.

Floorplan
---------

The floorplan check failed utilization at 51.3% against 53% (run r02). Both SRAM channels were narrowed from 20 to 18 um and the lane from 176 to 174.5 um. The rows in the channels were then 13.9 um long and tapcell dropped them under its 14 um minimum, which moved the core's lower edge to 50 um and failed every SRAM position. The minimum row length is now 12 um, so the channel rows are kept with a tap at each end. The check then passed at 53.4%, and at 53.9% once the port buffers were added.

Clock tree
----------

With the buffers that the tree builder picked itself (RVT), the tree had six levels and 253 to 284 ps of insertion, against the plan's 180 ps. The tree is now built from SLVT buffers (BUFx4 to BUFx16f), with a skew bound of 40 ps and clusters of 40 sinks. It has 170 buffers, and the tree builder's estimate was 172 to 193 ps of insertion with 22 ps of skew. On the final layout the sign-off measured 182 ps of mean clock latency and 28 ps of skew at SS (run r09).

The SRAMs and register files are on the register tree. The timer reports a larger skew (about 105 ps for hold) only because it pairs registers with the clock gates' clock pins, which the tree reaches early by design.

Port buffers
------------

The sign-off's electrical check asks for a buffer between every switching port and the logic. The lane's inputs went straight to registers and its outputs came straight from them, so placement now runs ``buffer_ports`` on inputs and outputs (139 and 262 BUFx3).

Placement mode and routing
--------------------------

Global routing of the first layout showed no gcell edge short of tracks, with the SRAM channel B at 140% of what detailed routing fills. Detailed routing left 46 markers in a cluster of AO32 and AO221 gates of the aligner, west of the register files. Two cures were tried at global route:

.. list-table::
   :header-rows: 1

   * - placement
     - gcell edges short of tracks
     - die over capacity
     - setup WNS at global route
   * - timing-driven, routability passes off (kept)
     - 0
     - 37%
     - -101 ps before repair
   * - routability passes on
     - 119, global route stopped (GRT-0116)
     - 45%
     - (not reached)
   * - AO gates padded by a site each side
     - 5
     - 46%
     - -165 ps before repair

Both made congestion worse, so neither is used. With the port buffers in place the router finished with no marker (the router's mending step then found none to mend).

First sign-off
--------------

The first whole sign-off (run r07) failed two checks and passed 25:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 21 pins over; worst hold4142/Y 0.4058 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 1.78 % (at most 0.5), 12.5 mV at u_stage.u_rf_high.u_mem
                      fail drop/VSS: 1.4249 % (at most 0.5), 9.97 mV at u_stage.u_rf_high.u_mem

The slew misses are on hold buffers that drive long nets. Hold repair runs after ``repair_design``, so nothing repaired them. The clock tree and routing stages now run ``repair_design`` with a 20% slew margin after hold repair.

The drop is at the register files, whose 8.4 um width takes only one or two of the lane's M5 straps at its 5.4 um pitch. Besides these, 231 cells on VDD exceeded 3.5 mV, in the top rows beside the register files and in the first row above the SRAMs, whose M2 rail had no via up because the straps stopped at the SRAMs' 2 um grid halo. The register files now have their own M5 straps at a 1.08 um pitch, the SRAMs have straps at a 2.7 um pitch, both grids connect M5 to M6, and their halo is 0.5 um.

Second and third sign-off
-------------------------

With the register file straps and the slew repair (run r08) the drop fell to 0.83%, and one slew was left:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst hold4243/A 0.3253 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 0.74529 % (at most 0.5), 5.22 mV at clkbuf_leaf_23_clk (134.19, 80.73)
                      fail drop/VSS: 0.83143 % (at most 0.5), 5.82 mV at clkbuf_leaf_27_clk (162.594, 80.46)

Setup at SS met by 0.2 ps only. The worst drops were in the top rows between the register files and above the first SRAM, where each M2 rail had a via up only every 5.4 um. The lane's M5 straps are now at a 2.7 um pitch. Global routing then read setup 40 ps worse (WNS -74 ps against -34 ps after repair), so the routing stage now ends with the router's own repair of setup, hold and slews on extracted parasitics, with a 10 ps setup and a 4 ps hold margin. That repair took its own extraction from -15.4 ps to +9.7 ps of setup slack in two rounds.

The third whole sign-off (run r09) passed every check that applies:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS txd_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
     - r09
   * - setup slack, func, SS
     - +14.1 ps
     - +0.2 ps
     - +15.8 ps
   * - hold slack, func, FF
     - +6.1 ps
     - +3.7 ps
     - +4.1 ps
   * - slews over the limit, SS
     - 21
     - 1
     - 0
   * - IR drop
     - 1.78%
     - 0.83%
     - 0.41%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - cell area
     - 3,558 um2
     - 3,551 um2
     - 3,599 um2
   * - power (the bench's workload, TT)
     - 58.3 mW
     - 58.2 mW
     - 58.6 mW

Hold at FF has 4.1 ps in hand. Flat timing at the top was 4 to 6 ps worse than a block alone on another design, so hold into the lane can fail flat and must be judged there. The drc check ran on 36 of the die's 162 windows, as it does on every ASAP7 block of this size, and the SRAM and register file are black boxes in drc and lvs.

SLVT share
----------

The project's SLVT script read 36.2% on the final lane (run r09), against the specification's 28%. The clock tree stage left 22.7% (counted on its DEF), and setup repair on the global routes raised it. Barring SLVT cells from repair, as the top's setup does, left setup at -106 ps on global routes with a TNS of -19 ns, against -34 ps with them, so the lane still lets repair pick SLVT cells and misses the share. Power recovery on the global routes gave nothing back, because setup still missed there. A last try barred SLVT cells from placement, the tree and global-route repair, and left them only to the repair on extracted parasitics. Placement and the tree then came within 5 ps of setup, but global routing with the 2.7 um M5 straps stopped with 273 gcell edges short of tracks, because 2,001 nets must cross the lane west of x = 120 um (over the third SRAM) where 1,670 tracks cross. That try was not routed further. The SLVT share is open, and the lane's routing has little room to spare at that cut.
