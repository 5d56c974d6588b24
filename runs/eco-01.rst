ECO 01: metal-only change rehearsed at both levels
==================================================

Release 1.1 lays spare cells into both levels, so that a late change can be made in metal
alone. The stage ``flow/eco_metal.tcl`` makes such a change from a change file on the routed
database of a level (``build/LEVEL/eco/LEVEL.odb``), and its format and refusals are given in
``eco/README.rst``. This run rehearsed one change at each level on the 1.1 databases and
judged the result with the sign-off configurations for changes, ``signoff/map_lane.eco.toml``
and ``signoff/gondel_map.eco.toml``. The rehearsed layouts are not released and stay in
``build/LEVEL/eco_metal``.

The change
----------

At each level the two ``INVx1`` spares of one group were taken off their tie net and cut
into a net whose function is kept, with every load of the net moved behind the pair. The nets
were chosen within 3 um of the group, with over 500 ps of setup slack and over 50 ps of hold
slack, away from clock, scan enable and scan data pins.

============  ========  ===========================================================  =========
level         group     net (driver to loads)                                        file
============  ========  ===========================================================  =========
map_lane      g00       ``_09290_`` (``_15979_/Y`` to ``_16001_/A1`` and             ``eco/rehearsal_map_lane.txt``
                        ``u_stripe[6].u_encoder.label_q[2]/D``)
gondel_map    g10       ``_07789_`` (``_14957_/Y`` to                                ``eco/rehearsal_gondel_map.txt``
                        ``u_adapt_ctrl.u_accum.rmw_sum[26]/D``)
============  ========  ===========================================================  =========

The commands, from the checkout with the settled 1.1 build::

    make eco-metal LEVEL=map_lane ECO_CHANGES=eco/rehearsal_map_lane.txt
    make eco-metal LEVEL=gondel_map ECO_CHANGES=eco/rehearsal_gondel_map.txt
    make eco-metal-selftest LEVEL=map_lane
    signoff run signoff/map_lane.eco.toml -D layout=eco_metal --only frozen,equiv,rtl -j 4 --out build/so_eco_map_lane
    signoff run signoff/map_lane.eco.toml -D layout=eco_metal --only slack,routing,power,ir -j 4 --out build/so_eco_map_lane_timing
    signoff run signoff/gondel_map.eco.toml -D layout=eco_metal --only frozen,equiv,rtl -j 4 --out build/so_eco_gondel_map
    signoff run signoff/gondel_map.eco.toml -D layout=eco_metal --only slack,routing -j 4 --out build/so_eco_gondel_map_timing

Each stage run took under 15 s, routing included, and ended with status 0. Both levels'
stage reports show 12 edits on 4 nets and 4 nets rerouted: the net that was cut, the two
new nets and the tie net that lost the two inputs. The router moved no neighbour.

Sign-off of the change
----------------------

The frozen check compares the change's DEF with the 1.1 final DEF of its level
(``build/LEVEL/final/final.def``). Every kept kind passed, and so did the layers above the
level's routing (V6 to M9 in the partition, V7 to M9 at the top), which the change must
leave as they were.

=============================  ===========  ===========
figure (frozen)                map_lane     gondel_map
=============================  ===========  ===========
``cells_added``                0            0
``cells_removed``              0            0
``cells_resized``              0            0
``cells_moved``                0            0
``nets_rerouted``              4            4
=============================  ===========  ===========

equiv proved every register's next state equal to the synthesized netlist (2,787 in the
partition, 2,152 at the top) and rtl equal to the RTL (3,235 and 2,152), with scan_en at 0.

Timing, drop and markers
------------------------

Sign-off figures of the 1.1 final layout (start) and of the change, each level with its own
``--only`` runs. The start runs used the level's own configuration with its default layout
(``signoff run signoff/LEVEL.toml --only ... --out build/so_eco_LEVEL_start``). Slack is in
ps, functional mode, and drop is the static drop of the worse rail.

=========================  ===============  ===============  ===============  ===============
figure                     map_lane start   map_lane change  gondel_map       gondel_map
                                                             start            change
=========================  ===============  ===============  ===============  ===============
setup WNS, SS              +131.4           +131.4           +37.7            +37.7
hold WNS, SS               +42.5            +42.5            +36.7            +36.7
setup WNS, FF              +253.3           +253.3           +330.1           +330.1
hold WNS, FF               +11.1            +11.1            +13.1            +13.1
router markers (rules)     0                0                0                0
opens, shorts              0, 0             0, 0             0, 0             0, 0
wire length, um            112,442.6        112,442.2        173,539.3        173,541.9
vias                       133,496          133,499          179,929          179,933
power at TT, mW            18.91            18.91            88.39            88.39
drop VDD, VSS              0.174%, 0.226%   0.174%, 0.226%   1.188%, 1.079%   1.188%, 1.079%
=========================  ===============  ===============  ===============  ===============

