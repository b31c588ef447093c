Building and checking
=====================

TXD builds from its own checkout with make. Each level runs from synthesis to GDS in stages, and a stage runs again only when the content of its inputs or settings changes. The lane's layout stages run at eight threads and the top's at four, because the router's results repeat only at a fixed thread count. ``build/`` may be a link to a folder elsewhere.

Tools
-----

You need these tools on the build machine:

* ``signoff``, the build machine's sign-off command. Only its verdict SIGNOFF PASS signs a level off.
* The synthesis, layout, simulation and equivalence tools that ``tools/README.rst`` names, with their versions and the step that each runs.
* OpenROAD and KLayout for the checks, the pictures and the GDS merge, Verilator for the testbenches under the sign-off command, and Python 3 for the reference model and the case generator.
* Debian's ``rumur``, for ``make model`` only.
* The ASAP7 platform of OpenROAD-flow-scripts in ``$FLOW_HOME/platforms/asap7``. The Makefile's ``PLATFORM_DIR`` gives its place, by default ``/opt/orfs/flow/platforms/asap7``.

Continuous integration
----------------------

CI runs ``make ci`` on every landing (``.ci/run``). It runs these checks and ends with a line ``ci: N passed, N failed``:

* the sign-off command's function checks on both levels (lock, design, bench, mutants and, since the RTL freeze, coverage),
* the check that the lane's constraints and sign-off configuration match its port budget table,
* the lane's flow through global placement with its floorplan and scan check, and the equivalence check of the placed lane against the RTL,
* the early sign-off of both levels,
* the top's floorplan, keep-out and scan check on its placement.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make lane``
     - the lane from synthesis to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in ``build/lane/views/``
   * - ``make top``
     - the top on the lane's views, from synthesis to the merged GDS
   * - ``make signoff``
     - every level from a clean checkout to GDS, then the sign-off of the lane and the top and the project's own checks, the pin and spare cell checks and the ``saturate`` run included (``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``). Run r83 took 109 minutes.
   * - ``make lane-budgets check-lane-budgets``
     - writes the lane's port budgets from ``constraints/txd_lane.budgets.tsv`` into both modes' lane constraints and ``signoff/txd_lane.budgets.toml``, and checks that they match
   * - ``make lane-budget-views``
     - the budget views of the lane that the top's own stages time against, in ``build/top/lane_budget/``
   * - ``make port-budgets``
     - each lane port group measured at the lane pins and judged at both ends, and the top's port budgets on the flat design (part of ``make flat-timing``)
   * - ``make checks``
     - scan shift through every chain of the lane, unknown states after reset, latency and the SLVT share of the whole design
   * - ``make flat-timing clock-check pll-check``
     - flat timing with the lane views' comparison and the port budgets, clock insertion and skew over both levels, and the PLL keep-out and rail
   * - ``make scan-flat``
     - scan shift through every chain of the routed top and its four lanes, from ``scan_clk`` through the PLL bypass
   * - ``make views``
     - the hand-off views of both levels in ``build/views/`` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode), each read back in a fresh session
   * - ``make power``
     - the power of the bench's sustained workload at TT and SS, by part
   * - ``make ir-estimate``
     - a drop estimate of the top's grid at its floorplan, to judge a grid change before routing
   * - ``make doc-images``
     - copies the routed pictures of both levels into ``doc/images/``
   * - ``make check-pins``
     - compares the pins of both levels' hand-off abstracts with the pin tables
   * - ``make check-spares``
     - counts the spare cells of both routed layouts by place and cell against the spare tables
   * - ``make saturate-run``
     - the top testbench's ``saturate`` run, which needs the wrapper ``tb/txd_top_sat_tb.sv`` as its top and so is not among the sign-off's runs
   * - ``make model``
     - the Murphi models of the L2 link and the header-cache pipeline (outside CI, about 7 minutes)

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``, ``models/``
     - RTL, one module per file, and the simulation models of the SRAMs and the PLL
   * - ``views/``
     - the PLL's abstract and Liberty models
   * - ``tb/``, ``tests/``
     - the self-checking testbenches, the generated test cases and the project's own checks
   * - ``model/``
     - the reference model of the format and the case generator
   * - ``formal/``
     - the Murphi models
   * - ``constraints/``
     - SDC by level and mode
   * - ``flow/``
     - floorplan, power grid, scan, placement, clock tree, routing, ECO and finish scripts by level, the pin tables and the spare cell tables
   * - ``tools/``
     - everything that names a tool: make recipes, the synthesis script, hooks and notes
   * - ``designs/``, ``signoff/``
     - the design descriptions and sign-off configurations, with the locked limits, the open items and the bump list that ``make bump-sources`` writes
   * - ``doc/``
     - specification, interface, integration notes, design review, protocol models and this guide
   * - ``eco/``
     - release 1.5's counter saturation patch and the make include that applies it to a copy. The RTL holds the saturation since release 1.6, so no target of this tree runs them. They run at commit ``92f7cc2``, with the layout ECO's scripts in ``flow/eco/``, ``flow/eco.mk`` and ``tools/eco_layout.mk``, and its sign-off configuration ``signoff/txd_top_eco.toml``.
   * - ``runs/``
     - the run table, the release notes and the records of the runs that decided something
