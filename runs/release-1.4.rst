Release 1.4
===========

Release 1.4 is commit ``73bf6a2``, built and signed off by run r69, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone. It is the base spin after release 1.3: the beat counter that release 1.3 added as an ECO is in the RTL, both levels carry spare gate and flop groups for metal-only fixes (the specification, section "Spare cells"), and every pin is placed from the pin tables, which hold release 1.3's positions (``pin-tables.rst``). The lane's flow holds cells to half density at the mouths of its SRAM channels and gained a timing ECO stage, and the top's flow leaves ``tex_ready``'s hold to its ECO stage (``spare-cells.rst``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS txd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port_budgets: PASS, every lane port group keeps its budget at both ends
   check pins: PASS, 2177 pins at 2 levels equal their tables
   check_spares: PASS

Every other project check of ``make signoff`` passed too: flat timing in both modes at SS and FF, the clock and PLL checks, scan shift through all 22 chains (23,700 flops), the unknown-state, latency and SLVT checks, the hand-off views' readback and the power analysis. ``r69-signoff-excerpt.txt`` holds the result lines. The run took 76 minutes.

Against release 1.2
-------------------

Release 1.2's figures are those of run r51, which run r58 gave again. Slacks and margins are in ps, at the corner named. A port group's top margin is what the top leaves of the budget at the max side at SS and at the min side at FF, and its lane slack is the lane's own setup and hold against the budget. Figures that got worse are marked and explained below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2 (r51)
     - release 1.4 (r69)
     - change
   * - setup at SS, lane / top / flat
     - +15.3 / +22.5 / +2.3
     - +16.3 / +25.5 / +10.7
     - better
   * - hold at FF, lane / top / flat
     - +1.3 / +3.1 / +4.5
     - +9.3 / +8.3 / +7.1
     - better
   * - flat setup at FF, flat hold at SS
     - +237.8 / +20.8
     - +219.4 / +25.7
     - setup worse (1)
   * - lane views against flat timing, worst pin
     - 2.1
     - 2.0
     - better
   * - ``link_cmd_*`` top margin, lane slack
     - 52.6 / 11.6, 222.9 / 26.6
     - 82.4 / 16.1, 186.8 / 63.8
     - lane setup worse (2)
   * - ``link_qtr_*`` top margin, lane slack
     - 102.9 / 13.2, 45.7 / 15.0
     - 109.0 / 17.5, 37.3 / 9.0
     - lane slack worse (2)
   * - ``rst_n`` top margin, lane slack
     - 104.9 / 26.2, 281.5 / 25.9
     - 129.3 / 67.2, 281.3 / 23.5
     - lane hold worse (2)
   * - ``link_free`` top margin, lane slack
     - 148.6 / 27.5, 291.3 / 75.8
     - 162.4 / 25.1, 295.1 / 66.2
     - top min and lane hold worse (2, 3)
   * - ``tex_ready`` top margin, lane slack
     - 20.0 / 30.1, 17.6 / 19.2
     - 45.3 / 23.4, 17.2 / 18.9
     - top min worse (4)
   * - ``tex_valid`` top margin, lane slack
     - 25.6 / 21.8, 226.7 / 37.5
     - 28.6 / 34.8, 180.4 / 57.2
     - lane setup worse (2)
   * - ``tex_data*`` top margin, lane slack
     - 16.3 / 24.3, 76.8 / 19.0
     - 19.5 / 21.5, 14.7 / 36.3
     - top min and lane setup worse (3, 5)
   * - ``scan_in*`` top margin, lane slack (shift)
     - 86.5 / 35.9, 5526.5 / 22.0
     - 160.5 / 26.3, 5510.2 / 33.0
     - top min worse (3)
   * - ``scan_out*`` top margin, lane slack (shift)
     - 56.6 / 17.5, 5409.9 / 94.5
     - 134.1 / 38.2, 5406.3 / 91.1
     - lane hold worse (2)
   * - north inputs, top margin at SS max / min, FF max / min
     - 71.1 / 37.3, 245.1 / 18.7
     - 49.7 / 31.7, 220.2 / 17.0
     - worse (12)
   * - north outputs, top margin at SS max / min, FF max / min
     - 74.5 / 130.4, 290.4 / 48.1
     - 62.0 / 95.5, 282.5 / 35.7
     - worse (12)
   * - south inputs, top margin at SS max / min, FF max / min
     - 55.3 / 112.6, 276.8 / 37.8
     - 83.5 / 88.6, 277.8 / 32.4
     - min sides worse (12)
   * - south outputs, top margin at SS max / min, FF max / min
     - 102.2 / 71.9, 288.2 / 27.3
     - 28.4 / 93.7, 254.3 / 34.4
     - max sides worse (5)
   * - APB inputs, top margin at SS max / min, FF max / min
     - 4489.0 / 36.5, 4742.9 / 12.1
     - 4372.3 / 42.1, 4686.6 / 14.1
     - max sides worse (12)
   * - clock skew over both levels, SS / FF
     - 56.7 / 53.6
     - 58.5 / 39.9
     - SS worse (6)
   * - clock insertion from the PLL pin, SS / FF
     - 572.5 / 380.2
     - 554.7 / 359.2
     - better
   * - ``core_clk_out`` against the mean register arrival, SS / FF
     - +2.6 / -1.7
     - +9.2 / +4.4
     - further from it (6)
   * - static drop, lane / top VDD / top VSS / PLL rail
     - 0.413% / 1.32% / 1.34% / 0.45%
     - 0.413% / 1.336% / 1.348% / 0.453%
     - top slightly worse (7)
   * - SLVT share, design / lane / top
     - 10.10% / 11.93% / 3.94%
     - 11.89% / 14.46% / 3.60%
     - lane worse (8)
   * - power at TT / SS, clock tree share at TT
     - 193.5 / 180.6 mW, 6.1%
     - 196.1 / 182.9 mW, 5.7%
     - higher (9)
   * - cells after synthesis, lane / top
     - 20,721 / 18,427
     - 20,721 / 18,559
     - the beat counter
   * - cell area in sign-off, lane / top
     - 3,731 / 5,592 um2
     - 3,679 / 5,726 um2
     - top larger (9)
   * - lane utilization, floorplan check
     - 52.9%
     - 53.5%, spares included
     - higher (10)
   * - wire length, lane / top
     - 312,660 / 420,603 um
     - 345,736 / 415,035 um
     - lane longer (11)
   * - scan flops on the 22 chains
     - 23,596
     - 23,700
     - the beat counter and the spare flops

The thin margins of release 1.2 all grew: flat setup at SS from +2.3 to +10.7 ps, the lane's hold at FF from +1.3 to +9.3 ps, and the top's margin at ``tex_data*`` from 16.3 to 19.5 ps.

What got worse, and why
-----------------------

1. Flat setup at FF lost 18 ps of its 238 ps. It is set by a lane path that the new placement made longer (see 11), and a corner with this much slack was not looked at further.
2. The lane's own slack on its ports moved with its placement. The lane was placed again with the spare groups, the density limit at the channels' mouths and the texel, reset and scan pins floating in the first placement, and its input and output paths came out different. Each group still meets its budget at both ends, and the lane's sign-off judges them against the same budgets as before. The thinnest is ``link_qtr_*`` hold at 9.0 ps.
3. The top's min-side margins at ``link_free``, ``tex_data*`` and ``scan_in*`` lost 2 to 10 ps with the rebuilt top, and each keeps more than the 10 ps asked (25.1, 21.5 and 26.3 ps).
4. ``tex_ready``'s min side at FF fell from 30.1 to 23.4 ps because its hold is now left to the top's ECO stage, which repairs it on extracted wires. With the hold buffers that the tree and routing stages used to put on it, its max side kept -3.3 ps in run r67, and without them it keeps 45.3 ps.
5. The lane's texel output path keeps 14.7 ps of setup against its budget, where it kept 76.8 ps, and the top's south outputs, whose worst are the texel ports, keep 28.4 ps at SS against the 380 ps budget, where they kept 102.2 ps. The low half of the output buffer is fed by the west SRAM pair and drives texel pins in both channels. In release 1.2 the placer put 16 of the 128 registers of the east pins' bits in the west half, and in release 1.4 it put 98 there, so their output wires cross the lane to their pins. That placement is the one that routes at the east channel's mouth (``spare-cells.rst``).
6. The skew at SS grew by 1.8 ps, and ``core_clk_out`` now reaches its pin 9.2 ps after the mean register arrival at SS, against +2.6 ps before. The lane's clock tree came out 19 ps shorter (mean register arrival 171.2 ps from its pin, against 190.6), the top's tree stage aligns its groups to the lanes' registers, and the branch to ``core_clk_out`` is aligned by the same estimates. The specification asks for it in phase and sets no bound, and the port budgets count from its edge, so the integration notes give the new figure.
7. The top's drop rose by 0.01 to 0.02 points with the beat counter, the spare groups and the top's new placement.
8. The lane's SLVT share rose from 11.93% to 14.46%: its timing ECO stage swapped 117 cells, and its placement, which may use SLVT, met a harder routing at the channels' mouths. The design's share is 11.89% against the 28% allowed.
9. Power rose by 2.6 mW at TT with the longer lane wires, the beat counter and the spare cells' leakage. The top's cell area grew by 134 um2, 64.5 of them spare groups and the rest the beat counter and repair.
10. The spare groups add 0.21 points to the lane's utilization, and the rest came with the new placement's repair.
11. The lane's wires are 11% longer, from the density limit at the channels' mouths and the texel output wires that cross the lane (see 5).
12. The top's port margins moved with its new placement and with ``core_clk_out``, from whose edge the port budgets count: it now reaches its pin 6.6 ps later against the registers than in release 1.2 (see 6), which takes that much from the inputs' max side. The rest came with the placement. The north inputs' max side at SS fell by 21.4 ps and their min side at FF by 1.7 ps, the north outputs' min side at SS by 34.9 ps, and the APB inputs' max sides by 56 to 117 ps of their 4.4 to 4.7 ns. Every top port keeps its budget at both ends. Which paths set the new north figures was not traced.

What was not run or checked
---------------------------

* The sign-off's DRC runs its deck on a sample of the die's windows at each level, as for every release.
* Power is an estimate, because the SRAMs' views are typical only.
* The mutant check draws its mutants afresh. Its survivors in run r69 are answered in the testbench notes, section "Surviving mutants", by reasoning that was not proved formally.
* The explanations of items 1 and 12 were not traced to a path.
