Lane port budgets: runs r47 to r51
==================================

Release 1.1 (run r45) handed the lane budgets that the built top did not keep. The lane was signed off against arrivals that the top broke by up to 342 ps at the max side and 36 ps at the min side, and only flat timing held those paths. This record covers the runs that set new budgets from the built top, made the top hold them, and hardened the lane on them again.

Why rebuilding did not converge
-------------------------------

The first attempt derived the budgets from run r45 (the figure plus 25 ps at the max side, less 15 ps at the min side) and rebuilt the top on each new lane. The top's figures at the lane pins then moved by up to 40 ps from one build to the next (``link_qtr_*`` max 631, 680 and 635 ps, ``tex_ready`` max 457, 497 and 514 ps), so a budget set from one build was broken by the next. The paths showed why. The top's hold repair padded boundary paths differently in each build (a 34 ps hold buffer on ``tex_ready[3]`` in one, 38 ps more on the ``tex_valid`` strip path in another), and long band wires stayed on BUFx2 and BUFx3 repeaters with 150 ps slews, because flat timing still closed and nothing in the top's own flow saw the budgets.

Fix: the top's flow times the lanes on budget views
---------------------------------------------------

The top's stages now read budget views of the lane in place of its extracted timing models (``scripts/lane_budget_views.py``, stage ``lane_budget`` in ``flow/top.mk``). Each lane input's setup or hold check and each output's late or early clock to output is set to what the budget leaves the top less the top's margin, wherever that is stricter than the extracted model. The lane's view sessions write the mean register arrival behind the clock pin for this (179.1 ps at SS, 106.5 ps at FF on the lane of run r50). Sign-off, flat timing and the hand-off views keep the extracted models.

The flow's checks count from the late or early arrival at the lane's clock pin, and the flat measurement from the mean between them, with no reconvergence credit at an input's reference register. The flow therefore read the boundary paths 15 to 20 ps stricter than flat timing. Credits of 10 ps at SS and 15 ps at FF give most of that back, and leave the flow a few ps stricter at the lane inputs' min side (``link_cmd_*`` 11.6 ps and ``link_qtr_*`` 13.2 ps against the 10 ps margin, run r50).

