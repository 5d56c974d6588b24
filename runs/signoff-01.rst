Sign-off 01: whole runs of both levels and the own checks
=========================================================

Both levels were rebuilt at commit 252d5e6 with the global-route repair that
changes setup only where it fails (commit 94de37f), and the partition's whole
sign-off run was made with ``signoff run signoff/map_lane.toml --record``. The
own checks ran with ``make own-checks``. The top's whole run was started after
them and its result is given in the README, with the commit it was read at.

Partition
---------

The whole run ended OPEN with 27 checks passed. Its only miss is the mutant
check's baseline, which stands in ``signoff/pending`` with a reason that
begins with ``tool:``. The gate-level runs, which failed before the testbench
fix of bench-02, now pass on both netlists from every start::

    PASS  gatesim      24 of 24 items passed, 1233 s
    PASS  coverage     3 of 3 items passed, 1104 s
    OPEN  mutants      0 of 1 items passed, 1116 s
    PASS  ir           2 of 2 items passed, 1249 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN map_lane (not signed off): 27 passed; open: mutants

With no mutant on, the mutant check's own simulation of the partition as
Yosys writes it fails the workload run on DAC symbol lane 39 of every lane.
Probes in that simulation showed the register
``u_amplitude.u_group[4].dac_q[7]`` holding the right code in every cycle
(``db``, then ``92``), while the port byte ``dac_code[319:312]`` that it alone
drives through a continuous assignment read ``ff`` and ``bf``. That byte
carries mutant point 79, and Yosys wrote it as a split assignment with the
mutant's OR on bit 318. Redirecting the byte's read-back aliases to the
register did not cure it. The RTL and both netlists pass every run, and the
top's mutant check, which draws from the partition's modules as well
(``amplitude_map``, ``lane_input``, ``lane_config``, ``monitor_tap`` among
them), passes. The cause was not found further than this.

Own checks
----------

==========================  ======================================================  =======
check                       figure                                                  result
==========================  ======================================================  =======
scan shift, both levels     every chain of the routed netlists, self-test fails    pass
four-state reset            no control output unknown after reset, three variants   pass
flat timing SS              setup +28.2 ps, hold +27.4 ps, host hold +95.6 ps       pass
flat timing FF              setup +296.2 ps, hold +7.9 ps, host hold +41.9 ps       pass
targets, partition          utilization 53.6%, SLVT 0%, skew 35.6 ps SS             pass
targets, top                channels 5.95 um, SLVT 0%, ``clk`` +13.9/-5.9 ps from   pass
                            the target at SS/FF, ``axi_clk`` +4.8/-12.5 ps
stage margin, partition     routed +118.9 ps against +106.7 ps after the tree       pass
stage margin, top           ``clk`` +2.3 ps, ``axi_clk`` -39.4 ps                   fail
RC correlation              wire capacitance +0.4%, data arrival 2.2% mean          pass
floorplan, partition        SRAMs, pins, halo and scan targets on the ECO layout    pass
==========================  ======================================================  =======

Every check's self-test failed on its bad input as it must. The drop sum per
rail needs both levels' whole runs and is given in the README.

The top's ``axi_clk`` group lost 39.4 ps between the tree and routing: two
hold buffers (``hold16026``, ``hold16027``) were put on the path from the core
reset synchronizer to ``u_axi_regs.state`` by the hold repair at global route,
and the ``axi_clk`` tree arrives 22 ps earlier once routed (355.8 ps against
377.9 ps). Its slack, +253 ps, stays far from a failure. The row stands in
``signoff/pending``.

The top's routed setup slack is now +28.2 ps in the router, against +93.6 ps
before, because the setup repair at global route no longer resizes every
cell. Hold was unchanged (+27.4 ps SS, +8.5 ps FF), and the top now uses no
SLVT cell (5.6% before).

Top
---

The top's whole run (``signoff run signoff/gondel_map.toml --record``, at
commit 4427e6b) ended OPEN with 28 checks passed::

    PASS  gatesim      24 of 24 items passed, 1192 s
    PASS  mutants      2 of 2 items passed, 1424 s
    PASS  ir           2 of 2 items passed, 1285 s
    PASS  drc          3 of 3 items passed, 1329 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN gondel_map (not signed off): 28 passed; open: levels

Setup is +54.7 ps at SS, hold +26.6 ps at SS and +8.2 ps at FF, and clock
slew 59.9 ps against 60 ps. The drop is 1.68% on VDD and 1.26% on VSS, with
125.7 mW of power from the workload, so the sum with the partition is 1.97%
and 1.59% per rail (``make ir-sum``), under 3%. The earlier run read 0.66%
on VDD, and the rise was not examined.
