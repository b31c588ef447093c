Design review
=============

The plan of TXD was reviewed before any design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the two levels and the corners, the clock and power plans, and the design's own hazards. Each row below is a fault that was shown with its failing case, and the plan was fixed before the RTL was written. Where a test or run does not exist yet, the last column says "planned". Later changes to the architecture get the same review, and their rows are added here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With two link slots a lane and an L2 that answers each credit six cycles later, a lane receives two beats in nine cycles, so the block gives 28.4 texels a cycle against 32.
     - high
     - The interface states the credit latency range of 2 to 6 cycles. A slot's credit is released two cycles before its last quarter leaves, and three slots a lane are derived in the specification, section "Link slots".
     - ``txd_top_tb +test=workload`` and ``+test=workload_slow`` at the shortest and longest credit latency, each holding ``texels_per_cycle`` to 32 (both give 32.0). Link model ``formal/txd_link.m`` (no error), whose early-release variant overflows as expected.
   * - 2
     - A header that lists 16 subblock sizes of 9 bits or more has no room left for the body base, and coarser size units push pairs past one beat.
     - high
     - The header holds the body base, one beat-count bit a pair and one raw flag a subblock. The lane finds the second subblock of a pair from the first one's widths.
     - Reference model self-test ``model/test_model.py`` (passes). The ``boundary`` and ``random`` case sets with lopsided, raw and two-beat pairs. ``txd_lane_tb +test=cases`` (passes).
   * - 3
     - Read as any two adjacent subblocks, a request can name a pair that straddles two 64-byte lines or a vertical pair, which costs two beats and halves the rate.
     - high
     - A request names an aligned horizontal pair 0 to 7. The interface document and the integration notes say so.
     - Interface document, section "Surface format". The testbenches issue aligned pairs only.
   * - 4
     - With a half-size pair of a 400-bit and a 100-bit subblock, the second subblock reaches the output buffer at cycle 15 against the 14-cycle limit.
     - medium
     - The lane forwards each quarter from ingress directly to align, and the budget is taken from the worst split, 13 cycles.
     - The project's latency check (``make latency``) on the worst-split pairs of the ``boundary`` set: 10 cycles against 14 (passes)
   * - 5
     - About 10 cycles of the 64-cycle staging loop are the block's own stages, so an L2 latency of 64 cycles gives only 27.7 to 28.8 texels a cycle.
     - medium
     - The hidden L2 latency is stated as about 54 cycles, and the testbench's L2 model stays within it.
     - ``txd_top_tb +test=workload`` at an L2 latency of 40 cycles (32.0 texels a cycle), ``+test=backpressure`` with latencies up to 54 cycles. Integration notes.
   * - 6
     - After ``rst_n`` alone, the L2 still holds credits and sends beats of old requests, and one of them is installed as a header.
     - high
     - ``l2_rst_n`` resets the L2 port's far side, which drops its queued responses and credits. The block ignores ``l2_rsp_valid`` while the core is in reset.
     - ``txd_top_tb +test=reset_core`` with the reset in each cycle of a two-beat response (passes). ``formal/txd_link.m`` with reset (no error).
   * - 7
     - Requests k+1 and k+2 to the same superblock pass the tag read behind a miss, miss again, fill the same header into the second way and leave two equal tags in one set.
     - high
     - A miss squashes every younger request in the lookup stages, and they replay in order after the fill.
     - Cache pipeline model ``formal/txd_hcache.m`` (no error; the variant without squash fills twice). ``txd_top_tb +test=misses`` (passes, one header fetch for sixteen back-to-back requests). Back-to-back requests to cold superblocks in the ``halfsize`` and ``boundary`` sets.
   * - 8
     - An APB reset within about 58 ns of a PLL word write loads reset or mixed words into the PLL, which then relocks.
     - high
     - The APB-side PLL word copy and its request flag are cleared by ``ref_rst_n`` through a synchronizer on ``pclk``. A write holds ``apb_pready`` low until the reference side acknowledges, fails while that side is in reset, and reads return the reference copy. The word is taken only at an edge that samples the access phase, and a word taken while the previous request is outstanding waits in a held copy that ``presetn`` does not clear and ``ref_rst_n`` does.
     - ``txd_top_tb +test=reset_apb`` with ``presetn`` in each cycle of a ``PLL_DIV`` write, from a master that leaves the bus at the next edge and from one that leaves it at once, both driving other data after the cut: no write before the access phase is sampled, the new word after it, and a write that waits behind a cut one still delivered. ``+test=reset_ref`` with ``ref_rst_n`` in each cycle of a PLL word transfer and of a write that waits behind a cut one. Both pass.
   * - 9
     - A subblock that codes to exactly 512 bits has the same size as a raw one and cannot be told apart.
     - medium
     - Each subblock has a raw flag in the header.
     - ``boundary`` set with coded sizes of 508 and 512 (stored coded) and 516 (stored raw). A coded size is always a multiple of 4, so 511 and 513 cannot occur. Reference model self-test over every coded size from 64 to 704 (passes).
   * - 10
     - The top's trees start at the centre at about 113 ps and the lanes' registers are clocked at 380 to 460 ps, a flat skew of 220 ps against 100, with hold padding on about 700 wires and a shrunken south budget.
     - high
     - Registers of both levels share one target arrival, about 460 ps after the PLL pin. The top's trees are delayed to it, and the lane budgets count from it.
     - ``make clock-check`` and ``make flat-timing`` on both levels with extracted parasitics (run r14): insertion 637.5 ps and skew 130.6 ps at SS, both over their limits and open, because the tree builder's tree replaced the plan's hand-built trunk
   * - 11
     - Stacking the SRAMs in columns fixes the lane at 97 um wide, giving a die of 757 x 115 um at 6.6:1 against about 8:1.
     - high
     - The lane is about 175 x 84 um with its four 64x256 SRAMs in one row as two facing pairs, and the die is about 841 x 101 um, 8.3:1.
     - ``scripts/check_floorplan.tcl`` (lane) and ``scripts/check_top_floorplan.tcl`` (top) for ratio, utilization and channels, the lane's in CI
   * - 12
     - With the lanes on the south edge, no top rows are left for the buffer that each switching ``tex*`` port needs.
     - high
     - The lanes stand on a 3 um strip of top rows that holds the ``tex*`` port buffers.
     - Sign-off electrical check at the top (run r14): every ``tex*`` port has its buffer in the south strip; the check still fails on slews of the scan enable tree, which are open
   * - 13
     - The locked cell counts are twice the estimates, 48,000 a lane and 28,000 at the top.
     - medium
     - Not changed. The lock is a ceiling of twice each estimate, because synthesis settings alone move the count by about half. The planned size is tracked by the project's own count against 24,000 and 14,000 and by ``LANE_TEXELS``.
     - Cell counts in the run table at each synthesis
   * - 14
     - The lane's locked limits hold no ``tex*`` budget, so the lane's own run does not hold its texel outputs to 380 ps.
     - medium
     - Not changed in the lock. The project derives the lane's port budgets and writes them into the lane's constraints (420 ps for ``tex*``), and the south budget is held at the top and by flat timing.
     - Specification, section "Lane port budgets". ``make flat-timing`` (run r14): ``tex_valid`` misses setup by 108 ps flat behind hold buffers that the top's repair added against the lane's view, open.
   * - a
     - The synchronous neighbours north and south receive no core clock, so the port delays of 420 and 380 ps have no clock arrival to count from.
     - high
     - The block forwards ``core_clk_out``, a branch of the core clock tree that reaches the port at the common register arrival.
     - Sign-off ``sdc`` and ``clocks`` checks at the top (run r14, both pass) and ``make flat-timing`` (open, see row 14)
   * - b
     - The core keeps running while the PLL is unlocked or relocking after a PLL word write, clocked by an irregular clock in mid-traffic.
     - high
     - The core, the lanes and the L2 far side are held in reset while the reference side is in reset, a PLL word update is in progress or ``LOCK`` is low, and are released 16 cycles after the update has ended and ``LOCK`` is high.
     - ``txd_top_tb +test=pll`` and ``+test=reset_ref`` (both pass)
   * - c
     - An L2 response still outstanding at a core reset returns after it and answers a later request.
     - high
     - The far side must discard every response of a request accepted before ``l2_rst_n`` rose, late ones included.
     - ``txd_top_tb +test=reset_core`` with a response held across the reset (passes). ``formal/txd_link.m`` (no error; the variant whose far side keeps responses delivers an old beat).
   * - d
     - A header fill in flight when a flush starts is installed after the valid bits are cleared and brings back an old header.
     - high
     - A flush waits for every request accepted before it, fills included, then clears the valid bits, and only then reports completion.
     - ``txd_top_tb +test=apb`` with a flush against a fill in flight (passes). ``formal/txd_hcache.m`` (no error; the variant whose flush ignores the fill leaves the old header valid).
