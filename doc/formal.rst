Protocol models
===============

The L2 link and the header-cache pipeline were model-checked with Murphi
before their RTL was written. The link model covers requests, beat credits,
in-order return beats, the link beat buffers and a core reset in any cycle.
The cache model steps the lookup pipeline cycle by cycle with its SRAMs, valid
and LRU bits, one outstanding fill and the flush. Both models and their sizes
are described in the README of the formal models, and you run them with
``make model``. The rules below are the ones that the models checked or had
to fix, and the RTL and the testbench follow them.

Link rules
----------

Cycles are counted at the block's port: a credit in the cycle in which
``l2_rsp_credit`` is high, a beat in the cycle in which ``l2_rsp_valid`` is
high. A beat is captured in the return register at the end of its cycle and
written into its link slot or the header fill register at the end of the next
cycle.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - A credit for a lane slot is on the port at the earliest 3 cycles before the cycle in which the slot's last quarter leaves. A release 2 cycles ahead keeps one cycle of margin.
     - The earliest beat for that credit is on the port 2 cycles after the credit and is written into the slot from the return register at the end of the third cycle. A credit 4 cycles ahead overflows the slot.
   * - The credit walker counts, for each destination, the credited beats still in flight plus the occupied slots not yet released, and grants while the sum is below the slot count (3 a lane, 1 for the header fill register).
     - Slots are freed only by the drain, so any other count lets a beat meet a full slot.
   * - The header fill register is credited only while it is empty with no header beat in flight.
     - The cycle in which the cache takes the fill is not fixed by the link.
   * - Credits follow beat order, and only the beats of requests that the L2 has accepted are credited.
     - The far side accepts no request while in reset, so no credit can reach it in reset and be lost, whatever the delay of ``l2_rst_n``.
   * - The core reset lasts at least one cycle longer than the delay of ``l2_rst_n`` to the far side, and ``l2_rsp_valid`` is ignored throughout the core reset.
     - The far side sees ``l2_rst_n`` one cycle late and can put a beat on the port in the first cycle of the core reset. With a one-cycle reset that beat arrives after the reset with no credit.
   * - The far side drops its held credits and every request accepted before its reset rose.
     - A request accepted at the edge at which the reset asserts is otherwise answered later against a new credit, and its beat is installed for the new request.

Header-cache rules
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - A miss is acted on in stage 3 and squashes stages 0 to 3, and the requests replay from the request queue after the fill.
     - A younger request to the same tag has already read the tag SRAM. Without the squash it either fills the tag a second time into the other way, or hits on a stale tag word whose valid bit the fill has just set.
   * - The request queue holds every accepted request until it completes in stage 3.
     - Replay restarts at the queue's head, so a request completes exactly once and in order.
   * - The first replayed request enters stage 0 at the edge that writes the fill.
     - Its SRAM read then comes one cycle after the write, and the SRAMs read the old word in the cycle of a write.
   * - The valid bits are read in stage 2, and the SRAM read is captured at the end of stage 1.
     - This is safe because fills and the flush change the valid bits only while the stages are empty.
   * - A flush closes the port and waits for the queue, the stages and the outstanding fill before it clears the valid bits.
     - A fill requested before the flush would otherwise land valid after the flush.

A hit in stage 3 may stall the pipeline while the lane lacks staging space,
and the model found no deadlock or reordering from it. The port keeps
accepting requests into the queue during a miss while the queue has room.

Tests from the counterexamples
------------------------------

Each counterexample of a faulty variant becomes a run or a case of the
top-level testbench, which replays it against the RTL and must pass.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Test
     - Scenario and check
   * - credit ahead of the drain
     - L2 at the shortest latency. Lane k gets four one-beat bodies, each requested as soon as the previous one is accepted. No beat is written into a full link slot, and no lane credit is on the port more than 3 cycles before the last quarter of the slot it reuses leaves.
   * - reset with a request accepted
     - ``rst_n`` asserted at the edge at which the L2 accepts a header fetch, then a header miss after the reset. The header installed is the new one.
   * - reset with a beat in flight
     - ``rst_n`` asserted at the specification's minimum length in each cycle of a two-beat response, with the L2 sending a beat in the first cycle of the reset. No beat is taken without a credit after the reset.
   * - back-to-back cold misses
     - Two or three back-to-back requests to one cold header. One header fetch is sent, ``MISS_COUNT`` rises by one, and all requests return the right texels in order.
   * - stale tag word
     - The tag SRAM model preloaded with the tag of the first request in the way that its fill will use, valid bits cleared by reset, and two requests to that header two cycles apart. Both return the header fetched from the L2.
   * - flush during a miss
     - FLUSH written so that the flush starts while a header fill is outstanding. ``FLUSH_BUSY`` falls only after the fill and the replayed requests, and a request to the same header after the flush misses again.

What the models leave out
-------------------------

The models run at two lanes with two slots, three outstanding requests, one
cache set and three tags, so that each run ends in under five minutes. They do
not check throughput, the L2's longest latency, the lanes' staging
reservation, beat contents, header formats, the lookup stages 4 and 5, the
cache's own core reset, or the resets of the APB and reference domains. These
are left to the testbench.
