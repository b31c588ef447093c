Layout pictures
===============

The picture is generated and committed so that the layout can be seen without a build. ``txd_top.png`` is written by ``make picture-top`` (``flow/top/picture.tcl``) from the routed top of run r17 in the run table of the runs folder (commit 7dab22c).
