Power 05: recovery of the top
=============================

The top's logic is idle most of the time: its registers' data took 0.21 mW in
release 1.3 and their clock pins 1.94 mW (run power-03). Gating those clocks
would need the top to be synthesized again, which renumbers the cells that
revision 2's change file names (finding P1), so the top was recovered only in
the clock tree, design repair and hold repair, which keep every name. Its
netlist keeps digest ef6d9791 in every run below. Each attempt was a layout of
the top in the working build on the partition of its time, judged by the
sign-off power check alone (``--only power``); logic power is the check's
figure less the four partitions and two SRAMs at their fixed figures
(79.61 mW, with each partition at 18.9 mW).

The largest class was the DAC outputs. In release 1.3 every DAC bit passed a
port buffer in the east strip and then a second buffer beside it, 2,145 in
all, which the design repair after the tree put in for nets beside the
partitions. Before that repair no net of the top broke a slew or capacitance
limit (``report_check_types -max_slew -max_capacitance -violators`` listed
none), and the port net is 2 um of wire to a 10 fF load. Held through the
repair (``repair_design_held`` in ``flow/recovery.tcl``), the DAC port nets
keep one buffer each, 4,249 repair buffers fell to 2,231, and the top has
about 4,300 cells fewer.

Attempts
--------

=====  ================================================  ========  ================  ================================
run    change                                            logic     setup at SS,      verdict
                                                         power     ``clk`` group
=====  ================================================  ========  ================  ================================
1.3    release 1.3 (run release-1.3)                     8.046     +36.6 (flow),     baseline
                                                                   +46.1 (sign-off)
t1     DAC port nets held, clock slew target 70 ps,      6.724     +4.9 (flow)       not kept: size recovery took
       size recovery above 45 ps                                                     the worst path of the strobe
                                                                                     reload logic from the tree's
                                                                                     +19.1 to +4.9 after routing
p3     DAC port nets held, clock slew 70 ps, HB delay    6.700     +39.6 (flow)      kept, with no size recovery
       cells for hold, no size recovery
=====  ================================================  ========  ================  ================================

Groups of runs 1.3 and p3, in mW:

======================  ==========  ==========
group                   1.3         p3
======================  ==========  ==========
clock tree cells        0.737       0.407
clock wires             0.384       0.356
clock pin loads         0.535       0.483
register clock pins     1.938       1.922
registers (data)        0.211       0.206
logic                   0.048       0.048
buffers                 4.187       3.272
leakage                 0.006       0.006
logic power             8.046       6.700
======================  ==========  ==========

The buffers' share falls by 0.92 mW: the second DAC buffers' internal power
and input pins, and hold cells and input buffers on ``host_data``. The port
loads of the 2,048 DAC bits stay (about 2 mW). Run p3 meets the target of
7.25 mW in its first attempt.

Final layout
------------

The final scripts (commit a900241) were run by ``make signoff`` in the working
build, on the final partition of run power-04 and with each partition counted
at its own 18.08 mW. The top's sign-off run gave:

==========================  ================  ================
figure                      release 1.3       release 1.4 scripts
==========================  ================  ================
setup at SS                 +46.1 ps          +55.6 ps
hold at SS, FF              +32.0, +11.4 ps   +30.2, +8.0 ps
clock slew at TT            21.9 ps           40.5 ps
clock skew, port skew       25.0, 19.5 ps     26.1, 15.7 ps
cell area                   2,585.7 um2       2,414.5 um2
static drop                 1.19%             1.14%
power                       87.659 mW         83.221 mW
macros' share               79.613 mW         76.333 mW
logic power                 8.046 mW          6.888 mW (-14.4%)
==========================  ================  ================

By group the final top has 0.476 mW in tree cells, 0.384 in clock wires,
0.486 in clock pin loads, 1.930 in register clock pins, 0.207 in register
data, 0.049 in logic, 3.349 in buffers and 0.005 mW of leakage. Its path
groups in the flow's routed timing at SS keep +46.0 ps (``clk``), +286.1 ps
(``axi_clk``), +546.6 ps (``mon_clk``) and +627.6 ps (the crossings' bounds);
the stage margins are within 7.1 ps. Flat timing of the base met every check:
setup +52.3 ps and hold +30.7 ps at SS, hold +8.8 ps at FF, the handover
+114.5 ps (``axi_clk`` to ``clk``) and +286.8 ps setup at SS, +26.7 and
+32.7 ps hold at FF (against +79.7, +272.9, +36.9 and +28.4 ps in release
1.3). The top's FF hold fell from +11.4 to +8.0 ps and stays met.

The speed grade's top was first laid out by the same scripts with release
1.3's settings and its DAC port nets held. It came to 95.363 mW (96.176 mW in
release 1.3), setup +42.6 ps and a ``clk`` skew of 39.6 ps from the sign-off
command, but with about 2,000 cells fewer its 460 spares were 2.5% of its
logic cells, above the band of about 2%, and the grade's targets check failed
in that run. The grade's top therefore keeps its DAC buffers
(``dac_nets_held`` 0 in ``flow/recovery.tcl``, commit after 4fbbb17); laid out
again, its final DEF equals release 1.3's (digest c1a3f15a) and the targets
check passes with 2.3%, so its release 1.3 figures stand (96.18 mW).

The leakage of the logic fell from 2.64 to 2.07 uW at TT and from 32.7 to
26.2 uW at SS 100 C in the partition, and from 6.20 to 5.45 uW and 71.5 to
62.3 uW in the top (``make power-breakdown`` on the working build's sign-off
runs).

Revision 2 was made on the tops of runs p3 and of the final scripts by the
unchanged change file (44 edits, no cell changed; 19 nets rerouted on the
final top, as in release 1.3, and 18 on run p3's). On the final top its flat
timing met every check: setup +52.3 ps and hold +30.7 ps at SS, hold +8.8 ps
at FF (``make flat-timing``, working build of commit a900241).

Not checked
-----------

Runs t1 and p3 were not judged by the whole sign-off run.
