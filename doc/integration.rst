Integration notes
=================

TXD is one shader cluster's texture fetch, a strip of about 841 x 101 um with its own PLL at the west end. The GPU carries four of them. These notes cover what you must provide around the block. The exact ports, formats and protocols are in the interface document.

Placement and port sides
------------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - neighbour
   * - north
     - ``req_*``, ``l2_*``, ``core_clk_out``, all at the centre of the strip
     - address unit and L2 port
   * - south
     - ``tex_valid``, ``tex_ready``, ``tex_data``, each lane's 256 bits under that lane
     - texture filter
   * - west
     - ``pclk``, ``presetn``, ``apb_*``, ``ref_clk``, ``ref_rst_n``, ``rst_n``, ``scan_*``
     - register bus, clock and reset control, tester

The PLL sits in the west slot with a 4 um halo. Route no signal wire and no core strap over it on M1 to M7.

Clocks
------

The block makes its own core clock from ``ref_clk`` (38.4 MHz) in its PLL, and forwards it on ``core_clk_out`` at the north edge. Clock the port registers of the address unit, the L2 port and the texture filter from ``core_clk_out``. It reaches the port at the same time as the clock reaches the block's own registers, and the port budgets of 420 ps (north) and 380 ps (south) count from its edge at the port. ``pclk`` and ``ref_clk`` are asynchronous to the core clock and to each other.

Power
-----

The PLL has its own 0.7 V supply, ``VDD_PLL``, with pins on M7 inside its outline. Feed it from two dedicated bump points over M8 and M9, shared with no other supply. The rest of the block takes ``VDD`` and ``VSS`` from the bump array over the M8 and M9 mesh. The block's own static drop is held to 1.5% at the top and 0.5% in each lane.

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

Resets and the PLL
------------------

Each reset has a minimum length, given in the interface document, section "Resets". The core stays in reset until the PLL is locked and for 16 cycles after, so wait for ``STATUS.CORE_READY`` before you send requests. A write that changes ``PLL_DIV`` or ``PLL_BAND`` resets the core and loses the traffic in flight, so stop traffic first. The design is timed for ``PLL_DIV`` up to 55, its reset value.
