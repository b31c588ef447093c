Release 1.5
===========

Release 1.5 is commit ``92f7cc2``, built and signed off by run r71, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone. It is release 1.4 with one metal-only ECO on its routed top: ``REQ_COUNT``, ``MISS_COUNT`` and ``BEAT_COUNT`` hold at 0xFFFF_FFFF instead of wrapping. The patch of the RTL, bench and interface document, the bench runs, the ECO's method and its first attempt are in ``eco-saturate.rst``. This record gives the run's verdicts and the ECO's figures against its start.

The run rebuilt release 1.4 first. Its routed top's DEF is byte for byte that of run r69 (and of the main build), so the ECO's start is release 1.4's top.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS txd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every project check of ``make signoff`` passed on the base levels, as in run r69, and on the ECO's top: ``check-spares-eco``, ``flat-timing-eco`` with the port budgets, ``clock-check-eco``, ``pll-check-eco``, ``scan-flat-eco`` (22 chains), ``xcheck-top-eco`` and ``vt-lane-eco``. ``r71-signoff-excerpt.txt`` holds the result lines. The run took 133 minutes, of which the ECO's part took about 62 (the ECO's sign-off 53, most of it DRC and mutants at four threads).

The sign-off's items behind the figures below, from the ECO's ``report.json`` of run r71:

.. code-block:: text

   frozen  pass  base_layers: 0 changes
   frozen  pass  placement: 0 changes
   frozen  pass  ports: 0 changes
   frozen  pass  pins: 0 changes
   frozen  pass  pin_order: 0 changes
   frozen  pass  outline: 0 changes
   frozen  pass  clock_tree: 0 changes
   frozen  pass  layer/V7: 0 changes
   frozen  pass  layer/M8: 0 changes
   frozen  pass  layer/V8: 0 changes
   frozen  pass  layer/M9: 0 changes
   frozen  pass  layer/V9: 0 changes
   goals   pass  bench_texels_per_cycle: 32 (at least 32)
   goals   pass  die_area_um2: 88126 (at most 89000)
   goals   pass  cells_added: 0 (at most 0)
   goals   pass  cells_removed: 0 (at most 0)
   goals   pass  cells_moved: 0 (at most 0)
   goals   pass  cells_resized: 0 (at most 0)
   goals   pass  nets_rerouted: 159 (at most 180)
   ir      pass  drop/VDD: 1.3356 % (at most 1.5), 9.35 mV at u_lane0 (123.237, 42.777)
   ir      pass  drop/VDD_PLL: 0.45314 % (at most 1.5), 3.17 mV at u_pll (20.096, 64.016)
   ir      pass  drop/VSS: 1.3483 % (at most 1.5), 9.44 mV at u_lane1 (307.749, 45.093)
   slack   pass  setup/func/SS: 0.021071 ns (at least 0), u_ctl.u_csr.beat_count[0]$_SDFFE_PP0P_/QN to u_ctl.u_csr.beat_count[31]$_SDFFE_PP0P_/D
   slack   pass  hold/func/FF: 0.008279 ns (at least 0), u_link1.g_slot[0].held_n[426]$_DFF_P_/QN to u_link1.g_slot[1].held_n[35]$_DFF_P_/SI

What the ECO keeps
------------------

The sign-off's ``frozen`` check compared the ECO's DEF with the start's and found no change in any item that it keeps: ``base_layers`` (every cell with its master, place and orientation, 650,376 of them with fill and taps), ``placement``, ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree``, and the layers V7, M8, V8, M9 and V9. Its goals measured 0 cells added, removed, moved and resized, and 159 nets rerouted against a bound of 180. The hand-off views' abstract equals release 1.4's byte for byte (``views-eco``), and the constraints of both modes are the same files.

Spare cells used and where
--------------------------

The counters' eight spare groups stand in the west slot of the top, between x = 3 and 13 um and y = 27 and 35 um, beside the counter registers (x = 1.7 to 9.9 um, y = 16.7 to 40.0 um). The ECO took 48 of their gates, 16 a counter, all between x = 3.9 and 10.7 um and y = 26.9 and 35.0 um (``build/eco/spares_used.tsv``):

.. list-table::
   :header-rows: 1

   * - counter
     - NOR2 (pairs of bits without a Q net)
     - AND4, first level
     - AND4, second level
     - NAND2 ("not all ones")
     - AND2 (gated enable)
   * - ``REQ_COUNT``
     - 5, groups 0, 1, 3, 6
     - 7, groups 0, 1, 7
     - 2, groups 0, 3
     - group 0
     - ``spare_counters_7_13``
   * - ``MISS_COUNT``
     - 5, groups 0, 2, 3, 4
     - 7, groups 0, 2, 3, 5
     - 2, groups 3, 5
     - group 3
     - ``spare_counters_7_12``
   * - ``BEAT_COUNT``
     - 5, groups 4, 5, 6, 7
     - 7, groups 2, 4, 5, 6, 7
     - 2, group 4
     - group 4
     - ``spare_counters_6_13``

The enables that the AND2 gates gate are the nets that the map found (``_10763_``, ``_10635_`` and ``_10504_``), each with its four loads moved to the AND2's output. 23, 23 and 22 bits had an inverter's output to take as Q; the others were paired into NOR2 gates on their QN nets.

Left at the counters after the ECO, every input still tied (``make check-spares-eco``):

.. code-block:: text

   check_spares: txd_top has 446 spare cells with every input still tied low, 48 used by the ECO
     free gates at counters: 13 AND2x2, 5 AND4x1, 16 AO22x1, 8 AOI22x1, 16 BUFx4, 16 INVx2, 13 NAND2x1, 1 NOR2x1, 8 OAI22x1, 16 OR2x2, 32 XNOR2x2

