Repairs 02: spare groups of the tops, both tops laid out again
==============================================================

Run repairs-01 failed the base top's targets check on its spares: 460 spares
were 2.6% of its 17,973 logic cells, above the band of 1.5 to 2.5%. Holding
the DAC port nets through design repair (power recovery) took about 2,000
buffers out of the east strip, where five of the top's 23 spare groups stood
for them. The east strip now has three groups, like the west strip (commit
46dbc0e, ``flow/gondel_map/spare_sites.tcl``), and each top carries 21 groups
and 420 spares. Revision 2 takes groups g04 and g05 of the control region,
whose names and sites are unchanged, so its change file applies as it is.

In the checkout of run repairs-01, moved to commit 46dbc0e, both tops and
revision 2 were laid out again from their spare stage on (the partitions'
inputs are unchanged), the three were signed off side by side on 4 cores each
with ``--record``, and the own checks that read a top's layout ran again:
scan shift through the top's chains, flat timing, the targets, the stage
margins, the timing models, the drop sum and the power breakdown, each with
its self-test. The partitions' own checks, the four-state reset run, the RC
correlation and the mutant stand-in read nothing that changed and stand from
run repairs-01. The final DEF digests are fedea35e (base top), 5e04ad42
(revision 2) and 1f737c97 (grade top), equal to those of the working build.

Results
-------

The three sign-off runs had not ended when this state landed, so they give no
verdict. By then none had failed a check, and they had passed:

=====================  ====================================================================
level                  checks passed
=====================  ====================================================================
``gondel_map``         24: lock, placement, size, structure, design, equiv, crossings,
                       grid, parasitics, electrical, corners, slack, lvs, routing,
                       exceptions, clocks, constrained, sdc, rtl, bench, macros, power,
                       coverage, ir
``gondel_map_rev2``    22: as the base top less coverage, ir and rtl, with frozen
``gondel_map_1100``    21: as the base top less power, coverage and ir
=====================  ====================================================================

The mutant, gate-level simulation, DRC, antenna, goals and record checks were
among those not reached. The sign-off timer's own runs of the same layouts in
the working build (``--only slack,electrical,clocks``, final DEF digests equal
to the checkout's) gave:

==============================  =============================  =============================
figure                          ``gondel_map``                 ``gondel_map_1100``
==============================  =============================  =============================
setup at SS                     +36.0 ps (within the           +26.8 ps (context SRAM to
                                accumulator)                   the accumulator)
hold at SS, FF                  +30.0, +5.8 ps                 +35.2, +10.3 ps
``clk`` skew, clock slew at TT  24.2 ps, 47.4 ps               23.5 ps, 24.0 ps
==============================  =============================  =============================

The base top's static drop read 1.13% on VDD and 1.03% on VSS, as in run
repairs-01. Its hold at FF fell from +9.8 ps to +5.8 ps and stays met.

Own checks
----------

Every step passed at the base and at the grade. The top's figures:

==============================  =============================  =============================
figure                          ``gondel_map``                 ``gondel_map_1100``
==============================  =============================  =============================
spares                          420, 2.3% of 18,105 logic      420, 2.1% of 19,985 logic
                                cells, farthest cell 63.0 um   cells, farthest cell 63.0 um
                                (460, 2.6% in repairs-01)      (460, 2.3% in repairs-01)
``clk`` skew SS, FF             14.3 ps, 21.4 ps               13.5 ps, 16.9 ps
``clk`` insertion SS, FF        -1.7 ps, -2.6 ps               +3.6 ps, +0.8 ps
``axi_clk`` insertion SS        -4.7 ps                        +5.4 ps
stage margin ``clk``            -0.5 ps                        +0.6 ps
flat setup SS, hold SS, FF      +30.7, +29.1, +11.2 ps         +23.8, +35.2, +11.3 ps
flat, into the partitions SS    +85.6 ps                       +96.5 ps
timing models                   every arc within 10 ps         every arc within 10 ps
scan shift                      every chain of the top         every chain of the top
==============================  =============================  =============================

Revision 2's flat timing read within 1 ps of the base's. The drop sum and the
power breakdown read the sign-off runs' reports and were not reached.
