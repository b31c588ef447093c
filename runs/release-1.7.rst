Release 1.7
===========

Release 1.7 is commit ``d391a39``, built and signed off by run r83, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone. Its RTL, pins, pin tables, constraints, floorplan and spare cell tables are release 1.6's, and so is its lane, which the run rebuilt from the same inputs. The top is a new layout, because the lanes' budget views that the top's flow times the lanes on changed, and with them the top's netlist from synthesis on.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS txd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: PASS (both modes, SS and FF)
   port_budgets: PASS, every lane port group keeps its budget at both ends
   clock_check: PASS (SS and FF)
   pll_check: PASS
   CHECK PASS scan flat, scan, xcheck lane, xcheck top, latency
   vt share: pass, SLVT is 14.42% of the whole design's cells, within the limit of 28%
   check pins: PASS, 2177 pins at 2 levels equal their tables
   check_spares: PASS
   saturate run: pass

Both levels are signed off, and every project check of ``make signoff`` passed, the hand-off views' readback and the power analysis among them. ``r83-signoff-excerpt.txt`` holds the result lines and the lane port table. No target is open, and ``signoff/pending`` is empty.

The port budget check
---------------------

Release 1.6's run r75 failed one project check: the port budget check found the top's part of the path from ``u_lane3/tex_data[127]`` to its port taking 474.2 ps at SS against the 480 ps ``tex_data*`` budget, 5.8 ps kept where the top must keep 15 ps. The top's own flow had passed the same paths on its budget views with room to spare.

The two did not measure at the same point. The check read the times of each lane pin in the flat design, where a lane pin lies inside a net, and the timer gives such a pin the times of the net's driver. For a lane output that driver is the lane's last cell. On run r75, lane 3's buffer ``output3435`` drives 17.8 fF of the lane's own wire to its pin ``tex_data[127]``, and the timer gives that wire 32.7 ps in the flat design (35.9 ps in the lane timed alone with its 4 fF port load). The lane's sign-off counts that wire in the lane's part of the path, and the check counted it again as the top's. For a lane input the check read the top's driver, so the top's own wire up to the lane pin was counted by neither level. The specification defines the top's figure at the pin: for an output "the time that the top uses outside the pin".

The check now reads the times at each lane pin in the top timed against the lane's extracted models, where the pin is a timing point of its own, and still counts them from each lane's mean register arrival in the flat design. Measured so on run r75's routed design, every group keeps its margins (table below). The inputs read up to 17 ps later than before and the outputs up to 35 ps earlier. With the ``tex_data*`` budget set to 450 ps the check fails on the same design (top keeps 11.1 ps), so it still judges the margin.

.. list-table:: Run r75's routed design measured at the lane pins (ps)
   :header-rows: 1

   * - lane ports
     - budget max / min
     - SS max / min
     - FF max / min
     - top margin SS max / FF min
     - at r75 as then measured
   * - ``link_cmd_*``
     - 375 / 10
     - 336.6 / 69.9
     - 189.2 / 23.3
     - 38.4 / 13.3
     - 38.5 / 13.2
   * - ``link_qtr_*``
     - 610 / -5
     - 515.9 / 48.8
     - 328.6 / 14.4
     - 94.1 / 19.4
     - 110.3 / 19.4
   * - ``rst_n``
     - 530 / 40
     - 455.1 / 158.3
     - 267.7 / 60.9
     - 74.9 / 20.9
     - 83.0 / 20.9
   * - ``link_free``
     - 405 / 10
     - 290.7 / 33.1
     - 177.4 / 31.3
     - 114.3 / 21.3
     - 114.0 / 22.4
   * - ``tex_ready``
     - 520 / -30
     - 475.4 / 15.8
     - 424.0 / -11.7
     - 44.6 / 18.3
     - 51.5 / 18.1
   * - ``tex_valid``
     - 465 / -20
     - 419.4 / -3.1
     - 416.3 / 6.7
     - 45.6 / 26.7
     - 36.6 / 31.6
   * - ``tex_data*``
     - 480 / -20
     - 438.9 / -5.2
     - 427.7 / 5.4
     - 41.1 / 25.4
     - 5.8 / 30.3
   * - ``scan_in*``
     - 4320 / 45
     - 4227.4 / 192.8
     - 3687.4 / 89.2
     - 92.6 / 44.2
     - 110.0 / 24.2
   * - ``scan_out*``
     - 4265 / 55
     - 4172.4 / 138.6
     - 3662.4 / 79.7
     - 92.6 / 24.7
     - 86.0 / 26.5

The budget views
----------------

Reading the views that the top's flow had used showed three ways in which they let the top pass a path that breaks a budget. Each is mended in the views' writer, ``scripts/lane_budget_views.py``:

* Only the rising clock to output of each lane output was set. The writer took the end of the rise transition table for the end of the timing group, so the falling table kept the extracted model's value, at both corners and at every output group. Every table of a group is now read, and the writer fails when a pin lacks its rising or its falling arc.
* A clock to output that the budget set was flat over the load. The timer takes a driver's resistance from that slope, finds none, and then lumps the net and drops the delay of the wire behind the lane pin. The set values now rise by 0.01 ps/fF.
* Every group took its functional-mode budget with the functional clock period. The scan ports are live in the shift mode, where the views gave ``scan_in*`` a setup of 41.8 ps that the 10 ns shift check never binds. A new top (run r80) took 4378.1 ps of the 4320 ps ``scan_in*`` budget, and its flow did not see it. Each group now takes the budget of the mode in which it is live, with that mode's period.

On run r75's routed top, the views with the first two mends give the same worst slacks as the old ones in the functional mode (setup +4.3 ps at SS, hold +3.9 ps at FF, none negative). The shift mode was not timed there with the third.

The new top
-----------

The top's synthesis times the lanes on the budget views, so the first two mends changed its netlist and with it the whole layout; the third left the netlist as it was. The first top built on the mended views (run r77, 18,660 cells against 18,628) stopped at the clock tree stage: its first placement had put the fetch unit's pending table and about 500 cells of its logic into the 3 um strip of rows under lane 1, and global routing found that strip 236% full. The strip holds the texel ports' buffers, which the placement stage inserts later, so it is now blocked for that first placement (``flow/top/scan.tcl``). The next top (run r79) lost a scan chain at a ``CKINVDCx20`` that repair had put on its way to ``scan_out[19]``; the chain walks now know the kit's clock inverters and hold buffers too (``flow/top/scan_chains.tcl``). Run r80 routed with 29 markers and broke the ``scan_in*`` budget, which led to the third mend above. Run r81, on release 1.6's lane, routed clean and passed flat timing and every port budget; run r83 built the same top from a clean clone.

The make rules of the top's layout stages did not list the macros' and lanes' Liberty among their inputs, so a new budget view left the placed and routed top as it was in a development build. They now do. The top stage wrapper also wrote a stage's stamp when its command failed, which CI's early top flow showed at commit ``e88335b`` (the early views' tables by load alone); it now stops there.

Before and after
----------------

Release 1.6's figures are those of run r75, with its port budgets as measured at the lane pins above. Slacks and margins are in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.6 (r75)
     - release 1.7 (r83)
     - change
   * - setup at SS, lane / top / flat
     - +12.2 / +4.9 / +6.8
     - +12.2 / +32.0 / +6.8
     - top better
   * - hold at FF, lane / top / flat
     - +8.4 / +12.0 / +9.3
     - +8.4 / +13.5 / +9.3
     - top better
   * - lane views against flat timing, worst pin
     - 1.7
     - 2.1
     - worse, within 10
   * - lane port budgets, least top margin max / min, at the lane pins
     - 38.4 (``link_cmd_*``) / 13.3 (``link_cmd_*``)
     - 21.9 (``tex_ready``) / 23.2 (``link_cmd_*``)
     - max worse, min better
   * - ``tex_data*`` top margin max / min
     - 41.1 / 25.4
     - 38.9 / 25.7
     - about equal
   * - ``scan_in*`` top margin max / min
     - 92.6 / 44.2
     - 352.1 / 47.8
     - better (held by the views)
   * - lane port budgets, least lane slack setup / hold
     - 6.4 / 14.1
     - 6.4 / 14.1
     - same lane
   * - clock insertion at SS / FF
     - 542.0 / 359.6
     - 558.5 / 352.3
     - within 595
   * - clock skew over both levels at SS / FF
     - 48.5 / 52.0
     - 71.4 / 45.9
     - SS worse, within 100
   * - skew at the top's port registers at SS
     - 14.8
     - 25.6
     - worse, within 47.2
   * - ``core_clk_out`` against the mean register arrival at SS / FF
     - +4.8 / -0.9
     - +2.5 / -2.5
     - about equal
   * - SLVT share, whole design (lane / top)
     - 14.43% (17.78% / 3.57%)
     - 14.42% (17.78% / 3.50%)
     - about equal
   * - static IR drop, top VDD / VSS, PLL
     - 1.344% / 1.357%, 0.453%
     - 1.341% / 1.359%, 0.453%
     - about equal
   * - power at TT / SS (mW, estimate)
     - 198.1 / 185.2
     - 197.8 / 184.9
     - about equal
   * - top cells after synthesis, top wire length (um)
     - 18,628, 422,675
     - 18,660, 424,247
     - new netlist

The lane is release 1.6's: its synthesis, layout, 16 rounds and 790 SLVT swaps of its timing ECO stage, and every figure of its sign-off came out as in run r75.

The run
-------

Run r83 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``d391a39`` with ``build`` linked to an empty folder. It took 109 minutes and renewed ``signoff.csv``. The top's routed database equals, byte for byte, the one that run r81 built at ``e88335b`` on release 1.6's lane in a development build, whose flat timing, port budget, clock, PLL and spare cell checks gave the figures above before the release run. Run r82, the same command at ``e88335b``, was stopped during the lane's routing when CI at that commit failed its early top flow; commit ``d391a39`` mends that and leaves the routed lane's budget views byte for byte as they were.
