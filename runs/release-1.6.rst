Release 1.6
===========

Release 1.6 is commit ``fa293a6``, built and signed off by run r75, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone. It is a new layout of both levels from the RTL frozen at commit ``358fe80``, which differs from release 1.4's in three units (the specification, section "RTL freeze"):

* ``txd_csr``: the three counters hold at all ones, which release 1.5 made them do with a metal-only ECO.
* ``txd_apb``: a PLL word and a counter select are taken only at an edge that samples the access phase, and a word taken while the previous request is outstanding waits in a held copy that ``presetn`` does not clear.
* ``txd_align``: the waits for a subblock's header and for a part's rows also end once every row that the command announces is in.

The pins, the pin tables, the constraints, the floorplan and the spare cell tables are release 1.4's. The layout ECO of release 1.5 is no longer built, because the RTL holds the saturation.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS txd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port_budgets: FAIL, 1 lane port groups miss a budget at one end
   check pins: PASS, 2177 pins at 2 levels equal their tables
   check_spares: PASS

Both levels are signed off. Every other project check of ``make signoff`` passed: flat timing in both modes at SS and FF with the lane views' comparison, the clock and PLL checks, scan shift through all 22 chains (23,710 flops), the unknown-state, latency and SLVT checks, the hand-off views' readback, the power analysis and the top bench's ``saturate`` run. The one miss is the port budget check's ``tex_data*`` group: the top's part of the path from ``u_lane3/tex_data[127]`` to its port takes 474.2 ps at SS against the 480 ps budget, so the top keeps 5.8 ps where it must keep 15 ps. The budget itself is met, and the lane keeps 6.4 ps of setup against it. ``r75-signoff-excerpt.txt`` holds the result lines and that row of the port budget table. The run took 111 minutes.

Before and after
----------------

Release 1.4's figures are those of run r69. Slacks and margins are in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.4 (r69)
     - release 1.6 (r75)
     - change
   * - setup at SS, lane / top / flat
     - +16.3 / +25.5 / +10.7
     - +12.2 / +4.9 / +6.8
     - worse (1)
   * - hold at FF, lane / top / flat
     - +9.3 / +8.3 / +7.1
     - +8.4 / +12.0 / +9.3
     - lane worse, others better
   * - lane views against flat timing, worst pin
     - 2.0
     - 1.7
     - better
   * - lane port budgets, least top margin max / min
     - 19.5 / 16.1
     - 5.8 (``tex_data*``) / 13.2 (``link_cmd_*``)
     - max side misses 15 (2)
   * - lane port budgets, least lane slack setup / hold
     - 14.7 / 9.0
     - 6.4 (``tex_data*``) / 14.1 (``link_qtr_*``)
     - setup worse
   * - clock insertion at SS / FF
     - 554.7 / 359.2
     - 542.0 / 359.6
     - about equal
   * - clock skew over both levels at SS / FF
     - 58.5 / 39.9
     - 48.5 / 52.0
     - FF worse, within 100
   * - ``core_clk_out`` against mean register arrival, SS / FF
     - +9.2 / +4.4
     - +4.8 / -0.9
     - better
   * - SLVT share, design / lane / top
     - 11.89% / 14.46% / 3.60%
     - 14.43% / 17.78% / 3.57%
     - more SLVT in the lane (3)
   * - static drop, lane / top VDD / top VSS / PLL rail
     - 0.413% / 1.336% / 1.348% / 0.453%
     - 0.413% / 1.344% / 1.357% / 0.453%
     - about equal
   * - cells after synthesis, lane / top
     - 20,721 / 18,559
     - 20,566 / 18,628
     - 
   * - wire length, lane / top (um)
     - 345,736 / 415,035
     - 350,316 / 422,675
     - longer
   * - power at TT / SS, sustained workload
     - 196.1 / 182.9 mW
     - 198.1 / 185.2 mW
     - about equal

Notes:

