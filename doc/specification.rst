Nepalganj-TXD specification
===========================

TXD is the lossless compressed-surface texture fetch of one shader cluster of the GPU. It sits in a long strip between the address unit and the L2 port to the north and the texture filter to the south. It accepts one request a cycle for an aligned horizontal pair of 4x4 subblocks of a 16x16 superblock, looks up the superblock's 128-bit header in a two-way cache, fetches the pair's body over the L2 port and rebuilds the 32 RGBA8 texels in one of four decode lanes. Each lane rebuilds 8 texels a cycle, so the block delivers 32 texels a cycle while bodies are at half size or better.

The kit is ASAP7. Timing is signed off at SS (0.63 V, 100 C) and FF, and power is analysed at TT. The core clock comes from a black-box PLL at the west end of the strip. The ports, formats, protocols and registers are given in the interface document, and this document does not repeat them.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - core clock
     - 943 ps at SS, uncertainty 28 ps setup (PLL jitter included) and 8 ps hold
   * - other clocks
     - APB at 100 MHz and the 38.4 MHz reference, both asynchronous, and scan shift at 100 MHz
   * - port delays
     - north 420 ps, south 380 ps, APB 5 ns
   * - core clock insertion and skew
     - at most 595 ps from the PLL pin, skew at most 100 ps
   * - threshold mix
     - SLVT at most 28% of cells
   * - outline
     - about 8:1, requests and L2 north, texels south, APB, reference and scan west
   * - lanes
     - 53% utilization, channels between lanes at most 12 um
   * - layers
     - lanes M1 to M6, top to M7, M8 and M9 for power
   * - static IR drop
     - at most 2% on every rail, the PLL rail included
   * - latency without contention
     - request to header at the farthest lane on a hit at most 6 cycles, body beat to its subblock in the output buffer at most 14 cycles
   * - rate
     - at least 32 texels a cycle with half-size bodies and header hits
   * - size
     - about 24,000 cells a lane and 14,000 at the top, 28 SRAM macros and the PLL

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - decode lane
     - ``txd_lane``
     - ``u_lane0`` to ``u_lane3``
     - 24,000 each
     - four ``fakeram7_64x256``, two ``fakeregfile_64x64``
   * - shared top
     - ``txd_top``
     - one
     - 14,000 of its own
     - two ``fakeram_256x128``, two ``fakeram7_256x34``, the PLL ``u_pll`` (``txd_pll``)

The lane is hardened once and placed four times. Lanes 0 and 1 are placed R0 and lanes 2 and 3 MY, so that the link pins of every lane face the centre. The sign-off configurations are ``signoff/txd_lane.toml`` and ``signoff/txd_top.toml``. The cell limits locked there are twice the planned counts, and the project tracks its own counts against the planned ones in the run table.

The sizing parameter ``LANE_TEXELS`` in ``txd_pkg`` sets the texels that a lane rebuilds a cycle. It is 8, and the accepted range is 4 to 16. Throughput scales with it up to 8. Above 8, the 256-bit texel port and the link hold a lane to 8 texels a cycle. The rate target needs at least 8. It is set once, after the first synthesis, to the value whose lane comes nearest 24,000 cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional mode
     - shift mode
   * - ``core_clk``
     - ``u_pll/CLK_OUT``
     - 943 ps, created on the pin
     - ``scan_clk`` through the PLL bypass
   * - ``pclk``
     - port
     - 10 ns
     - 10 ns
   * - ``ref_clk``
     - port
     - 26.042 ns
     - 10 ns
   * - ``scan_clk``
     - port
     - not defined
     - 10 ns

The lane has one clock port, ``clk``, which is 943 ps in the functional mode and 10 ns in the shift mode. Every clock is asynchronous to every other. Crossings are bounded with ``set_max_delay -ignore_clock_latency`` and cut for hold with ``set_false_path -hold``, never with clock groups, so each crossing keeps a checked delay. Uncertainty is 28 ps for setup and 8 ps for hold on every clock. Timing uses 5% derates, and 10% on the SRAM views, which exist at the typical corner only.

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In the shift mode both are 1, the PLL's ``BYPASS`` follows ``scan_mode`` and passes ``scan_clk`` to ``CLK_OUT``, and the tester drives ``pclk`` and ``ref_clk`` at 100 MHz.

Every crossing goes through a wrapper. ``txd_sync`` is a two-flop synchronizer for levels, and ``txd_rst_sync`` a two-flop reset synchronizer. Multi-bit values cross only under a request and acknowledge handshake, with the value held stable until it is acknowledged. These are the crossings:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - content
   * - ``pclk``
     - ``ref_clk``
     - PLL word request with its held word, and the acknowledge back
   * - ``pclk``
     - ``core_clk``
     - ``COUNT_EN``, flush request, counter snapshot request
   * - ``core_clk``
     - ``pclk``
     - ``CORE_READY``, flush acknowledge, snapshot acknowledge with the held count
   * - ``ref_clk``
     - ``core_clk``
     - reference reset and PLL update in progress, which hold the core in reset
   * - PLL ``LOCK``
     - ``core_clk``, ``pclk``, ``ref_clk``
     - lock, asynchronous at the PLL pin

Resets
------

Each reset pin feeds a ``txd_rst_sync`` in its own domain, and every register uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The core hold combines the synchronized ``rst_n``, the reference reset, the reference side's update flag and ``LOCK``, each synchronized to ``core_clk``. A counter releases the core 16 cycles after the last of them clears. The counter's output register drives the core reset, which reaches the lanes through the band register and the register behind each lane's ``rst_n`` pin, and a separate register drives ``l2_rst_n``. The reference reset also reaches ``pclk`` through its own synchronizer, and clears the APB-side PLL word copy, its request flag and the flag of a word that waits for an earlier request, so that an APB reset alone leaves the PLL locked and its words unchanged.

