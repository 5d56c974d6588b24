Flat 01: flat timing across the hierarchy with the sign-off timer
=================================================================

The top was timed flat with its four partitions at SS and FF by ``make
flat-timing``, which runs ``flow/flat_timing.tcl`` in OpenSTA 3.1.0 (``sta``),
the timer that sign-off uses, from commit 56005fc on. Two sets of routed
levels were timed, each copied out of the build before the run:

* Set A, the layouts of sign-off-01 as they stood at commit 28a5a63 (top
  written 12:12, partition 12:10), with the constraints of that commit.
* Set B, both levels as rebuilt for commits 05425a5 to 80f4b69 (partition
  written 16:05, top 16:07), with the constraints of commit 80f4b69.

Cause
-----

The router and the sign-off timer had been seen to give different hold slack
on the host inputs, whose paths cross a partition edge. On set A the old
script, which read each partition copy's SPEF first and the top's last, gave
host input hold +95.6 ps at SS in the router and +69.0 ps in the sign-off
timer.

A boundary net is the top's net from its driver to the partition pin, held in
the top's SPEF, plus the partition's net from its port to the loads inside,
held in the partition's SPEF, which is read once for each copy under the
copy's instance path (``read_spef -path u_lane0``). The sign-off timer joins
the two parts at the partition pin only when the top's SPEF is read first.
Read the other way round, the top's SPEF replaces the network of every
boundary net, and the timer's own annotation report lists all of them::

    Found 1687 unannotated drivers.
    Found 3292 partially unannotated drivers.

Those 3292 nets were timed without their partition part, and some, such as the
clock net ``clk_leaf9561`` into a partition, without any wire (0 fF against
0.49 fF in the two SPEFs). The router joins both parts in either order: it
times ``net6682`` (into ``u_lane0/host_data[5]``) with 0.597 fF of wire, which
is the top's 0.413 fF plus the partition's 0.185 fF, whichever SPEF it reads
first. Its host hold figures were therefore near the right ones, and the
sign-off timer's figures from the old script were wrong.

Fix
---

The script reads the top's SPEF first and then each copy's. Two checks
follow, and either fails the run:

* Every driver of a net with a load must be fully annotated, from
  ``report_parasitic_annotation -report_unannotated`` (set A has 1687
  unannotated drivers and set B 1692, none with a load, such as unused adder
  outputs and buffers that the ECO left without loads).
* The timed wire capacitance of every boundary net must equal the top's SPEF
  total plus the partition's SPEF total of each copy that it enters, within 1%
  or 0.01 fF.

The second check found that the timer, with its default reduction, drops a
coupling capacitor that ends on a partition port when a SPEF is read under a
path. 53 boundary nets were short, by 0.02 to 0.13 fF (1.1% to 5.6%) on the
ten listed, such as ``net6123`` with 2.141 fF timed against 2.269 fF. The
SPEFs are now read with ``-keep_capacitive_coupling``, and all 3292 boundary
nets match their two parts.

The self-test gives two bad inputs, and both fail as they must: the
partition's SPEF given for the top is refused by its ``*DESIGN`` line, and a
partition SPEF without the net of ``host_data[5]`` leaves that boundary net of
each copy partly annotated::

    ERROR: 4 loaded nets without full parasitics, such as:
    hold15885/Y, without the wire to u_lane3/input751/A
    input6221/Y, without the wire to u_lane1/input751/A

Results
-------

Set A, slack in ps. The first two columns are the old script in each timer,
the last the new script.

==========================  ===============  ===============  ===============
check                       router,          sign-off timer,  sign-off timer,
                            old order        old order        top first
                            SS / FF          SS / FF          SS / FF
==========================  ===============  ===============  ===============
host input hold             +95.6 / +41.9    +69.0 / +25.4    +96.3 / +40.3
host input setup            +159.4 / +352.7  +163.6 / +352.8  +160.0 / +351.1
DAC output setup            +115.2 / +296.2  +162.8 / +327.5  +160.4 / +327.1
DAC output hold             +143.8 / +57.7   +190.5 / +86.1   +194.2 / +88.6
axi_clk to clk hold         +85.2 / +31.4    +85.3 / +31.6    +85.3 / +31.6
clk to axi_clk hold         +98.7 / +44.0    +98.9 / +44.1    +98.9 / +44.1
out of the partitions hold  +95.1 / +44.4    +95.5 / +45.3    +109.1 / +51.6
worst setup                 +28.2 / +296.2   +43.3 / +327.5   +43.3 / +327.1
worst hold                  +27.4 / +7.9     +27.4 / +7.9     +27.4 / +7.9
==========================  ===============  ===============  ===============

Set B with the new script, slack in ps. Every check is met.

===========================  ======  ======
check                        SS      FF
===========================  ======  ======
host input hold              +99.8   +39.3
host input setup             +163.2  +351.3
DAC output setup             +167.3  +330.5
DAC output hold              +185.9  +86.0
axi_clk to clk setup         +133.3  +547.2
axi_clk to clk hold          +94.4   +36.4
clk to axi_clk setup         +265.0  +620.3
clk to axi_clk hold          +121.0  +49.6
into the partitions setup    +114.8  +351.3
into the partitions hold     +99.8   +39.3
out of the partitions setup  +156.2  +330.5
out of the partitions hold   +109.8  +58.5
worst setup                  +52.7   +330.5
worst hold                   +33.9   +11.9
===========================  ======  ======

The boundary nets of set B carry 4233.1 fF of wire, against 2868.9 fF in set
A. The mean ``clk`` arrival at the registers is 386.1 ps at SS and 233.5 ps at
FF.

Differences that remain
-----------------------

With the same parasitics the two timers still differ in two ways, which were
seen and left as they are, since sign-off judges with the second:

* For an output delay with a reference pin, the router takes the reference
  register's clock arrival on the side opposite to the data (early for setup,
  late for hold) and gives reconvergence credit. The sign-off timer takes the
  same side as the data with no credit. The DAC outputs of set A read 45 ps
  (setup) and 50 ps (hold) more slack at SS in the sign-off timer. The two
  timers also took different reference registers from
  ``/opt/signoff/sdc.tcl``.
* On the worst setup path of set A, which stays inside the top (from
  ``u_cfg_bridge.interval_value[10]`` to ``u_adapt_ctrl.u_strobe.remaining[14]``),
  the router's cell delays are 15 ps larger in sum with equal loads, most of it
  in three falling ``OA332x1`` stages (4 to 5 ps each). The cause was not found.

Not checked
-----------

Only the functional mode was timed, at SS and FF. The shift mode and TT were
not timed. In the sign-off timer the SDC helper counts the 34 SRAM clock pins
among the registers whose mean arrival sets the port budgets. The layout flow
holds each SRAM clock pin within 50 ps of that mean, so the mean moves by at
most 0.13 ps. The SRAM models are typical only, and the figures on paths
through them are estimates.
