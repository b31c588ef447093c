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

The sizing parameter ``LANE_TEXELS`` in ``txd_pkg`` sets the texels that a lane rebuilds a cycle. It is 8, and the accepted range is 4 to 16. Throughput scales with it, and the rate target needs at least 8. It is set once, after the first synthesis, to the value whose lane comes nearest 24,000 cells.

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

Each reset pin feeds a ``txd_rst_sync`` in its own domain, and every register uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The core hold combines the synchronized ``rst_n``, the reference reset, the reference side's update flag and ``LOCK``, each synchronized to ``core_clk``. A counter releases the core 16 cycles after the last of them clears. The counter's output register drives the core reset, which reaches the lanes through the band register and the register behind each lane's ``rst_n`` pin, and a separate register drives ``l2_rst_n``. The reference reset also reaches ``pclk`` through its own synchronizer, and clears the APB-side PLL word copy and its request flag, so that an APB reset alone leaves the PLL locked and its words unchanged.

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

The lane is timed with port budgets that count from the mean register arrival of the lane clock. Because the top's registers are clocked at the same arrival as the lanes' (see the clock plan), the budgets need no skew term. The top's wiring is estimated at about 42 ps per 100 um of repeated M6 at SS (BUFx12f repeaters), and the farthest lane pin is about 260 um of band wire from the centre registers.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - lane ports
     - input delay max / min
     - output delay max / min
     - derivation (estimates)
   * - ``link_cmd_*``, ``link_qtr_*``, ``rst_n``
     - 350 ps / 20 ps
     -
     - 60 ps clock to output of the band register, about 190 ps of band wire and repeaters (109 ps for 260 um, plus fan-out buffers and the turn into the lane pin), about 100 ps margin
   * - ``link_free``
     -
     - 450 ps / 0
     - about 190 ps of band wire back to the centre and 30 ps of setup at the top register, the rest margin
   * - ``tex_ready``
     - 420 ps / 20 ps
     -
     - the top's south budget of 380 ps plus about 40 ps for the buffer in the south strip
   * - ``tex_valid``, ``tex_data``
     -
     - 420 ps / 0
     - the top's south budget of 380 ps plus about 40 ps for the buffer in the south strip

The minimum input delay of 20 ps is the fastest clock to output of a top register with a short wire at the fast corner. Every lane input is captured in a register and every lane output comes from one, so at 943 ps, less 28 ps of uncertainty, the lane keeps at least 465 ps for its own share of each port path. The south budgets are held at the top and by flat timing, not by the lane's locked limits.

The tables below compare the budgets with the built design. They are generated by ``scripts/port_budgets.tcl`` (``make port-budgets``, which ``make flat-timing`` also runs) from the routed netlists and extracted parasitics of both levels of run r45, timed flat at SS and FF, one corner a session. Every group is timed in the functional mode except the scan ports, which are timed in the shift mode. For a lane input, the figure is the arrival at the lane pin after the mean register arrival of that lane, the latest of the four lanes for max and the earliest for min. For a lane output, it is the time that the pin's required time leaves outside the lane, counted as the lane's output delay counts it. Uncertainty is left out of the lane figures, because the lane's own constraints add it. The margin is the budget less the measured max, and the measured min less the budget.

.. list-table:: Lane ports, measured from the mean register arrival of each lane (ps)
   :header-rows: 1

   * - lane ports
     - kind
     - budget max / min
     - SS max / min
     - FF max / min
     - margin max / min
     - state
   * - ``link_cmd_*``
     - input delay
     - 350 / 20
     - 503.2 / 89.4
     - 264.1 / 31.4
     - -153.2 / 11.4
     - max broken by 153.2 ps
   * - ``link_qtr_*``
     - input delay
     - 350 / 20
     - 631.5 / 63.3
     - 342.1 / 19.2
     - -281.5 / -0.8
     - max broken by 281.5 ps, min broken by 0.8 ps
   * - ``rst_n``
     - input delay
     - 350 / 20
     - 692.3 / 115.3
     - 361.4 / 42.6
     - -342.3 / 22.6
     - max broken by 342.3 ps
   * - ``link_free``
     - output delay
     - 450 / 0
     - 505.7 / 1.2
     - 293.5 / 4.6
     - -55.7 / 1.2
     - max broken by 55.7 ps
   * - ``tex_ready``
     - input delay
     - 420 / 20
     - 457.1 / -9.7
     - 425.0 / -16.2
     - -37.1 / -36.2
     - max broken by 37.1 ps, min broken by 36.2 ps
   * - ``tex_valid``
     - output delay
     - 420 / 0
     - 429.0 / 17.7
     - 409.4 / 7.3
     - -9.0 / 7.3
     - max broken by 9.0 ps
   * - ``tex_data*``
     - output delay
     - 420 / 0
     - 435.8 / 5.5
     - 412.5 / 3.1
     - -15.8 / 3.1
     - max broken by 15.8 ps
   * - ``scan_in*``
     - input delay
     - 350 / 20
     - 4316.3 / 176.9
     - 3685.4 / 83.6
     - -3966.3 / 63.6
     - max broken by 3966.3 ps
   * - ``scan_out*``
     - output delay
     - 450 / 0
     - 4206.4 / 53.5
     - 3677.9 / 53.8
     - -3756.4 / 53.5
     - max broken by 3756.4 ps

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
     - 31.6 / 37.1
     - 227.6 / 17.9
     - met
   * - north outputs
     - ``core_clk_out`` at its pin
     - 420 / 0
     - 64.9 / 136.0
     - 289.3 / 47.9
     - met
   * - south inputs
     - ``core_clk_out`` at its pin
     - 380 / 0
     - 25.0 / 80.2
     - 247.7 / 18.0
     - met
   * - south outputs
     - ``core_clk_out`` at its pin
     - 380 / 0
     - 74.1 / 74.3
     - 230.2 / 24.0
     - met
   * - APB inputs
     - ``pclk``
     - 5000 / 0
     - 4489.6 / 42.7
     - 4744.2 / 13.7
     - met
   * - APB outputs
     - ``pclk``
     - 5000 / 0
     - 4796.9 / 119.0
     - 4890.5 / 53.9
     - met