The minimum length of each reset, its derivation, what a reset of one domain alone does and the value of every port in reset are given in the interface document, section "Resets".

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - unit
     - level
     - job
   * - ``txd_req``
     - top
     - request port and request queue, assigns request ``k`` to lane ``k mod 4``
   * - ``txd_hcache``
     - top
     - 256 sets of two ways, one 256x128 data and one 256x34 tag SRAM a way, valid and LRU bits in flops. It blocks on a miss, squashes the younger requests in the lookup stages and replays them from the request queue after the fill.
   * - ``txd_fetch``
     - top
     - computes the pair's line address, builds the 48-bit L2 requests for header fills and bodies, reserves lane staging, keeps the in-order queue of up to 64 outstanding fetches
   * - ``txd_ret``
     - top
     - 512-bit return register, credits, routes each beat to the header fill register or a lane link
   * - ``txd_link``
     - top, one a lane
     - three-slot beat buffer at the centre, 128-bit quarter-beat link and decode command to the lane
   * - ``txd_apb``
     - top
     - APB3 registers on ``pclk``
   * - ``txd_pllctl``
     - top
     - PLL words in the ``ref_clk`` domain, lock synchronizers, the core hold and its release counter
   * - ``txd_pll``
     - top
     - black box with its stub, abstract and timing model
   * - ``txd_ingress``
     - lane
     - takes commands and quarters, writes staging, forwards quarters directly to align
   * - ``txd_stage``
     - lane
     - 1 KB staging in two 64x64 register files side by side, 64 rows of 128 bits, returns freed beats to the top
   * - ``txd_align``
     - lane
     - forms the bit window of one subblock, finding the second subblock of a pair from the first one's widths
   * - ``txd_extract``
     - lane
     - splits the window into widths, minimums, quad deltas and pixel deltas
   * - ``txd_recon``
     - lane
     - adder tree, one quad base (minimum plus quad delta) shared by the four texels of a quad, then the pixel adds
   * - ``txd_obuf``
     - lane
     - 8 KB ping-pong buffer in four 64x256 SRAMs, 256-bit valid/ready texel port

A request enters ``txd_req`` and is looked up in ``txd_hcache``. On a hit, ``txd_fetch`` computes the pair's line address from the header, reserves one or two staging beats of the lane, sends the lane its command and queues the body request. On a miss the header line is fetched first. ``txd_ret`` grants credits and passes each returning beat to the header fill register or to the lane's link buffer at the centre. The link carries the beat to the lane as four 128-bit quarters, so only 128 bits a lane leave the centre and the 512-bit return stays inside the centre slot. The lane stages the body, aligns each subblock, extracts its fields, rebuilds the texels and writes one 512-bit subblock at a time into the output buffer. Even subblocks go to SRAMs 0 and 1 and odd ones to SRAMs 2 and 3. When a write and a read meet on one pair of SRAMs in a cycle, the write wins and the read waits a cycle.

SRAMs, clock gates and synchronizers sit behind wrappers (``txd_ram_obuf``, ``txd_rf_stage``, ``txd_ram_hdata``, ``txd_ram_htag``, ``txd_cg``, ``txd_sync``, ``txd_rst_sync``), with each macro instance named ``u_mem``. The hardest unit is the lane datapath (``txd_align``, ``txd_extract``, ``txd_recon``), which extracts fields of variable width at 8 texels a cycle.

Rates and staging depth
-----------------------

One request a cycle is 32 texels a cycle. Because requests go to the lanes in turn, a lane takes one request every four cycles, which is 8 texels a cycle, or one subblock every two cycles. A half-size pair is one 512-bit beat, so the return carries exactly one request's body a cycle, and each lane's 128-bit link carries one beat every four cycles. A pair above half size needs two beats and halves the rate while it passes.

Staging holds 16 beats a lane (two 64x64 register files side by side, 64 rows of 128 bits). At the full rate a lane consumes one beat every four cycles, so a staging beat must come back within 64 cycles of its reservation. The loop runs through these stages:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - reservation in the lookup to the L2 request register
     - 1
   * - L2 latency, from the request's acceptance to its first beat
     - L
   * - return register
     - 1
   * - link slot and four quarters
     - 5
   * - lane ingress, with the last quarter forwarded to align
     - 1
   * - ``link_free`` register and the band back to the centre
     - 1
   * - staging counter update
     - 1

The block's own stages take about 10 cycles, so the staging hides an L2 latency of about 54 cycles at the full rate. Above that, the rate falls to about 32 x 64 / (L + 10) texels a cycle, for example 27.7 at L = 64. The testbench's L2 model stays within 54 cycles.

Link slots
----------

The L2 answers a credit granted in cycle ``t`` with a beat in cycle ``t+L``, with ``L`` from 2 to 6. The beat is in the return register in cycle ``t+L+1`` and in its link slot from cycle ``t+L+2``, and its quarters leave in cycles ``t+L+2`` to ``t+L+5``. The slot's credit is released two cycles before the last quarter leaves, in cycle ``t+L+3``, so a slot is committed for ``L+3`` cycles. A new beat for the same slot then arrives no earlier than cycle ``t+L+5``, when the last quarter leaves. At the full rate each lane receives a credit every four cycles, so the slots committed at once are ``ceil((L+3)/4)``.

.. list-table::
   :header-rows: 1

   * - credit latency L
     - cycles a slot is committed
     - slots needed a lane
   * - 2 (shortest)
     - 5
     - 2
   * - 3
     - 6
     - 2
   * - 4
     - 7
     - 2
   * - 5
     - 8
     - 2
   * - 6 (longest)
     - 9
     - 3

