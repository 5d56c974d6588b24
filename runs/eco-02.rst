Metal-only ECO rehearsal on the second cut of release 1.1
=========================================================

The rehearsal of ``runs/eco-01.rst`` was repeated on the databases of the
second cut of release 1.1 (commit 9b7f515), whose estimates and tree stage
changed (``runs/estimates-01.rst``). The change files are the same
(``eco/rehearsal_map_lane.txt``, ``eco/rehearsal_gondel_map.txt``): a spare
inverter pair of group g00 in the partition and of group g10 at the top, cut
into the same named nets, whose driver and loads are as in eco-01. The start
databases were the working build at commit 0f1bbfa, whose final DEF of each
level equals that of the release run byte for byte (md5 ``1ba8c807`` for the
partition, ``971d10ba`` for the top).

Commands, every layout session at 4 threads::

    make eco-metal LEVEL=map_lane
    make eco-metal LEVEL=gondel_map
    make eco-metal-selftest LEVEL=map_lane
    signoff run signoff/LEVEL.eco.toml -D layout=eco_metal --only frozen,equiv,rtl -j 2 --out build/so_eco2_LEVEL
    signoff run signoff/LEVEL.eco.toml -D layout=eco_metal --only slack,routing,power,ir -j 2 --out build/so_eco2_LEVEL_change
    signoff run signoff/LEVEL.toml --only slack,routing,power,ir -j 2 --out build/so_eco2_LEVEL_start

Every run passed what it ran. The self-test refused its six change files with
the texts that they name.

=============================  ================  ================  ================  ================
figure                         map_lane start    map_lane change   gondel_map start  gondel_map change
=============================  ================  ================  ================  ================
cells added, removed           n/a               0, 0              n/a               0, 0
cells resized, moved           n/a               0, 0              n/a               0, 0
nets rerouted                  n/a               4                 n/a               4
frozen, equiv, rtl             n/a               pass              n/a               pass
registers proved (equiv, rtl)  n/a               2,787, 3,235      n/a               2,152, 2,152
setup WNS, SS                  +129.1 ps         +129.1 ps         +29.1 ps          +29.1 ps
hold WNS, SS                   +42.6 ps          +42.6 ps          +32.9 ps          +32.9 ps
hold WNS, FF                   +11.1 ps          +11.1 ps          +11.6 ps          +11.6 ps
router markers                 0                 0                 0                 0
wire length                    112,157.7 um      112,157.3 um      174,510.5 um      174,513.0 um
vias                           133,011           133,014           174,826           174,830
power at TT                    18.909 mW         18.909 mW         87.759 mW         87.759 mW
drop VDD, VSS                  0.174%, 0.226%    0.174%, 0.226%    1.187%, 1.079%    1.187%, 1.079%
=============================  ================  ================  ================  ================

The start figures of the top are those of its whole run in the release run of
the second cut, which ``build/so_eco2_gondel_map_start`` repeated. The
rehearsed layouts are not released.
