Layout pictures
===============

The pictures are generated and committed so that the layout can be seen without a build. ``make doc-images`` copies them from the build: ``txd_top.png`` is written by ``make picture-top`` (``flow/top/picture.tcl``) from the routed top, and ``txd_lane.png`` by the lane's finish stage (``scripts/picture.tcl``) from the routed lane, scaled down to 640 pixels wide. Both come from run r22 in the run table of the runs folder (layout built at commit db86eb5).