A first version of the views added the hold uncertainty to the input hold checks instead of taking it out, which made them 16 ps too strict. The top then put four hold buffers into each ``tex_ready`` path (115 ps at SS), and ``tex_ready`` missed its max budget by 30 ps (run r47's first build, not listed). It was found in the path report and fixed before run r47.

Setting the budgets
-------------------

Run r47 built the top on budget views of the previous budgets. Its figures plus 20 ps, or less 10 ps, rounded outward to 5 ps, gave the budgets of run r48. In run r48 four groups kept less than the top's margin:

.. list-table:: Top margin short of its target in run r48 (ps)
   :header-rows: 1

   * - group
     - SS max / min, FF min
     - margin
     - cause read in the path
   * - ``tex_ready``
     - 503.5 / 21.6, 2.6
     - 16.5 at max
     - three hold buffers between the port and the lane pin (53 ps at SS)
   * - ``tex_valid``
     - 442.7 / -5.2, 10.0
     - 12.3 at max, 9.8 at min (SS)
     - the strip's window is 448 ps wide at SS, wider than the budgets left it
   * - ``tex_data*``
     - 484.1 / 11.6, 15.8
     - -4.1 at max
     - a 43 ps hold buffer on the strip path to the port
   * - ``scan_in*`` (shift)
     - 4298.9 / 315.5, 141.9
     - -8.9 at max
     - not read

Run r49 tried to give the top the missing time at the max side of the texel outputs (``tex_data*`` at 505 and 535 ps, ``tex_valid`` at 465 and 540 ps). Each such lane stalled in detailed routing at 12 to 39 markers, all on M6 along the pin edge of SRAM 1 at the mouth of the east SRAM channel (x 120 to 122 um, y 0 to 13 um), where the high texel words leave the lane, and was stopped. Holding back half of M5 and M6 along the SRAM pin edges made global routing worse (433 markers after five passes) and was taken back. ``tex_data*`` and ``tex_ready`` were therefore widened at their min side instead, as far as the lane keeps at least 20 ps of hold slack, which its hold repair (8 ps) leaves alone, and ``tex_valid`` and ``scan_in*`` at their max side by the same rule as before.

Run r50 built both levels on those budgets. The lane routed without markers and passed its whole sign-off. Flat timing closed at +2.3 ps (SS) and +4.5 ps (FF). Every group kept its budget at both ends, but ``tex_ready`` (20.0 ps) and ``tex_data*`` (16.3 ps) came to the max side's margin or just under it. Raising those two by 5 ps each stalled the lane's router again at 37 markers in the same place. The specification therefore keeps 20 ps in the derivation and asks the top to keep 15 ps at the max side in every build, so that 5 ps absorb the change between builds. The port budget check judges the max side at SS and the min side at FF, where each binds, and still requires the other corner to keep the budget.

The changed port budget check was seen to fail on bad inputs, judged on run r51's measurements: with the ``tex_data*`` max budget set to 470 ps it reported ``top keeps 6.3 ps at max`` and exited with status 1, and with its min budget set to 0 ps it failed on the SS min side (``top breaks min``). The budget view writer stops on a lane pin without a budget and on an unreadable mean register arrival (both tried).

What moved in the lane
----------------------

.. list-table:: Lane at release 1.1 and at the new budgets
   :header-rows: 1

   * - figure
     - run r45
     - run r51
   * - setup slack, SS
     - +17.6 ps
     - +15.3 ps
   * - hold slack, FF
     - +1.5 ps
     - +1.3 ps
   * - cells after synthesis
     - 20,549
     - 20,721
   * - standard-cell area
     - 3,685 um2
     - 3,731 um2
   * - SLVT share of the lane's logic cells
     - 14.14%
     - 11.93%
   * - SLVT share of the whole design
     - 11.66%
     - 10.10%
   * - ``tex_ready`` pin
     - east SRAM channel
     - west SRAM channel, beside ``tex_valid``

The lane's own paths at its budgets (lane timed alone, worst of SS and FF) are in the specification's lane table. ``tex_ready`` is the tightest input. Its path runs from the pin through the output buffer's control logic to the enables of the output words' clock gates, which are clocked at the root of the lane's tree about 150 ps before the mean register arrival. With the pin in the east channel the path crossed the lane to the control logic at the west end and back, and the lane missed a budget of 485 ps by 19 ps after repair. The pin now stands in the west channel, and the lane keeps 17.6 ps of setup slack on it at 520 ps.

Release run
-----------

Run r51 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``26733e7``. It rebuilt both levels with the same figures as run r50 and gave SIGNOFF PASS at both levels, with every project check passed (excerpt in ``r51-signoff-excerpt.txt``):

.. code-block:: text

   SIGNOFF PASS txd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat func slow setup slack 2.3 ps
   PASS flat func fast hold slack 4.5 ps
   port_budgets: PASS, every lane port group keeps its budget at both ends
   PASS slow skew 56.7 ps (late 51.3, early 56.7), at most 100

The top's own setup rose from +6.2 ps (run r45) to +22.5 ps, because its flow now repairs the boundary paths to the budgets, and the flat clock skew fell from 85.7 ps to 56.7 ps at SS. Flat setup fell from +10.4 ps to +2.3 ps. The flat check does not print its worst path, and that path was not read.

Not done
--------

* The top keeps 20.0 ps at ``tex_ready`` and 16.3 ps at ``tex_data*`` against the 15 ps that every build must keep. A later top build that moves ``tex_data*`` by 1.3 ps more fails the port budget check.
* Flat setup is +2.3 ps at SS, and the flow's budget views read the top 21 ps short at ``tex_ready`` (the tree stage's and ECO stage's reports), so the flow does not close by its own measure.
* The flow's budget views carry one set of checks for both modes. The scan ports' functional-mode budgets are not measured on the built design, because no functional top path reaches them.
* The lane's routability at the mouth of the east SRAM channel limits how far the texel output budgets can be tightened. The cause was located but not fixed.
