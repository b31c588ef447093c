Counter saturation ECO: the patch, its bench runs and the layout ECO (2026-12-25)
=================================================================================

Release 1.5 makes ``REQ_COUNT``, ``MISS_COUNT`` and ``BEAT_COUNT`` hold at 0xFFFF_FFFF instead of wrapping, as a metal-only ECO on release 1.4. The RTL, bench and document changes are ``eco/saturate.patch``, which ``eco/eco.mk`` applies to a copy in ``build/eco/src``. The RTL change gates each counter's increment in ``txd_csr`` with "not all ones" and touches nothing else. This record covers the patch and its bench, and the layout ECO's method, its first attempt and its development run r70. The release run r71 and its figures against release 1.4 are in ``release-1.5.rst``.

The new bench run ``saturate`` deposits values a few events below all ones into the RTL's counter registers through the wrapper ``tb/txd_top_sat_tb.sv``, and checks each counter against its own count. ``tb/README.rst`` in the patch gives the run and explains why the deposit is used.

Bench runs
----------

You run them with ``make saturate-bench`` (the simulator named in ``tools/``) and ``make saturate-verilator`` (Verilator 5.046, the sign-off's simulator). Both were run at commit ``ab127d2``, whose patch is the final one. Each run passes only on its own ``BENCH PASS`` as the last line.

.. list-table::
   :header-rows: 1

   * - runs of the patched top bench
     - the simulator
     - Verilator
   * - ``apb``, ``saturate``
     - pass
     - pass
   * - ``workload``, ``workload_slow`` (``FIGURE texels_per_cycle 32.000``)
     - pass
     - pass
   * - ``misses`` (``FIGURE beat_to_texel_cycles 13``)
     - pass
     - pass
   * - ``backpressure``, ``pll``, ``reset_core``, ``reset_apb``, ``reset_ref``, ``reset_all``, ``random`` seeds 1 and 2
     - pass
     - pass

The ``saturate`` run printed the same lines in both simulators:

.. code-block:: text

   saturation: all three counters hold at all ones after 10 requests, 8 misses, 19 beats
   saturation: COUNT_EN changes at and below all ones passed
   saturation: REQ_COUNT snapshots 30 below all ones, 98 at all ones
   saturation: MISS_COUNT snapshots 33 below all ones, 95 at all ones
   saturation: BEAT_COUNT snapshots 45 below all ones, 83 at all ones
   saturation: core reset at all ones passed

Both simulators accept the wrapper's write into a register of an ``always_ff``. The simulator of ``tools/`` warns that the counter has a second writer, and Verilator gives no warning. The plain top ``txd_top_tb``, which has no wrapper, fails the run at its first deposit (``no counter deposit taken``), so the run cannot pass without the deposit.

``make saturate-src`` was also given a copy of the patch with one removed line of ``doc/interface.rst`` changed. It stopped with ``Hunk #1 FAILED at 567`` and ``eco/saturate.patch does not apply``, and left no patched copy.

Planted wrapping counter
------------------------

In a copy of ``build/eco/src`` the three increments were ungated again, which is release 1.4's RTL with the patched bench. The ``saturate`` run then failed at the first counter to pass all ones, in the simulator, through ``make saturate-run-saturate`` with ``SATURATE_SRC`` set to that copy, and in Verilator with the same error at the same time (2155 ns, there core cycle 2234):

.. code-block:: text

   [2155.0 ns] ERROR (saturate, core cycle 2179): MISS_COUNT after 3 cold requests: read 00000000, expected ffffffff (start fffffffd, 3 events)
   BENCH FAIL
   saturate run saturate: FAIL with exit code 1 (log in build/eco/runs/saturate.fail.log)

With ``+max_errors=1000`` the run went on and reported 673 errors. Each part of the run failed on its own: the counts after each cold request, the counts at all ones with ``COUNT_EN`` low and after it was set again, the snapshot sweep (97 reads of ``REQ_COUNT``, 73 of ``MISS_COUNT`` and 82 of ``BEAT_COUNT`` returned a wrapped value), and the read of all ones after each sweep step.

Mutants and coverage
--------------------

The function checks of the sign-off ran on a full copy of the repository at commit ``fbe30fa`` with the patch applied, as ``signoff run signoff/txd_top.toml --only lock,design,bench,mutants,coverage -j 4``. A first run on the patch of commit ``be9b173``, whose snapshot sweep started its reads only before the events, gave the same figures, because the sign-off does not run ``saturate``.

The run passed all five checks it ran (lock, design, bench, coverage and mutants) and ended with ``SIGNOFF PARTIAL``, as every ``--only`` run does. Its figures equal those of release 1.4's function run, which the testbench notes list:

.. list-table::
   :header-rows: 1

   * - figure
     - the saturation patch's bench runs (2026-12-25)
     - release 1.4 RTL
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - lines covered
     - 797 of 813 (98.0%)
     - 797 of 813 (98.0%)
   * - branches covered
     - 341 of 347 (98.3%)
     - 341 of 347 (98.3%)
   * - bench runs passed
     - 12 of 12
     - 12 of 12

The four survivors are those of release 1.4 that the testbench notes answer (header data bit 81, the staging clock gate of lane 0, the reference-ready condition and lane 3's quarter counter). One mutant fell in the changed logic, the whole condition of ``beat_count``'s increment stuck at 1, and the ``apb`` run caught it. No mutant was drawn on the "not all ones" term alone. That mutant is the planted fault above, which only the ``saturate`` run sees.

What was not run
----------------

* The ``saturate`` run is not among the sign-off's runs. ``designs/txd_top.json`` already lists the twelve runs that the sign-off allows, and the sign-off's bench must not reach inside the design. Its mutant draw therefore cannot catch a mutant that only shows at all ones, which is the planted fault above.
* The ``saturate`` run was not run on a netlist: the deposit names RTL registers. The ECO's netlist is proved equal to the patched RTL's synthesis by the sign-off's equivalence check instead, and its bench passes on that netlist without the ``saturate`` run (below).
* The lane was not rerun, because the patch changes no lane source.
* The window of 4 core cycles after a ``COUNT_EN`` change is still not checked, because the order there is free. The run changes ``COUNT_EN`` only with the block idle.

Synthesis of the patched top
----------------------------

``make saturate-synth`` synthesizes the patched copy's top again, with the lanes and the PLL as black boxes read from the same views as the base top, as the reference that the layout ECO is to be proved against. On release 1.4's lane views it gave 18,569 cells with 9,038 registers, against 18,559 cells with 9,038 registers in release 1.4's own synthesis (run r69): the three saturations take ten cells. This netlist is the ECO sign-off's equivalence reference (``files.synth``).

Layout ECO
----------

The ECO starts from the routed top of the base build, ``build/top/final.odb``, which is release 1.4's (``make top`` of the same commit gives the same DEF as run r69). It adds, moves, resizes and removes no cell, fillers and taps included, and changes only wires and vias. ``make eco-saturate`` runs its stages:

* ``map-eco``: ``scripts/saturate_map.py`` reads the start's netlist and the cells' Liberty functions, and for each counter finds the gates in front of its 32 D pins, the registers outside it that they read (the count enable's synchronizer, the event register and the core reset), and the increment enable: the net nearest the D pins that depends only on the count enable and the event, through which they reach the D pins. It simulates the D logic with that net gated by "not all ones" on 3,007 counter values (random, within 8 of all ones, and runs of ones) at each of the 8 settings of the other registers, and requires the start's next value below all ones, zero at all ones where the start clears the counter (reset), and all ones otherwise. It also finds the inverters whose outputs carry the counter's bits (Q nets), since the flops offer only QN. The map is ``build/eco/saturate_map.tsv``.
* ``edit-eco``: ``flow/eco/saturate.tcl`` on the start database takes spare gates of the counters' eight groups off their tie net: a NOR2 for each pair of bits without a Q net (QN and QN give both ones), AND4 gates over the Q nets and those NOR2 outputs, AND4 gates again until two nets are left, a NAND2 of those ("not all ones"), and an AND2 of the enable and that NAND2. The enable's loads move to the AND2's output. Each gate is the free spare of its kind nearest to the drivers of its inputs. The script stops if any cell was added, removed, moved, turned or given another master. It destroys the wires of every net whose pins changed and routes them again with incremental global routing and detailed routing, and stops on any router marker.
* ``finish-eco`` writes the final database, DEF, netlist, parasitics and the merged GDS, ``timing-eco`` times the counters' D pins and the whole top at SS and at FF in a session a corner on extracted wires, before and after, ``views-eco`` writes the hand-off views and fails unless the abstract equals the top's, and ``picture-eco`` draws the counters' corner.

The ECO's sign-off, ``signoff/txd_top_eco.toml``, is the top's configuration with the patched copy as design and the patched synthesis as the equivalence reference. Its ``[frozen]`` table keeps, against the start's DEF: ``base_layers`` (every cell with the same master, place and orientation, fill included), ``placement``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, and the layers V7, M8, V8, M9 and V9, which carry only the power grid. M1 to M7 and V1 to V6 may change. Its goals are no cell added, removed, moved or resized and at most 180 nets rerouted.

First attempt: the counter's own carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the edit took "not all ones" from the counter's own carry chain: the map found a net equal to NAND of bits 0 to 30 in each counter's D logic, and an OR2 of it with bit 31's QN, then an AND2 with the enable, used two spare cells a counter. It routed with no marker, but ``timing-eco`` gave -313.1 ps of setup at SS on ``REQ_COUNT`` (-300.1 ``MISS_COUNT``, -291.2 ``BEAT_COUNT``), against +31.0 ps at the start. The enable is the carry-in of the counter's ripple chain, so the path ran through the chain twice: from bit 0's QN at 679 ps to the carry into bit 31 at 1,377 ps, then through the gated enable and eight AND2 gates of the low bits to bit 7's D at 1,762 ps. The carry arrives about 75 ps before the D pins' required time, so no gate after it can meet setup. The tree of spare gates beside the chain replaced it.

Development run r70
~~~~~~~~~~~~~~~~~~~

``make eco-saturate``, ``make signoff-eco`` and the ECO's project checks ran in the main build on the base levels of commit ``ca7da3a`` (layouts equal to run r69's), with the edit at eight threads and again at four, which wrote the same DEF. The map:

.. code-block:: text

   saturate map: REQ_COUNT: enable _10763_ with 4 loads; the gated logic saturates on 3007 values a setting of the inputs; 23 bits have a Q net
   saturate map: MISS_COUNT: enable _10635_ with 4 loads; the gated logic saturates on 3007 values a setting of the inputs; 23 bits have a Q net
   saturate map: BEAT_COUNT: enable _10504_ with 4 loads; the gated logic saturates on 3007 values a setting of the inputs; 22 bits have a Q net

The edit took 16 spare gates a counter (5 NOR2, 9 AND4, 1 NAND2, 1 AND2), 48 in all, changed the pins of 155 nets and left no router marker. The sign-off ran every check and failed two: ``levels``, because the main build had no lane sign-off run of its own on that GDS, and ``record``, whose ``txd_top_eco`` rows were release 1.3's (power 271 mW recorded, 42.9 mW measured with no lane run to give the lanes' power). Both are met in a whole ``make signoff`` (release run r71). Its other figures: ``frozen`` 12 of 12 items, ``equiv`` proved, ``nets_rerouted`` 159, cells added, removed, moved and resized 0, setup +21.1 ps at SS, hold +8.3 ps at FF, DRC and routing clean. ``check-spares-eco``, ``flat-timing-eco`` (with the port budgets), ``clock-check-eco``, ``pll-check-eco``, ``vt-lane-eco``, ``xcheck-top-eco`` and ``scan-flat-eco`` passed. ``views-eco`` wrote an abstract equal to the top's.

Checks of the ECO's own scripts on bad inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The map script was run on copies of the start's netlist with planted faults:

* bit 31 of ``REQ_COUNT`` renamed: ``saturate map: FAIL: u_ctl.u_csr.req_count: 31 flops found, bits 0 to 31 expected``;
* the counter snapshot register given as a counter: ``FAIL: u_ctl.u_csr.snap_count_q: 101 inputs besides the counter, 1 to 6 expected``;
* ``REQ_COUNT``'s enable gate copied, with two of the enable's four loads moved to the copy, so that no single net carries the enable: ``FAIL: u_ctl.u_csr.req_count: no enable found; tried _10793_ (at ffffffff with _08150_=0 _08152_=0 _08154_=0: next 00000000, expected ffffffff); ...``, each candidate with the value at which gating it failed.

Four other planted changes passed: an extra load of ``MISS_COUNT``'s enable outside its logic (the script chose the event's inverter instead, whose gating also saturates), the enable's NOR2 replaced by an AND2, bit 0's next-state gate reading the event register's QN in place of the enable, and one of the enable's four loads moved to a copy of the enable. In each, the script's own simulation found that gating the chosen net saturates the counter of that netlist, which is what it judges. It does not judge whether the netlist's counter counts the right events; the ECO sign-off's equivalence check against the patched synthesis does.

``scripts/check_spares.py --used`` failed on the ECO's DEF with a table that left out ``spare_counters_7_13`` (``spare gate spare_counters_7_13 is off its tie but not in the table of used spares``), with a table that listed the still tied ``spare_counters_0_16`` (``used spare spare_counters_0_16 has 4 inputs still tied and no output net``), and on the start's DEF with the ECO's table.