Each lane's link buffer therefore has three slots. With two slots at L = 6, a lane would receive two beats every nine cycles, which is 28.4 texels a cycle for the block. The header fill register is one slot, because the cache blocks on a miss.

Latency budgets
---------------

Cycles count from the edge that captures the item at the top's port.

.. list-table::
   :header-rows: 1

   * - edge
     - request to header at the farthest lane
   * - 0
     - request register
   * - 1
     - tag and data SRAM read
   * - 2
     - SRAM data and tag compare
   * - 3
     - way select and command
   * - 4
     - band register
   * - 5
     - lane register (limit 6)

.. list-table::
   :header-rows: 1

   * - edge
     - body beat to its subblock in the output buffer
   * - 0
     - return register
   * - 1
     - link slot
   * - 2 to 5
     - quarters 0 to 3 on the link
   * - 6
     - lane ingress register, forwarding the quarter directly to align
   * - 7
     - align
   * - 8
     - extract
   * - 9
     - quad add
   * - 10
     - pixel add
   * - 11
     - output buffer write of a subblock that ends in quarter 3
   * - 13
     - output buffer write of the next subblock, two cycles later (limit 14)

The worst case is a pair whose first subblock ends in the last quarter of its beat, such as the lopsided half-size pair of 400 and 100 bits. Both subblocks then wait for quarter 3, and the second is written at edge 13. Without the forward from ingress to align, the quarter would be written to staging and read back, and the second subblock would be written at edge 15. The output buffer's read latency then adds a fixed number of cycles before the texel port shows the words. The project's latency check measures both figures.

The tables are the budgets. The design as built is shorter. The link sends quarter 0 from the return register at edge 1, so the lane captures quarter 3 at edge 5, and the lane aligns, extracts and adds in two stages after its ingress register. The latency check (``make latency``, on the RTL) measures 5 cycles from request to header and 10 cycles from beat to the second subblock of the worst split in the output buffer, with an output-buffer read latency of 3 cycles.

Lane port budgets
-----------------

The lane is timed with port budgets that count from the mean register arrival of the lane clock. Because the top's registers are clocked at the same arrival as the lanes' (see the clock plan), the budgets need no skew term. The budgets are the lane's contract with the top. The lane is signed off against them, and the top must deliver every port within them, so that a later change at either level can be judged at that level alone.

The budgets are set from the built top, and each boundary path's flat slack is split between the levels as follows:

* The top's figure for each port group is measured on the routed design of both levels, one corner a session. The times at a lane pin come from the top timed against the lane's extracted models, where the pin is a timing point of its own. In the flat design a lane pin lies inside a net, and the timer gives it the times of the net's driver, which for a lane output is the lane's last cell, so that the lane's own wire to its pin, which the lane's sign-off already counts, would be counted as the top's. Each lane's mean register arrival comes from both levels timed flat. For a lane input it is the arrival at the lane pin after that lane's mean register arrival, the latest of the four lanes for max and the earliest for min. For a lane output it is the time that the top uses outside the pin, counted as the lane's output delay counts it. Uncertainty is left out, because the lane's own constraints add it.
* The max budget is the latest figure at SS plus 20 ps, rounded up to 5 ps, and the min budget is the earliest figure at either corner less 10 ps, rounded down to 5 ps. The lane keeps the rest of each path, and its sign-off must show no negative slack against the budgets.
* In every build the top must keep at least 15 ps at the max side at SS and 10 ps at the min side at FF, and must keep the budget at the other corner. The 5 ps between the 20 ps of the derivation and the 15 ps that every build must keep absorb the change of the top's figures from one build to the next.
* The top is built again on the budgets. Where it then keeps less than its margin at one end, that end is set again by the same rule from the new build's figure. Where the miss at the max side comes from hold buffers that the top's path carries for its min side, the min budget moves down instead, as far as the lane keeps at least 20 ps of hold slack, rounded to 5 ps. The scan inputs' min budget was moved the same way, although the cause of their miss at the max side was not read. That is well clear of the 8 ps that the lane's own hold repair aims at, so the lane's layout does not change with it.