The top's figures are the worst slack of each group with its budget counted from the arrival of the core clock on ``core_clk_out`` at its pin (477 to 546 ps after the PLL pin at SS, 311 to 354 ps at FF), with the full uncertainty. APB counts from ``pclk`` as the constraints set it.

The built top breaks these budgets (run r45):

* The link inputs of the lanes arrive up to 282 ps later than the lanes were timed for at SS (``link_qtr_*``), and the command and reset paths miss by 153 and 342 ps. The earliest link arrivals are up to 0.8 ps below the lanes' 20 ps at FF. ``link_free`` leaves the lanes 55.7 ps later than its budget at SS. Flat timing still closes every path through the link pins at SS and FF, because the lanes' own paths at these pins are shorter than the budgets allow for.
* ``tex_valid`` and ``tex_data`` leave the lanes up to 15.8 ps later than their budget at SS, and ``tex_ready`` misses its max by 37 ps and its min by 36 ps. Flat setup at SS still closes with 10.4 ps, and flat hold with 5.0 ps at FF.
* The scan ports carry the tester's 3 ns at the west edge and the strip's wire in the shift mode, against the lanes' 350 and 450 ps. The shift period of 10 ns covers that, and flat shift hold closes with 5.0 ps at FF.
* Against ``core_clk_out`` at its pin, every top budget is met.

The lane budgets were not derived again from these figures, and the lane was not signed off against them. Flat timing across both levels is the check that holds these paths.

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
     - PLL word writes in traffic, the core hold until lock is stable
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

The lane testbench ``txd_lane_tb`` has the runs ``+test=stream``, ``+test=cases``, ``+test=backpressure`` and ``+test=random +seed=N``. Each bench ends with ``BENCH PASS`` or prints ``BENCH FAIL``. The top runs take under 40 s together in Verilator.

The link protocol and the header-cache pipeline are model-checked in Murphi before their RTL is written, with ``formal/txd_link.m`` and ``formal/txd_hcache.m``, run by ``make model`` outside CI. The link model holds the request, credit, beat and reset messages at the smallest size at which beats collide (two lanes of two slots and one header fill), treats a message that a state does not expect as an error, and checks that no beat arrives without a credit or overruns a slot, that beats reach their destination in order, that no response of a request accepted before a reset is used after it, and that traffic cannot deadlock. The cache model follows the lookup pipeline cycle by cycle with one set of two ways, three headers, the squash and replay and the flush, and checks that no set holds a tag twice, that every lookup uses the header in L2, that requests complete in order and that a flush leaves no old header. Both models pass, and each of their faulty variants fails with its own counterexample. The protocol models chapter gives their sizes, what they found and decided, what they leave out, and the bench case that each counterexample became. Its main finding is that a link slot's credit may be on the port at the earliest three cycles before the slot's last quarter leaves. A release two cycles ahead keeps one cycle of margin. The RTL releases at the three-cycle limit, which a separate run of the link model with that timing passed (2.3 million states in 330 s, over the five-minute bound of ``make model`` and so not part of it), so any extra register on the return path would overflow a slot.

The project's own checks cover what the sign-off command does not measure. ``scripts/check_floorplan.tcl`` and ``scripts/check_top_floorplan.tcl`` hold the placed levels to the floorplan and scan targets, the lane's in CI. ``make scan-lane`` shifts patterns through every chain of the placed lane and ``make scan-flat`` through every chain of the routed top with its four lanes, clocked from ``scan_clk`` through the PLL bypass, ``make xcheck-lane`` and ``make xcheck-top`` run the synthesized netlists in four states and fail on an unknown control output after reset, ``make latency`` measures the two latency figures and the output buffer's read latency on the RTL, and ``make vt-lane`` measures the SLVT share of the whole design and of each level. ``scripts/flat_timing.tcl`` times both levels flat with extracted parasitics and compares every lane pin with the top's timing against the lane's views, ``scripts/clock_check.tcl`` measures insertion and skew over every register of both levels, and ``scripts/pll_check.tcl`` checks the PLL keep-out and its rail. The tests README gives what each check leaves out. The figures in this document that are marked as estimates come from the wiring and cell estimates above, not from any run.

RTL freeze
----------

The RTL is frozen at commit ``2be477d``, which holds ``rtl/`` and ``models/`` as every later run used them. Both levels have reached GDS and a whole sign-off run on it, the benches, coverage and mutants pass at both levels, and none of the misses of those runs traces to the RTL. From this commit on, an RTL change needs a reason from a sign-off report, a review or a failing test, and the design review table gets a row for any change of the architecture.
