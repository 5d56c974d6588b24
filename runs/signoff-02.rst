Sign-off 02: one make signoff from a clean checkout
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit
54e5c93, with an empty home folder and an empty ``build/``. It rebuilt both
levels from the RTL to GDS, ECO stage and views included, ran the sign-off
command on the whole of each level, and then every own check with its
self-test. It took 4,280 s. The recorded figures are in ``runs/signoff.csv``.

Sign-off command
----------------

::

    SIGNOFF OPEN map_lane (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gondel_map (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has no ``../shared/lock`` beside a clone and reads N/A there;
in the project's own checkout it passed in the runs of closure-01. The record
check reads N/A because this run wrote the figures. The only miss of each
level is on the pending list (``signoff/pending``).

=============================  ======================  ======================
figure                         signoff-01              signoff-02
=============================  ======================  ======================
partition setup, SS            +119.9 ps               +139.2 ps
partition hold, SS and FF      +27.1, +7.8 ps          +38.7, +9.9 ps
partition drop, VDD and VSS    0.29%, 0.33%            0.18%, 0.24%
partition clock slew, TT       32.4 ps                 24.7 ps
partition die                  111.024 x 86.400 um     109.728 x 87.480 um
top setup, SS                  +54.7 ps                +58.9 ps
top hold, SS and FF            +26.6, +8.2 ps          +22.7, +10.7 ps
top drop, VDD and VSS          1.68%, 1.26%            1.16%, 1.05%
top power (workload, TT)       125.7 mW                85.9 mW
top clock slew, TT             59.9 ps                 21.4 ps
top die                        121.824 x 419.280 um    120.528 x 424.410 um
top mutants caught             27 of 30, 20 of 20      28 of 30, 20 of 20
router markers                 4 (partition)           0
=============================  ======================  ======================

Own checks
----------

::

    14 passed, 2 failed: rc_correlation model_check

==========================  ==========================================================  ======
check                       figure                                                      result
==========================  ==========================================================  ======
scan shift, both levels     every chain shifts on the routed netlists                   pass
four-state reset            reset run from X                                            pass
flat timing, SS             host hold +91.1 ps, setup +51.2 ps, hold +22.8 ps,          pass
                            3,292 boundary nets stitched, no loaded net unannotated
flat timing, FF             host hold +34.1 ps, setup +333.0 ps, hold +10.7 ps          pass
targets, partition          insertion 199.2/117.2 ps SS/FF, skew 29.9/23.5 ps           pass
targets, top                ``clk`` +6.7 ps SS from the target, skew within 40 ps,      pass
                            SLVT 0%, channels 6.02 um
stage margins               every group of both levels within 11 ps                     pass
RC correlation              signal wire +1.4%, clock wire +12.2% (bar 10%),             fail
                            register paths 1.7% mean
drop sum per rail           VDD 0.18 + 1.16 = 1.34%, VSS 0.24 + 1.05 = 1.29%            pass
timing model check          partition within 10 ps; top reset-pin setup arcs off        fail
floorplan, partition        keep-outs, pins, orientation, chains, layers                pass
==========================  ==========================================================  ======

Each self-test failed on its bad input as it must, except that the RC
correlation's self-test did not run, because its make call stops at the
failing check. Both failures stand in ``signoff/pending`` with their causes.

What was not run
----------------

The release bars (``signoff run --release``) were not run at either level in
this session, so release 1.0 is not recorded. The timing model check covers
functional mode only.
