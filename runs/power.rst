Power of the sustained workload
===============================

The block's power was analysed on the routed netlists and extracted parasitics of run r17 (``make power``), at TT and at SS. Every figure that includes the SRAMs is an estimate, because their views exist at the typical corner only and are read at both corners.

Activity
--------

The activity comes from the top testbench's sustained workload (``+test=workload``: half-size bodies, header hits, credit latency 2) simulated on the routed netlists. The top's netlist runs with the routed lane netlist, without its fill and tap cells, in all four lanes, and with the kit's cell models and the SRAM and PLL models. A wrapper around the testbench (``tests/power/txd_power_tb.sv``) dumps SAIF over the bench's throughput window alone, so that the reset, the cache warm-up and the drain do not dilute it::

   power: dumping build/power/txd_top_workload.saif from cycle 3382 at 3052.0 ns
   power: window of 1200 cycles ends at 4188.0 ns with 38400 texels
   power-activity: build/power/txd_top_workload.saif covers 1136400 ps

The window delivered 38,400 texels in 1,200 cycles, the bench's 32 texels a cycle, on the gate-level netlists. The SAIF is read onto the flat design under the testbench's instance of the top, and every pin of both levels receives an activity from it::

   saif        572689
   unannotated     0

The simulator wrote the length of the whole run (4,187,907 ps) as the SAIF's duration, while its toggle counts and high times cover the window only. The make target replaces the duration with the window's length, because every activity would otherwise be 3.7 times too low.

Results
-------

.. list-table::
   :header-rows: 1

   * - part
     - TT (mW)
     - share
     - SS (mW)
     - share
   * - four lanes, logic
     - 63.34
     - 32.0%
     - 56.79
     - 30.3%
   * - top, logic
     - 20.09
     - 10.1%
     - 16.04
     - 8.6%
   * - SRAMs, 24 in the lanes and 4 at the top (estimate)
     - 111.51
     - 56.3%
     - 111.49
     - 59.5%
   * - PLL, the datasheet's 3 mW
     - 3.00
     - 1.5%
     - 3.00
     - 1.6%
   * - total (estimate)
     - 197.93
     -
     - 187.33
     -
   * - clock tree of both levels, within the logic above
     - 9.32
     - 4.7%
     - 7.83
     - 4.2%

The clock tree is every cell whose output carries a clock: 6.21 mW in the four lanes and 3.11 mW at the top at TT. The registers' own clock pins are counted with the registers. Leakage is 4.01 mW at TT, of which 3.61 mW is the SRAMs', and 6.24 mW at SS, where the cells' share rises from 0.40 to 2.63 mW at 100 C. Each lane's share is about 15.8 mW of logic and 24.9 mW of SRAMs at TT.

The SRAM figures come from the kit's typical views, so they are the same at both corners. Per instance they differ from the powers that the specification gives each macro for the drop analysis:

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - this analysis, TT (mW)
     - specification (mW)
   * - ``fakeregfile_64x64``
     - 8
     - 5.83
     - 1.5
   * - ``fakeram7_64x256``
     - 16
     - 3.26 to 3.38
     - 4
   * - ``fakeram_256x128``
     - 2
     - 3.00
     - 5
   * - ``fakeram7_256x34``
     - 2
     - 3.00 to 3.01
     - 2

The register files draw nearly four times the power given for the drop analysis, and the 256x34 tag SRAMs half as much again. Both views are typical-only stand-ins, so these figures are estimates, but the drop analysis of the lanes assumes less current at the register files than their own views give.

The sign-off's power check of run r17 read 275.2 mW for the top. It simulates the lanes as RTL and counts each lane at the power of its own sign-off run (58.6 mW, from the lane bench's runs), so its figure does not follow the top's workload and is not comparable with this one.

What it leaves out
------------------

* Glitches. The simulation has no delays, so only one transition a cycle is counted on each net.
* The PLL's own power is the datasheet's constant. Its timing model carries none.
* One seed and one window of 1,200 cycles. The workload at the longest credit latency, misses, back-pressure and the shift mode were not analysed.
* The simulated core clock runs at 947 ps (``DIV`` 55 on the 38.4 MHz reference), 0.4% slower than the 943 ps target, so the dynamic power at 943 ps is about 0.4% higher.
* The SRAMs' power rests on their typical-only views at both corners.
* No drop analysis was run with these figures.

Commands and times (3 cores): ``make power`` took 1 min 48 s, of which the build of the gate-level simulation took 10 s, the simulation 72 s and each power session about 12 s. The logs are ``build/power/sim.log``, ``build/flat/power_tt.log`` and ``build/flat/power_ss.log``.

Run r37
-------

The same analysis on run r37's layout (``make power`` in the clean-clone ``make signoff``), with the same workload:

.. csv-table::
   :header: part, TT (mW), share, SS (mW), share

   "four lanes, logic", 58.44, 30.4%, 49.89, 27.7%
   "top, logic", 22.10, 11.5%, 18.33, 10.2%
   "SRAMs, 24 in the lanes and 4 at the top (estimate)", 108.72, 56.6%, 108.71, 60.4%
   "PLL, the datasheet's 3 mW", 3.00, 1.6%, 3.00, 1.7%
   "total (estimate)", 192.26, -, 179.93, -
   "clock tree of both levels, within the logic above", 10.93, 5.7%, 9.31, 5.2%

The clock tree takes 5.84 mW in the four lanes and 5.09 mW at the top at TT; the top's share rose from run r17's 3.11 mW with the trunk's delay chains. The figures above of runs r17 and r37 are both estimates, because the SRAM views are typical only.

Run r45
-------

The same analysis on run r45's layout (``make power`` in the clean-clone ``make signoff`` of commit ``10e2413``), with the same workload:

.. csv-table::
   :header: part, TT (mW), share, SS (mW), share

   "four lanes, logic", 58.44, 30.3%, 49.89, 27.6%
   "top, logic", 23.00, 11.9%, 19.07, 10.6%
   "SRAMs, 24 in the lanes and 4 at the top (estimate)", 108.71, 56.3%, 108.70, 60.2%
   "PLL, the datasheet's 3 mW", 3.00, 1.6%, 3.00, 1.7%
   "total (estimate)", 193.15, -, 180.66, -
   "clock tree of both levels, within the logic above", 11.20, 5.8%, 9.55, 5.3%

The clock tree takes 5.84 mW in the four lanes and 5.36 mW at the top at TT, against 5.09 mW at the top in run r37: the SRAMs' leaves now have BUFx12f drivers and the delay chains are spread. The top's logic rose from 22.10 to 23.00 mW at TT. These figures are estimates, because the SRAM views are typical only.