1. The top's worst setup path is now the north input ``l2_req_ready`` into ``u_fetch.pending_sent[6]`` (+4.9 ps), the same path that run r16 left at -1.0 ps. The lane's is ``u_stage.claim_ok`` into ``u_align.head[81]``, the header path that the alignment's new term joins. Its routed slack before the timing ECO stage was -10.0 ps against release 1.4's -5.7 ps.
2. The budget views give the top's flow no sight of the ``tex_data*`` margin, and the top's ECO stage passed with functional setup at +8.2 ps on those views. Run r74 showed on another top that edits to the stage move these paths by 5 to 20 ps either way (below).
3. Synthesis of the new lane already gives 20.1% SLVT cells against 10.5%, and the timing ECO stage swapped 790 cells against 117. The whole design stays within the 28% limit.

Runs on the way
---------------

Three runs led to the release, and run r75 is the release itself. Their figures are in the runs table.

* Run r72 built the lane of release 1.4's RTL and a top whose counters saturate in the RTL, in the development build. The top's ECO stage stopped on shift-mode hold at ``u_lane0/tex_ready``: -3.55 ps at FF with its 2 ps in hand, and after the stage its hold buffer and input buffer were LVT cells. The stage's setup repair, which runs after its shift-mode hold repair and sees only the functional mode, resized 799 cells; that it made these two LVT was not traced. It also left functional setup at -3.7 ps on the budget views, at ``tex_data[67]``. A second shift-mode hold repair after the setup repair was tried on the next top (r74) and changed nothing there, so it was not kept.
* Run r73, ``make signoff`` from a clean clone of commit ``2da70ef``, stopped at the lane's timing ECO stage. The routed lane of the new RTL read -10.0 ps at SS before the SLVT swaps, against -5.7 ps for release 1.4's lane, on paths from ``u_ingress.quarter_valid`` into ``u_align.head``. After eight rounds and 750 swaps the stage's check read -0.81 ps, and the eighth round had still gained (15 cells, worst -1.38 ps before it). Commit ``fa293a6`` allows 16 rounds. In run r75 the lane took all 16 rounds and 790 swaps, and its flow setup is +6.82 ps at SS.
* Run r74 built the top of the new RTL in the development build on release 1.4's lane abstract, which differs from the new lane's, so its top is not release 1.6's. Its ECO stage passed, but the port budget check found the top keeping only 1.1 ps of the 15 ps at ``scan_in*`` and 4.5 ps at ``scan_out*`` (a path from ``scan_in[12]`` along the strip to lane 3 on eleven BUFx2 and BUFx3 cells, which the budget views give 5.4 ns of slack). Two ECO stage changes were tried on that top: the scan buffers made BUFx6f (scan fixed, ``tex_ready`` then at 12.6 ps, and with SLVT swaps on the ``tex_ready`` paths ``tex_data*`` at 8.2 ps and ``tex_valid`` at 12.1 ps), and the scan buffers swapped to SLVT with the same ``tex_ready`` swaps (``tex_data*`` at -0.8 ps and ``tex_valid`` at 3.0 ps). Each edit moved the lane output paths that the rerouted nets pass, so neither was kept.

The release clone was fast-forwarded to a commit that changed only the top's ECO stage script for about a minute while that stage started, and was set back to ``fa293a6`` before any later stage. The stage's log holds none of that commit's lines, and the check that ``make`` made of the stage later in the run found its stamp equal to ``fa293a6``'s script ("top eco: inputs unchanged, skipped"). That commit is not on main.

What stays open
---------------

* The port budget check misses ``tex_data*`` at the top's max side (5.8 ps kept of 15). The next step is a threshold-only edit of the buffers on the slowest ``tex_data*`` paths on the routed top, which keeps every footprint and every wire, and then the top's sign-off again.
* The top's setup at SS is +4.9 ps, on the ``l2_req_ready`` input.
* The lane keeps 6.4 ps of setup against its ``tex_data*`` budget and 8.4 ps of hold at FF.
