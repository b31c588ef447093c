Runs
====

Each row is one run of the flow or of the sign-off. The commit is the one the run was made at, and a record of the runs that decided something is in the file named in the last column. Slacks are at SS in ps, areas are standard-cell areas in um2, and a dash means the figure was not produced by that stage.

.. csv-table::
   :header: run, level, commit, stage reached, WNS, TNS, hold WNS, overflow, DRC, area, note

   r01, lane, 2be477d, synthesis, -, -, -, -, -, -, "20,555 cells, 3,648 registers, SLVT 11.6%; LANE_TEXELS 8 (lane-first-synthesis.rst)"
   r02, lane, 75f48ad, global placement, +46.4, 0, +13.1, -, -, "3,393", "ideal clocks; utilization 51.3% against 53%; SLVT 33.8% against 28%"
   r03, top, 2be477d, synthesis, -, -, -, -, -, -, "18,364 cells of its own, 9,002 registers; lanes and PLL as black boxes"
   r04, top, 2be477d, global placement, -66.0, -151, +4.2, -, -, -, "stand-in lane views; miss counter path (top-first-placement.rst)"
