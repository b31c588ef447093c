Pin tables
==========

Until release 1.3 the floorplan of each level solved its pins again in every build. The lane placed ``clk`` and the link pins by ``place_pin`` and the rest by region constraints and ``place_pins``, then moved reset and scan pins off the top's M5 straps. The top placed its west and north ports by ``place_pins`` and each texel pin below its lane pin. Release 1.2 rebuilt the top, and its pins moved by up to 88 um against release 1.1. Chip integration routes to these pins, so both levels now place every pin from a committed pin table, and a pin moves only by an edit of its row. This record covers how the tables were taken, the floorplans built from them and the check of the written abstracts. No routing was run.

Taking the tables
-----------------

The tables come from the hand-off abstracts of release 1.3 (run r58's ``build/views/txd_lane/txd_lane.lef`` and ``build/views/txd_top/txd_top.lef``). The integration notes state that they equal release 1.2's, and release 1.2's own files were not read. ``flow/pins/write_pin_table.py`` read each abstract, compared every signal pin with the routed DEF of the same run (``build/lane/final.def``, ``build/top/final.def``), compared the pins with the ports of the synthesized netlists of these commits, and wrote the table:

.. code-block:: text

   python3 flow/pins/write_pin_table.py --lef R58/build/views/txd_lane/txd_lane.lef --macro txd_lane \
     --def R58/build/lane/final.def --netlist build/lane/synth/txd_lane.v --title "Decode lane pins" \
     --source "the abstract of release 1.3, which equals release 1.2's, and checked against the routed DEF of release 1.3" \
     --out flow/pins/txd_lane.pins.tsv
   pin table: 403 signal pins and 2 supply pins (VDD, VSS) in the abstract of txd_lane
   pin table: DEF txd_lane has 403 signal pins, 0 differ from the abstract
   pin table: netlist module txd_lane has 403 ports
   pin table: wrote 403 rows to flow/pins/txd_lane.pins.tsv

   pin table: 1774 signal pins and 3 supply pins (VDD, VSS, VDD_PLL) in the abstract of txd_top
   pin table: DEF txd_top has 1774 signal pins, 0 differ from the abstract
   pin table: netlist module txd_top has 1774 ports
   pin table: wrote 1774 rows to flow/pins/txd_top.pins.tsv

``R58`` stands for run r58's build folder. The ECO's abstract of release 1.3 (``build/eco/views/txd_top.lef``) is the same file as the base top's, and the ECO's routed DEF gave the same table. The notes in each table's header were written by hand, and the writer keeps them when it writes the table again. Writing both tables again over the committed ones gave them back byte for byte.

Placement
---------

``flow/pins/place_pins.tcl`` reads a table, stops on a port without a row or a row without a port, and places each pin by ``place_pin`` with ``-force_to_die_boundary``. Every row of both tables lies on a routing track, and ``place_pin`` put every pin exactly on its row. In a scratch session, a row moved half an M5 track off the grid was snapped 0.024 um onto the next track (PPL-0070), and a width of 0.025 um came out 0.026 um. The script therefore sets any such pin back to its row's rectangle in the database, and reports it:

.. code-block:: text

   pins: set back to their rows after place_pin moved them: 1, such as {scan_en from 83.568 83.916 83.592 84.000}

A table without the row of ``link_free`` stopped with ``pins: 1 ports have no row``, and one with an extra row stopped with ``pins: 1 rows of extra.tsv name no port``.

The top's texel pins are not exactly below their lane pins. In release 1.3's build of the top (run r58), ``place_pin`` moved 61 of the 1,032 aside of their lane pins by 0.048 to 0.240 um (PPL-0070). The placed pins leave out 0.372 to 0.612 um past each 5.4 um step of x, beside the top's M5 straps, and the moved ones lie at or near that span. The first version of the top floorplan's alignment check asked for exact alignment and stopped on those 61. It now allows 0.24 um. A copy of the table with ``tex_data[300]`` moved by 0.288 um stopped the floorplan:

.. code-block:: text

   floorplan: 1 texel pins are more than 0.24 um aside of their lane pins, such as {tex_data[300]}

Floorplans
----------

``make floorplan-lane`` and ``make floorplan-top`` ran in the build folder of these commits (``floorplan-top`` runs the lane's placement, its early views, the budget views and the top's synthesis first, all at eight threads or fewer, one at a time). Then the check read the floorplan DEFs:

.. code-block:: text

   pins: 1774 pins placed as flow/top/../pins/txd_top.pins.tsv gives them
   floorplan: texel pins at most 0.240 um aside of their lane pins
   $ make check-pins PINS_LANE_VIEW=build/lane/floorplan.def PINS_TOP_VIEW=build/top/floorplan.def
   check pins: txd_lane: 403 of 403 rows equal the view, 0 differences
   check pins: txd_top: 1774 of 1774 rows equal the view, 0 differences
   check pins: PASS, 2177 pins at 2 levels equal their tables

The check also passed on the lane's early abstract, which ``lane-views-early`` writes from the placed lane, and on an abstract of the placed top written in a separate session with the command that the views use. ``make check-lane-floorplan`` and ``make check-top-floorplan`` passed on the placed lane and top (the latter runs the top's scan and placement stages).

