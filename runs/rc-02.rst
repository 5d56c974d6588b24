RC 02: correlation at release 1.0 and a fourth attempt on clock wires
=====================================================================

This record gives the RC correlation of the partition as the release run
measured it, with the settings that produced each estimate, and a fourth
attempt on the clock wire capacitance. The method, the items and their bars
are described in run rc-01.

Settings
--------

The estimate is ``estimate_parasitics -placement`` on the partition's ECO
database. The technology set-up scales the platform's layer capacitance by
0.9 and sets the platform's wire values (``setRC.tcl``) for the estimate:
``set_wire_rc -signal`` 3.23151e-2 kohm/um and 0.173323 fF/um, ``-clock``
5.13971e-2 kohm/um and 0.144549 fF/um. The extraction is the ECO stage's SPEF
with the kit's ``rcx_patterns.rules``. Both are timed at SS with the
functional constraints. To repeat it on another block: ``make rc-correlation
LEVEL=NAME`` and ``make rc-correlation-selftest LEVEL=NAME`` after its ECO
stage.

Results at release 1.0
----------------------

From the own checks of the release run (``make signoff`` at commit 3e8005d,
run release-1.0)::

    signal_wire_cap  12874 nets, 17460.1 fF est, 17211.9 fF ext,  +1.4%, 5512 over 0.5 fF: mean 16.3%, 90th 33.7%  PASS
    clock_wire_cap     265 nets,  1161.5 fF est,  1034.8 fF ext, +12.2%,  230 over 0.5 fF: mean 16.6%, 90th 34.4%  FAIL
    register_paths   200 worst endpoints, |est/ext-1| mean 1.7%, 90th 5.1%, total +1.1%   PASS
    input_paths      200 worst endpoints, |est/ext-1| mean 3.3%, 90th 10.0%, total +2.7%  PASS
    output_paths     200 worst endpoints, |est/ext-1| mean 1.4%, 90th 3.1%, total +0.6%   PASS
    clock_insertion  clk mean 205.6 ps est, 199.2 ps ext, +3.2%
    worst_slack      121.4 ps est, 139.9 ps ext, -18.5 ps

The worst decile is the 90th percentile of ``|estimate/extracted - 1|``, per
net over nets with at least 0.5 fF of extracted wire, and per path over the
200 worst endpoints of each class. The figures equal those of run signoff-02,
because the partition's layout is the same.

Fourth attempt
--------------

The report's header names the ``-clock`` wire value as the clock nets'
estimate. A scratch run on the same database showed that it is not used.
With the clock value set to 0.128 fF/um the clock estimate stayed at
1161.5 fF. With the signal value at 0.150 fF/um (13.5% lower) the signal estimate
fell to 15110.6 fF and the clock estimate by 8.6% to 1061.1 fF. The clock
estimate follows the signal value, not the clock value, so the 12.2% comes
from the clock routes' lower
capacitance per um (0.1387 fF/um extracted, against 0.1562 fF/um for the
layers they use, weighted by length), since their spaced routes couple less.

One value must then serve both classes. Scaling the signal value by 0.94
(0.162924 fF/um) and rebuilding both levels from synthesis in the project's
build gave:

==========================  ========================  ========================
item                        release 1.0               signal value x 0.94
==========================  ========================  ========================
signal wire capacitance     +1.4%                     -4.4%
clock wire capacitance      +12.2% (FAIL)             +8.9%
register paths, mean, 90th  1.7%, 5.1%                1.3%, 2.4%
partition setup at SS       +151.6 ps (view stage)    +137.9 ps
top setup at SS             +43.3 ps (view stage)     +22.2 ps
top ``clk`` skew at SS      17.7 ps                   45.6 ps (FAIL, at most 40)
==========================  ========================  ========================

The lower estimate left the top with 21 ps less setup margin after the tree
and a wider ``clk`` skew, which fails the top's own skew target. The change
was reverted and the release keeps the platform's signal value. The clock
item remains a listed miss, with this as its fourth attempt.

Not checked
-----------

Only the partition is correlated. The header's ``-clock`` line is kept in the
report although the estimator does not use it, which this record states in
its place. Hold paths and the FF corner were not correlated. The scaled
build was not signed off.
