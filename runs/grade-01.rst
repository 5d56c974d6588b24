Speed grade 1100, first layout of both levels
=============================================

The grade's constraints, design descriptions and sign-off configurations were
written (``doc/plan.rst``, Speed grade 1100), and both levels were laid out in
``build/grade1100`` by the base's scripts: ``make GRADE=1100 final views
LEVEL=map_lane``, then the same for ``gondel_map`` on the new partition's
views. The working build ran at commits ff43f97 to d2520e7; the figures below
name the stage or check that gave them.

First pass
----------

The partition synthesized to 9,558 cells and 2,786 flip-flops (the estimate
missed 909 ps by 17 ps on ``cfg_cb_rdata``), placed at 52.4% and routed with
no overflow and no router marker. Its worst paths are configuration inputs
straight into their registers (``cfg_cb_sel[1]`` to ``u_config.select_q[1]``):
680 ps of budget, the input buffer, two hold buffers (78 ps) and the
register's setup, against a capture clock 42 ps ahead of the reference
register. Repair needed no SLVT, so none was left in (0 of 11,148 cells).

The top, laid out on that partition from revision 2's synthesized sources
(9,320 cells, 2,151 flip-flops), closed at +11.5 ps in the flow. Its worst
path runs from ``u_cfg_bridge.interval_value[5]`` through about 20 cells of
the strobe counter's reload logic to ``u_adapt_ctrl.u_strobe.remaining[10]``,
with the capture register 74 ps ahead of the launch. No SLVT was needed there
either.

Flat timing at 0.909 ns (``make GRADE=1100 flat-timing``) met every check:
setup +13.2 ps at SS, hold +2.8 ps at FF (``tap_code[21]`` at a top scan
flop's ``SI``). Into the partitions the worst setup was +55.5 ps (lane 0's
``u_amplitude.code_q[2]``), out of them +113.4 ps. The grade's top delivers
the configuration inputs of lane 0 650 ps after the mean clock arrival,
inside the partition's 680 ps budget (finding G2).

Sign-off found two faults:

=====================================  ==============================================  ==============================================
fault                                  cause                                           fix
=====================================  ==============================================  ==============================================
partition ``goals``: die width         the floorplan derived the core width from the   the floorplan keeps the released core width
110.16 um, at most 109.73 um           synthesized area, and the grade's netlist       (107.568 um) and stops where a netlist plans
                                       (1,582.7 um2 against 1,577.2) snapped 0.432 um  over 55% of it (d2520e7); the base's outline
                                       wider; the top then grew to 120.96 um           is unchanged
top ``crossings``: 32 ``scan_in``      with the setup check from ``scan_in`` false     the crossing is listed as scheme ``other`` in
ports into the partitions unlisted     in functional mode (the fix of the functional   functional mode with that reason
                                       scan path), the check takes those ports as      (``signoff/gondel_map.shared.toml``, 240b2ae);
                                       asynchronous                                    ``--only crossings`` then passed 7 of 7
=====================================  ==============================================  ==============================================

The partition's whole run (``signoff run signoff/map_lane_1100.toml``, before
the outline fix) gave setup +3.0 ps at SS, hold +12.6 ps, 20.78 mW on the
workload at TT and passed every other check but two: ``mutants``, which fails
on the same simulator fault as the base partition's (symbol 39 of lane 3 reads
ff for db with no mutant on), and ``record``, which has no row for a new
level until a run with ``--record``.

Second pass
-----------

=============================  =================  =================
figure                         first pass         second pass
=============================  =================  =================
partition die                  110.160 x 87.480   109.728 x 87.480
partition setup, flow (ECO)    +2.5 ps            +1.2 ps
partition setup, view at SS    +15.5 ps           +11.3 ps
partition hold, view at FF     +7.0 ps            +7.9 ps
partition SLVT                 0                  0
top die                        120.960 x 424.410  120.528 x 424.410
top setup, flow (ECO)          +11.5 ps           +27.1 ps
top hold, view at FF           +2.8 ps            +12.2 ps
top SLVT                       0                  0
=============================  =================  =================

The own checks of the first pass all passed on the grade: scan shift through
all 8 partition chains and all 40 top chains, the four-state reset run on
revision 2's sources, targets of both levels (utilization 54.3%, spares 1.9%
and 2.3%, top ``clk`` skew 21.7 ps SS, insertion within 4.2 ps of its target),
stage margins (partition 1.7 ps, top ``clk`` 3.5 ps), RC correlation (register
paths 1.0% mean), every timing model within 10 ps, and the partition's
floorplan check. The second pass was judged by the release run
(``runs/release-1.3.rst``), not again in the working build.

Not checked here: the mutant stand-in, which was run on the base partition
only. The partition's setup margin is thin, because the hold buffers that the
input ports need at FF (a minimum input delay of 0, tightened by 20 ps for the
sign-off timer's early reference and repaired to 10 ps) lie on the same paths
that carry the 680 ps budget.