The 16 spare flops of the counters' groups are all left. So are every spare group elsewhere in the top and in the lanes. A second change of the same size at the counters would find only 5 AND4 and 1 NOR2 there; it would have to use XNOR2 gates with a tied input as inverters and the AO22 and OAI22 gates, or the register block's group ``spare_registers_0`` at about (1, 38) um, beside them, with 4 AND4 and 2 NOR2 of its own.

Nets rerouted
-------------

The edit changed the pins of 155 nets (``build/eco/edit_nets.txt``): for each counter its enable, the 22 or 23 Q nets and 9 or 10 QN nets that feed its tree and the 16 output nets of its spare gates (48 new nets in all), and the tie nets of the eight groups. It destroyed the wires of the 107 of them that had wires, routed them again and left no router marker. The sign-off counts 159 nets whose wiring differs from the start's: the 155 and 4 neighbours that the detailed router moved. The top's wire length rose from 415,035 to 415,702 um.

Timing
------

``make timing-eco`` times the start and the ECO on their extracted wires, one corner a session, the lanes on their final views:

.. code-block:: text

   timing start ss  whole top                    setup     18.5 ps  hold     41.2 ps
   timing start ss  REQ_COUNT D pins             setup     31.0 ps  hold    100.5 ps
   timing start ss  MISS_COUNT D pins            setup     33.5 ps  hold    100.5 ps
   timing start ss  BEAT_COUNT D pins            setup     33.9 ps  hold     93.1 ps
   timing start ff  whole top                    setup    215.8 ps  hold      7.1 ps
   timing start ff  REQ_COUNT D pins             setup    460.6 ps  hold     40.8 ps
   timing start ff  MISS_COUNT D pins            setup    460.9 ps  hold     40.9 ps
   timing start ff  BEAT_COUNT D pins            setup    461.5 ps  hold     38.5 ps
   timing eco ss    whole top                    setup     15.0 ps  hold     41.2 ps
   timing eco ss    REQ_COUNT D pins             setup     15.3 ps  hold    111.3 ps
   timing eco ss    MISS_COUNT D pins            setup     18.1 ps  hold    109.2 ps
   timing eco ss    BEAT_COUNT D pins            setup     15.0 ps  hold    101.7 ps
   timing eco ff    whole top                    setup    215.8 ps  hold      7.1 ps
   timing eco ff    REQ_COUNT D pins             setup    454.0 ps  hold     46.4 ps
   timing eco ff    MISS_COUNT D pins            setup    454.3 ps  hold     44.8 ps
   timing eco ff    BEAT_COUNT D pins            setup    453.1 ps  hold     42.4 ps

The counters' setup at SS fell by 15.7, 15.4 and 18.9 ps, and the counters are now the top's worst setup paths in this view. Their worst paths are still the counters' own carry chains, not paths through the new gates: ``REQ_COUNT``'s runs from bit 0 through the chain to bit 30's D. The new gates load the Q and QN nets that the chain starts from (bit 0's inverter, for one, went from 19.1 to 24.7 ps), and the slower edges add up along the chain. The paths through the new gates have more slack: the gated enable of ``MISS_COUNT`` reaches bit 7's D at 1,284 ps against a required time of about 1,450 ps. Hold on the counters rose, because the new gates lie on the enable's path.

The sign-off's timing of the whole ECO top against release 1.4's (run r69), in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 top (r69)
     - release 1.5 ECO top (r71)
   * - setup at SS, functional mode
     - +25.5 (``l2_rsp_valid`` to the return clock gate's enable)
     - +21.1 (``beat_count[0]`` to ``beat_count[31]``, the counter's carry chain) (1)
   * - hold at FF
     - +8.3
     - +8.3
   * - flat setup at SS / flat hold at FF (``flat-timing``)
     - +10.7 / +7.1
     - +10.7 / +7.1
   * - flat setup at FF
     - +219.4
     - +216.6 (2)
   * - clock insertion / skew at SS (``clock-check``)
     - 554.7 / 58.5
     - 554.7 / 58.5
   * - static drop, VDD / VSS
     - 1.336% / 1.348%
     - 1.336% / 1.348%
   * - power, sustained workload, sign-off
     - 273.2 mW
     - 273.2 mW

(1) The sign-off's worst setup path is now a counter's carry chain, 4.4 ps below release 1.4's worst path, for the reason given above. It keeps 21.1 ps at SS, and the flat check, whose worst path lies elsewhere, is unchanged at +10.7 ps. (2) The worst flat setup at FF fell by 2.8 ps. The flat check's log does not name the path behind that figure, so it was not traced; 216.6 ps is far from any limit. Every other figure in the table is unchanged to the digit, the drop included: the ECO adds no cell, and the new gates' switching does not move the drop's worst points, which lie at the lanes' feeds.

The ECO repaired no timing: no path missed, so neither spare buffers nor rewiring for timing were used.

What changed in the views
-------------------------

The abstract and the constraints are release 1.4's. The timing models differ from release 1.4's in about 1,100 table values a corner, by at most 3.3 ps at SS, 2.1 ps at TT and 1.6 ps at FF. Those largest changes are in the setup and hold constraints of ``scan_in`` against ``ref_clk``; every other arc moved by 0.11 ps or less. These are the ECO's rerouted nets and their neighbours extracted again. The views of run r71 equal those of the development run r70 byte for byte.

What was not run
----------------

* The ``saturate`` bench run, which deposits near-all-ones values, runs on the RTL only; it was not run on the ECO's netlist. The ECO's netlist is proved equal to the patched RTL's synthesis by the sign-off's ``equiv`` check, and the sign-off's twelve bench runs pass on it (``gatesim``).
* No timing repair and no second routing round were needed or run.
