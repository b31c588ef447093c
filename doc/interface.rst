Nepalganj-TXD interface
=======================

TXD fetches texels from losslessly compressed surfaces for one shader cluster. It accepts one request a cycle for an aligned pair of 4x4 subblocks, looks up the superblock's header in a two-way header cache, fetches the pair's body over the L2 port and hands it to one of four decode lanes. Each lane rebuilds the 32 RGBA8 texels of the pair and delivers them on its own 256-bit texel port. The shared top is ``txd_top``, and the four lanes are instances ``u_lane0`` to ``u_lane3`` of ``txd_lane``.

This document gives everything that can be seen at the ports and registers of both modules. A testbench can be written from it alone. The reasons behind the figures are in the specification.

Conventions
-----------

Every port of ``txd_top`` is sampled or driven on a rising edge of its own clock. Edge 0 of a transfer is the rising edge at which it is captured at the port. A signal that is "high in cycle n" is high just before edge n. A valid/ready transfer takes place on a rising edge at which both are high. Hex values are written most significant digit first. A field ``[m:l]`` counts bits from 0 at the least significant end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in the functional mode
     - period in the shift mode
   * - ``core_clk``
     - PLL output ``u_pll/CLK_OUT``
     - 943 ps (the PLL's reset setting gives 947 ps)
     - ``scan_clk`` through the PLL bypass
   * - ``pclk``
     - port
     - 10 ns
     - 10 ns
   * - ``ref_clk``
     - port
     - 26.042 ns (38.4 MHz)
     - 10 ns
   * - ``scan_clk``
     - port
     - not used
     - 10 ns

The clocks are asynchronous to each other. The PLL multiplies ``ref_clk`` by DIV/2, so the reset value DIV = 55 gives 1056 MHz. DIV must lie between 8 and 55. Above 55 the design is not timed (DIV = 56 would give 930 ps), and below 8 a word change can reach the PLL before the core is in reset. The block does not check the value written.

The block forwards its core clock on ``core_clk_out`` at the north edge. The output is a branch of the core clock tree, delayed to reach the port close to the mean arrival of the clock at the block's registers: 9.2 ps after it at SS (515.2 ps after the PLL pin) and 4.4 ps after it at FF (334.8 ps), in run r69 of release 1.4 (flat with extracted parasitics, ``make clock-check``). Neighbours on the north and south edges must clock their registers from it, and the port delays below count from its edge at the port. It toggles whenever the PLL runs, through every reset, and carries ``scan_clk`` in the shift mode.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay max / min
     - output delay max / min
   * - ``req_*``, ``l2_*``
     - ``core_clk_out``
     - 420 ps / 0
     - 420 ps / 0
   * - ``tex*``
     - ``core_clk_out``
     - 380 ps / 0
     - 380 ps / 0
   * - ``apb_*``
     - ``pclk``
     - 5 ns / 0
     - 5 ns / 0

Every data port is captured in a register or driven from one inside the block, so no output depends on an input in the same cycle.

Modes
-----

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In the shift mode both are 1, the PLL bypass passes ``scan_clk`` to the core clock, and ``pclk`` and ``ref_clk`` are driven at 100 MHz. Scan chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chains ``4k`` to ``4k+3`` are those of lane ``k``, chains 16 to 19 are the top's core chains, chain 20 is the APB chain and chain 21 the reference chain. Each chain stays in one clock domain. Because every scan flop drives the chain from its inverting output, a chain may invert the data shifted through it. In the functional mode ``scan_out`` carries no defined value.

Ports of txd_top
----------------

The column "in reset" gives the value that an output holds while the logic behind it is in reset. An input marked "ignored" has no effect then.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 6 14 40

   * - port
     - dir
     - width
     - edge
     - in reset
     - meaning
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - core reset, active low, asynchronous at the pin
   * - ``ref_clk``
     - in
     - 1
     - west
     -
     - PLL reference clock
   * - ``ref_rst_n``
     - in
     - 1
     - west
     -
     - reference-side reset, active low
   * - ``pclk``
     - in
     - 1
     - west
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - west
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - ignored
     - APB3 control
   * - ``apb_paddr``
     - in
     - 8
     - west
     - ignored
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - ignored
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - 0
     - read data, 0 outside the last cycle of a read, a read that ``presetn`` cuts included (section "Resets")
   * - ``apb_pready``
     - out
     - 1
     - west
     - 0
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - 0
     - transfer failed, valid in the cycle with ``apb_pready`` high
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - west
     -
     - scan clock, mode select, shift enable
   * - ``scan_in``
     - in
     - 22
     - west
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 22
     - west
     -
     - chain outputs
   * - ``req_valid``
     - in
     - 1
     - north
     - ignored
     - request valid
   * - ``req_ready``
     - out
     - 1
     - north
     - 0
     - request accepted when high with ``req_valid``
   * - ``req_hdr``
     - in
     - 42
     - north
     - ignored
     - header index (header byte address / 16)
   * - ``req_pair``
     - in
     - 3
     - north
     - ignored
     - pair 0 to 7 of the superblock
   * - ``l2_req_valid``
     - out
     - 1
     - north
     - 0
     - L2 request valid
   * - ``l2_req_ready``
     - in
     - 1
     - north
     - ignored
     - L2 takes the request
   * - ``l2_req_data``
     - out
     - 48
     - north
     - not defined
     - L2 request
   * - ``l2_rsp_valid``
     - in
     - 1
     - north
     - ignored
     - return beat valid
   * - ``l2_rsp_data``
     - in
     - 512
     - north
     - ignored
     - return beat
   * - ``l2_rsp_credit``
     - out
     - 1
     - north
     - 0
     - one beat credit in each cycle that it is high
   * - ``l2_rst_n``
     - out
     - 1
     - north
     - 0
     - reset of the L2 port's far side, driven from a register
   * - ``core_clk_out``
     - out
     - 1
     - north
     - toggles
     - forwarded core clock
   * - ``tex_valid``
     - out
     - 4
     - south
     - 0
     - lane ``k`` on bit ``k``
   * - ``tex_ready``
     - in
     - 4
     - south
     - ignored
     - lane ``k`` on bit ``k``
   * - ``tex_data``
     - out
     - 1024
     - south
     - not defined
     - lane ``k`` on ``[256k+255:256k]``

Ports of txd_lane
-----------------

A lane runs on the core clock alone. Every lane input is captured directly in a register, and every lane output comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 14 45

   * - port
     - dir
     - width
     - in reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous reset from the top's core reset pipeline, already synchronized, at least one ``clk`` cycle low
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, also on the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     -
     - lane chains, stitched by the layout flow
   * - ``link_cmd_valid``
     - in
     - 1
     - ignored
     - one decode command, that is one request
   * - ``link_cmd_raw``
     - in
     - 2
     - ignored
     - raw flag of the pair's first subblock (bit 0) and second subblock (bit 1)
   * - ``link_cmd_two``
     - in
     - 1
     - ignored
     - the pair's body is two beats
   * - ``link_qtr_valid``
     - in
     - 1
     - ignored
     - one quarter beat of body
   * - ``link_qtr_data``
     - in
     - 128
     - ignored
     - quarter ``q`` of a beat carries beat bits ``[128q+127:128q]``
   * - ``link_free``
     - out
     - 1
     - 0
     - one beat (four rows) of staging freed in this cycle
   * - ``tex_valid``
     - out
     - 1
     - 0
     - texel word valid
   * - ``tex_ready``
     - in
     - 1
     - ignored
     - texel word taken
   * - ``tex_data``
     - out
     - 256
     - not defined
     - eight texels

Surface format
--------------

Texels and subblocks
~~~~~~~~~~~~~~~~~~~~

A texel is 32 bits of RGBA8, with component ``c`` (0 red, 1 green, 2 blue, 3 alpha) at ``[8c+7:8c]``. A superblock is 16x16 texels made of 16 subblocks of 4x4, and subblock ``s`` lies at column ``s mod 4`` and row ``s / 4`` (raster order). Pixel ``i`` of a subblock lies at ``x = i mod 4``, ``y = i / 4``, and belongs to quad ``j = 2(y/2) + x/2``. Pair ``p`` (0 to 7) is subblocks ``2p`` and ``2p+1``, two horizontally adjacent subblocks whose first one is in an even column.

Coded subblock
~~~~~~~~~~~~~~

A coded subblock is a bit string. Bit 0 is its first bit, and a field of width ``w`` is stored least significant bit first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[8c+3:8c]``
     - quad-delta width field ``wq[c]`` of component ``c``
   * - ``[8c+7:8c+4]``
     - pixel-delta width field ``wp[c]`` of component ``c``
   * - ``[32+8c+7:32+8c]``
     - minimum ``min[c]``
   * - from 64, ``Q`` bits a quad
     - quad record ``j`` (0 to 3) at ``64 + jQ``, holding component deltas 0 to 3 in order, each ``wq[c]`` bits
   * - from ``64 + 4Q``, ``W`` bits a pixel
     - pixel record ``i`` (0 to 15) at ``64 + 4Q + iW``, holding component deltas 0 to 3 in order, each ``wp[c]`` bits

A 4-bit width field of 8 or more means a width of 8 (the width is 8 when bit 3 is set, else bits 2 to 0), and in the records ``wq[c]`` and ``wp[c]`` stand for the widths that the fields mean. ``Q`` is the sum of the four quad-delta widths and ``W`` the sum of the four pixel-delta widths, so the coded size is ``64 + 4Q + 16W`` bits, at most 704. The coded size is always a multiple of 4. Component ``c`` of pixel ``i`` is ``(min[c] + qdelta[j][c] + pdelta[i][c]) mod 256``, with ``j`` the quad of pixel ``i``.

The encoder takes ``min`` as the minimum over the subblock, each quad delta as the quad's minimum less ``min``, and each pixel delta as the pixel less its quad's minimum. Each width is the fewest bits that hold the largest delta of its level and component, and 0 when all are 0. The encoder never writes a width field above 8, but the decoder must accept 8 to 15.

Raw subblock
~~~~~~~~~~~~

A subblock whose coded size would exceed 512 bits is stored raw, as 512 bits with pixel ``i`` at ``[32i+31:32i]``. A subblock whose coded size is exactly 512 bits is stored coded. The header's raw flag tells the two apart.

Pair body and superblock body
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The body of pair ``p`` holds subblock ``2p`` from bit 0 and subblock ``2p+1`` from bit ``size0``, where ``size0`` is the stored size of the first subblock (512 when raw). The pair is one beat when ``size0 + size1 <= 512`` and two beats otherwise, with body bits 512 to 1023 in the second beat. Body bit ``b`` of a beat is bit ``b mod 8`` of byte ``b / 8`` of the 64-byte line. The encoder writes bits past the end of the body as zero, and the block ignores them.

The superblock body holds pairs 0 to 7 in order, each starting on a 64-byte line. Pair ``p`` starts at line ``base + sum of beats[q] for q < p``, where ``beats[q]`` is 1 or 2 as the header's beat-count bit of pair ``q`` gives. The sum is taken modulo 2\ :sup:`40`.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[39:0]``
     - body base line address (byte address / 64)
   * - ``[47:40]``
     - beat-count bits, bit ``40+p`` set when pair ``p`` is two beats
   * - ``[63:48]``
     - raw flags, bit ``48+s`` set when subblock ``s`` is raw
   * - ``[127:64]``
     - reserved, written as zero and ignored

Header ``h`` (42 bits) lies at byte address ``16h``, in quarter ``h[1:0]`` of L2 line ``h >> 2``, that is line bits ``[128 h[1:0] + 127 : 128 h[1:0]]``. The other quarters of that line belong to other headers and are ignored.

Worked example
~~~~~~~~~~~~~~

Take a subblock whose green, blue and alpha are 0x80, 0x40 and 0xFF in every pixel, and whose red values are these, rows top to bottom:

.. code-block:: text

   10 11 14 12
   10 10 12 13
   20 21 10 10
   22 20 11 10

The minimum of red is 10, and the quad minimums are 10, 12, 20 and 10, so the quad deltas are 0, 2, 10 and 0 and need 4 bits. The largest pixel delta is 2, which needs 2 bits. Every other width is 0, so ``Q = 4``, ``W = 2`` and the coded size is 64 + 16 + 32 = 112 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - value
     - content
   * - ``[31:0]``
     - ``0x00000024``
     - ``wq[0] = 4``, ``wp[0] = 2``, all others 0
   * - ``[63:32]``
     - ``0xff40800a``
     - minimums 10, 0x80, 0x40, 0xFF
   * - ``[79:64]``
     - ``0x0a20``
     - quad deltas 0, 2, 10, 0 in four bits each
   * - ``[111:80]``
     - ``0x12044024``
     - pixel deltas 0, 1, 2, 0, 0, 0, 0, 1, 0, 1, 0, 0, 2, 0, 1, 0 in two bits each

Let this be subblock 6, and subblock 7 a flat texel 0xff323130, which codes to 64 bits with all widths 0 and minimums 0x30, 0x31, 0x32, 0xFF. Pair 3 is then 176 bits and one beat, and its line holds ``0xff32313000000000120440240a20ff40800a00000024`` in bits 175 to 0, with zeros above.

Let the superblock's body start at line 0x12340, with pairs 0 and 1 two beats each because subblocks 0 and 2 are raw. The header is then ``0x0005_03_0000012340``, and pair 3 lies at line 0x12340 + 2 + 2 + 1 = 0x12345. If the header index is 0x2A51, the header lies in quarter 1 of line 0xA94, the cache set is 0x51 and the tag is 0x2A. The request is ``{req_hdr, req_pair} = 0x1528b``. It costs a header fetch ``l2_req_data = 0x200_0000_0a94`` on a miss and a body fetch ``0x000_0001_2345``.

Requests
--------

A request names a header index on ``req_hdr`` and a pair on ``req_pair``. The block takes one request a cycle at most. ``req_ready`` comes from a register and does not depend on ``req_valid`` in the same cycle, so you may raise, lower or change a request in any cycle. Only a request that meets ``req_ready`` on an edge is taken.

Request ``k``, counting the requests accepted since the core left reset from 0, is served by lane ``k mod 4``. Each request produces exactly four words on its lane's texel port, and a lane delivers its requests in the order in which they were accepted. The four lanes run independently of each other, so words of different lanes follow no order among themselves.

``req_ready`` is low while the core is in reset and while a cache flush is in progress. It can also be low while a header miss is served and while the pipeline stalls, which it does when the next request's lane lacks staging space or the L2 request queue is full. Do not rely on ``req_ready`` in any other cycle. A lane whose texel port is held with ``tex_ready`` low therefore stops, in time, the request port for every lane.

Header cache
------------

The header cache holds 512 headers in 256 sets of two ways. Header ``h`` falls into set ``h[7:0]`` with tag ``h[41:8]``. A hit or a fill makes its way the most recently used one. A fill goes to an invalid way if there is one (way 0 first), else to the least recently used way. The cache is empty after a core reset and after a flush.

The cache blocks on a miss. The missing request and every younger request already in the lookup stages are squashed, the header line is fetched, the header is written into the chosen way, and the squashed requests are looked up again in order, starting with the missing one. As seen from the ports, every request is looked up one at a time in order of acceptance. Each miss sends exactly one header fetch and is counted once in ``MISS_COUNT`` when the lookup finds it, so a replayed request is never counted twice.

The cache is not coherent with L2. If you rewrite a header or a body in L2 while the block may still use it, flush the cache after the write has reached L2 and before the first request that must see it.

L2 port
-------

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``l2_req_data`` bits
     - field
   * - ``[39:0]``
     - line address
   * - ``[40]``
     - 1 for a two-beat body
   * - ``[41]``
     - 1 for a header fetch, 0 for a body
   * - ``[47:42]``
     - zero

A header fetch reads one beat, the line ``h >> 2`` that holds the header. A body fetch reads the pair's one or two lines from the pair's line address on. Once ``l2_req_valid`` is high, the block holds it and ``l2_req_data`` unchanged until the L2 takes the request with ``l2_req_ready``. The L2 may hold ``l2_req_ready`` low for any time. The block keeps at most 64 requests outstanding, counting each from its acceptance until its last beat has arrived. Requests are sent in lookup order, so a miss's header fetch follows the body fetches of every older request and precedes its own body fetch.

Returns and credits
~~~~~~~~~~~~~~~~~~~

The L2 returns one beat a cycle at most, with ``l2_rsp_valid`` high and the beat on ``l2_rsp_data``. Responses come back in request order, and the beats of one response come in consecutive cycles.

The L2 sends a beat only against a credit. In each cycle in which ``l2_rsp_credit`` is high the block grants one beat. When the L2 has the data, the beat for a credit granted in cycle ``t`` arrives in a cycle from ``t+2`` (the shortest credit latency) to ``t+6`` (the longest). For a two-beat response the L2 may hold the first beat until it has the second credit, and the latency then counts from the second credit. The L2 may hold credits while it has no data and send the beats later. The block grants credits only for beats of requests that the L2 has already accepted, in beat order, so the credits granted never exceed the beats requested. The block sustains its full rate at any credit latency from 2 to 6.

Slot rule
~~~~~~~~~

Each beat has a destination: the header fill register for a header fetch, or the link buffer of the request's lane for a body. The fill register has one slot and each lane's link buffer has three. The block grants the credit for the next expected beat only when that beat's destination has a slot that is not committed. A slot is committed from the cycle of its credit until its credit is released, two cycles (the shortest credit latency) before the last quarter of its beat leaves for the lane. A link slot drains in exactly four cycles, one quarter a cycle. A fill slot is committed until the header has been written into the cache. A beat sent without a credit is an L2 error, and the block's behaviour is then not defined.

Far-side reset
~~~~~~~~~~~~~~

``l2_rst_n`` is low while the core is in reset. While it is low, the L2 must drop the responses that it holds for this port and every credit that it holds. It must also discard the responses of every request that it accepted before ``l2_rst_n`` rose, including those that would return afterwards, and it must send no beat before it receives a new credit. The block ignores ``l2_rsp_valid`` while the core is in reset and grants no credit.

Link to the lanes
-----------------

The top sends each lane a decode command for each of its requests and then the body in quarter beats. The command carries the raw flags of the pair's two subblocks and the two-beat bit. Its body follows as one or two beats, each as four quarters in consecutive cycles, quarter 0 first. Beats may follow each other without a gap. The top sends a command at least one cycle before the first quarter of its body. Commands may arrive well ahead of their bodies, and the bodies of consecutive commands arrive in command order.

A lane stages 16 beats. After a reset the top counts all 16 as free, reserves one or two beats for each command, and counts one beat back for each cycle with ``link_free`` high. It never sends a command or a quarter for which the lane lacks space, so the link has no ready signal. Because every command reserves at least one beat, no more than 16 commands whose beats have not all been freed are in a lane at a time, and a staged beat is never written again before the lane has freed it. The lane frees a beat once it has read every row of that beat that it needs. ``link_free`` is high for one cycle for each beat freed and never frees more beats than it has received.

Texel port
----------

Each request gives four 256-bit words on its lane's texel port, in this order:

.. list-table::
   :header-rows: 1

   * - word
     - content, texel ``n`` (0 to 7) at ``[32n+31:32n]``
   * - 0
     - subblock ``2p`` pixel ``n`` (rows 0 and 1)
   * - 1
     - subblock ``2p`` pixel ``8+n`` (rows 2 and 3)
   * - 2
     - subblock ``2p+1`` pixel ``n``
   * - 3
     - subblock ``2p+1`` pixel ``8+n``

A word is taken on an edge at which ``tex_valid`` and ``tex_ready`` are both high. ``tex_data`` holds while ``tex_valid`` is high and ``tex_ready`` is low, and ``tex_valid`` never falls before its word is taken. ``tex_valid`` may rise whether or not ``tex_ready`` is high. A lane delivers one word a cycle at most, and sustains ``LANE_TEXELS`` (8) texels a cycle when its bodies arrive fast enough. Throughput scales with ``LANE_TEXELS`` up to 8. Above 8, the 256-bit texel port and the link hold a lane to 8 texels a cycle.

Registers
---------

The APB3 registers run on ``pclk``. ``apb_paddr`` is a byte address. Unused bits read 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 8 50

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``COUNT_EN``: the request, miss and beat counters count while it is 1
   * - 0x04
     - ``FLUSH``
     - W
     -
     - a write with bit 0 set starts a cache flush, and reads return 0
   * - 0x08
     - ``PLL_DIV``
     - RW
     - 55
     - ``[7:0]`` PLL divider word
   * - 0x0C
     - ``PLL_BAND``
     - RW
     - 6
     - ``[3:0]`` PLL band word
   * - 0x10
     - ``STATUS``
     - RO
     -
     - bit 0 ``LOCK``, bit 1 ``CORE_READY``, bit 2 ``FLUSH_BUSY``, bit 3 ``REF_READY``
   * - 0x14
     - ``REQ_COUNT``
     - RO
     - 0
     - requests accepted, 32 bits, saturating
   * - 0x18
     - ``MISS_COUNT``
     - RO
     - 0
     - header misses, one for each header fetch, counted when the lookup finds the miss, 32 bits, saturating
   * - 0x1C
     - ``BEAT_COUNT``
     - RO
     - 0
     - beats taken on the L2 return port, header fills and bodies, 32 bits, saturating

Transfers end with ``apb_pslverr`` high, no effect and read data 0 in these cases: an address that is not in the table or not word aligned, a ``FLUSH`` write or a counter read while the core is in reset, and a PLL word write while the reference side is in reset. A write to ``STATUS``, ``REQ_COUNT``, ``MISS_COUNT`` or ``BEAT_COUNT`` is ignored and completes without error, also while the core is in reset. Every transfer except a PLL word write and a counter read completes after at most two wait states.

``CTRL`` is cleared by ``presetn``. A change of ``COUNT_EN`` reaches the core within 4 core cycles after the write completes, and a request accepted or a beat taken in that window may or may not be counted.

``STATUS`` reads each bit through a two-flop synchronizer on ``pclk``. ``LOCK`` is the PLL's lock output. ``CORE_READY`` is 1 when the core is out of reset. ``REF_READY`` is 1 when the reference side is out of reset. ``FLUSH_BUSY`` is 1 from the end of a ``FLUSH`` write that starts a flush until the core has completed it, as described below.

``REQ_COUNT``, ``MISS_COUNT`` and ``BEAT_COUNT`` are the counters. They live in the core and are cleared by the core reset. A read asks the core for a snapshot and holds ``apb_pready`` low until the snapshot arrives, within 16 ``pclk`` cycles. The value is the count at some core cycle between the start and the end of the read. If the core is in reset when the read starts, or enters reset before the snapshot arrives, the read ends with ``apb_pslverr`` and 0.

A counter that has reached 0xFFFF_FFFF holds that value, and further events leave it there until a core reset clears it. A read of 0xFFFF_FFFF therefore means that the capture overflowed: the counter has seen at least that many events since the core reset, and the true number is not known.

``BEAT_COUNT`` counts every cycle in which the core takes a beat, that is every cycle with ``l2_rsp_valid`` high while the core is out of reset, whether the beat is a header fill or a body. A beat is in the count from the second core edge after the edge that captures it. Multiplied by 64, the count gives the bytes that the L2 has returned.

Cache flush
~~~~~~~~~~~

A ``FLUSH`` write with bit 0 set raises a flush request flag in the APB domain, and the write completes at once. ``STATUS.FLUSH_BUSY`` reads 1 from then on. A write with bit 0 clear has no effect, and a write while ``FLUSH_BUSY`` is 1 completes without error and is ignored. The request flag is cleared by the core reset and not by ``presetn``, so a flush that has been requested is carried out even if the APB side is reset.

The core takes the flush within 4 core cycles after the write completes and stops accepting requests. Every request accepted before that then completes its lookup, fills included. Only then are all valid bits cleared and the request port reopened, and the flush is complete. Completion does not wait for body fetches or texel words of the older requests, which go on as usual, except that a lookup waiting for staging space in a lane whose texel port is held completes only after that port takes words. A request accepted in the 4 core cycles after the write may be ordered before or after the flush, and every request accepted later sees the cleared cache. ``FLUSH_BUSY`` falls within 4 ``pclk`` cycles after completion. A core reset ends a flush at once and empties the cache in any case.

PLL words
~~~~~~~~~

The PLL's DIV and BAND inputs come from the reference copy of the two words, in the ``ref_clk`` domain, which ``ref_rst_n`` sets to 55 and 6. The APB side keeps the word being written, a request flag and a mirror of the reference copy. The request flag and the mirror are cleared by ``ref_rst_n`` through a synchronizer on ``pclk``, and the word register has no reset, because a reset could change its bits while the reference side is taking them. An APB reset changes none of the three. The APB side also holds one word that waits for the previous request to be acknowledged, with a flag that ``ref_rst_n`` clears and ``presetn`` does not.

A write to ``PLL_DIV`` or ``PLL_BAND`` loads the APB-side copy, raises the request flag and holds ``apb_pready`` low. The reference side takes the word and acknowledges, and the write then completes without error, within 8 ``ref_clk`` cycles plus 8 ``pclk`` cycles. The PLL never sees a mix of old and new bits. A read returns the reference copy, which the APB side mirrors and updates only when an acknowledge returns, so a read never shows a word that the PLL has not taken. If the reference side is in reset when a write starts, the write ends with ``apb_pslverr`` and changes nothing. A write whose word equals the current one completes normally and changes nothing.

When a write changes DIV or BAND, the reference side first holds the core in reset and only then drives the new word to the PLL. A PLL word update lasts 32 ``ref_clk`` cycles from the word change or from the end of the reference reset, and then until ``LOCK`` is high. The core is released 16 core cycles after that, plus the synchronizers. The write completes when the word has been taken, before lock returns, so poll ``STATUS.CORE_READY`` before you send requests again. Every request, L2 response and texel word in flight is lost, as in a core reset, and ``core_clk`` and ``core_clk_out`` may be irregular while the PLL relocks. Stop traffic before you change a PLL word.

Resets
------

Every reset is active low and asynchronous at its pin. Each is synchronized by a two-flop synchronizer in its own domain, and every register uses a synchronous reset. The APB and reference registers take their reset values at the third edge of their clock after the pin falls. The top's core registers, and with them ``req_ready``, ``l2_req_valid``, ``l2_rsp_credit`` and ``l2_rst_n``, take theirs at the fourth core edge, and the lanes' registers, ``tex_valid`` among them, at the sixth. The logic leaves reset two cycles after the pin rises, plus the release delay given below. Ports take their reset values from the first edge at which the logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - reset
     - domain
     - minimum length
     - what it clears
   * - ``rst_n``
     - core
     - 16 ``core_clk`` cycles with the PLL locked
     - top core logic, the four lanes, the L2 far side through ``l2_rst_n``, the header cache, counters and ``FLUSH_BUSY``
   * - ``presetn``
     - APB
     - 4 ``pclk`` cycles
     - APB transfer state and ``CTRL``
   * - ``ref_rst_n``
     - reference
     - 4 ``ref_clk`` cycles
     - the reference copy of the PLL words and its acknowledge flag, and through a synchronizer on ``pclk`` the APB-side copy and its request flag

The core is held in reset while ``rst_n`` is low, while the reference side is in reset, while a PLL word update is in progress and while ``LOCK`` is low. It is released 16 core cycles after all of these have cleared, plus the synchronizers, and the length of a PLL word update is given in section "PLL words". The reference reset holds the core from up to three ``ref_clk`` cycles after its pin falls, so poll ``STATUS.CORE_READY`` only after every reset has been released. ``core_clk`` must run at its locked period to count the 16 cycles of ``rst_n``.

The minimum lengths are set by what each reset must clear:

* ``rst_n``. The synchronizer takes two cycles, the core reset register one, and the band register and each lane's input register two more, so the farthest register is in reset six cycles after the pin falls. A beat launched against a credit granted just before the credit register was reset can arrive up to six cycles later, and it must arrive while the port still ignores ``l2_rsp_valid``. That is 12 cycles, and 16 leaves four cycles of margin.
* ``presetn``. The synchronizer takes two cycles, the transfer state and output registers one, and ``CTRL`` and the PLL word and snapshot handshake states one more to return to idle, which is 4 cycles.
* ``ref_rst_n``. The synchronizer takes two cycles, the reference word registers one and the acknowledge flag one, which is 4 cycles. Four ``ref_clk`` cycles are 104 ns, which covers the two-flop synchronizers that carry the reference reset onto ``pclk`` (two cycles of 10 ns) and into the core hold (two core cycles).

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - in its own domain
     - in the other domains
   * - ``rst_n``
     - Requests, L2 traffic and texel words in flight are lost, the header cache is emptied, and the counters and ``FLUSH_BUSY`` are cleared. The first request after the reset misses.
     - ``CTRL`` and the PLL words keep their values and the PLL stays locked. ``STATUS.CORE_READY`` reads 0, and ``FLUSH`` writes and counter reads end with ``apb_pslverr``.
   * - ``presetn``
     - A transfer in progress is abandoned. In the ``pclk`` cycles before the APB logic is in reset it may still end with ``apb_pready`` and its read data, and a ``CTRL`` or ``FLUSH`` write that it cuts may take effect. ``CTRL`` then returns to 0, so the counters stop but keep their values.
     - A PLL word that the APB side has loaded is still delivered to the PLL, and the core is reset if the word changes. A requested flush is carried out. A snapshot answer that arrives after the reset is dropped.
   * - ``ref_rst_n``
     - The PLL words return to 55 and 6, and the PLL relocks if they change.
     - The core is held in reset until the reference side is out of reset and the PLL word update that follows has ended. A PLL word write in progress ends with ``apb_pslverr`` unless the reference side acknowledged first, and the words are 55 and 6 afterwards either way. ``STATUS.REF_READY`` reads 0.

The master may end the transfer at any edge after ``presetn`` falls. A write whose access phase (``apb_psel`` and ``apb_penable`` high at an edge) is not sampled before the APB logic is in reset changes nothing. One whose access phase is sampled reaches the PLL, unless another word already waits (below). A reset that meets a PLL word write gives these outcomes, taking the write's APB cycles in order:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - reset asserted during
     - ``presetn`` alone
     - ``ref_rst_n`` alone
   * - setup phase, before the access phase is sampled
     - no write, the PLL keeps its words
     - the write, if it reaches its access phase while the reference side is in reset, ends with ``apb_pslverr``
   * - access phase, before the acknowledge returns
     - the APB transfer is abandoned, the word reaches the PLL, and a read after the reset returns the new word once the acknowledge has returned
     - the write ends with ``apb_pslverr`` and the words are 55 and 6
   * - the cycle in which ``apb_pready`` rises
     - the transfer may or may not be seen to complete, and the word reaches the PLL either way
     - the write completes without error or ends with ``apb_pslverr``, and the words are 55 and 6 afterwards

A PLL word write's word is taken at the first edge that samples its access phase. If the previous request is still outstanding, as after an APB reset that cut a write, the word waits and the write holds ``apb_pready`` low, and a ``presetn`` then still delivers it. Only one word waits at a time. A further write whose access phase comes while a word waits is taken only once that word has been issued, and a ``presetn`` before then gives no write.

No port accepts a transfer while the logic behind it is in reset. While the core is in reset ``req_ready``, ``l2_req_valid``, ``l2_rsp_credit``, ``l2_rst_n`` and ``tex_valid`` are 0, and ``l2_rsp_valid`` and ``tex_ready`` are ignored. While the APB logic is in reset ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. A lane in reset drives ``tex_valid`` and ``link_free`` low. Each port accepts a transfer from the first cycle in which its ready is high after the reset, and an APB transfer whose access phase overlaps the end of ``presetn`` completes normally after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - two requests to one superblock whose header is not cached, back to back
     - One header fetch. The second request is squashed with the first, replays after the fill and hits, so it does not fill again. ``MISS_COUNT`` rises by 1 while ``COUNT_EN`` is set.
   * - two requests to different superblocks of one set, both not cached
     - Two header fetches in request order, each to its own way. No set ever holds one tag twice.
   * - a third superblock in a full set
     - It replaces the least recently used way.
   * - a header fill and a lookup
     - No lookup runs while a fill is outstanding. The replayed request reads the set after the fill has been written.
   * - two requests to the same pair
     - Each is served in full, with its own body fetch, and each gives its four words.
   * - requests to one lane
     - Requests ``k`` and ``k+4`` go to the same lane and leave its texel port in that order.
   * - a beat and the last quarter of the previous beat in one link slot
     - The credit rule lets the new beat arrive no earlier than the cycle in which the last quarter leaves, and the slot is read before it is written.
   * - a staged beat and a new beat for the same staging rows
     - Cannot happen. Rows are written again only after ``link_free`` has returned them.
   * - a flush and requests in traffic
     - Requests accepted before the core took the flush complete their lookups first. Later requests wait and see the cleared cache. Requests in the 4 core cycles after the ``FLUSH`` write may fall on either side, and that order is free.
   * - a flush and a header fill in flight
     - The fill is installed, then the valid bits are cleared, then the flush completes. No old header survives the flush.
   * - a ``FLUSH`` write while ``FLUSH_BUSY`` is 1
     - Ignored, without error.
   * - a PLL word write and traffic
     - The core is reset until the PLL word update has ended, and all traffic in flight is lost.
   * - a core reset and an outstanding L2 response
     - The L2 far side discards every response of a request accepted before ``l2_rst_n`` rose, late ones included, so no old beat can answer a later request.
   * - an APB reset and a PLL word transfer
     - As in the table of the section on resets.
   * - requests on different lanes
     - The order between lanes is free.
   * - a request in the first cycle after a core reset
     - Accepted if ``req_ready`` is high, and served as a miss.

Latency and rate
----------------

Cycles count from edge 0 at which the item is captured at the top's port, with no contention.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - path
     - plan
     - limit
     - how it is observed
   * - request to header at the farthest lane, on a hit
     - 5
     - 6
     - the edge that captures the request's ``link_cmd_valid`` at the lane
   * - body beat to its subblock written in the lane's output buffer
     - 13
     - 14
     - the buffer write, seen at the texel port as ``tex_valid`` of the subblock's first word plus the fixed read latency of the output buffer
   * - sustained rate, half-size bodies, header hits
     - 32 texels a cycle
     - at least 32
     - ``FIGURE texels_per_cycle`` of the workload runs

The 13 cycles are those of the second subblock of a pair whose first subblock ends in the last quarter of the beat, the worst split. The read latency of the output buffer is fixed by the lane design and does not depend on traffic. The project's latency script measures it, together with the cycles above. The full rate holds at credit latencies of 2 to 6 cycles (32.0 texels a cycle in the testbench's workload runs at credit latencies 2 and 6, run r69) and at L2 latencies up to about 54 cycles from body request to first beat. Beyond that, the rate falls as described in the integration notes.

Input that breaks the format
----------------------------

If a header's beat-count bit disagrees with the sizes in its body, if a coded subblock is larger than 512 bits without its raw flag, or if L2 returns lines that do not hold a surface, the texels delivered are not defined. The block still fetches the number of beats that the header gives, delivers four words for every request and keeps running.
