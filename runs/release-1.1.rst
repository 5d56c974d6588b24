Release 1.1
===========

This is the first cut of release 1.1 (tag ``release-1.1-cut1``). It missed
the top's stage margin of ``clk``; the second cut, commit 9b7f515, is
recorded in ``runs/release-1.1-cut2.rst``.

Release 1.1 is commit 1ac3d69. It lays spare cells into both levels, adds the
metal-only ECO stage, the shift-mode timing models, the partition testbench
and the partition's mutant stand-in. It was built and judged in a fresh clone
of that commit beside the project (so that the lock check compares the locked
limits), with an empty home folder and an empty ``build/``:

1. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from the RTL to
   GDS, ECO stage and views included, ran the sign-off command on the whole of
   each level and then every own check and its self-test. It took 4,868 s and
   wrote ``runs/signoff.csv``.
2. ``signoff run signoff/map_lane.toml --release`` and then
   ``signoff run signoff/gondel_map.toml --release`` applied the release bars,
   each in its own output folder, after the build. They took 1,810 s and
   1,814 s.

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
lock check passed at both levels. Under the release bars a pending row no
longer holds a check open, so both levels fail. The partition's
mutant check fails as in run mutants-01: with no mutant on, the workload fails
on ``dac_code[319:312]`` in the check's own simulation of the partition as
Yosys writes it. The partition's new bench (``map_lane_tb``, an
``[[extra_bench]]``) ran in the coverage check, which passed with 100% of
lines and branches.

Figures
-------

=============================  ============================  ============================
figure                         ``map_lane``                  ``gondel_map``
=============================  ============================  ============================
setup at SS                    +131.4 ps                     +37.7 ps
hold at SS and FF              +42.5 ps, +11.1 ps            +36.7 ps, +13.1 ps
clock slew at TT               26.4 ps                       18.5 ps
clock skew                     29.3 ps                       24.3 ps
die                            109.728 x 87.480 um           120.528 x 424.410 um
utilization                    54.4%, 54.0% without spares   85.7% with the partitions
spare cells                    240 in 12 groups              460 in 23 groups
power, workload at TT          18.91 mW                      88.39 mW
static drop, VDD and VSS       0.17%, 0.23%                  1.19%, 1.08%
router markers, DRC            0, 0                          0, 0
coverage, lines and branches   100%, 100%                    98.6%, 96.7%
mutants caught                 baseline fails                28 of 30, 20 of 20
throughput per optical lane    176 bits per cycle            176 bits per cycle
exceptions, excepted ends      4, 0                          10, 2,917
=============================  ============================  ============================

``runs/spares-01.rst`` sets these against release 1.0. The final DEF,
netlist and GDS of both levels are byte for byte those that the rehearsal of
run eco-01 started from, which were built in the working checkout at the same
thread count.

Own checks
----------

::

    26 passed, 4 failed: targets_map_lane_selftest targets_gondel_map_selftest stage_margins_gondel_map rc_correlation

==========================  ==========================================================  ======
check                       figure                                                      result
==========================  ==========================================================  ======
scan shift, both levels     every chain shifts on the routed netlists (8 and 40)        pass
four-state reset            three variants from X, no control output unknown            pass
flat timing, SS             host hold +115.0 ps, setup +33.5 ps, hold +36.9 ps          pass
flat timing, FF             host hold +50.7 ps, setup +332.2 ps, hold +11.0 ps          pass
targets, partition          utilization 54.4% (54.0% without spares), spares 240,       pass
                            farthest cell 43.4 um, insertion 208.9/124.7 ps SS/FF,
                            skew 30.2/18.5 ps, SLVT 0%
targets, top                spares 460, farthest cell 62.9 um, ``clk`` +4.6/-4.6 ps     pass
                            from the target at SS/FF, skew 35.0 ps, SLVT 0%
stage margins, partition    ``clk`` -2.1 ps                                             pass
stage margins, top          ``clk`` 27.3 ps (bar 25 ps), others within 16.3 ps          fail
RC correlation              signal wire +1.7%, clock wire +13.8% (bar 10%),             fail
                            register paths 1.7% mean
drop sum per rail           VDD 0.174 + 1.188 = 1.362%, VSS 0.226 + 1.079 = 1.305%      pass
timing models               both levels within 10 ps on every arc, functional at SS,    pass
                            TT and FF, shift mode at SS and FF
mutant stand-in, partition  28 of 30 (bar 26), 20 of 20 in control (bar 14), 859 s      pass
floorplan, partition        keep-outs, pins, orientation, chains, layers                pass
==========================  ==========================================================  ======

Every self-test ran, each as a step of its own, and all passed but the two of
the targets. Their bad database had swapped every third cell to SLVT, spares
included, after clearing each cell's do-not-touch flag, and the spare check
then stopped the targets check with ``spare_g00_INVx1_1 may be changed by
repair`` before the clock items that the self-test looks for. The bad
database now leaves the spares alone (commit c840723), and both self-tests
passed when they were run again on this release's build. The RC correlation
self-test, which did not run in release 1.0, ran and passed.

Hand-off views
--------------

``make signoff`` built the views of both levels from the clean checkout
(``build/views/map_lane`` and ``build/views/gondel_map``): merged GDS with the
SRAMs as black boxes, LEF abstract, functional Liberty per corner and
shift-mode Liberty at SS and FF, each written in a session with that corner
alone, routed netlist, SPEF per corner and the constraints of each mode. Every
timing model passed its check against the routed netlist.

What failed or went unchecked
-----------------------------

The release bars failed at both levels, on the partition's mutant baseline
and, through it, on the top's levels check. The RC correlation of clock wires
and the top's stage margin of ``clk`` miss their bars. The extra bench counts
for coverage but not under the release bars. The metal-only rehearsal of run
eco-01 ran on this layout and is not part of the release. The DRC deck ran on
the windows that the sign-off command draws, and its stock markers are not
judged. Dynamic drop was not analysed.
