Release 1.3
===========

Release 1.3 is commit d2520e7. It adds speed grade 1100 (``doc/plan.rst``,
Speed grade 1100; run grade-01), declares the setup check from ``scan_in``
false in functional mode at every level, checks the hand-off views of every
level with the model check, times revision 2 flat, and prints the handover
slacks. It was built and judged in a fresh clone of the commit beside the
project, with an empty home folder and an empty ``build/``:

1. ``make signoff SIGNOFF_FLAGS=--record`` built the base levels and revision
   2 in one chain and both grade levels in another, side by side, each level
   from the RTL to GDS, ECO stage and views included, ran the sign-off command
   on the whole of each level after its build (7 cores a run), and then every
   own check and its self-test of the base and of the grade. It took 11,673 s (the sign-off runs 2,684 to 3,596 s each, the grade's own checks 7 minutes, the base's 29 minutes with the mutant stand-in's 1,007 s)
   and wrote the rows of ``runs/signoff.csv``.
2. ``signoff run signoff/NAME.toml --release`` applied the release bars to each
   level in its own output folder, each started as soon as that level's run in
   step 1 had ended, two or three at a time on 4 or 5 cores each. They took
   5,934 s (``map_lane``), 6,302 s (``map_lane_1100``), 4,140 s
   (``gondel_map``), 4,096 s (``gondel_map_1100``) and 4,619 s (revision 2),
   side by side with step 1.

The design is not signed off. The release bars fail at every level on the
items that stand in ``signoff/pending``.

Verdicts
--------

::

    SIGNOFF OPEN map_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN map_lane_1100 (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gondel_map (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN gondel_map_1100 (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN gondel_map_rev2 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL map_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL map_lane_1100 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gondel_map (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL gondel_map_1100 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL gondel_map_rev2 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults


The lines with OPEN are from ``make signoff``, the others from the release
bars, where the record check compared the figures with the rows that step 1
wrote and passed. The lock check passed at every level. Both partitions'
mutant checks fail as in run mutants-01 (with no mutant on, the workload fails
on the RTL as the check's simulator builds it: symbol 39 of lane 3 reads ff
for db), and the levels check of each top waits for a passed partition run.

Figures
-------

=============================  =================  =================  =================  =================  ===================
figure                         ``map_lane``       ``gondel_map``     ``..._rev2``       ``map_lane_1100``  ``gondel_map_1100``
=============================  =================  =================  =================  =================  ===================
period                         1.0 ns             1.0 ns             1.0 ns             0.909 ns           0.909 ns
setup at SS                    +140.6 ps          +46.1 ps           +46.1 ps           +1.5 ps            +34.2 ps
hold at SS                     +34.4 ps           +32.0 ps           +32.0 ps           +47.3 ps           +28.4 ps
hold at FF                     +8.3 ps            +11.4 ps           +11.4 ps           +12.6 ps           +12.2 ps
clock slew at TT               22.6 ps            21.9 ps            21.9 ps            23.6 ps            22.7 ps
clock skew                     28.6 ps            25.0 ps            25.0 ps            25.3 ps            39.8 ps
die (um)                       109.728 x 87.480   120.528 x 424.410  same as the base   109.728 x 87.480   120.528 x 424.410
cell area                      2,071 um2          2,586 um2          2,586 um2          2,115 um2          2,554 um2
power, workload at TT          18.86 mW           87.66 mW           87.66 mW           20.85 mW           96.18 mW
static drop, VDD and VSS       0.18%, 0.22%       1.19%, 1.08%       1.19%, 1.08%       0.18%, 0.24%       1.31%, 1.19%
wire length                    111,948 um         172,864 um         172,964 um         115,475 um         175,607 um
synthesized cells              9,498              9,290              9,244              9,558              9,320
SLVT cells                     0                  0                  0                  0                  0
throughput per optical lane    176 bits           176 bits           176 bits           176 bits           176 bits
=============================  =================  =================  =================  =================  ===================

The grade's partition holds 0.909 ns by 1.5 ps. Its worst paths are inputs into
their registers (``tap_sel[5]`` into ``u_tap.select_q[5]`` and ``cfg_amp_code[5]``
into ``u_amplitude.code_q[5]``, both +1.5 ps): 680 ps of budget, the input buffer,
the hold buffers that the minimum input delay of 0 needs at FF, and the
register's setup. The grade's top's worst path is
``u_cfg_bridge.interval_value[13]`` to ``u_adapt_ctrl.u_strobe.remaining[10]``
(+34.2 ps), the strobe counter's reload logic. Neither level needed SLVT.
Power rose by 10.5% in the partition and 9.7% at the top against the base.

The base top's worst functional path, with the ``scan_in`` setup check false,
is the context SRAM's read to ``u_adapt_ctrl.u_accum.rmw_error[9]`` at +46.1
ps (+48.4 ps in release 1.2, behind ``scan_in[4]`` at +44.3 ps), followed by
``u_cfg_bridge.cfg_cb_wdata[3]`` into lane 0 (+55.2 ps).

Revision 2 was made again on the base laid out anew, by the same change file
with its two step nets named by pin (7f2b51c): 44 edits, 19 nets edited and
rerouted, no cell changed, setup unchanged at +36.6 ps in the flow; its
frozen check passed 11 of 11 against the new base and its equivalence and RTL
checks passed.

Pictures from this build: ``doc/images/map_lane_routed.png``,
``gondel_map_routed.png``, ``gondel_map_rev2_spares.png``,
``map_lane_1100_routed.png`` and ``gondel_map_1100_routed.png``.

The final DEF of each level equals the working build's byte for byte where
the working build was at the same commit's inputs (``map_lane`` 83b18176,
``gondel_map`` a875984f, revision 2 9330e8f8, ``map_lane_1100`` d4226c39,
``gondel_map_1100`` c1a3f15a).

Own checks
----------

::

    58 passed, 2 failed: model_check_selftest grade1100_model_check_selftest

=============================  ==================================================================  ======
check                          figure, base (and revision 2) / grade 1100                          result
=============================  ==================================================================  ======
scan shift, both levels        every chain shifts on the routed netlists (8 and 40) / the same      pass
four-state reset               three variants from X / the same on revision 2's sources            pass
flat timing, SS                setup +42.3 ps, hold +32.3 ps, revision 2 the same /                pass
                               setup +28.7 ps, hold +28.8 ps
flat timing, FF                host hold +34.7 ps, hold +8.9 ps / host hold +32.2 ps, hold         pass
                               +12.2 ps
targets, partition             utilization 54.1% / 54.6%, spares 240, SLVT 0, skew 28.9 / 25.3     pass
                               ps SS
targets, top                   ``clk`` +2.1/-5.1 ps from the target SS/FF, skew 24.1/14.0 ps /     pass
                               +1.2/-5.1 ps, skew 34.8/32.6 ps; spares 460, SLVT 0
stage margins, partition       ``clk`` 0.2 ps / 0.3 ps                                             pass
stage margins, top             ``clk`` 19.2 ps / -4.9 ps                                           pass
RC correlation, partition      signal -5.8%, clock -0.4%, register paths 1.2% / signal -6.1%,      pass
                               clock -1.0%, register paths 1.2%
drop sum per rail              VDD 1.367%, VSS 1.298% / VDD 1.491%, VSS 1.423%                     pass
timing models                  every arc within 10 ps, the top's from revision 2's views / both    pass
                               grade levels
model check self-tests         failed: the bad model was caught, by a fault the self-test did not  fail
                               look for (both)
mutant stand-in, partition     28 of 30 (bar 26), 20 of 20 in control (bar 14), 1,007 s / not run  pass
floorplan, partition           keep-outs, pins, orientation, chains, layers / the same             pass
=============================  ==================================================================  ======

Every other self-test ran as a step of its own and passed.

The model check's self-test of the grade failed in this run although the check
did fail on its bad model: the functional model, used as the shift-mode
model, now also lacks the ``scan_in`` setup arcs that are false in functional
mode, and the self-test looked only for arcs that differ. 5cb8872 accepts
either fault; run again on this build after it, both self-tests (base and
grade) pass. The reruns are in ``own_checks/model_check_selftest_rerun.log`` of each build folder.

What the own checks cover: flat timing runs on the base top, on revision 2
(from its own netlist and parasitics) and on the grade's top. The spares,
targets, drop sum and stage margins of the base top are judged on the base
layout, which revision 2 changes in 19 nets and no cell. The mutant stand-in
runs on the base partition only.

Excerpts of the grade's sign-off runs
-------------------------------------

From make signoff, the check lines of each grade level (notes left out)::

    signoff 1.6d: map_lane_1100 (block, asap7); logs in build/grade1100/signoff/map_lane
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 13 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  parasitics   3 of 3 items passed, 52 s
    PASS  corners      11 of 11 items passed, 52 s
    PASS  electrical   13 of 13 items passed, 52 s
    PASS  slack        36 of 36 items passed, 52 s
    PASS  lvs          7 of 7 items passed, 54 s
    PASS  macros       7 of 7 items passed, 88 s
    PASS  crossings    2 of 2 items passed, 104 s
    PASS  clocks       10 of 10 items passed, 944 s
    PASS  constrained  19 of 19 items passed, 944 s
    PASS  exceptions   3 of 3 items passed, 944 s
    PASS  sdc          20 of 20 items passed, 944 s
    PASS  routing      6 of 6 items passed, 968 s
    PASS  power        3 of 3 items passed, 2678 s
    PASS  coverage     3 of 3 items passed, 2700 s
    PASS  ir           2 of 2 items passed, 2720 s
    PASS  rtl          6 of 6 items passed, 2734 s
    PASS  bench        15 of 15 items passed, 2744 s
    OPEN  mutants      0 of 1 items passed, 2746 s
    PASS  drc          3 of 3 items passed, 2848 s
    PASS  gatesim      24 of 24 items passed, 2865 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN map_lane_1100 (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuil

    signoff 1.6d: gondel_map_1100 (block, asap7); logs in build/grade1100/signoff/gondel_map
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  crossings    7 of 7 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 121 s
    PASS  electrical   13 of 13 items passed, 123 s
    PASS  slack        36 of 36 items passed, 123 s
    PASS  corners      11 of 11 items passed, 125 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  routing      6 of 6 items passed, 1077 s
    PASS  macros       11 of 11 items passed, 2147 s
    PASS  clocks       22 of 22 items passed, 2252 s
    PASS  constrained  19 of 19 items passed, 2252 s
    PASS  exceptions   3 of 3 items passed, 2252 s
    PASS  sdc          22 of 22 items passed, 2255 s
    PASS  rtl          6 of 6 items passed, 2763 s
    PASS  coverage     3 of 3 items passed, 2807 s
    PASS  bench        17 of 17 items passed, 3088 s
    PASS  power        5 of 5 items passed, 3096 s
    PASS  ir           2 of 2 items passed, 3186 s
    PASS  gatesim      24 of 24 items passed, 3221 s
    PASS  drc          3 of 3 items passed, 3511 s
    PASS  mutants      2 of 2 items passed, 3592 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gondel_map_1100 (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebui

The worst setup path of each, at SS, from the sign-off timer's report::

    0.0015 cfg_amp_code[5] (input port clocked by clk) -> u_amplitude.code_q[5]$_DFF_P_
    0.0342 u_cfg_bridge.interval_value[13]$_DFFE_PP_ -> u_adapt_ctrl.u_strobe.remaining[10]$_DFFE_PP_
