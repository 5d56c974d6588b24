Release 1.0
===========

Release 1.0 is commit 3e8005d. It was built and judged in a fresh clone of
that commit beside the project (so that the lock check compares the locked
limits), with an empty home folder and an empty ``build/``:

1. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from the RTL to
   GDS, ECO stage and views included, ran the sign-off command on the whole of
   each level and then every own check with its self-test. It took 4,218 s
   and wrote ``runs/signoff.csv``.
2. ``signoff run signoff/map_lane.toml --release`` and then
   ``signoff run signoff/gondel_map.toml --release`` applied the release bars,
   each in its own output folder, after the build. They took 1,863 s and
   2,258 s.

The design is not signed off. The release bars fail at both levels on the
items that stand in ``signoff/pending``.

Verdicts
--------

::

    SIGNOFF OPEN map_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gondel_map (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL map_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gondel_map (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The first two lines are from ``make signoff``, the last two from the release
bars. Under ``make signoff`` the record check reads N/A because that run
wrote the figures; under the release bars it compared them and passed. The
lock check passed at both levels. The partition's mutant check fails in the
same way as in run mutants-01: with no mutant on, the workload fails on
``dac_code[319:312]`` in the check's own simulation of the partition as Yosys
writes it (symbol 39 level 6 reads ``ff`` for ``db``). Under the release bars a
pending row no longer holds a check open, so both levels fail.

Figures
-------

=============================  ============================  ============================
figure                         ``map_lane``                  ``gondel_map``
=============================  ============================  ============================
setup at SS                    +139.2 ps                     +54.0 ps
hold at SS and FF              +38.7 ps, +9.9 ps             +32.6 ps, +10.6 ps
clock slew at TT               24.7 ps                       22.2 ps
clock skew                     30.3 ps                       23.1 ps
die                            109.728 x 87.480 um           120.528 x 424.410 um
utilization                    54.1%                         85.3% with the partitions
power, workload at TT          18.88 mW                      87.96 mW
static drop, VDD and VSS       0.18%, 0.24%                  1.19%, 1.08%
router markers, DRC            0, 0                          0, 0
coverage, lines and branches   100%, 100%                    98.6%, 96.7%
mutants caught                 baseline fails                28 of 30, 20 of 20
throughput per optical lane    176 bits per cycle            176 bits per cycle
exceptions, excepted ends      4, 0                          10, 2,917
=============================  ============================  ============================

The partition's figures equal those of run signoff-02, because its RTL,
constraints and flow did not change. The top's layout changed with the reset
bound (run views-02), and its SRAMs and partitions are counted at the
specification's power (run power-02).

Own checks
----------

::

    15 passed, 1 failed: rc_correlation

==========================  ==========================================================  ======
check                       figure                                                      result
==========================  ==========================================================  ======
scan shift, both levels     every chain shifts on the routed netlists (8 and 40)        pass
four-state reset            three variants from X, no control output unknown            pass
flat timing, SS             host hold +77.0 ps, setup +45.4 ps, hold +32.6 ps,          pass
                            3,292 boundary nets stitched
flat timing, FF             host hold +29.2 ps, setup +333.5 ps, hold +10.7 ps          pass
targets, partition          utilization 54.1%, insertion 199.2/117.2 ps SS/FF,          pass
                            skew 29.9/23.5 ps, SLVT 0%
targets, top                ``clk`` +2.9/-2.8 ps from the target at SS/FF, skew         pass
                            17.7 ps, SLVT 0%, channels 6.02 um
stage margins               every group of both levels within 9 ps (margins-01)         pass
RC correlation              signal wire +1.4%, clock wire +12.2% (bar 10%),             fail
                            register paths 1.7% mean (rc-02)
drop sum per rail           VDD 0.18 + 1.19 = 1.37%, VSS 0.24 + 1.08 = 1.32%            pass
timing model check          both levels within 10 ps on every arc at SS and FF          pass
floorplan, partition        keep-outs, pins, orientation, chains, layers                pass
==========================  ==========================================================  ======

Each self-test failed on its bad input as it must, except that the RC
correlation's self-test did not run, because its make call stops at the
failing check.

Hand-off views
--------------

``make signoff`` built the views of both levels from the clean checkout
(``build/views/map_lane`` and ``build/views/gondel_map``): merged GDS with the
SRAMs as black boxes, LEF abstract, Liberty model per corner, each written in
a session with that corner alone, routed netlist, SPEF per corner and the
constraints of each mode. The timing models passed their check against the
routed netlists at SS and FF.

What failed or went unchecked
-----------------------------

The release bars failed at both levels, on the partition's mutant baseline
and, through it, on the top's levels check. The RC correlation of clock
wires misses its bar. The partition's mutant score was not measured, because
the check stops at its baseline. Shift mode is not modelled in the timing
views. The DRC deck ran on 36 of the partition's 99 windows and on 112 of the top's
559, as the sign-off command draws them, and its stock markers (33,425 in the
partition, 91,947 at the top) fall in rules that stock blocks break too and
are not judged.
Dynamic drop was not analysed.
