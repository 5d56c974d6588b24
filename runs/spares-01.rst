Spares 01: spare cells in both levels
=====================================

Release 1.1 lays 12 groups of 20 spare cells into the partition and 23 into
the top (``doc/plan.rst``, Spare cells). The stage ``flow/spares.tcl`` runs
after the scan swap and before global placement, so that placement, repair,
scan stitching and the clock tree work around the fixed groups. This record
compares release 1.0 (commit 3e8005d, run release-1.0) with the layout that
release 1.1 rebuilt (run release-1.1). Nothing else in the RTL, constraints or
flow changed between them.

Placement of the groups
-----------------------

The groups took their places on the first attempt. Each group fills runs of
about 4 um in the rows nearest its site, so a group in the datapath spans
three rows and one in a 2.6 um strip spans seven. The first build failed the
sign-off command's netlist reader, because a tie cell and its net had the
same name (``spare_g00_tie_0``). The tie nets were renamed ``spare_gNN_low_K``,
and every check then read the layout.

=================  ========  ========  ==========  ================  ==============
level              groups    spares    tie cells   share of logic    farthest cell
=================  ========  ========  ==========  ================  ==============
``map_lane``       12        240       60          1.9% of 12,352    43.4 um
``gondel_map``     23        460       115         2.0% of 23,181    62.9 um
=================  ========  ========  ==========  ================  ==============

The first top layout had two groups in the west strip, and a buffer at its
north end lay 92.6 um from the nearest group. A third group there brought the
farthest cell to 62.9 um (``input4362``, in the west strip). In the partition
the farthest cell is a buffer at the north end of the input strip, 43.4 um
from the strip's group.

Before and after
----------------

=================================  ======================  ======================
figure                             release 1.0             release 1.1
=================================  ======================  ======================
**partition**
setup at SS                        +139.2 ps               +131.4 ps
hold at SS, FF                     +38.7 ps, +9.9 ps       +42.5 ps, +11.1 ps
clock latency, skew                198.6 ps, 30.3 ps       208.2 ps, 29.3 ps
clock slew at TT                   24.7 ps                 26.4 ps
utilization (band 51% to 55%)      54.1%                   54.4%, 54.0% without
                                                           spares
die                                109.728 x 87.480 um     unchanged
power, workload at TT              18.88 mW                18.91 mW
static drop, VDD and VSS           0.18%, 0.24%            0.17%, 0.23%
stage margin, ``clk``              5.0 ps                  -2.1 ps
RC correlation, clock wires        +12.2%                  +13.8% (bar 10%)
**top**
setup at SS                        +54.0 ps                +37.7 ps
hold at SS, FF                     +32.6 ps, +10.6 ps      +36.7 ps, +13.1 ps
``clk`` skew at SS (targets)       17.7 ps                 35.0 ps (bar 40 ps)
``clk`` insertion, SS and FF       +2.9 ps, -2.8 ps        +4.6 ps, -4.6 ps
clock slew at TT                   22.2 ps                 18.5 ps
utilization                        85.3%                   85.7%, 85.5% without
                                                           spares
power, workload at TT              87.96 mW                88.39 mW
static drop, VDD and VSS           1.19%, 1.08%            1.19%, 1.08%
drop of both levels, VDD and VSS   1.37%, 1.32%            1.36%, 1.31%
flat timing, setup at SS           +45.4 ps                +33.5 ps
flat timing, hold at SS, FF        +32.6 ps, +10.7 ps      +36.9 ps, +11.0 ps
host input hold at SS, FF          +77.0 ps, +29.2 ps      +115.0 ps, +50.7 ps
stage margin, ``clk``              5.9 ps                  27.3 ps (bar 25 ps)
router markers, both levels        0                       0
=================================  ======================  ======================

Every target still holds but one. The partition's figures move by a few
picoseconds, as a perturbed placement does. Its clock tree came out 10 ps
later, and the top's insertion target with it (423.2 ps against 407.6 ps at
SS), so the top's port registers are clocked later and its setup slack fell by
16 ps to +37.7 ps. The top's ``clk`` skew at SS doubled to 35.0 ps, within
its bar of 40 ps.

The miss is the top's stage margin of the ``clk`` group, 27.3 ps against
25 ps. After the tree the worst ``clk`` path is ``scan_in[3]`` into
``u_lane0``, a functional port path up the whole height of the die through
eight buffers, at +6.9 ps. Routed, the same path has +61.3 ps. The global
routes that price it after the tree lay its long nets on M3 and M5, and the
router draws most of them on M6 and M7, where they extract about 20% lower
(9.4 fF against 7.1 to 7.9 fF a net). The same pessimism was there in
release 1.0, but these paths were not the group's worst, because the
insertion target was 16 ps earlier. A 20 ps setup margin in the repair after
the tree was tried in a copy of the build. The repair downsized the chain and
left it at -8.1 ps after the tree, so the change was dropped. A second
attempt took half of M2 and M3 out of the global routes after the tree, so
that they lay long nets higher, as the router does. The margin came to
16.3 ps, but the hold repair after the tree then priced short nets on higher
layers too, and routed hold fell to +11.3 ps at SS and +5.4 ps at FF. That
change was dropped as well. The miss stands in ``signoff/pending``.

Checks that needed to know the spares
-------------------------------------

No entry of the sign-off configuration names a spare. Its structure check
passed with their outputs open and their inputs tied, and the equivalence and
RTL checks, which compare register by register, passed with the spare
flip-flops in the netlist. The project's own checks leave them out where they
must: scan stitching and the ``scan_en`` tree check take no spare flip-flop,
the scan shift run and the floorplan check count no spare among the chained
flip-flops and clock gates, and the targets give utilization, cell counts
and SLVT share with and without them.
