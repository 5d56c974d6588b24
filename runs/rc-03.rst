RC 03: placement estimates of the partition from the extraction rules
======================================================================

The partition's clock wire capacitance was estimated 14.1% above its extraction
in release 1.1 (bar 10%). Five attempts are in runs rc-01, rc-02 and
estimates-01. The fifth read the platform's extraction rules for the placement
estimates of both levels. It passed the check, but it also priced the top's
buffer chains into the partitions about 30% high, and the top's stage margin
failed (29.8 ps against 25 ps).

Change
------

The RC correlation target is on the routed partition, and the miss at the top
came from the top's own nets, so the rules are now read for placement
estimates at the partition only. ``flow/map_lane/layers.tcl`` sets
``placement_rules``, with its reason, and ``placement_estimate`` in
``flow/stage.tcl`` reads the rules (through the tool settings' estimate hook)
before each placement estimate of a level that sets it. The top keeps the
layer values for placement, as in release 1.1. Commit 4e336e3.

The first run of the check after the change still read +13.0% on clock wires,
because the check's own session was started without the estimate hook and so
priced the estimate by layer, while its header claimed the rules. The check's
session now gets the hook, and the header names the rules only where they are
read.

Results
-------

Both levels were rebuilt from the partition's placement on (the top from its
floorplan, since it reads the partition's abstract) in a copy of the build.
The project's build took that partition and rebuilt the top from its clock tree
on with the later view scripts, to the same final DEF byte for byte. Timing, drop and clocks are from ``signoff run ... --only
slack,electrical,clocks,ir,placement`` at each level, the rest from the own
checks::

    signal_wire_cap  12439 nets, 15814.4 fF est, 16778.8 fF ext,  -5.7%, ...  total within 10%  PASS
    clock_wire_cap     283 nets,  1086.3 fF est,  1098.8 fF ext,  -1.1%, ...  total within 10%  PASS
    register_paths   200 worst endpoints, |est/ext-1| mean 1.3%, 90th 2.4%, total -0.9%  PASS

==============================  ======================  ======================
figure                          release 1.1 (9b7f515)   4e336e3
==============================  ======================  ======================
RC correlation, clock wires     +14.1% (fail)           -1.1%
RC correlation, signal wires    +1.0%                   -5.7%
stage margin, partition         -4.8 ps                 0.2 ps
stage margin, top ``clk``       2.3 ps                  18.2 ps
top stage margins, others       -0.9, 2.0, 2.0 ps       3.9, -0.5, -1.4 ps
partition setup, hold SS, FF    +129.1, +42.6, +11.1    +140.4, +35.8, +8.9 ps
top setup, hold SS, FF          +29.1, +32.9, +11.6     +44.3, +32.2, +9.4 ps
flat setup SS, hold SS, FF      +25.2, +33.0, +11.1     +44.8, +32.3, +9.4 ps
top ``clk`` skew SS, FF         17.7, 15.8 ps           15.6, 16.5 ps
top ``clk`` insertion SS, FF    +5.9, -7.0 ps           +3.8, -3.1 ps
drop VDD, partition and top     0.17%, 1.19%            0.22%, 1.19%
partition utilization           54.1%                   54.1%
outline, both levels            unchanged               unchanged
==============================  ======================  ======================

Every release 1.1 figure still meets its bar at both levels, so the change is
kept and the RC correlation row is gone from ``signoff/pending``. Flat timing
ran to its end at both corners, with no crash of the timer. The hold slack at
FF fell by about 2 ps at each level and is now under 10 ps at both. The drop
at VSS and the drop sum were not part of these runs, and the release 1.2 run
gives them.
