Release 1.1, second cut
=======================

The first cut of release 1.1 (commit 1ac3d69, ``runs/release-1.1.rst``)
missed one release 1.0 figure, the top's stage margin of ``clk``. The second
cut is commit 9b7f515. Its estimates from global routes read the extraction
rules, and the top's tree stage repairs setup again on fresh global routes
where they show a miss (``runs/estimates-01.rst``). RTL, constraints,
floorplans and spare cells are those of the first cut. It was built and
judged as the first cut was, in a fresh clone of the commit beside the
project, with an empty home folder and an empty ``build/``:

1. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from the RTL to
   GDS, ECO stage and views included, ran the sign-off command on the whole of
   each level and then every own check and its self-test. It took 4,367 s and
   wrote ``runs/signoff.csv``.
2. ``signoff run signoff/map_lane.toml --release`` and then
   ``signoff run signoff/gondel_map.toml --release`` applied the release bars,
   each in its own output folder. They took 1,679 s and 1,810 s.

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
bars, where the record check compared the figures and passed. The lock check
passed at both levels. The partition's mutant check fails as in run
mutants-01 (symbol 39 of lane 3 reads ``ff`` for ``db`` with no mutant on),
and the top's levels check waits for a passed partition run.

The final DEF of both levels is byte for byte that of the working build of
commit 6cf3eb2, on which the change was judged (md5 ``1ba8c807`` for the
partition, ``971d10ba`` for the top).

Figures
-------

=============================  ============================  ============================
figure                         ``map_lane``                  ``gondel_map``
=============================  ============================  ============================
setup at SS                    +129.1 ps                     +29.1 ps
hold at SS and FF              +42.6 ps, +11.1 ps            +32.9 ps, +11.6 ps
clock slew at TT               26.0 ps                       27.3 ps
clock skew                     27.9 ps                       23.0 ps
die                            109.728 x 87.480 um           120.528 x 424.410 um
utilization                    54.3%, 53.9% without spares   85.3% with the partitions
spare cells                    240 in 12 groups              460 in 23 groups
power, workload at TT          18.91 mW                      87.76 mW
static drop, VDD and VSS       0.17%, 0.23%                  1.19%, 1.08%
router markers, DRC            0, 0                          0, 0
coverage, lines and branches   100%, 100%                    98.6%, 96.7%
mutants caught                 baseline fails                28 of 30, 20 of 20
throughput per optical lane    176 bits per cycle            176 bits per cycle
exceptions, excepted ends      4, 0                          10, 2,917
=============================  ============================  ============================

Against the first cut, the top's setup at SS fell from +37.7 ps to +29.1 ps
and its hold at FF from +13.1 ps to +11.6 ps, and its ``clk`` skew at SS
fell from 35.0 ps to 17.7 ps (own targets check). The partition moved by a
few picoseconds, since only its route stage's estimates changed.

Own checks
----------

::

    29 passed, 1 failed: rc_correlation

==========================  ==========================================================  ======
check                       figure                                                      result
==========================  ==========================================================  ======
scan shift, both levels     every chain shifts on the routed netlists (8 and 40)        pass
four-state reset            three variants from X, no control output unknown            pass
flat timing, SS             host hold +96.7 ps, setup +25.2 ps, hold +33.0 ps           pass
flat timing, FF             host hold +40.6 ps, setup +333.4 ps, hold +11.1 ps          pass
targets, partition          utilization 54.3% (53.9% without spares), spares 240,       pass
                            farthest cell 43.4 um, insertion 208.9/124.7 ps SS/FF,
                            skew 28.8/18.3 ps, SLVT 0%
targets, top                spares 460, farthest cell 62.9 um, ``clk`` +5.9/-7.0 ps     pass
                            from the target at SS/FF, skew 17.7/15.8 ps, SLVT 0%
stage margins, partition    ``clk`` -4.8 ps                                             pass
stage margins, top          ``clk`` 2.3 ps, others within 2.0 ps                        pass
RC correlation              signal wire +1.0%, clock wire +14.1% (bar 10%),             fail
                            register paths 1.8% mean
drop sum per rail           VDD 0.174 + 1.187 = 1.362%, VSS 0.226 + 1.079 = 1.305%      pass
timing models               both levels within 10 ps on every arc, functional at SS,    pass
                            TT and FF, shift mode at SS and FF
mutant stand-in, partition  28 of 30 (bar 26), 20 of 20 in control (bar 14), 698 s      pass
floorplan, partition        keep-outs, pins, orientation, chains, layers                pass
==========================  ==========================================================  ======

Every self-test ran as a step of its own and passed.

Stage margins, worst setup slack in ps at SS::

    path group        place      cts   groute    route  routed-cts  verdict
    axi_clk           340.9    247.9    247.9    247.0        -0.9  PASS
    clk                70.0     23.5     23.6     25.8         2.3  PASS
    mon_clk           925.8    551.8    552.0    553.8         2.0  PASS
    path delay        629.4    622.5    622.5    624.5         2.0  PASS

Hand-off views
--------------

``make signoff`` built the views of both levels from the clean checkout
(``build/views/map_lane`` and ``build/views/gondel_map``), each timing view
written in a session with its corner alone, and every timing model passed its
check against the routed netlist.

What failed or went unchecked
-----------------------------

The release bars failed at both levels, on the partition's mutant baseline
and, through it, on the top's levels check. The RC correlation of clock wires
misses its bar. The metal-only rehearsal was repeated on this layout
(``runs/eco-02.rst``) and is not part of the release. The DRC deck ran on the
windows that the sign-off command draws, and its stock markers are not
judged. Dynamic drop was not analysed.
