Layout pictures
===============

The pictures are generated and committed so that the layout can be seen without a build. ``make doc-images`` copies them from the build: ``txd_top.png`` is written by ``make picture-top`` (``flow/top/picture.tcl``) from the routed top, and ``txd_lane.png`` by the lane's finish stage (``scripts/picture.tcl``) from the routed lane, scaled down to 640 pixels wide. Both come from run r75, the build of release 1.6 at commit ``fa293a6``. ``txd_top_eco.png`` shows release 1.3's ECO on its top. It was drawn after release 1.3, from run r57's build, by a picture target that release 1.4 no longer has.

``txd_top_eco_counters.png`` shows release 1.5's counter saturation ECO at the counters' corner of the top, a window of 18 x 30 um from (0, 14) um: counter registers blue, the 48 spare gates that the ECO connects red, free spare cells dark grey, other cells light grey, and the whole wires of the 155 nets that the ECO changed green. ``make picture-eco`` at commit ``92f7cc2`` draws it (``flow/eco/picture.py``) from the ECO's DEF. It comes from run r71, the build of release 1.5 at that commit.

