Integration notes
=================

TXD is one shader cluster's texture fetch, a strip of 839.1 x 105.0 um with its own PLL at the west end. The GPU carries four of them. These notes cover what you must provide around the block and how to load its views. The exact ports, formats and protocols are in the interface document. Every measured figure in these notes comes from run r69, the clean-clone build and sign-off of release 1.4 (commit ``73bf6a2``).

Outline and ports
-----------------

The built outline is 839.052 x 105.030 um (run r69), against the plan's estimate of 841 x 101 um. The signal ports are on M4 at the west edge and on M5 at the north and south edges. The table lists each port group's edge and the span of its pin centres, measured from the lower left corner. It is generated from the routed DEF by ``scripts/port_groups.tcl``, which ``make views`` runs (run r69, release 1.4). Take the positions from this table or from the abstract of the release that you integrate. Every pin is placed from the pin tables, so the positions stay fixed from one build to the next (see Pin positions).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - pins
     - layer
     - x (um)
     - y (um)
   * - ``apb_paddr``
     - west
     - 8
     - M4
     - 0.042
     - 44.460 to 45.228
   * - ``apb_penable``
     - west
     - 1
     - M4
     - 0.042
     - 103.596
   * - ``apb_prdata``
     - west
     - 32
     - M4
     - 0.042
     - 33.036 to 43.692
   * - ``apb_pready``
     - west
     - 1
     - M4
     - 0.042
     - 44.364
   * - ``apb_psel``
     - west
     - 1
     - M4
     - 0.042
     - 44.268
   * - ``apb_pslverr``
     - west
     - 1
     - M4
     - 0.042
     - 42.924
   * - ``apb_pwdata``
     - west
     - 32
     - M4
     - 0.042
     - 45.324 to 103.500
   * - ``apb_pwrite``
     - west
     - 1
     - M4
     - 0.042
     - 44.556
   * - ``core_clk_out``
     - north
     - 1
     - M5
     - 411.756
     - 104.988
   * - ``l2_req_data``
     - north
     - 48
     - M5
     - 405.516 to 450.348
     - 104.988
   * - ``l2_req_ready``
     - north
     - 1
     - M5
     - 396.396
     - 104.988
   * - ``l2_req_valid``
     - north
     - 1
     - M5
     - 395.916
     - 104.988
   * - ``l2_rsp_credit``
     - north
     - 1
     - M5
     - 395.052
     - 104.988
   * - ``l2_rsp_data``
     - north
     - 512
     - M5
     - 395.148 to 479.916
     - 104.988
   * - ``l2_rsp_valid``
     - north
     - 1
     - M5
     - 411.372
     - 104.988
   * - ``l2_rst_n``
     - north
     - 1
     - M5
     - 411.468
     - 104.988
   * - ``pclk``
     - west
     - 1
     - M4
     - 0.042
     - 44.172
   * - ``presetn``
     - west
     - 1
     - M4
     - 0.042
     - 82.476
   * - ``ref_clk``
     - west
     - 1
     - M4
     - 0.042
     - 82.092
   * - ``ref_rst_n``
     - west
     - 1
     - M4
     - 0.042
     - 82.188
   * - ``req_hdr``
     - north
     - 42
     - M5
     - 425.964 to 453.420
     - 104.988
   * - ``req_pair``
     - north
     - 3
     - M5
     - 447.468 to 453.612
     - 104.988
   * - ``req_ready``
     - north
     - 1
     - M5
     - 424.812
     - 104.988
   * - ``req_valid``
     - north
     - 1
     - M5
     - 424.62
     - 104.988
   * - ``rst_n``
     - west
     - 1
     - M4
     - 0.042
     - 82.572
   * - ``scan_clk``
     - west
     - 1
     - M4
     - 0.042
     - 82.38
   * - ``scan_en``
     - west
     - 1
     - M4
     - 0.042
     - 91.596
   * - ``scan_in``
     - west
     - 22
     - M4
     - 0.042
     - 0.780 to 98.700
   * - ``scan_mode``
     - west
     - 1
     - M4
     - 0.042
     - 82.284
   * - ``scan_out``
     - west
     - 22
     - M4
     - 0.042
     - 85.452 to 104.172
   * - ``tex_data[255:0]``
     - south
     - 256
     - M5
     - 71.244 to 169.548
     - 0.042
   * - ``tex_data[511:256]``
     - south
     - 256
     - M5
     - 255.756 to 354.060
     - 0.042
   * - ``tex_data[767:512]``
     - south
     - 256
     - M5
     - 520.956 to 619.260
     - 0.042
   * - ``tex_data[1023:768]``
     - south
     - 256
     - M5
     - 705.468 to 803.772
     - 0.042
   * - ``tex_ready[0]``
     - south
     - 1
     - M5
     - 71.34
     - 0.042
   * - ``tex_ready[1]``
     - south
     - 1
     - M5
     - 255.852
     - 0.042
   * - ``tex_ready[2]``
     - south
     - 1
     - M5
     - 619.164
     - 0.042
   * - ``tex_ready[3]``
     - south
     - 1
     - M5
     - 803.676
     - 0.042
   * - ``tex_valid[0]``
     - south
     - 1
     - M5
     - 71.436
     - 0.042
   * - ``tex_valid[1]``
     - south
     - 1
     - M5
     - 255.948
     - 0.042
   * - ``tex_valid[2]``
     - south
     - 1
     - M5
     - 619.068
     - 0.042
   * - ``tex_valid[3]``
     - south
     - 1
     - M5
     - 803.58
     - 0.042

