Estimates that foretell extraction: the top's stage margin
==========================================================

Release 1.1 (commit 1ac3d69) missed one release 1.0 figure: the top's ``clk``
group lay 27.3 ps apart between the clock-tree stage (+6.9 ps) and routing
(+34.2 ps), against the specification's 25 ps. Two attempts had been dropped
(``runs/spares-01.rst``). This run finds the cause in the estimate itself,
tries five changes in copies of the build and keeps one. The kept change is
commit 6cf3eb2, with the ECO stage's fix of 0f1bbfa, which leaves the final
DEF of both levels unchanged byte for byte. Every layout session ran at 4
threads.

Cause
-----

On the release 1.1 tree-stage database, the worst ``clk`` path runs from the
input port ``scan_in[3]`` up the die through eight buffers into ``u_lane0``.
It was timed in a scratch session of the router's timer, once on the stage's
own estimate from global routes and once on the route stage's extraction:

====================================================  ===================  ===================
figure                                                tree-stage estimate  route extraction
====================================================  ===================  ===================
slack of ``scan_in[3]`` into ``u_lane0``              +6.9 ps              +84.9 ps
clock at the input delay's reference pin              480.0 ps             440.1 ps
(``live[0]/CLK``, the top's register tree)
data path from the port to ``u_lane0``                437.3 ps             396.5 ps
capacitance of the chain's nets                       3.8 to 10.8 fF       4.0 to 10.1 fF
(three of them)                                       9.4 fF each          7.1 to 7.9 fF
capacitance of ``clknet_0`` and ``clkbuf_3_1_0``      16.8, 16.3 fF        13.3, 13.5 fF
clock at ``u_lane0/clk`` (the trunk)                  1212.3 ps            1208.3 ps
====================================================  ===================  ===================

Two errors of about 40 ps each add up. The port's input delay is taken from
a register of the top's tree (the port budgets follow the tree), and the
estimate priced that tree's spaced clock routes at the plain layer value, so
the reference pin read 40 ps late. The chain's data path read 41 ps slow,
since the estimate priced its long nets on the layers where the global routes
laid them (M3 and M5), with three times the resistance of M7, where the router
draws them. The trunk to the partitions was priced within 4 ps.

The router's estimator can instead read the platform's extraction rules
(``rcx_patterns.rules``, the file that the routed databases are extracted
with) and foretell extraction from them. On the same database and the same
global routes it put the reference pin at 433.0 ps (440.1 ps extracted) and
the path at +54.4 ps, and the group's worst at +14.7 ps.

Trials
------

Each trial rebuilt the stages from the change on in a copy of the build, and
the stage margins are those of ``flow/stage_margins.py`` (worst ``clk`` slack
at SS, in ps).

===  ==========================================================  ======  ======  ======  ======  ========
id   change                                                      tree    groute  routed  margin  kept
===  ==========================================================  ======  ======  ======  ======  ========
A    extraction rules in every estimate from global routes,      -30.2   -24.6   +57.4   87.6    no
     both levels
B    nets whose pins lie 60 um apart or more (419) held to       +25.4   +25.2   +3.5    -21.9   no
     M6 and M7 by the router's per-net layer range
C    A, but the tree balanced on the old estimate and the rules  +12.8   +14.1   +46.0   33.2    no
     read from the repair after the tree on
D    A, and the tree stage repairs setup again where fresh       +23.5   +23.6   +25.8   2.3     yes
     global routes of its repaired placement show a miss
E    D, and the rules read by every estimate, placement          +13.7   +10.3   +43.5   29.8    no
     included
===  ==========================================================  ======  ======  ======  ======  ========

* A: the repairs after the tree ended at +16.3 ps, priced partly on the
  placement of the nets that they had changed; fresh global routes of the
  repaired placement then read -30.2 ps on the partitions' ``scan_out``
  chains. The route stage's setup repair, which runs only on a miss, lifted
  the routed slack 82 ps above the prediction.
* B: the prediction held, but the router took the held nets round the
  partitions, where M6 is theirs, and routed setup fell 30.7 ps (one net of
  the chain from ``cb_rdata[25]`` came to 27.8 fF).
* C: the tree, balanced on the old estimate, left the top's registers late,
  and the margin came to 33.2 ps.
* D is kept. The stage's last global routes are its prediction, and the
  routed worst lands 2.3 ps from it.
* E closes the partition's RC correlation (see below), but at the top the
  buffer chains from the top's registers into the partitions were priced
  about 30% above their extraction on global routes that lay them low (9.6
  against 7.1 fF a net), and the margin came to 29.8 ps. Its ECO stage first
  failed placement legality: the insertion trim had resized a FIRM,
  do-not-touch clock buffer that legalization could not move, and the larger
  size overlapped a neighbour. That fault is mended in 0f1bbfa. Flat timing
  of trial E stopped in a segmentation fault of the timer, which was not
  examined.

Result
------

Working build of commit 6cf3eb2 (the same final DEF at 0f1bbfa):

==============================  ======================  ======================
figure                          release 1.1 (1ac3d69)   6cf3eb2
==============================  ======================  ======================
stage margin, top ``clk``       27.3 ps (bar 25)        2.3 ps
stage margins, top others       11.7, 16.3, 0.8 ps      -0.9, 2.0, 2.0 ps
stage margin, partition         -2.1 ps                 -4.8 ps
top setup, worst hold           +37.7, +13.1 ps         +29.1, +11.6 ps
top hold at SS (flow report)    +36.9 ps                +33.0 ps
partition setup, worst hold     +131.4, +11.1 ps        +129.1, +11.1 ps
top ``clk`` skew SS, FF         35.0, 13.1 ps           17.7, 15.8 ps
top ``clk`` insertion SS, FF    +4.6, -4.6 ps           +5.9, -7.0 ps
flat setup SS, hold SS, FF      +33.5, +36.9, +11.0 ps  +25.2, +33.0, +11.1 ps
RC correlation, clock wires     +13.8%                  +14.1%
==============================  ======================  ======================

Setup and worst hold (at FF) of both levels in the right-hand column are from
``signoff run signoff/LEVEL.toml --only slack,electrical`` on the copy of the
build where D was tried, whose final DEF equals the working build's (both
passed); the top's hold at SS is the ECO stage's own report, and the rest are
the own checks on the working build. The release
figures are in the release record of the second cut of release 1.1.

The partition changes only in its route stage, whose estimates from global
routes now read the rules as well. Its stage margin stays within the bar.

RC correlation
--------------

The partition's own RC correlation check measures the placement estimate,
which the flow still prices by the layer and wire values. With the rules read
for that estimate on the same routed partition (a scratch run of the check),
every item passed: clock wires +1.1%, signal wires -6.0%, register paths 0.8%
mean. Trial E took that estimate into the flow, where the check passed on its
own layout (clock wires -2.2%, signal -5.4%, register paths 0.9% mean), but
the top's margin failed as above. The miss stays in ``signoff/pending`` with
this as its fifth attempt.

How the rules are read
----------------------

The router ends estimates by rules at any later ``set_layer_rc`` or
``set_wire_rc``. The layout stages therefore read the rules each time they
estimate from global routes (``route_estimate`` in ``flow/stage.tcl``), by
the hook that the tool settings name (``tools/README.rst``). A tool without
such an estimator leaves the hook empty, and the stages price each layer at
its technology value as before.