The top holds the budgets because its own flow times the lanes on budget views (``make lane-budget-views``, written by ``scripts/lane_budget_views.py`` from the lane's extracted timing models). In these views each lane input's setup or hold check, and each output's late or early clock to output, at the rising and at the falling edge, is what the budget leaves the top less its margin, wherever that is stricter than the extracted model. Each group takes the budget of the mode in which it is live, with that mode's clock period, so that the scan ports hold their shift-mode budgets against the 10 ns shift clock. The functional mode times no path to or from the lanes' scan ports by the clock. A clock to output set so keeps a slope of 0.01 ps/fF over the load, because the timer takes a driver's resistance from that slope and, with none, drops the delay of the wire behind the lane pin. The top's placement, clock tree, routing and repair stages then repair a boundary path that breaks a budget, even where flat timing would still close it. The top's checks count from the late or early arrival at a lane's clock pin, while the budgets count from the mean between them, so each check gets a credit of 10 ps at SS and 15 ps at FF back. At FF this leaves the flow about 5 ps stricter than flat timing on the lane inputs (run r50). Sign-off, flat timing and the hand-off views time the lanes on their extracted models.

Each group is set in the mode in which it is live. The link, reset and texel ports are set in the functional mode and keep the same budgets in the shift mode. The scan ports are set in the shift mode, against the shift clock of 10 ns, where they carry the tester's 3 ns at the west edge and the strip's wire. No top path reaches them in the functional mode, because the chains start at the top's scan ports, which that mode leaves unconstrained. There the lane still times its scan flops' scan inputs and its last scan flop's output, so it holds the scan ports to the link figures at the max side and to the shift mode's budgets at the min side.

The budgets were set from run r47, in which the top was built on budget views of the lane at the previous budgets, and moved where the top built on them (run r48) kept less than its margin. At run r50 the top kept 20.0 ps of the ``tex_ready`` and 16.3 ps of the ``tex_data*`` max budget, so neither max budget moved.

.. list-table:: Lane port budgets and the top's figures that set them (ps)
   :header-rows: 1

   * - lane ports
     - kind
     - mode
     - r47, SS max / min, FF min
     - later build, SS max / min, FF min
     - budget max / min
     - moved
   * - ``link_cmd_*``
     - input delay
     - func
     - 350.5 / 80.9, 23.7
     - -
     - 375 / 10
     - -
   * - ``link_qtr_*``
     - input delay
     - func
     - 585.7 / 44.4, 5.7
     - -
     - 610 / -5
     - -
   * - ``rst_n``
     - input delay
     - func
     - 506.2 / 126.4, 51.7
     - -
     - 530 / 40
     - -
   * - ``link_free``
     - output delay
     - func
     - 382.1 / 27.0, 22.2
     - -
     - 405 / 10
     - -
   * - ``tex_ready``
     - input delay
     - func
     - 497.8 / 6.8, -5.1
     - r48 503.5 / 21.6, 2.6, r50 500.0 / 13.4, 0.1
     - 520 / -30
     - min at r48 (53 ps of hold buffers in the top's path)
   * - ``tex_valid``
     - output delay
     - func
     - 430.6 / -0.1, 9.7
     - r48 442.7 / -5.2, 10.0
     - 465 / -20
     - max and min at r48
   * - ``tex_data*``
     - output delay
     - func
     - 457.2 / 1.2, 15.0
     - r48 484.1 / 11.6, 15.8, r50 463.7 / -12.1, 4.3
     - 480 / -20
     - min at r48 (a 43 ps hold buffer in the top's path)
   * - ``scan_in*``
     - input delay
     - shift
     - 4269.0 / 196.9, 87.7
     - r48 4298.9 / 315.5, 141.9
     - 4320 / 45
     - max and min at r48
   * - ``scan_out*``
     - output delay
     - shift
     - 4240.5 / 108.3, 68.3
     - -
     - 4265 / 55
     - -

The table ``constraints/txd_lane.budgets.tsv`` holds these budgets, and ``make lane-budgets`` writes them into both modes' lane constraints and into the lane's sign-off configuration, so that the two cannot disagree. ``make check-lane-budgets``, which CI runs, fails when either differs from the table.

Tightening the lane's output budgets by 25 ps or more (``tex_data*`` at 505 or 535 ps with ``tex_valid`` at 465 or 540 ps) crowded the east SRAM channel at the south edge, where the high texel words leave the lane, and the router stalled at 12 to 39 markers on M6 along the pin edge of SRAM 1 (run r49). That is why ``tex_data*`` was widened at its min side first.

The tables below compare the budgets with the built design of run r83 (release 1.7). They are generated by ``scripts/port_budgets.tcl`` (``make port-budgets``, which ``make flat-timing`` also runs) from the routed netlists and extracted parasitics of both levels at SS and FF, one corner a session, each group in its mode: the times at the lane pins from the top timed against the lane's extracted models, counted from each lane's mean register arrival in both levels timed flat, and the top's ports timed flat. The top margin is the budget less the latest figure at SS, and the earliest figure at FF less the budget. The lane slack is the worst setup and the worst hold slack of the group's paths, with the lane timed alone against its budgets as its sign-off times it, at the worse corner. ``make port-budgets`` fails when the top keeps less than 15 ps at the max side at SS or 10 ps at the min side at FF, when it breaks a budget at the other corner, or when a lane slack is negative.

.. list-table:: Lane ports, measured from the mean register arrival of each lane (ps)
   :header-rows: 1

   * - lane ports
     - kind
     - mode
     - budget max / min
     - SS max / min
     - FF max / min
     - top margin SS max / FF min
     - lane slack setup / hold
     - state
   * - ``link_cmd_*``
     - input delay
     - func
     - 375 / 10
     - 334.6 / 95.2
     - 197.1 / 33.2
     - 40.4 / 23.2
     - 203.0 / 48.8
     - met
   * - ``link_qtr_*``
     - input delay
     - func
     - 610 / -5
     - 557.4 / 60.5
     - 321.3 / 16.5
     - 52.6 / 21.5
     - 23.7 / 14.1
     - met
   * - ``rst_n``
     - input delay
     - func
     - 530 / 40
     - 410.0 / 189.1
     - 248.2 / 74.4
     - 120.0 / 34.4
     - 170.7 / 67.8
     - met
   * - ``link_free``
     - output delay
     - func
     - 405 / 10
     - 246.1 / 61.6
     - 168.8 / 40.2
     - 158.9 / 30.2
     - 278.4 / 70.2
     - met
   * - ``tex_ready``
     - input delay
     - func
     - 520 / -30
     - 498.1 / 10.7
     - 439.1 / -5.2
     - 21.9 / 24.8
     - 19.2 / 38.1
     - met
   * - ``tex_valid``
     - output delay
     - func
     - 465 / -20
     - 413.8 / -12.0
     - 397.8 / 7.3
     - 51.2 / 27.3
     - 172.5 / 67.4
     - met
   * - ``tex_data*``
     - output delay
     - func
     - 480 / -20
     - 441.1 / -15.5
     - 412.1 / 5.7
     - 38.9 / 25.7
     - 6.4 / 38.8
     - met
   * - ``scan_in*``
     - input delay
     - shift
     - 4320 / 45
     - 3967.9 / 198.4
     - 3543.6 / 92.8
     - 352.1 / 47.8
     - 5505.6 / 33.3
     - met
   * - ``scan_out*``
     - output delay
     - shift
     - 4265 / 55
     - 3871.0 / 152.6
     - 3508.2 / 86.7
     - 394.0 / 31.7
     - 5386.9 / 105.2
     - met

.. list-table:: Top ports, margin of each budget (ps)
   :header-rows: 1

   * - top ports
     - counted from
     - budget max / min
     - SS margin max / min
     - FF margin max / min
     - state
   * - north inputs
     - ``core_clk_out`` at its pin
     - 420 / 0
     - 66.3 / 25.7
     - 259.4 / 10.1
     - met
   * - north outputs
     - ``core_clk_out`` at its pin
     - 420 / 0
     - 107.2 / 121.2
     - 283.5 / 42.2
     - met
   * - south inputs
     - ``core_clk_out`` at its pin
     - 380 / 0
     - 78.1 / 118.3
     - 282.8 / 44.0
     - met
   * - south outputs
     - ``core_clk_out`` at its pin
     - 380 / 0
     - 20.3 / 103.6
     - 253.1 / 42.6
     - met
   * - APB inputs
     - ``pclk``
     - 5000 / 0
     - 4354.3 / 50.1
     - 4674.4 / 18.1
     - met
   * - APB outputs
     - ``pclk``
     - 5000 / 0
     - 4791.4 / 121.5
     - 4890.3 / 53.3
     - met

The top's figures are the worst slack of each group with its budget counted from the arrival of the core clock on ``core_clk_out`` at its pin (462 to 528 ps after the PLL pin at SS, 301 to 342 ps at FF), with the full uncertainty. APB counts from ``pclk`` as the constraints set it.

In run r83 every lane group keeps its budget at both ends, with the top keeping 21.9 ps or more at the max side and 23.2 ps or more at the min side, and every top budget is met.

The early estimate of 42 ps per 100 um of repeated band wire is replaced by the built top's own figures. The worst link path into lane 0 runs 366 um from its link register to the lane pin, through five LVT repeaters (BUFx2 to INVx4), in 317 ps at SS, about 87 ps per 100 um. The worst one into lane 3 runs 361 um in 289 ps, about 80 ps per 100 um (run r51, top timed alone on its extracted wires, late derate included). The top's repair sizes these repeaters only as far as the budgets ask, so the band runs at about twice the estimate's rate, and the link budgets absorb it.

``tex_ready`` leaves the lane the narrowest window, because the top's south budget of 380 ps counts from ``core_clk_out`` at its pin and the port's buffer and wire in the south strip come on top of it. Inside the lane, ``tex_ready`` reaches the enables of the output words' clock gates through the output buffer's control logic. The clock gates are clocked at the root of the lane's tree, about 150 ps before the mean register arrival, so that path has the least time of any. With ``tex_ready`` in the east SRAM channel, the path crossed the lane to the control logic at the west end and back, and the lane missed a budget of 485 ps by 19 ps after its timing repair. The pin now stands in the west channel beside ``tex_valid``, and the lane keeps 17.6 ps of setup slack on it at 520 ps (run r51).

Floorplan
---------

The strip runs from west to east: the west slot, lane 0, lane 1, the centre slot, lane 2, lane 3. A band of the top runs along the north of the lanes. It is needed because ASAP7's M7 is vertical and the lanes own M1 to M6, so no top wire can cross a lane from east to west. The lanes stand on a strip of top rows along the south edge, which holds the buffers of the ``tex*`` ports, because a top port cannot meet a lane pin directly.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - region
     - size (um)
     - contents
   * - lane (four)
     - 175 x 84
     - The four 64x256 SRAMs in one row along the south edge as two pairs, each pair's pin edges facing a channel of about 20 um (one SRAM MY, one R0). SRAMs 0 and 2, which share the low write word and feed the low half of the buffer, face the west channel, and SRAMs 1 and 3 the east one, so that no write word crosses the lane. The channels hold the read multiplexers, the write-data fan-out and the texel pins. The logic region lies to the north, with the two register files at the north edge beside the link pins. The 134 link pins stand on M5 at 0.192 um (four M5 tracks), in bus order from the east end, in the gaps between the top's M5 straps over the lane.
   * - south strip
     - 3 tall
     - ``tex*`` port buffers, under each lane
   * - channel, lanes 0 and 1, lanes 2 and 3
     - 10 wide
     - top repeaters only
   * - band
     - 14 tall
     - links to lanes 0 and 3 and the west link of lane 1, clock trunk, reset and scan, on M2, M4 and M6
   * - centre slot
     - 85 x 101
     - Both 256x128 SRAMs upright, the two tag SRAMs stacked, and the request, cache, fetch, return and link logic. The ``req_*``, ``l2_*`` and ``core_clk_out`` pins are on the north edge.
   * - west slot
     - 36 x 101
     - The PLL with its 4 um halo and its pins facing east, and the APB and reference logic. The ``pclk``, ``presetn``, ``apb_*``, ``ref_clk``, ``ref_rst_n``, ``rst_n`` and ``scan_*`` pins are on the west edge.

The lane width follows from its SRAM row. A ``fakeram7_64x256`` is 33.25 x 46.8 um, so four of them take 133 um, and two channels of about 20 um bring the row to about 175 um. The lane height is 84 um, the height of the upright 256x128 data SRAMs in the centre slot (16.72 x 84 um), so the band and the south strip run straight along the whole strip. The centre slot holds 42.4 um of SRAM width (two data SRAMs and the stacked 8.93 x 42 um tag SRAMs) and about 42 um of logic. The west slot fits the PLL's 22 x 28 um outline with its halo (30 x 36 um) beside the APB and reference logic.

The die is then 36 + 4 x 175 + 2 x 10 + 85 = 841 um wide and 3 + 84 + 14 = 101 um tall, 8.3:1. SRAMs are not rotated, because their M4 pins would then lie on a horizontal edge. Channels between lanes are 10 um against the 12 um limit, and the lanes abut the centre and west slots.

Lane utilization is the standard-cell area over the lane's core area less the macros and their halos, as measured by the project's floorplan check. The lane's 14,700 um\ :sup:`2` less 6,692 um\ :sup:`2` of macros and about 1,670 um\ :sup:`2` of 2 um halos leaves about 6,300 um\ :sup:`2`. At 53% that holds about 3,350 um\ :sup:`2` of cells, which is 0.14 um\ :sup:`2` a cell for 24,000 cells (estimate). The lane's cell area is the largest unknown in these figures, so the lane width is recomputed from the first synthesis at 53%, keeping the height, and the strip should stay near 8:1.

The band carries about 300 signal wires in its busiest section (two links of about 135 wires, the reset and the scan wires). At 14 um it offers about 290 tracks of M4 at 48 nm pitch and 220 of M6 at 64 nm, less the double-width clock trunk on M6, so it is about two thirds full (estimate).

Clock plan
----------

The PLL output feeds a trunk of strong buffers, with a double-spacing rule at the minimum width, along the band to the centre. (The kit has no legal M4 to M7 width between the minimum and five times it, so a double-width rule is not built.) From there four branches reach the lanes' ``clk`` pins at the middle of their north edges. The trunk is about 410 um and the longest branch about 315 um. At about 35 ps per 100 um for the trunk and 42 ps for the branches, a lane pin is reached about 280 ps after the PLL pin, and the lane's own tree adds about 180 ps (estimates). The built lane's tree of LVT buffers takes about 180 to 220 ps from its pin. Registers of both levels are therefore clocked about 460 to 560 ps after the PLL pin, against the 595 ps insertion limit.

The top's local trees and clock gates are fed from the trunk through chains of delay buffers that stand at the trunk, and each group's chain is set so that its registers are clocked at the lanes' register arrival, so that flat skew over every register of both levels stays within 100 ps and the lane budgets count from the same edge. The groups and branches are aligned first on placement estimates and then on global routes, with the clock layers' values corrected against extraction; the ECO stage balances the lane pins again on the extracted wires. The SRAMs hang on the register trees, not on a separate macro tree. A further branch from the centre drives ``core_clk_out`` on the north edge and is delayed to reach the port at the common register arrival, so that the neighbours clock their port registers in phase with the block's. Skew and insertion are measured flat, across both levels, by the project's own script.

Power plan
----------

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - feeds
   * - ``VDD``
     - 0.7 V at TT, 0.63 V at SS
     - every cell and SRAM
   * - ``VSS``
     - 0 V
     - every cell, SRAM and the PLL
   * - ``VDD_PLL``
     - 0.7 V
     - the PLL alone

A lane has M1 and M2 rails, M5 and M6 straps and its power pins on M6. The top has rails and M5 and M6 straps in its own regions, M7 straps that land on the lanes' M6 pins, and an M8 and M9 mesh fed from a bump array. The top's straps are sized as follows (each pitch is that of one rail):

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - purpose
   * - M7
     - 0.544 um
     - 10.8 um
     - crosses the lanes and lands on their M6 pins
   * - M7
     - 0.6 um
     - one VDD and VSS pair a lane
     - astride the centre of each lane's supply pins, where the drop analysis feeds the lane's current
   * - M8
     - 1.8 um
     - 6 um
     - spreads the current along the strip to the M7 straps
   * - M9
     - 1.8 um
     - 6 um
     - takes the bumps' current down to M8
   * - bumps
     - 16 um long on M9
     - columns 25 um apart, rows 18.5 um apart
     - one column on the centre of each lane's supply pins and every 25 um across the lane, the slots and channels filled at 25 um or more; VDD and VSS alternate along each row and each column, so each rail's bumps are 50 um apart along a row

M8 and M9 are as resistive as M7 in this kit (about 0.4 ohm a square), so the mesh is as dense as the deck's 2 um width limit and 1 um spacing allow. The PLL's M8 straps lie on the core's M8 tracks, and its VSS straps are joined to the core's across the 4 um halo, because the grid cuts the core's straps round the PLL. The PLL's ``VDD_PLL`` and ``VSS`` pins are on M7 inside its outline, and ``VDD_PLL`` reaches them over M8 and M9 from two dedicated bumps. Over the PLL, M1 to M7 carry no signal wire and no core strap, and no cell stands within 4 um of it.

A lane's current flows through the top's grid before it reaches the lane's, so the two drops add. The 2% limit is shared out as 0.5% in the lane and 1.5% at the top. The PLL rail has no lane share and is held to the top's 1.5%. Its 3 mW at 0.7 V is about 4.3 mA, so the path from the two bumps to the PLL pins may have up to about 2.4 ohm (estimate). The macro powers used for the analysis are the specification's locked limits:

.. list-table::
   :header-rows: 1

   * - macro
     - power
     - count
   * - ``fakeram7_64x256``
     - 4 mW
     - 16
   * - ``fakeregfile_64x64``
     - 1.5 mW
     - 8
   * - ``fakeram_256x128``
     - 5 mW
     - 2
   * - ``fakeram7_256x34``
     - 2 mW
     - 2
   * - ``txd_pll``
     - 3 mW
     - 1

The logic's share comes from the activity of the sustained workload run.

Spare cells
-----------

Once the base layers are fixed, a fix can only be made in metal, so both levels carry spare gates and flops from release 1.4 on. They are laid in groups of 26 cells and one tie cell, and every group holds the same mix:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - intended use
   * - ``AND4x1``
     - 4
     - all-ones and equality trees
   * - ``XNOR2x2``
     - 4
     - bitwise compare
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - general logic
   * - ``AND2x2``, ``OR2x2``
     - 2 each
     - enables and qualifiers
   * - ``AO22x1``
     - 2
     - two-way select, with an ``INVx2`` on the select
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - inverting select
   * - ``INVx2``
     - 2
     - inversion
   * - ``BUFx4``
     - 2
     - repeaters for a long ECO net
   * - ``SDFHx1``
     - 2
     - a state bit, a pipeline stage or a synchronous reset
   * - ``TIELOx1``
     - 1
     - ties every input of the group low

All are RVT, because a metal-only change cannot swap a cell's threshold afterwards and RVT serves both a repair and a new path. A group takes 3.40 um\ :sup:`2`.

The groups stand at the registers that a late fix is most likely to touch. Each place is the centre of the ungated registers of one unit once they are placed, and the groups of a place are laid side by side at the nearest free spots, clear of macros and their 2 um halos. At the top they also keep out of the band, the south strip and the channels, which carry the links, the texel buffers and the repeaters, so they stand in the west and centre slots even where the placer has spread a unit's registers into the band:

.. list-table::
   :header-rows: 1

   * - level
     - place
     - registers
     - groups
   * - lane
     - ingress, stage, align and output buffer control
     - ``u_ingress``, ``u_stage``, ``u_align``, ``u_obuf``
     - 1 each
   * - top
     - event counters
     - ``u_ctl.u_csr`` counters and snapshot
     - 8
   * - top
     - APB registers
     - ``u_ctl.u_apb``
     - 1
   * - top
     - request and return control
     - ``u_req``, ``u_ret``
     - 2 each
   * - top
     - links
     - ``u_link0`` to ``u_link3``
     - 1 each
   * - top
     - fetch and cache control
     - ``u_fetch``, ``u_hcache``
     - 1 each

The eight groups at the counters hold 32 ``XNOR2x2`` and 32 ``AND4x1``. That is enough for a 32-bit equality compare (32 ``XNOR2x2``, ten ``AND4x1`` and an ``AND2x2``) with its enable, or for an all-ones detection on each of the three 32-bit event counters (ten ``AND4x1`` and an ``AND2x2`` each) with the gate that holds its increment. The single groups elsewhere give a few flops, selects and gates for a changed handshake or state bit.

A lane holds 4 groups (108 cells, 13.6 um\ :sup:`2`, about 0.4% of its cell area) and the top 19 groups (513 cells, 64.5 um\ :sup:`2`, about 1.1% of its cell area), 945 spare cells on the die. The spares count in the lane's utilization, which includes every standard cell. They add 0.2 points to it, so the lane stays at 53% and the outline does not change.

Every input of a group, the flops' ``D`` included, is tied low through the group's own ``TIELOx1``, and the outputs are left open. The gates, the ties and the tie nets are marked dont_touch, so that timing repair neither sizes nor removes them. The spare flops are clocked from the ungated clock of the registers at their place (the lane's ``clk``, the top's core clock, and ``pclk`` at the APB registers), so that the clock tree already reaches them and an ECO needs no new clock wire. They have no reset, because the kit's scan flops have none, so a fix that needs one gates the reset into ``D`` with a spare gate, as the design's synchronous resets are built. They are scan flops on ``scan_en`` and are stitched into the chains with the other registers, so they are tested and shift like any register. In function mode they capture the tied ``D``, and their outputs reach only the next scan input.

In the lane the groups are inserted after the first global placement, before the scan chains are stitched, so that the spare flops join the chains and the ``scan_en`` tree by location. They are held in place through the timing-driven placement that follows, so that the logic is placed around them, and are legalized with the rest. At the top the first placement has no timing and spreads the logic over the band, so it gives no useful places. There the groups are inserted after the timing-driven placement, and the spare flops join the chains when the clock tree stage stitches them again by leaf. At both levels the clock tree is built to the spare flops. ``make check-spares`` counts the spare cells of both routed layouts by place and cell against the mix and the places above.

Test
----

Every register is scan-replaced with an ``SDFHx*`` flop, whose QN output inverts the chain. The chains are stitched by location after a first placement. Each lane has four chains on its ``scan_in[3:0]`` and ``scan_out[3:0]``. The top adds four core chains, one APB chain and one reference chain, and brings all 22 chains out on the west edge:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock in the shift mode
   * - ``[4k+3:4k]``, k = 0 to 3
     - lane ``k``
     - ``scan_clk`` through the PLL bypass
   * - ``[19:16]``
     - top core
     - ``scan_clk`` through the PLL bypass
   * - ``[20]``
     - APB
     - ``pclk``
   * - ``[21]``
     - reference
     - ``ref_clk``

Each chain stays in one clock domain, so no chain needs a lockup latch. ``scan_en`` is buffered as a tree at the top, with its own tree inside each lane, and it also drives the ``SE`` pin of every clock gate so that gated registers shift. ``scan_mode`` selects the PLL bypass, so the core clock is ``scan_clk`` while shifting. A lane of 24,000 cells holds roughly 6,000 registers, about 1,500 a chain (estimate). A scan-shift simulation flushes every chain.

Verification plan
-----------------

The reference model comes before the RTL. It encodes and decodes the format, builds headers, computes pair addresses and gives the texel-port order of every request. Its self-test encodes and decodes random surfaces and every coded size from 64 to 704 bits, and checks every case file against the model. It passes, and it was seen to fail on a decoder that ignored bit 3 of the width fields and on one that took the wrong quad for a pixel. The case generator writes three sets into ``tests/cases/``: ``halfsize`` (the workload), ``boundary`` (the format's edge cases) and ``random``. The testbenches read them and check every texel word against them.

The top testbench is written from the interface document, independently of the RTL. Its runs are ``txd_top_tb`` with these arguments:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - run
     - covers
   * - ``+test=workload``
     - sustained half-size workload with header hits at the shortest credit latency, prints ``FIGURE texels_per_cycle``, gives the activity for power
   * - ``+test=workload_slow``
     - the same at the longest credit latency
   * - ``+test=misses``
     - back-to-back requests to cold superblocks and full sets, squash and replay
   * - ``+test=backpressure``
     - texel ports held with ``tex_ready`` low, and ``l2_req_ready`` low
   * - ``+test=apb``
     - register map, errors, counters, flush against traffic and against a fill in flight
   * - ``+test=pll``
     - PLL word writes in traffic, the core hold until the PLL word update has ended
   * - ``+test=reset_core``
     - ``rst_n`` alone at its minimum length in traffic and in each cycle of a two-beat response, then an access in the first cycle after it
   * - ``+test=reset_apb``
     - ``presetn`` alone in each cycle of a PLL word transfer and of a flush and counter handshake
   * - ``+test=reset_ref``
     - ``ref_rst_n`` alone in each cycle of a PLL word transfer
   * - ``+test=reset_all``
     - the three resets together at their minimum lengths from a random start state
   * - ``+test=random +seed=N``
     - random traffic on the ``random`` set with random credit latency and backpressure
   * - ``+test=malformed``
     - bodies that claim more than their beats hold and a header that points at random lines, on lane 0 among good traffic: four words for every request and the block keeps running

The lane testbench ``txd_lane_tb`` has the runs ``+test=stream``, ``+test=cases``, ``+test=backpressure``, ``+test=random +seed=N`` and ``+test=malformed``. Each bench ends with ``BENCH PASS`` or prints ``BENCH FAIL``. The top runs take under 40 s together in Verilator.

The link protocol and the header-cache pipeline are model-checked in Murphi before their RTL is written, with ``formal/txd_link.m`` and ``formal/txd_hcache.m``, run by ``make model`` outside CI. The link model holds the request, credit, beat and reset messages at the smallest size at which beats collide (two lanes of two slots and one header fill), treats a message that a state does not expect as an error, and checks that no beat arrives without a credit or overruns a slot, that beats reach their destination in order, that no response of a request accepted before a reset is used after it, and that traffic cannot deadlock. The cache model follows the lookup pipeline cycle by cycle with one set of two ways, three headers, the squash and replay and the flush, and checks that no set holds a tag twice, that every lookup uses the header in L2, that requests complete in order and that a flush leaves no old header. Both models pass, and each of their faulty variants fails with its own counterexample. The protocol models chapter gives their sizes, what they found and decided, what they leave out, and the bench case that each counterexample became. Its main finding is that a link slot's credit may be on the port at the earliest three cycles before the slot's last quarter leaves. A release two cycles ahead keeps one cycle of margin. The RTL releases at the three-cycle limit, which a separate run of the link model with that timing passed (2.3 million states in 330 s, over the five-minute bound of ``make model`` and so not part of it), so any extra register on the return path would overflow a slot.

The project's own checks cover what the sign-off command does not measure. ``scripts/check_floorplan.tcl`` and ``scripts/check_top_floorplan.tcl`` hold the placed levels to the floorplan and scan targets, the lane's in CI. ``make scan-lane`` shifts patterns through every chain of the placed lane and ``make scan-flat`` through every chain of the routed top with its four lanes, clocked from ``scan_clk`` through the PLL bypass, ``make xcheck-lane`` and ``make xcheck-top`` run the synthesized netlists in four states and fail on an unknown control output after reset, ``make latency`` measures the two latency figures and the output buffer's read latency on the RTL, and ``make vt-lane`` measures the SLVT share of the whole design and of each level. ``scripts/flat_timing.tcl`` times both levels flat with extracted parasitics and compares every lane pin with the top's timing against the lane's views, ``scripts/clock_check.tcl`` measures insertion and skew over every register of both levels, and ``scripts/pll_check.tcl`` checks the PLL keep-out and its rail. The tests README gives what each check leaves out. The figures in this document that are marked as estimates come from the wiring and cell estimates above, not from any run.

RTL freeze
----------

The RTL is frozen at commit ``358fe80``, which holds ``rtl/`` and ``models/`` as the runs of release 1.6 use them. It was first frozen at commit ``2be477d``, on which every release up to 1.3 was built, and has changed since for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - release
     - units
     - change and reason
   * - 1.4
     - ``txd_csr``, ``txd_ret``, ``txd_apb``, ``txd_ctl``, ``txd_top``, ``txd_pkg``
     - the read-only register ``BEAT_COUNT`` (APB 0x1C), which release 1.3 added as an ECO on the routed top
   * - 1.6
     - ``txd_csr``
     - the counters hold at all ones, which release 1.5 made them do by an ECO on the routed top
   * - 1.6
     - ``txd_apb``
     - a PLL word and a counter select are taken only at an edge that samples the access phase, because a PLL word write that ``presetn`` cut in its setup phase loaded the bus contents that followed (testbench run ``reset_apb``)
   * - 1.6
     - ``txd_align``
     - the waits for a subblock's header and for a part's rows also end once every row that the command announces is in, because a body that claims more bits than its beats hold stopped the lane and then the request port (testbench runs ``malformed`` of both levels)

The ports, the lane's interface and the data paths on well-formed input did not change. The benches, coverage and mutants pass at both levels on the frozen RTL in the sign-off command's function checks.

From the freeze commit on, an RTL change needs a reason from a sign-off report, a review or a failing test, and the design review table gets a row for any change of the architecture.
