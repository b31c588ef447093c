Layout pictures
===============

The pictures are generated and committed so that the layout can be seen without a build. ``make doc-images`` copies them from the build: ``txd_top.png`` is written by ``make picture-top`` (``flow/top/picture.tcl``) from the routed top, and ``txd_lane.png`` by the lane's finish stage (``scripts/picture.tcl``) from the routed lane, scaled down to 640 pixels wide. Both come from run r69, the build of release 1.4 at commit ``73bf6a2``. ``txd_top_eco.png`` shows release 1.3's ECO on its top. It was drawn after release 1.3, from run r57's build, by a picture target that release 1.4 no longer has.
