Top: scan, clock tree and routing
=================================

The top was taken from its placed database through scan stitching, the clock tree, routing, fill and
the GDS merge, first with early lane views written from the placed lane (``make lane-views-early``)
and then with the views of the routed lane (run r09). Each paragraph below is one decision, with the
figures of the run that made it.

Routing along the strip
-----------------------

With the early views and the plan's 14 um band, the first detailed route left 418 router markers. They
stood in two places: the south strip, where every texel wire ran sideways from the lane's pins to port
pins spread evenly under the lane, and the band just above each lane's link pins, where the top's M5
straps and their via stacks sat between pins about 0.12 um apart. The texel pins were then placed
straight below the lane pins that they serve, the M5 straps and their stacks were cleared from the band
over each pin cluster, and the north pins were kept off the M5 straps at the north edge. The markers fell
to 114, all at the link pin clusters.

With the routed lane's views, global routing stopped (GRT-0116) before any detailed routing:

.. code-block:: text

   [WARNING GRT-1285] 812 nets must cross the edge of the area from (0.0, 0.0) to (394.4, 101.2) um,
   but at these settings the router counts 801 tracks across it

The band carries the links of lanes 0 and 1, the scan chains and the resets westward, and at 14 um it has
about 800 horizontal tracks on M2, M4 and M6. The band was raised to 18 um, which gives a die of
839.1 x 105.0 um (8.0:1), and global routing then finished without overflow.

A thin obstruction on M2 to M4 just above each link pin cluster made the wires leave their pins on M5
before turning, and the markers fell to 119. Blocking M6 there too raised them to 268, so it was taken
back. The 119 that are left are all within a few microns of the lanes' link pins and at the band's
mouth beside the centre slot.

Clock tree
----------

The tree builder takes each lane's insertion delay from its timing view, so it clocks the lanes' pins
earlier than the top's registers by the lane's own tree. With clusters of 24 sinks it built 12 levels
and clocked the top's registers 578 to 595 ps after the PLL pin (placement estimate, no derates).
Clusters of up to 64 sinks and the BUFx12f, BUFx16f and BUFx24 cells took that to 539 to 564 ps, and
the first four levels from the PLL pin got a double width and spacing rule. The trunk along the band and
the four equal branches of the plan were not built by hand.

The flat check on the routed layout (``make clock-check``, extracted parasitics of both levels) still
found the tree too long and too spread at SS:

.. code-block:: text

   clock slow: insertion 513.8 to 637.1 ps, earliest at u_ctl.u_rstctl.u_sync_clock_ok.meta$_DFF_P_/CLK,
     latest at u_lane3/u_align.g_ring[0].data[55]$_DFF_P_/CLK
   FAIL slow insertion 637.1 ps, at most 595
   FAIL slow skew 123.3 ps, at most 100
   clock fast: insertion 308.9 to 404.1 ps
   PASS fast skew 95.3 ps, at most 100

Scan chains and hold
--------------------

The 9,004 top flops are swapped to SDFH after the floorplan and stitched by location after a first
global placement into six chains: four of 2,224 core flops (``scan_in[19:16]``), one of 80 APB flops
(``[20]``) and one of 28 reference flops (``[21]``). With that order, hold repair after the tree needed
9,946 buffers, nearly all on SI pins, because neighbours in a chain hung on different leaves of the
tree. The chains are now stitched again after the tree in the order of the tree's leaves, with the same
lengths, and hold repair needed 2,698 buffers.

The first version of that restitching walked back from each scan output through every repeater and
moved the input of an inverter that also served a functional output. The whole sign-off then failed
equivalence and the workload on the final netlist:

.. code-block:: text

   fail registers: 1 of 9004 registers' next states differ from the synthesised netlist: u_link3.quarter_n[98]
   fail macros: 1 of 947 macro inputs differ from the synthesised netlist: u_lane3/link_cmd_two

The walk now stops at the first net that has other loads, so only the scan output's own path is moved.
That run was stopped and the layout rebuilt from the clock tree.

Results
-------

============================  =================  =================
figure                        stopped whole run  final layout
============================  =================  =================
router markers                119                114
hold buffers after the tree   2,547              2,698
setup WNS at SS, flat         -103.9 ps          -109.8 ps
hold WNS at FF, flat (func)   +0.1 ps            +5.1 ps
hold WNS at FF, flat (shift)  -16.4 ps           -20.6 ps
insertion at SS, flat         637.1 ps           635.6 ps
skew at SS, flat              123.3 ps           124.6 ps
skew at FF, flat              95.3 ps            98.5 ps
VDD_PLL static drop           0.381%             0.381%
============================  =================  =================

The flat setup miss is on ``tex_valid[0]`` and ``tex_valid[1]``. The top's hold repair, which times the
lane by its view, put six hold buffers (about 200 ps) on each of these outputs, while flat timing with
the lane's own netlist and parasitics finds no hold problem there (hold WNS +26 ps at SS). The lane
view's early clock-to-output of ``tex_valid`` is that much below the flat figure. The flat shift-mode
hold miss is on ``scan_in[0]`` into a lane 0 scan flop that is clocked 52 ps after the lane's reference
register. The lane's view holds no shift-mode checks, so the top's repair never saw it.

Whole sign-off of the final layout
----------------------------------

The run on the final layout (run r13) gave setup +40.6 ps at SS and hold +7.5 ps at FF in the functional
mode, timed by the lane's views. It passed lock, size, structure, design, crossings, placement, rtl,
equivalence, grid, bench, power, parasitics, corners, constraints, exceptions, sdc and macros. It
failed these:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst scan_en_tree_0_287288/A 0.3284 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[20]
   fail hold/shift/SS: -0.038298 ns (at least 0), scan_in[16] to u_ctl.u_csr.req_count[20]$_SDFFE_PP0P_/SI
   fail shorts: 12 shorts: net2952 to net3128 to net5167 to the inside of u_lane3, ...
   fail drop/VDD: 8.2069 % (at most 1.5), 57.4 mV at u_lane3 (751.779, 42.777)
   fail drop/VSS: 6.9397 % (at most 1.5), 48.6 mV at u_lane3 (751.779, 45.093)
   FAIL  routing      4 of 22 items passed

The checks drc, clocks, levels, coverage and mutants had not ended when this record was written.

The port buffer miss comes from the restitching, whose tail walk moved the scan output port itself where
the port buffer's input was shared with a functional load. The script now moves the buffer's input, but
the layout was not rebuilt with it. Each remaining miss is listed in the pending file with its figure.

Not run: a hand-built clock trunk, the ECO script, shift-mode hold repair, and any layout after these
figures.