.. csv-table:: Pins of the floorplans against release 1.3's routed DEFs
   :header: level, "release 1.3 (solved in the build)", "from the table"
   :widths: 20, 40, 40

   lane, "403 pins, 137 FIXED by place_pin, 266 PLACED", "403 pins equal, every pin FIXED"
   top, "1774 pins, 1032 FIXED by place_pin, 742 PLACED", "1774 pins equal, every pin FIXED"

The lane's floorplan DEF equals release 1.3's apart from the placement status of those 266 pins, but its placement does not: 24,740 components against 24,727, and the global placer's log differs from its first reported iteration on. The place stage run on release 1.3's own floorplan database gave release 1.3's placed DEF exactly, and a copy of the new database with the 266 pins set back to PLACED (its DEF then equal to release 1.3's) still placed differently, as did one that also carried region constraints like those of release 1.3's floorplan. The cause was not found. A build from these commits therefore keeps every pin but not the rest of release 1.2's layout, and its timing and routing figures are those of its own run.

The check
---------

``make check-pins`` (``scripts/check_pins.py``) reads each level's written abstract, or a DEF, and compares every signal pin (name, direction where given, layer, rectangle and edge) with the table. It fails on a difference, a missing or extra pin, a pin of several shapes, an unparsed line or a missing file. Supply pins are named and left out. ``make signoff`` runs it after ``views``. It was seen to fail on copies of the lane's early abstract:

.. code-block:: text

   moved by one M5 track:
   check pins: txd_lane: FAIL scan_en: rectangle 83.568 83.916 83.592 84.000, table 83.520 83.916 83.544 84.000
   check pins: FAIL, 1 difference and 0 views not read, at 1 level
   link_free removed:
   check pins: txd_lane: FAIL link_free: missing from the view
   an extra pin, and tex_ready turned into an output:
   check pins: txd_lane: FAIL link_spare: in the view but not in the table
   check pins: txd_lane: FAIL tex_ready: direction output, table input
   an unknown statement in a pin:
   check pins: FAIL cannot read: build/pins-check/txd_lane.unparsed.lef:14: unparsed line: POSITION 87.228 ;
   the default paths, in a build without hand-off views:
   check pins: FAIL cannot read: [Errno 2] No such file or directory: 'build/views/txd_lane/txd_lane.lef'

Not run
-------

The clock tree, routing, the hand-off views and the sign-off command were not run from the tables, nor ``make early-lane`` or ``make early-top``, so ``make check-pins`` has not yet read a hand-off abstract written from them. It read release 1.3's hand-off abstracts, the early lane abstract and a separately written abstract of the placed top. Whether a routed build from the tables still meets timing and routes clean is open until the next ``make signoff``.
