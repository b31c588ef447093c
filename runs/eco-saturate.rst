Counter saturation ECO: the saturation patch's bench runs (2026-12-25)
======================================================================

Release 1.5 makes ``REQ_COUNT``, ``MISS_COUNT`` and ``BEAT_COUNT`` hold at 0xFFFF_FFFF instead of wrapping, as a metal-only ECO on release 1.4. The RTL, bench and document changes are ``eco/saturate.patch``, which ``eco/eco.mk`` applies to a copy in ``build/eco/src``. The RTL change gates each counter's increment in ``txd_csr`` with "not all ones" and touches nothing else. This record covers the patch and its bench alone. The layout ECO is not part of it.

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
* Gate-level simulation, synthesis, equivalence and the layout ECO were not run. The deposit names RTL registers and runs on the RTL alone.
* The lane was not rerun, because the patch changes no lane source.
* The window of 4 core cycles after a ``COUNT_EN`` change is still not checked, because the order there is free. The run changes ``COUNT_EN`` only with the block idle.

Synthesis of the patched top
----------------------------

``make saturate-synth`` synthesizes the patched copy's top again, with the lanes and the PLL as black boxes read from the same views as the base top, as the reference that the layout ECO is to be proved against. On release 1.4's lane views it gave 18,569 cells with 9,038 registers, against 18,559 cells with 9,038 registers in release 1.4's own synthesis (run r69): the three saturations take ten cells. The layout ECO onto the spare cells, its sign-off and its hand-off views were not built.
