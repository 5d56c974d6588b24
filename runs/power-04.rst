Power 04: recovery of the partition
===================================

The partition ``map_lane`` was laid out again at 1.0 GHz with the measures
that the breakdown of run power-03 ranked first: the clock network (44% of
its logic power), hold buffers on the host inputs, and cell sizes where setup
has slack. Each attempt was a whole layout in the working build
(``make LEVEL=gondel_map final``), judged by the sign-off power check alone
(``signoff run signoff/map_lane.toml -D layout=NAME --only power``) on a copy
of its final folder, and by ``--only clocks,slack,electrical`` where named.
The figures are logic power on the whole workload at TT, the check's figure
less the eight SRAMs (9.64 mW).

Before the first attempt the partition's south budgets were set from what the
top delivers in release 1.3's flat timing (finding P3): configuration and tap
inputs 700 ps, their outputs 710 ps, ``scan_in`` 720 ps (plan, Port budgets).
Synthesis then reported +160.5 ps in place of +242.9 ps.

Attempts
--------

=====  ================================================  ========  ==============  ================================
run    change                                            logic     setup / hold    verdict
                                                         power     at SS / FF
=====  ================================================  ========  ==============  ================================
1.3    release 1.3 (run release-1.3)                     9.222     +140.6 / +8.3   baseline
p1     clock slew target 70 ps at SS (was 40);           8.803     +39.2 / +8.9    kept; the clock tree cells fell
       size recovery above 45 ps at placement and tree             (flow)          from 0.835 to 0.501 mW
p3     size recovery above 90 ps at placement, 45 ps     8.552     +33.5 / +11.8   kept; hold cells 1,003 to 645,
       at the tree; HB delay cells for hold                        (sign-off)      0.230 to 0.104 mW; one slew miss
                                                                                   (440 ps behind an HB cell),
                                                                                   repaired by design repair after
                                                                                   hold in later runs
x4     synthesis priced for switching (``-power 1``)     8.439     +31.5 / +9.4    kept; 9,297 cells against 9,501
                                                                   (flow)
p7     clock cells BUFx4, BUFx6f, BUFx8 only             8.457     +31.8 / +10.8   not kept: 0.025 mW less in the
                                                                   (sign-off)      tree, 416 more hold cells
t90    clock slew target 90 ps                           8.46      +6.0            not kept: setup
                                                         (est.)    (flow)
rvt    RVT clock buffers                                 8.78      +18.0           not kept: later and slower tree,
                                                         (est.)    (flow)          more hold cells
x5     synthesis ``-power 3``                            8.455     n/a             not kept: 9,509 cells, no gain
x6     clock gates on the configuration registers        8.408     +19.8 / -7.5    not kept: 0.03 mW for setup and
       (``cfg_*`` access word, read data, table entry)             (flow, routed)  hold of the inputs into the gated
                                                                                   registers (RTL trial, not
                                                                                   committed)
p8     p3, x4, and design repair after hold              8.439     +35.0 / +8.9    final
                                                                   (sign-off)
=====  ================================================  ========  ==============  ================================

Estimates (est.) read the layout's own parasitics with the activity of an
earlier run of the check on the same synthesized netlist; on an unchanged
layout they read 1% above the check. Runs t90 and rvt were made in scratch
builds from the working build's placed database.

Final layout
------------

The final scripts (commit a900241) were run by ``make signoff`` in the working
build. The partition's sign-off run gave the figures below; the layout equals
run p8's (same power to 0.001 mW).

=========================  ================  ================
figure                     release 1.3       release 1.4 scripts
=========================  ================  ================
setup at SS                +140.6 ps         +35.0 ps
hold at SS, FF             +34.4, +8.3 ps    +33.8, +8.9 ps
setup at FF                +257.1 ps         +156.8 ps
clock slew at TT           22.6 ps           41.9 ps
clock skew, port skew      28.6, 11.1 ps     31.5, 14.9 ps
clock latency at SS        207.0 ps          192.5 ps
synthesized cells          9,498             9,297
cell area                  2,070.6 um2       1,996.3 um2
wire length                111,948 um        108,991 um
static drop                0.22%             0.17%
power                      18.861 mW         18.079 mW
logic power                9.222 mW          8.439 mW (-8.5%)
=========================  ================  ================

The partition has one path group (``clk``), which keeps more than the +20 ps
floor. Flat timing across the recovered base (``make flat-timing``, same
build) met every check: into the partitions +118.0 ps setup at SS and
+33.2 ps hold at FF, out of them +124.3 ps and +45.0 ps. The stage margins
read +25.5 ps after the tree and +31.5 ps routed (6.0 ps apart), against
0.2 ps apart in release 1.3. The layout's cells are 241 LVT (clock buffers,
ties and a few repair cells) and 11,321 RVT, no SLVT (release 1.3: 360 and
11,974).

By group, in mW:

======================  ==========  ==========  ==========  ==========
group                   1.3         p1          p3          final
======================  ==========  ==========  ==========  ==========
clock tree cells        0.835       0.501       0.515       0.480
clock wires             0.407       0.358       0.363       0.357
clock pin loads         0.685       0.621       0.622       0.614
register clock pins     2.136       2.094       2.094       2.092
registers (data)        2.060       2.044       2.052       2.040
logic                   1.538       1.526       1.514       1.460
buffers                 1.559       1.656       1.389       1.394
leakage                 0.003       0.002       0.002       0.002
logic power             9.222       8.803       8.552       8.439
======================  ==========  ==========  ==========  ==========

The sign-off ``record`` check of this run failed, as it must until a run
with ``--record`` writes the new figures: power, setup slack, cell area,
synthesized cells and wire length moved beyond their recorded tolerances.

The target of 8.30 mW is not met. Three well-founded attempts (the tree and
sizes, the hold cells, synthesis) gave 9.222 to 8.439 mW, and the further
measures tried cost timing or power. Half of the remaining logic power is the
registers of the datapath: their clock pins (2.09 mW) and their data (2.04 mW),
which switch in every cycle of the workload, and 0.66 mW is the 569 output
ports' buffers with the specification's 10 fF loads. The registers that hold
their values (the configuration, about 90) are those of run x6.

Not checked
-----------

The attempts before p8 were not judged by the whole sign-off run, flat
timing or the own checks; only the final scripts were.
