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

The final scripts (those of commit a900241) give the top on the final
partition in the working build; its figures are in the release record of
the run that judges it.

Revision 2 was made on the tops of runs p3 and of the final scripts by the
unchanged change file (44 edits, no cell changed; 19 nets rerouted on the
final top, as in release 1.3, and 18 on run p3's). On the final top its flat
timing met every check: setup +52.3 ps and hold +30.7 ps at SS, hold +8.8 ps
at FF (``make flat-timing``, working build of commit a900241).

Not checked
-----------

Runs t1 and p3 were not judged by the whole sign-off run.