The texel ports of each lane lie under that lane, and the request, L2 and ``core_clk_out`` pins are at the centre of the north edge. Nothing is on the east edge.

Pin positions
~~~~~~~~~~~~~

Each level places every signal pin from a pin table of its own, "Shared top pins" for the block and "Decode lane pins" for the lanes, which are kept with the floorplan scripts. A row gives the pin's layer, edge, centre along the edge and rectangle in um, as the level's abstract gives them. The tables were generated from the abstracts of release 1.3, which equal those of release 1.2, so every pin stands where it stood in release 1.2 and no rebuild can move it. A pin moves only by an edit of its row in the table, and the table below lists every move with its release and reason, so you can keep the routes to the pins of one release and change only those listed. ``make check-pins`` compares every signal pin of both levels' hand-off abstracts with the tables and fails on any difference, and ``make signoff`` runs it. The supply pins follow the power grid and are not in the tables.

.. list-table::
   :header-rows: 1

   * - release
     - pins moved
     - reason
   * - 1.4
     - none
     - every pin is placed from the pin tables, and ``make check-pins`` found all 2,177 pins of both levels' abstracts equal to their rows (run r69)
   * - 1.3
     - none
     - the ECO was made on release 1.2's routed top, whose positions the pin tables hold
   * - 1.2, against 1.1
     - ``tex_ready`` by up to 88 um (each now stands below its lane's west SRAM channel, beside ``tex_valid``), ``l2_rsp_data`` by up to 83 um, ``ref_clk`` by 37 um, ``l2_req_valid`` and ``l2_req_ready`` by 31 um, every other group by 15 um or less
     - the top was rebuilt, and the pin placer solved every position again in that build, as it did in every build before the tables

Clocks
------

The block makes its own core clock from ``ref_clk`` (38.4 MHz) in its PLL, and forwards it on ``core_clk_out`` at the north edge. Clock the port registers of the address unit, the L2 port and the texture filter from ``core_clk_out``, because the port budgets count from its edge at that pin. The arrivals below include the 5% derates, so each spans the early and the late figure. ``pclk`` and ``ref_clk`` are asynchronous to the core clock and to each other.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - source
   * - core clock arrival at ``core_clk_out`` from the PLL pin, early to late
     - 462 to 528 ps
     - 301 to 342 ps
     - flat timing with extracted parasitics, one corner a session (``make port-budgets``, run r83)
   * - mean register arrival in each lane, lane 0 to lane 3
     - 494.0, 493.5, 492.0 and 496.8 ps
     - 327.5, 328.1, 327.2 and 328.0 ps
     - the same sessions
   * - core clock period
     - 943 ps
     - 943 ps
     - the specification's target

Port budgets
------------

Your side of each port path may take the specification's budget from the edge of ``core_clk_out`` at its pin: 420 ps on the north edge and 380 ps on the south edge, and 5 ns on APB from ``pclk``. The built top leaves these margins (run r83, flat timing with extracted parasitics, ``make port-budgets``):

.. list-table::
   :header-rows: 1

   * - ports
     - budget max / min (ps)
     - margin at SS, max / min (ps)
     - margin at FF, max / min (ps)
     - state
   * - north inputs
     - 420 / 0
     - 66.3 / 25.7
     - 259.4 / 10.1
     - met
   * - north outputs
     - 420 / 0
     - 107.2 / 121.2
     - 283.5 / 42.2
     - met
   * - south inputs
     - 380 / 0
     - 78.1 / 118.3
     - 282.8 / 44.0
     - met
   * - south outputs
     - 380 / 0
     - 20.3 / 103.6
     - 253.1 / 42.6
     - met
   * - APB inputs
     - 5000 / 0
     - 4354.3 / 50.1
     - 4674.4 / 18.1
     - met
   * - APB outputs
     - 5000 / 0
     - 4791.4 / 121.5
     - 4890.3 / 53.3
     - met

Every budget is met. The lanes' own budgets and what the top leaves them are in the specification, section "Lane port budgets".

Power
-----

The block takes ``VDD`` and ``VSS`` from a bump array on M9 over the whole strip. Each bump is 1.8 x 16 um. There are four rows, whose lower edges are at y = 11, 29.5, 48 and 66.5 um, so the rows are 18.5 um apart. One column of bumps stands on the centre of each lane's supply pins, where the lane draws its current, and further columns every 25 um across the lane, with the slots and channels between filled at 25 um or more. ``VDD`` and ``VSS`` alternate along each row and each column, so each rail's bumps are about 50 um apart along a row. There are 63 ``VDD`` and 63 ``VSS`` bumps (run r69), and ``signoff/txd_top.bumps.toml`` lists their supply points. The block's abstract carries them as its supply pins.

The PLL has its own 0.7 V supply, ``VDD_PLL``, fed from two dedicated bumps shared with no other supply:

.. list-table::
   :header-rows: 1

   * - bump
     - layer
     - x (um)
     - y (um)
   * - ``VDD_PLL`` 1
     - M9
     - 8.2 to 9.8
     - 56.0 to 72.0
   * - ``VDD_PLL`` 2
     - M9
     - 19.2 to 20.8
     - 56.0 to 72.0

They reach the PLL's M7 pins over M8 and M9. With the datasheet's 3 mW as the only load, the static drop from the two bumps to the PLL is 2.62 mV, 0.374% of 0.7 V, against the top's share of 1.5% (``scripts/pll_check.tcl``, run r69). The sign-off's own analysis of the rail, with the PLL's supply points, reads 0.45% (run r69). The drop limit of 2% on every rail is shared as 0.5% in each lane and 1.5% at the top.

The block draws about 198 mW at TT and 185 mW at SS in the testbench's sustained workload (run r83, estimate, because the SRAM views are typical only). The run record of the power analysis gives the split.

PLL
---

The PLL (``u_pll``, a ``txd_pll``) sits in the west slot at x = 6 to 28 um, y = 50.016 to 78.016 um, with its pins facing east (run r69). No cell stands within 4 um of its outline, and M1 to M7 carry no signal wire and no core strap over it. Only M8 and M9 cross it, and they carry its own supply. Do not route over it on M1 to M7 when you place the block. Its views are described for the clocking team in the document "PLL views", and its figures are summarized here:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - outline
     - 22 x 28 um, pins on the east side
     - datasheet
   * - reference clock
     - 38.4 MHz on ``REF_CLK``
     - datasheet
   * - ``DIV`` and ``BAND`` sampled on ``REF_CLK`` rising
     - setup 200 ps, hold 100 ps
     - datasheet
   * - ``BYPASS`` selects ``BYPASS_CLK`` at ``CLK_OUT``
     - 62, 47 and 36 ps from ``BYPASS_CLK`` at SS, TT and FF (5 ps slew, 1 fF)
     - the project's model
   * - ``LOCK``
     - asynchronous, no timing arc
     - datasheet
   * - supply
     - ``VDD_PLL`` at 0.7 V, 3 mW
     - datasheet
   * - keep-out
     - 4 um, M1 to M7 kept clear
     - the project's requirement

Resets
------

Every reset is active low and asynchronous at its pin. Apply all three at power-up with the clocks running and hold each for at least its minimum length:

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``ref_rst_n``
     - reference
     - 4 ``ref_clk`` cycles
   * - ``presetn``
     - APB
     - 4 ``pclk`` cycles
   * - ``rst_n``
     - core
     - 16 ``core_clk`` cycles with the PLL locked

The sequence is as follows:

1. Start ``ref_clk`` and ``pclk``, and assert the three resets.
2. Release ``ref_rst_n`` and ``presetn`` after their minimum lengths. The PLL locks on its reset words (``PLL_DIV`` 55, ``PLL_BAND`` 6).
3. Release ``rst_n`` once it has been low for 16 core cycles with the PLL locked.
4. Wait for ``STATUS.CORE_READY``. The core is released 16 core cycles after ``rst_n``, the reference reset, any PLL word update and the loss of lock have all cleared, and ``l2_rst_n`` rises with it. The reference reset holds the core from up to three ``ref_clk`` cycles after its pin falls, so poll ``STATUS.CORE_READY`` only after every reset has been released.

A write that changes ``PLL_DIV`` or ``PLL_BAND`` resets the core and loses the traffic in flight, so stop traffic first. ``PLL_DIV`` must lie between 8 and 55, its reset value. Above 55 the design is not timed, and below 8 a word change can reach the PLL before the core is in reset. What a reset of one domain alone does, and the value of every port in reset, are given in the interface document, section "Resets".

Requests
--------

A request names a header index and one aligned horizontal pair of subblocks, pair 0 to 7 of the superblock (subblocks 2p and 2p+1). The block does not serve a vertical pair or a pair that starts in an odd column, so split such an access into the aligned pairs that cover it. Request ``k`` after a core reset is served by lane ``k mod 4`` and its 32 texels appear on that lane's texel port, in request order within the lane. Keep every texel port draining, because a lane held with ``tex_ready`` low stops the request port for all lanes once its buffers are full.

The block caches headers and does not snoop L2. After you rewrite a surface that the block may have used, write ``FLUSH`` before the first request that must see the new data.

L2 latency
----------

Each lane stages 16 beats, which hides an L2 latency of about 54 cycles from a body request to its first beat at the full rate of 32 texels a cycle. Above that, the rate falls to about 32 x 64 / (L + 10) texels a cycle for an L2 latency of L cycles, for example 27.7 at 64 cycles. Data stay correct at any latency. The L2 must answer each credit within 2 to 6 cycles when it has the data, and the full rate assumes that.

L2 far-side reset
-----------------

``l2_rst_n`` is low whenever the block's core is in reset, which includes a PLL word change and a loss of lock. While it is low, the L2 port must drop every response that it holds for the block and every credit that it holds. It must also discard the responses of every request that it accepted before ``l2_rst_n`` rose, including any that would return afterwards, and send no beat until it receives a new credit. Without this, an old beat can answer a new request.

Registers
---------

The APB registers and their rules are given in the interface document, section "Registers". The read-only counter ``BEAT_COUNT`` at address 0x1C counts the beats that the block takes from the L2, header fills and bodies alike, so the bytes returned are 64 times the count. It came in release 1.3 as an ECO on release 1.2's routed top and is in the RTL from release 1.4. It adds no port. In release 1.2 and earlier, an access to 0x1C ends with ``apb_pslverr``.

Release 1.7
~~~~~~~~~~~

Release 1.7 keeps release 1.6's RTL, lane, ports, pins and constraints, and changes nothing for the driver or the system. Its top is a new layout, so its GDS, the top's timing models and parasitics are new; use release 1.7's views together. The margins above are its own (run r83).

Release 1.6
~~~~~~~~~~~

Release 1.6 is a new layout of both levels from the frozen RTL. For the driver and the system it changes these points:

* ``REQ_COUNT``, ``MISS_COUNT`` and ``BEAT_COUNT`` hold at 0xFFFF_FFFF instead of wrapping, as in release 1.5, and an event while a counter holds all ones leaves it there. A read of all ones means that the counter overflowed during the capture and its count is not valid, so a profiling tool that reads the counters at the start and end of a long capture must treat all ones as "at least 2\ :sup:`32` - 1 events" rather than subtract. At 1.06 GHz a counter that counts every core cycle reaches all ones after about 4.05 s.
* A PLL word write takes its word only from an access phase that the block samples. A ``presetn`` that cuts the write before that leaves the PLL words as they were, whatever the master drives on the bus after it drops ``apb_psel``. The block now reads ``apb_penable``, which every APB3 master drives.
* A body that claims more bits than the beats its header announces, or lines that hold no surface, give four words of undefined texels for the request, and the lane and the request port go on serving later requests.
* ``PLL_DIV`` must lie between 8 and 55, as given under "Resets" above.

The ports, the pins and their positions are release 1.4's: ``make check-pins`` finds every pin of both abstracts at its place in the pin tables. The constraints of both modes are the same files. The GDS, the timing models and the parasitics are new, so use release 1.6's views together.

Views
-----

``make views`` writes the hand-off views of both levels from the final databases into ``build/views/txd_top/`` and ``build/views/txd_lane/``, and reads each of them back in a fresh session. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - ``txd_top``
     - ``txd_lane``
   * - layout
     - ``txd_top.gds``, the lanes' layouts merged in
     - ``txd_lane.gds``
   * - abstract
     - ``txd_top.lef``, signal pins on their edges, supply pins on the M9 bumps
     - ``txd_lane.lef``, supply pins on M6
   * - timing model at SS, TT and FF
     - ``txd_top_ss.lib``, ``txd_top_tt.lib``, ``txd_top_ff.lib``
     - ``txd_lane_ss.lib``, ``txd_lane_tt.lib``, ``txd_lane_ff.lib``
   * - netlist, without fill and tap cells at the top
     - ``txd_top.v``
     - ``txd_lane.v``
   * - parasitics at SS, TT and FF
     - ``txd_top_ss.spef``, ``txd_top_tt.spef``, ``txd_top_ff.spef``
     - ``txd_lane_ss.spef``, ``txd_lane_tt.spef``, ``txd_lane_ff.spef``
   * - constraints of the functional and shift modes
     - ``txd_top.func.sdc``, ``txd_top.shift.sdc``
     - ``txd_lane.func.sdc``, ``txd_lane.shift.sdc``

Each corner's timing model and parasitics are written in a session with that corner alone, from constraints without the port drivers. The kit has one set of extraction rules, so the three parasitics files of a level are extracted with the same rules, once in each corner's session. The constraints are written as the timer holds them, with the budgets' reference pins resolved, so they load without the sign-off command's SDC procedures.

To place the block, read the kit's technology LEF, ``txd_top.lef`` and the timing model of your corner. The core clock leaves the model on ``core_clk_out``, so create the core clock on that pin of the instance and time the core ports against it:

.. code-block:: tcl

   read_lef txd_top.lef
   read_liberty txd_top_ss.lib
   create_clock -name core_clk -period 943 [get_pins u_txd/core_clk_out]
   create_clock -name pclk -period 10000 [get_ports pclk]
   create_clock -name ref_clk -period 26042 [get_ports ref_clk]

The model's arcs of the APB and reference ports are tables of slew and load. The tool that writes the model knows only clocks that enter at a port, so the arcs of the 1,644 core ports against ``core_clk_out`` (run r69) are added by ``flow/top/views.tcl``. They are single values, taken at the constraints' port load of 5 fF and the timer's own input slews, each port's worst path launched or captured at the clock's arrival on ``core_clk_out``. The model carries the 5% derates and leaves uncertainty to you. ``l2_req_data[47:42]`` are constant and have no arc. To time across the boundary with the block's own wires, read ``txd_top.v`` and ``txd_lane.v`` with the kit's cells and both levels' parasitics, each lane's under its instance.

The readback of run r83 loaded every view and passed: each netlist with its parasitics and both modes' constraints at SS, TT and FF, the lanes' abstract and timing models under the top's netlist, the top's abstract and timing models in a wrapper with every core port timed against ``core_clk_out``, and both layouts, whose outlines match their abstracts.

What was not checked
--------------------

* No capture cycle and no ATPG pattern was run. Scan is checked by shifting patterns through every chain of the placed lane and of the routed top with its four lanes (``make scan-flat``), and by shift-mode timing.
* The SRAM views exist at the typical corner only. Their timing at SS and FF is the typical view with a 10% derate, and every power figure that includes them is an estimate.
* The flow's ``make lvs`` was not used, because it fails as installed. Layout against netlist is checked by the sign-off command alone, which reports no short at either level (run r69).
* Both levels give SIGNOFF PASS (run r83). The thinnest margins of the block are its setup at SS, +6.8 ps in flat timing across both levels, and its hold at FF, +9.3 ps flat and +8.4 ps in the lane's sign-off.
* The core ports' arcs in the top's timing model are single values and do not follow your load or slew.
* Flat timing compares every lane pin of the top against the lane's timing models, which agree within 2.1 ps (run r83). Earlier models, written before the lane's extracted wires were read, had a clock tree about 56 ps short at SS.