The worst paths are the same before and after and lie elsewhere, so the worst slacks are
unchanged. In the partition the worst setup path runs from ``cfg_cb_wdata[3]`` into
``u_config.data_q[3]`` and the worst hold path at FF into a scan input of
``u_amplitude.u_shadow[3]``. At the top the worst setup path runs from the context SRAM into
``u_adapt_ctrl.u_accum.rmw_error[9]`` and the worst hold path is a scan step inside
``u_cfg_bridge``.

The stage's own timer, on the eco stage's parasitics and then on its own extraction, gave the
same worst slacks before and after at both levels (``build/LEVEL/eco_metal/report.txt``). The
cut paths themselves were timed in scratch sessions of the router's timer, each database on
its own parasitics. There the pair costs 21 to 31 ps of setup at SS and adds 5 to 22 ps of
hold:

=================================================  =======  ===============  ===============
endpoint                                           corner   setup, ps        hold, ps
=================================================  =======  ===============  ===============
``u_stripe[6].u_encoder.label_q[2]/D``             SS       774.1 to 753.0   119.5 to 134.9
                                                   FF       877.1 to 867.6   51.1 to 56.2
``u_adapt_ctrl.u_accum.rmw_sum[26]/D``             SS       547.6 to 516.4   126.5 to 149.0
                                                   FF       674.1 to 659.7   56.3 to 67.2
=================================================  =======  ===============  ===============

Self-test
---------

``make eco-metal-selftest LEVEL=map_lane`` ran the stage on the 1.1 partition with six
change files that it must refuse, and passed. Each was refused with the text that its file
names::

    eco/refuse_map_lane_driven.txt: refused, is driven already
    eco/refuse_map_lane_driver.txt: refused, is no spare
    eco/refuse_map_lane_missing.txt: refused, no net eco_nowhere
    eco/refuse_map_lane_moved.txt: refused, moved from
    eco/refuse_map_lane_open.txt: refused, is left open
    eco/refuse_map_lane_unread.txt: refused, cannot read

The refusal of a non-spare driver reads::

    ERROR: eco/refuse_map_lane_driver.txt needs more than metal:
    line 4: _16530_/Y is no spare; its loads would need a new cell to drive them

Development
-----------

Before the 1.1 databases were settled, the stage was developed on a copy of the release-1.0
build in ``/var/cache/gondel/eco_dev``. A scratch session replaced one decap cell at each
level with a tie cell and two spare inverters, tied their inputs, routed them and wrote the
result as that copy's eco and final databases. The stage then cut the pair into ``_09852_``
in the partition and ``_07883_`` at the top, with the make rule held off the rest of the flow
by naming the copy's technology set-up, eco database, partition views and partition GDS old
(``make -o``). The first sign-off run of the partition's change stopped in every check,
because the scratch tie cell and its net had the same name, which the sign-off command's
netlist reader refuses (the spare stage now names them apart). The second
(``build/so_eco_scratch_map_lane``) passed equiv and rtl and failed its frozen check on M1 to
M4, which the configuration at first listed as kept. The list was changed to the layers
above the level's routing, since the change may use all of its own.

The top's drop and power after the change come from ``signoff run
signoff/gondel_map.eco.toml -D layout=eco_metal --only power,ir -j 4 --out
build/so_eco_gondel_map_drop`` (88.3895 mW against 88.3895 mW), and the start's from the
top's whole run in run release-1.1. A first try of that run failed in its activity step,
while a trial monitor in the top testbench read ``dut.u_lane0.tap_sel`` and the like; the
testbench was restored before the run above.

Start database
--------------

The start database is rebuilt, not committed. The clean-checkout build of run release-1.1
(commit 1ac3d69, every layout session at 4 threads) gave a final DEF, netlist and GDS of
both levels equal byte for byte to those that the rehearsal started from (DEF md5
``a3c28ddc`` for the partition and ``e08aff7c`` for the top).

Not checked
-----------

* The other sign-off checks of the change (drc, lvs, antenna, grid, placement, electrical,
  parasitics and the rest) were not run, nor the goals check that bounds the frozen figures.
  The stage's own checks of cells, router violations and supplies passed at both levels.
* The start's timing at both levels comes from runs of this record on the 1.1 final layout.
  The whole runs of release 1.1 gave the same slacks on the same layout.
* Only the partition has refusal cases, and the self-test was run there alone.
* The router kept every wire that it was given, so no change needed a ``reroute`` line. The
  line ran only in the self-test's moved case, which routes ``cfg_enable`` again.
