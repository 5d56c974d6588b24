Route 02: top clock tree, routing and flat timing
=================================================

The top was carried from detailed placement through its own clock tree stage,
global and detailed routing, the ECO stage, the GDS merge with the routed
partition and its views, with the partition read by its routed views from the
clock tree on. Flat timing then linked the final netlists of both levels and
read each copy's parasitics (``flow/flat_timing.tcl``, one corner per
session).

Clock
-----

Every ``clk`` sink of the top is clocked at the mean arrival at the
partitions' registers: the arrival at each partition pin plus the latency of
the partition's timing model. After routing:

========  ==============  ====================  ====================  ============
corner    target          top registers, mean   ``axi_clk``, mean     top skew
========  ==============  ====================  ====================  ============
SS        375.9 ps        388.6 ps (+12.6)      380.3 ps (+4.4)       30.0 ps
FF        230.8 ps        224.2 ps (-6.6)       218.2 ps (-12.7)      18.0 ps
========  ==============  ====================  ====================  ============

The delay cells that bring the top's registers to the target scale
differently between corners from the partition's tree, so the top's registers
sit above the target at SS and below it at FF.

Stage margins
-------------

===================  ==========  ===========  ==========  ==========  ==========
stage                setup SS    hold SS      hold FF     overflow    markers
===================  ==========  ===========  ==========  ==========  ==========
detailed placement   +64         n/a          n/a         n/a         n/a
clock tree           +26         +24          n/a         n/a         n/a
global route         +19         +24          +8          0           n/a
detailed route       +94         +27          +9          0           0
===================  ==========  ===========  ==========  ==========  ==========

The routed setup slack lies 68 ps above the prediction after the clock tree,
outside the margin of 25 ps that the specification sets. The stage margin
target is not met for the top, and the cause of the gap was not examined.

Flat timing
-----------

==========================  ==========  ==========
check                       SS (ps)     FF (ps)
==========================  ==========  ==========
host input setup            +160.6      +350.9
host input hold             +94.9       +39.2
DAC output setup            +120.1      +304.4
DAC output hold             +145.1      +61.7
axi_clk to clk setup        +130.2      +538.8
axi_clk to clk hold         +86.2       +32.0
clk to axi_clk setup        +255.1      +603.4
clk to axi_clk hold         +98.7       +44.4
worst setup                 +98.8       +304.4
worst hold                  +26.9       +7.9
==========================  ==========  ==========

Every check passes at both corners. The two timers read different slacks on
the nets that cross a partition edge: sta keeps the wire of one side only and
read host hold at SS as 27.5 ps on the placed databases, against 61.3 ps in the
router. The figures above are the router's. Which reading is right was not
settled.

Threshold voltages
------------------

Of the 23,886 cells of the routed top without fill and taps, 1,800 are LVT,
20,754 RVT and 1,332 SLVT (5.6%, against the cap of 28%). The routed
partition has no SLVT cell.

What was not checked
--------------------

The whole sign-off run of the top was still running at the end of this
record. The top's drop was estimated only by the router's own analysis
(0.75% on VDD, 0.53% on VSS, on placed data), not yet by the sign-off
command.
