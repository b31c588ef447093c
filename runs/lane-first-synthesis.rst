Lane: first synthesis and the texel rate
========================================

The lane was synthesized at SS with a 943 ps clock on ``clk`` as soon as its RTL elaborated, to set ``LANE_TEXELS`` to the value whose cell count comes nearest the planned 24,000 cells a lane. The three values that the datapath supports were each synthesized with the same settings and passed the same smoke simulation.

.. list-table::
   :header-rows: 1

   * - LANE_TEXELS
     - cells
     - estimated period
     - cycles a one-beat pair
   * - 4
     - 17,977
     - 673 ps
     - 8
   * - 8
     - 20,349 to 23,264 (by synthesis effort)
     - 687 ps
     - 4
   * - 16
     - 37,229
     - 716 ps
     - 4

At 16 the lane is one and a half times the estimate and gains no throughput, because the link delivers one beat every four cycles. At 4 the lane is 6,000 cells under the estimate and halves the rate to 16 texels a cycle over the four lanes, below the throughput target. ``LANE_TEXELS`` therefore stays at 8.

With the project's synthesis settings (run r01) the lane has 20,555 cells, 3,648 of them registers, which is 14% under the estimate. The plan's estimate did not count the lane's storage in flops, which is smaller than assumed because the staging and output buffers are in macros. Nothing was added to reach the estimate.

The first synthesis gave 29.6% SLVT cells against the specification's 28%. Pricing the leakage of SLVT cells higher in synthesis brought it to 18.7% and, on the final RTL, 11.6%. Placement repair then raised the share to 33.8% (run r02, measured by the project's SLVT script on the placed DEF), because repair picks SLVT cells freely. The layout setup of both levels now keeps repair off SLVT cells, and the next placement is held to the limit by the same script.
