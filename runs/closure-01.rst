Closure 01: layout, clocks, constraints and estimates after RTL freeze
======================================================================

These runs took both levels from the state of signoff-01 to that of
signoff-02. Each change below was judged on a full rerun of the flow, which
takes under a minute for the partition and under two for the top, and the
sign-off figures come from signoff-02.

SRAM rows of the partition
--------------------------

The router left four M4 spacing markers in the partition, one under each
SRAM pair, that the sign-off checks did not see because the SRAMs are black
boxes::

    violation type: Metal Spacing
        srcs: inst:u_stripe\[0\].u_codebook.u_macro inst:u_stripe\[4\].u_codebook.u_macro
        bbox = (3.6720, 43.1040) - (12.0320, 43.1520) on Layer M4

Each SRAM obstructs all of M4, so its obstruction is wide metal, which needs
0.072 um to other metal, and the rows stood 0.048 um apart. The rows now have
a channel of 1.104 um: both halos of 0.54 um, rounded up to a whole number of
M4 pin pitches (23 x 0.048 um) so that both rows stay on the pin grid. No row
of cells fits in it. The core is narrowed to keep the area, and the top's
stack follows from the new partition outline.

The narrower channels between the SRAM columns then showed a drop of 0.61% on
VDD and 0.69% on VSS against 0.5%, at a clock root buffer at the west end of
a 2.9 um row piece whose rails met an M5 strap only at their east end::

    fail drop/VDD: 0.61386 % (at most 0.5), 4.3 mV at clkbuf_2_0__f__03046_ (12.879, 43.47)

The M5 straps are now at a 1.35 um pitch, so every such rail is fed from both
ends.

=============================  ======================  ======================
figure                         signoff-01              signoff-02
=============================  ======================  ======================
partition die                  111.024 x 86.400 um     109.728 x 87.480 um
top die                        121.824 x 419.280 um    120.528 x 424.410 um
router markers, partition      4                       0
partition drop, VDD and VSS    0.29%, 0.33%            see signoff-02
=============================  ======================  ======================

The first top floorplan on the taller die placed an eleventh bump row whose
feed points fell below the die. The row count now takes only rows whose pads
fit whole on the die.

Clock tree
----------

The top's ``axi_clk`` group lost 39.4 ps between the clock tree and the routed
layout, because hold was repaired with a 10 ps margin and tightened input
delays only at global route, where two buffers went onto the core reset path.
The top's clock-tree stage now repairs hold exactly as the global-route stage
does, and global route repairs only residuals. The margin table then showed
every group within 10 ps.

The top's clock slew of 59.9 ps came from the 256x64 SRAMs, whose 25 fF clock
pins were hung on the nearest register leaf after the tree was built. A first
rebuild read 62.7 ps at TT on 20 pins of such a leaf. Each SRAM clock pin now
gets a buffer of its own beside it, of the leaf's size and fed from the
leaf's own input net, so it stands at the registers' depth. The leaves aim at
40 ps at SS at both levels, which the tree builder reads as an aim of 30.8 ps
at the registers. A first aim of 65 ps loosened the tree (aim 50 ps), raised
the top's skew to 43 ps and cost 52 ps of setup at the clock-tree stage, and
was dropped.

Clock wire estimate
-------------------

The estimates price every clock net by the layers it will be routed on, with
the platform's layer values, and those lie about 20% above what clock wires
extract to (runs/rc-01.rst). Three changes were tried.

=============================================  =============================================  =========
change                                         result                                         kept
=============================================  =============================================  =========
``set_wire_rc -clock`` from the clock nets'    no change in any figure, since the estimator   no
layers and the extracted value                 does not use it for clock nets
layer capacitance cut to the clock ratio       tree late by 23 ps at SS under the technology  no
(0.774) while the top's trees are balanced     values, ``axi_clk`` margin 26.2 ps
all layer capacitance scaled by 0.9            clock wire +21.7% to +12.2%, signal +5.0% to   yes
                                               +1.4%, clock insertion estimate +6.7% to +3.2%
=============================================  =============================================  =========

The scale makes the estimates a little optimistic, so repair does less. The
top's router setup slack fell from +52 to +15 ps and its sign-off setup from
+59 to +24 ps. The clock wire item still misses the 10% bar and stands in
``signoff/pending``.

The routed register tree of the top still lands earlier than the estimate it
was balanced on, which put its ``clk`` insertion 15.3 ps before the
partitions' at FF against a tolerance of 15 ps. The ECO stage now resizes one
buffer at the root of the register tree on the extracted parasitics, where
that brings the mean arrival at SS and FF nearer the target. It touched one
cell and two nets, and the insertion came to within 1 ps at both corners.
The ECO also no longer repairs timing that meets, since a repair to the
margin added 938 cells on a layout that had no violation.

Constraints
-----------

The scan chains of the top are timed on the clock found by following each
chain's ports through buffers to its first and last register, so a change of
stitch order cannot move a chain off its clock unseen. A chain whose two ends
disagree stops the constraints with an error. The sample FIFO bounds name the
crossing's own registers. In shift mode the old bound from ``clk`` to
``mon_clk`` covered 166 endpoints, 162 of them reset-pin paths that the reset
bound already covers; it now covers the 4 read pointer bits. A first version
picked the first synchronizer stage by a bracket in its pattern, which the
sign-off reader does not match, and the sign-off run failed on 8 hold
endpoints of the unbounded crossing until the stages were picked by name.

What was not done
-----------------

The top's timing model still misses its tolerance on the setup arcs of the
three reset pins, which a latency-free bound cannot be modelled by. The
partition's SRAM power stays on the kit's Liberty figure (2.4 mW each) at the
partition, because the sign-off power setting adds to Liberty rather than
replacing it (runs/power-01.rst). The top counts each partition at 18.4 mW.
