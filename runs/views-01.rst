Views 01: hand-off views and the check of the timing models
===========================================================

The hand-off views of both levels were packed by ``make views`` and each
timing model was checked against the routed netlist that it stands for by
``make model-check``, both at commit 6362e37. The inputs were copies of the
routed databases, final layouts and views of run signoff-01 in
``build/h_views/in``, and the constraints as committed at b977abe, because the
top's constraints were being changed in the working tree. The targets ran
with ``VIEWS_FROM=build/h_views/in`` and
``VIEWS_CONSTRAINTS=build/h_views/in/constraints``, and the views were packed
into ``build/h_views/views``. Against the build folder itself, ``make views``
was only listed by ``make -n views LEVEL=map_lane``.

Views
-----

``make views`` copies the views of each level into ``build/views/LEVEL`` and
writes a ``README.rst`` there that names each file, from the logs of the GDS
merge and of the view stage. A ``LEVEL`` on the command line limits it to that
level, so the back end's own ``make final views LEVEL=...`` still works.

==============================  ============================================================
file                            view
==============================  ============================================================
``LEVEL.gds``                   merged layout, ``final/final.gds`` of the level
``LEVEL.lef``                   abstract with pins and obstructions
``LEVEL_ss.lib`` (tt, ff)       timing model of each corner, written in a session of its own
``LEVEL_ss.spef`` (tt, ff)      parasitics of the same session
``LEVEL.v``                     routed netlist
``LEVEL.func.routed.sdc``       functional constraints as resolved on the routed layout
``constraints/``                ``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` and the files they read
``README.rst``                  notes on each file
==============================  ============================================================

The notes state the black boxes of each GDS. The partition's GDS holds
``fakeram7_256x32`` as an empty cell and the top's also ``fakeram_256x64``,
since the kit has no layout for either. The top's notes say that the abstract
leaves M7 free in the 21 reserved bands and obstructs it elsewhere, as the
view stage's own check found::

    M7 is left free in the 21 reserved bands of the floorplan and obstructed elsewhere.

The partition's abstract has 823 signal pins and obstructs M1 to M6, the
top's has 3,008 and obstructs M1 to M9 apart from those bands.

Model check
-----------

Each corner is timed in two sessions of the router. The netlist side reads the
routed netlist with the SPEF of the views, at the top with the partition's
timing model in place of its netlist, and the level's functional constraints
with port delays counted from the clock edge at the port. The model side
places the model alone in a shell with the level's ports and reads the
constraints that the netlist side resolved, without the exceptions on the
level's own cells and pins. The worst setup and hold slack of every port is
compared, with ideal ports and again with the port drivers of
``constraints/asap7.sdc``, which load the model's pin capacitances. Clock
latency compares the midway point of the model's min and max clock tree
tables, which the top's clock script takes as the partition's latency, with
the mean arrival at the registers.

The tolerance is 10 ps on every arc. The top's clock tree, route and ECO
stages repair hold over these models with a margin of 10 ps, so a model error
below that still lands on a met check in flat timing. The setup uncertainty of
30 ps is wider and needs no tighter figure.

Differences are model minus netlist in ps, positive where the model is
optimistic, over both port conditions.

====================================  =====  ============  ============
partition ``map_lane``                ports  SS            FF
====================================  =====  ============  ============
host input setup                      177    -1.9 to 0.0   -2.2 to +0.1
host input hold                       177    -0.1 to +2.2  -0.1 to +2.4
DAC and ``host_ready``, late output   514    -0.4 to 0.0   -0.3 to -0.1
DAC and ``host_ready``, early output  514    -0.3 to 0.0   -0.1 to +0.1
``cfg_*`` setup and hold              59     -0.3 to +0.4  -0.3 to +0.3
``cfg_*`` clock to output             33     -0.4 to 0.0   -0.3 to +0.1
``tap_*`` setup and hold              6      0.0           -0.1 to 0.0
``tap_*`` clock to output             14     -0.3 to 0.0   -0.3 to +0.1
scan and ``rst_n``, every class       17     -0.4 to 0.0   -0.3 to +0.1
``clk`` latency                       1      +4.9 to +5.0  +5.3 to +5.4
====================================  =====  ============  ============

Late and early output stand for the clock-to-output arcs of the latest and
earliest paths.

======================================  =====  ================  ================
top ``gondel_map``                      ports  SS                FF
======================================  =====  ================  ================
input setup, host, AXI, monitor, scan   840    -0.3 to +0.2      -0.3 to +0.3
input hold, the same ports              840    -0.3 to +0.2      -0.5 to +0.2
clock to output, late                   2152   -1.6 to -0.1      -1.0 to -0.2
clock to output, early                  2152   -0.9 to +0.1      -0.4 to +0.4
clock latency, three clocks             3      -5.6 to +0.2      -0.3 to +7.1
reset setup, missed                     3      +48.9 to +349.8   +31.6 to +201.9
======================================  =====  ================  ================

The partition's model passes at both corners, with all 3,282 comparisons of
each corner within the tolerance. Its largest port difference, on
``host_data[54]``, appears only with drivers and so comes from the pin's
capacitance. Its clock latency is 5 ps later than the registers' mean at every
corner, so the top's insertion target sits 5 ps late. The top's model passes
every class but the setup of the reset pins. The summary of the target::

    model check of map_lane at SS: pass, 3282 arcs within 10.0 ps
    model check of map_lane at FF: pass, 3282 arcs within 10.0 ps
    bare    reset    setup                        3     +48.9    +344.7     150.0  FAIL
    driven  reset    setup                        3     +59.1    +349.8     158.5  FAIL
    model check of gondel_map at SS: FAIL
    bare    reset    setup                        3     +31.6    +199.9      89.6  FAIL
    driven  reset    setup                        3     +35.3    +201.9      92.8  FAIL
    model check of gondel_map at FF: FAIL

The self-test checks the partition at SS with its FF model and fails as it
must, on the corner of the library and on 2,921 arcs beyond the tolerance.

Reset pins of the top
---------------------

The setup arcs of ``rst_n``, ``axi_rst_n`` and ``mon_rst_n`` are a listed miss
at both corners. The constraints bound each reset pin to its first
synchronizer stage by one ``clk`` period without clock latency. A model's setup
arc already subtracts the capture clock latency, so under such a bound the
model is credited with that latency and the netlist is not. In a scratch
session at SS with ideal ports, the bound on the reset pins was removed on
both sides.

=============  ============================  ============================
port           with the bound, netlist       without it, netlist
               and model slack (ps)          and model slack (ps)
=============  ============================  ============================
``axi_rst_n``  939.6, 1284.3                 1254.3, 1254.3
``rst_n``      923.8, 980.3                  931.4, 980.3
``mon_rst_n``  934.8, 983.7                  934.8, 983.7
=============  ============================  ============================

``axi_rst_n`` then agrees exactly. The 48.9 ps left on ``rst_n`` and
``mon_rst_n`` is close to the mean ``mon_clk`` latency of 53.4 ps, and the
bound between ``clk`` and ``mon_clk`` is also free of latency. That path was
not traced further. The arcs were not excluded and the tolerance was not
changed. A reader that bounds the reset pins of the top's model without clock
latency will be optimistic by up to 350 ps at SS. The netlist slack of these
pins is over 900 ps at every corner, so none of them misses its bound.

Not checked
-----------

The models are written in functional mode only, so ``scan_en`` and
``scan_mode`` have no arcs, and shift mode through a model was not checked.
The target checks SS and FF. A run at TT alone gave the same result, with
the partition passed and the top missing only the reset setup arcs, by +37.7
to +256.4 ps. The top's check times the partitions by their model, so the flat
timing of both netlists is not part of it. Minimum period and pulse width
arcs were not compared. The GDS and abstracts were not read by any tool beyond
the notes, and ``make views`` and ``make model-check`` were not run on the
build folder itself, which was being rebuilt.
