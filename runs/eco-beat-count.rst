BEAT_COUNT ECO on release 1.1 (run r46)
========================================

The ECO adds the read-only register ``BEAT_COUNT`` at APB address 0x1C to the routed top of release 1.1 (run r45) as netlist edits, without touching the RTL, constraints or scripts that build the release. Run r46 is ``make views-eco`` at commit ``cf11964`` in a working build folder that holds run r45's build, followed by the sign-off command on the checks ``frozen``, ``equiv``, ``routing``, ``slack``, ``electrical`` and ``clocks`` (``--only``), the goals check with ``frozen`` alone, and ``make scan-flat`` on the ECO's netlist in a folder of its own. The patched copy in ``build/eco/src`` was made by applying the ECO's patch to a copy of ``rtl``, ``tb``, ``models``, ``tests`` and ``doc`` as the ECO's own make include does, because that include is not on this branch. The sign-off checks ran on the layout of the commit before, whose DEF and GDS are byte for byte those of this one.

How the edit works
------------------

The reference is the synthesis of the patched copy of the sources. Its registers that the start lacks are 34: ``beat_count[31:0]``, ``beat_event_q`` and ``snap_sel_beat_q``. Each is added as the scan twin of its synthesized flop under the same name, and the gates of its fan-in are copied from the patched netlist down to registers and ports (152 gates). The start's logic is changed at two points only, with 71 gates:

* The start's address decode reads bit 3 of ``apb_paddr`` cleared at 0x1C, so that the new address behaves as ``REQ_COUNT`` in every start register. The patched RTL treats the two addresses alike except in the counter selects, and ``snap_sel_beat_q`` decodes the raw address.
* Each bit of the snapshot register takes ``beat_count`` when a snapshot is loaded with ``snap_sel_beat_q`` set, and the start's next state otherwise, which keeps the RTL's order of the selects.

The new flops hang on the clock leaves of their module's registers, as ``req_count`` and ``miss_count`` do (no clock gate), take ``scan_en`` from the tree net of their nearest neighbour, and join core chain 16 and the APB chain 20. Every start cell is locked while the new cells are placed and repaired.

Timing closure
--------------

Legalizing the new cells straight from the centre of what they connect strung the new counter's carry chain over the gaps between start cells. Its nets carried about twice the capacitance of ``req_count``'s (3.4 fF against 1.8 fF on the chain), and setup from ``beat_count[2]`` to ``beat_count[31]`` read -111.3 ps at SS on extracted wires. Removing the fillers in a wider window (four times the new cells' area) and placing the new cells among themselves before legalizing brought it to -44.2 ps. Setup repair of the new cells then stopped at once, because the router weighs each step against the whole top's area; with its area setting raised in the repair's hook it closed at +7.6 ps.

.. csv-table::
   :header: step, worst setup at the ECO's endpoints (SS), note
   :widths: 30, 20, 50

   "legalized from centres, repair with pin swaps off", -111.3 to -90.5 ps, "repair resized 16 cells and stopped"
   "placed among themselves, default repair", -44.2 ps, "repair made no move"
   "placed among themselves, repair hook", +7.6 ps, "9 cells swapped or sized, 3 buffers"

Sign-off figures
----------------

.. csv-table::
   :header: figure, run r46, release 1.1 (run r45)

   "setup, functional SS", "+4.9 ps (tex_ready[3] to u_lane3/tex_ready)", +6.2 ps
   "hold, functional FF", "+1.4 ps (u_ret.beat_data[234] to u_link1)", +1.4 ps
   "setup, shift SS", +4469 ps, -
   cells added, 260, -
   "cells moved, resized, removed", 0, -
   nets rerouted, 385, -
   routing, "0 violations, 0 shorts, 0 opens", "0, 0, 0"

The worst setup and hold paths are start paths that the ECO did not touch. ``frozen`` passes with the 34 new flops listed as the clock tree's only new sinks, and the ECO's own goals (cells added at most 300, nets rerouted at most 450, no start cell moved, resized or removed) pass. The abstract written by ``make views-eco`` equals the released one, and the stage was seen to fail against a copy of the released abstract with its width changed. ``make scan-flat`` on the ECO's netlist passes: chain 16 now has 2,257 flops and chain 20 has 81, and both now invert.

What was not run
----------------

The whole sign-off of the ECO was not run, because a whole sign-off of the top takes most of the machine's memory. Not run: ``gatesim``, ``rtl``, ``structure``, ``crossings``, ``placement``, ``antenna``, ``ir``, ``drc``, ``lvs`` and the project's flat timing and clock checks on the ECO's netlist. The locked goals need the bench's and the placement check's figures, so the goals check of run r46 judged the ECO's own goals only.

Weak points: the top's setup slack at SS is 4.9 ps, on a start path; the fillers that the edit and repair remove are not counted by ``frozen``, so their number (about 8,900 on this start) is only in the edit log; a tester's scan patterns must follow the new lengths and inversions of chains 16 and 20.
