Route 01: partition clock tree, routing and first sign-off
==========================================================

The partition was carried from detailed placement through the clock tree,
setup and hold repair, global and detailed routing, the ECO stage, the GDS
merge and the per-corner views (``make final views LEVEL=map_lane``, about
40 s on 4 threads). The grid's M5 straps were halved in pitch to 2.7 um
during this run (commit c0dcd8a), and the figures below are from the rebuild
that followed.

Stage margins
-------------

Worst slack in ps of the ``clk`` group, with the stage's parasitics: placement
estimates before the tree, estimates with the built tree, global routes, and
extraction after detailed routing.

===================  ==========  ===========  ==========  ==========  ==========
stage                setup SS    hold SS      hold FF     overflow    markers
===================  ==========  ===========  ==========  ==========  ==========
detailed placement   +187        n/a          n/a         n/a         n/a
clock tree           +107        +31          +10         n/a         n/a
global route         +91         +25          +5          0           n/a
detailed route       +119        +30          +8          0           4
ECO                  +118        +38          +12         0           4
===================  ==========  ===========  ==========  ==========  ==========

The routed setup slack lies 12 ps above the prediction after the clock tree,
inside the margin of 25 ps. The four router markers are M4 spacing between
the obstructions of the two SRAM rows (a 0.048 um gap where wide metal needs
0.072 um). The sign-off routing check reported no violation on the earlier
build of this layout, which had the same markers. Widening the gap between
the SRAM rows to two pin pitches would remove them, and was not tried.

Clock
-----

The tree has 170 buffers from the south-edge pin. Latency at SS runs from 161
to 230 ps (69 ps of spread across all sinks, 38 ps at the registers that
sign-off counts). The mean arrival at the registers, which sets the top's
insertion target, is 175.0 ps at SS, 130.3 ps at TT and 105.3 ps at FF as the
views give it, without the port driver on ``clk``. The SRAM clock pins stay on
their own clock gate, whose arrival lies within the register spread.

Hold repair added about 1,160 buffers. Sign-off times input hold from the
early arrival at the reference register, 10 to 13 ps before the router's
nominal one, so hold repair runs with a 20 ps tighter minimum input delay.

Sign-off
--------

A whole run on the earlier build passed 21 checks. Bench, coverage, mutants,
gatesim, power and ir could not build the testbench because the top's SRAM
had no macro entry in the partition's configuration, and record had no
figures yet. With the entry added, bench, coverage and gatesim passed, and
power and ir ran on this build::

    PASS  power        3 of 3 items passed, 468 s
    PASS  ir           2 of 2 items passed, 500 s
    figures: power_mw=28.182

Before the grid change the drop read 0.521% on VDD and 0.507% on VSS against
0.5%, worst in the cells just east of the SRAM block, whose rails were fed
from one side only. The SRAMs draw 2.3 mW each by their Liberty, against the
plan's estimate of 1.2 mW, so 18 of the 28 mW are SRAM power. Power and drop
rest on typical-only SRAM models and are estimates.

Mutants failed at that time because the testbench failed on the RTL, which
the bench record describes.
