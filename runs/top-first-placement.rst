Top: first placement and the miss counter
=========================================

The top was placed on the plan's floorplan with stand-in lane views written from a placed lane. Setup at SS missed by 66 ps (TNS -151 ps) on four endpoints, and every other path met. The failing paths were:

.. code-block:: text

   Startpoint: u_hcache miss event register (centre slot)
   Endpoint:   u_ctl.u_csr.miss_count[4..7] (west slot)
   slack -66.0 ps

The counters sit with the APB logic in the west slot, because the APB read path pulls them there, about 400 um from the header cache. The miss pulse crossed that distance and then passed through the counter's incrementer in the same cycle. Fencing the counter into the centre slot made the read path worse (-1,347 ps) and was dropped.

The fix was made in the RTL: the request and miss events are registered again at the counter, so the long wire ends at a register and the incrementer has a cycle of its own. The counters lag the events by one more cycle, which the snapshot handshake covers. The next top placement is recorded with the top's clock tree runs.
