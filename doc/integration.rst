Integration notes
=================

The chip places ``gondel_map`` twice, once per group of four optical lanes.
Each copy is a hard macro with its own GDS, abstract and timing views, built
by ``make`` from this repository. The four ``map_lane`` partitions are inside
those views and need no handling at chip level. Figures below name the run
record in ``runs/`` that gave them, and the commit where the record states
one.

Views
-----

``make views`` copies the hand-off files of both levels to
``build/views/LEVEL/`` (``build/grade1100/views/LEVEL/`` for speed grade 1100), with a ``README.rst`` that states the commit they
were copied at. For the top:

==================================  =====================================================
file                                content
==================================  =====================================================
``gondel_map.gds``                  layout, with the partitions and library cells merged
``gondel_map.lef``                  abstract, reserved M7 bands left free
``gondel_map_*.lib``                functional timing model of each corner (``ss``,
                                    ``tt``, ``ff``)
``gondel_map_shift_*.lib``          shift-mode timing model at ``ss`` and ``ff``
``gondel_map_*.spef``               parasitics of each corner
``gondel_map.v``                    routed netlist, ``map_lane`` as a block
``gondel_map.func.routed.sdc``      functional constraints as resolved on the routed
                                    layout, with the reference registers of the port
                                    budgets named
``gondel_map.shift.routed.sdc``     shift-mode constraints as resolved on the routed
                                    layout
``constraints/``                    constraints of the functional and shift modes
==================================  =====================================================

The mode constraints read the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), which the chip's timing run needs as well.

The kit has no layout for the SRAMs, only their abstracts and typical timing
views. The GDS therefore holds the 32 ``fakeram7_256x32`` and the 2
``fakeram_256x64`` instances as empty cells, which the chip must fill with
SRAM layouts that match those abstracts. Port pins are drawn on the pin
datatype and on the metal.

Outline and pins
----------------

The die is 120.528 um wide and 424.410 um tall, 51,153 um2, and its
partitions are 109.728 um by 87.480 um, 9,599 um2, with a 1.104 um channel
between the partition's SRAM rows (run release-1.3, commit d2520e7; the
grade's levels have the same outlines).

===============================================  ======  ========  ===================================
ports                                            edge    layer     position
===============================================  ======  ========  ===================================
``host_valid``, ``host_data``, ``host_ready``    west    M4, M6    level with the partition pin that
                                                                   each one meets, lane 0 at the north
``dac_code``, ``dac_valid``                      east    M4, M6    level with the partition pins,
                                                                   lane 0 and symbol lane 0 at the
                                                                   north
``clk``                                          south   M5        centre of the edge
every other signal                               south   M5        spread along the edge
``VDD``, ``VSS``                                 top     M9        straps over the whole block
===============================================  ======  ========  ===================================

Each 10.5 um stripe of a partition has its 22 host bits 0.48 um apart and its
64 DAC bits 0.16 um apart, alternating between M4 and M6, and the top's pins
repeat them on the same tracks.

Routing over the block
----------------------

The block routes its signals on M2 to M7 and its supply on M1 to M9. The
abstract obstructs each of these layers over the whole outline, except the
reserved M7 bands. Those bands are 2 um wide at a 6 um pitch, from x = 6k to
6k + 2 um measured from the west edge of the die (k = 0 to 20), the last one
cut at the east edge. They hold no wire or via of the block and carry the
other block's lane-to-driver buses. No other chip wire may cross the block.

Power
-----

The supply pins are the M9 straps, 1.6 um wide and vertical, with VDD and VSS
alternating 4 um apart, so each rail repeats every 8 um. M8 carries
horizontal straps of 1.6 um at a 10 um pitch per rail beneath them, and both
layers belong to the block's grid. Supply must enter at bumps placed on the
M9 straps.

The block's power on the workload at TT, with the SRAMs at their full
read-rate figures (``doc/plan.rst``, Power recovery), is for the chip's
budget:

=========================  ================  ================  ====================  ======================
figure                     release 1.3       power recovery    steady window         run
                                             (working build)   (release 1.3)
=========================  ================  ================  ====================  ======================
``map_lane``, whole        18.86 mW          18.08 mW          20.27 mW              release-1.3, power-03,
                                                                                     power-04
``map_lane``, logic        9.22 mW           8.44 mW           10.62 mW
``gondel_map``, own logic  8.05 mW           6.89 mW           8.90 mW               release-1.3, power-03,
                                                                                     power-05
``gondel_map``, whole      87.66 mW          83.22 mW          88.52 mW
=========================  ================  ================  ====================  ======================

Leakage of the logic at SS 100 C is 33 uW per partition and 71 uW in the
top (release 1.3); at TT it is under 10 uW in each.

The drop analysis assumes, on each rail, pads of 16 um on a 40 um square
pitch, centred on the die. The VDD pads stand in three columns 40 um apart,
the middle one on the vertical centre line, and in as many rows as fit whole
pads (10 on a die 419.280 um tall). Each VSS pad lies 4 um east and 20 um
north of a VDD pad. Each pad covers two whole M9 straps of its rail and feeds
each at four points 4 um apart. The feed points of each rail are listed under
``[power]`` in ``signoff/gondel_map.toml``, as the top's floorplan places
them for the outline in force. The chip's bumps must be at least this dense over the block and
sit on the same straps, or the analysed drop does not hold.

Clocks
------

==========  ==========  =====================================================
clock       frequency   source
==========  ==========  =====================================================
clk         1.0 GHz     chip clock unit
axi_clk     500 MHz     ``clk`` divided by two in the chip's clock unit
mon_clk     200 MHz     monitor ADC, asynchronous to both
==========  ==========  =====================================================

Every rising edge of ``axi_clk`` must coincide with a rising edge of ``clk``
at the block's pins. The constraints create ``axi_clk`` on its pin with the
same origin as ``clk``, and the paths between the two are timed as
synchronous, with no synchronizer. An offset between the two pins therefore
adds to the skew across the 2:1 handover. Flat timing prints the handover
slacks of each level (run release-1.3, commit d2520e7):

============================  ===============  ===============  ===============
handover                      base top         revision 2       grade 1100
============================  ===============  ===============  ===============
setup ``axi_clk`` to ``clk``  +79.7 ps SS      +79.6 ps SS      +102.5 ps SS
setup ``clk`` to ``axi_clk``  +272.9 ps SS     +272.9 ps SS     +232.8 ps SS
hold ``axi_clk`` to ``clk``   +36.9 ps FF      +36.9 ps FF      +37.9 ps FF
hold ``clk`` to ``axi_clk``   +28.4 ps FF      +28.4 ps FF      +22.0 ps FF
============================  ===============  ===============  ===============

No limit for the offset between the two clock pins has been set; the smallest
hold slack above is what such an offset may take.

Inside the block every ``clk`` and ``axi_clk`` register is clocked at one
insertion target, the mean arrival at the partitions' registers. The timing
views carry it as the latency of the clock pins, so the chip's tree must
balance the block's clock pins, not its registers.

=====================================  ===============  ===============  ==========================
figure                                 SS               FF               run, commit
=====================================  ===============  ===============  ==========================
insertion target, ``clk`` pin to the   417.4 ps         251.1 ps         release-1.3, d2520e7
partitions' registers (estimate)
top registers against the target,      +2.1 ps          -5.1 ps          release-1.3, d2520e7
``clk`` (estimate)
top registers against the target,      +10.5 ps         +2.9 ps          release-1.3, d2520e7
``axi_clk`` (estimate)
=====================================  ===============  ===============  ==========================

The target is the arrival at each partition's clock pin plus the latency in
the partition's timing model, so it is an estimate. Every input, clock pins
included, was timed with a ``BUFx2_ASAP7_75t_R`` driver.

Resets
------

The three resets are asynchronous and active low. Every clock must run while
a reset is asserted, and each reset must stay low for at least:

=============  =====================
reset          minimum low time
=============  =====================
``rst_n``      32 ``clk`` cycles
``axi_rst_n``  8 ``axi_clk`` cycles
``mon_rst_n``  8 ``mon_clk`` cycles
=============  =====================

Each reset pin feeds only three-stage synchronizers, and the block bounds the
path from the pin to the first stage to one ``clk`` period, counted from the
clock arrival at the port registers as the port budgets are. The timing model
holds it as a setup arc of each reset pin. What each reset does alone is
specified in :doc:`interface`.

Scan
----

The block has 40 scan chains, with ``scan_mode`` and ``scan_en`` as test
controls. Both must be 0 in functional operation, because ``scan_mode``
bypasses the reset synchronizers. In shift mode every clock runs at 100 MHz,
and the tester must hold the resets inactive while the chains shift. Every
chain inverts its data at each flip-flop, because the scan flip-flops have an
inverted output only.

=======================  ===========================  ============  ==================
ports                    chains                       clock         flip-flops
=======================  ===========================  ============  ==================
``scan_in[8l+c]``,       chain c of lane l (stripe    ``clk``       258 to 398 a chain
``scan_out[8l+c]``       c), l = 0 to 3, c = 0 to 7                 (run place-01)
bits 32 to 39            top, shared between the      ``clk``,      not recorded
                         clocks by flip-flop count    ``axi_clk``,
                                                      ``mon_clk``
=======================  ===========================  ============  ==================

Each chain holds the flip-flops of one clock. The stitch stage prints the
clock and length of each top chain in its log
(``build/gondel_map/stitch/stitch.log``). The top's scan inputs and outputs
have a budget of 200 ps on their chain's clock, counted from the mean clock
arrival at the port registers.

Timing model
------------

The timing views are extracted models of the routed block, with these limits:

* Each mode has its own models: functional at SS, TT and FF, and shift mode
  at SS and FF, written with ``scan_mode`` and ``scan_en`` held at 1 and the
  10 ns shift clock. A model keeps the case values it was written with, so the
  chip must time each mode with that mode's model and hold the scan pins as
  the mode does. Timing shift mode with a functional model would be
  optimistic by up to 714 ps on the reset pins, which reach the registers
  behind the reset bypass only in shift mode (run views-03).
* The delay arcs carry no on-chip variation, so the chip's timing run must
  apply the 5% derate to them. The check arcs include it.
* The port driving cells are left out of the arcs. The port budgets of
  :doc:`plan` assume a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.
* One set of extraction rules serves every corner, so the parasitics are the
  same in the three views.
* The top's view is built on the partition's timing model, not its netlist.
  Flat timing with the netlists and parasitics of both levels is the check
  across the levels (run release-1.3), on the base top, on revision 2 and on
  the grade's top.
* The SRAM models are typical only and carry a 10% derate at every corner, so
  every path through an SRAM is an estimate in every view.
* Timing was repaired and signed off at SS and FF only. The TT view is
  checked against the netlist like the others.
* Flat timing reads the netlists and parasitics of both levels in the
  sign-off timer, with every net that crosses a partition edge stitched from
  the top's SPEF and each copy's own (run flat-01).
* ``make model-check`` compares each model with its routed netlist, the
  functional ones at SS, TT and FF and the shift-mode ones at SS and FF, and
  allows 10 ps in any slack or clock latency (run views-03).

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells for a change after the base layers are fixed:
12 groups of 20 in each partition and 23 at the top, each group holding
inverters, buffers, NAND2, NOR2, AND-OR and OR-AND inverts, an ``AO22`` for a
mux, an ``XOR2``, three scan flip-flops and a clock gate (``doc/plan.rst``,
Spare cells). They are named ``spare_gNN_*``, placed FIXED, with every input
on a spare ``TIELOx1`` and every output open. They are on no scan chain and
no clock tree, and the timing models do not see them.

A metal-only change is made by ``make eco-metal LEVEL=... ECO_CHANGES=FILE``
from a change file in ``eco/`` on the routed database, and judged with the
level's ECO sign-off configuration (``signoff/LEVEL.eco.toml``), whose
``[frozen]`` table holds every cell, its place and the base layers. A
rehearsal at both levels changed no cell and rerouted 4 nets (runs eco-01 and eco-02).

The hand-off of the top is its revision 2 (``doc/interface.rst``, Register
map), made in this way on the base layout with five spare cells of groups
g04 and g05 and 18 nets (run eco-03), and made again by the same change file
on the base laid out anew for release 1.3, 19 nets rerouted (run release-1.3). Its GDS, LEF, netlist, timing views,
SPEF and constraints are those of ``build/views/gondel_map``. Its ports, pins,
outline, placement, clock tree and base layers equal the base's, so
everything above holds for both revisions. The sign-off figures below
(setup, hold, clock slew, power and drop) are those of revision 2, which equal
the base's within 0.1 ps and 0.01 mW. Flat timing runs on both and gives the
same slacks within 0.1 ps; the clock figures of the own checks were run on
the base.

Results
-------

=============================  ==============================  ==========================
figure                         value                           run, commit
=============================  ==============================  ==========================
setup at SS (estimate)         +46.1 ps                        release-1.3, d2520e7
hold (estimate)                +32.0 ps SS, +11.4 ps FF        release-1.3, d2520e7
flat timing, setup             +42.3 ps SS, +340.7 ps FF       release-1.3, d2520e7
flat timing, hold              +32.3 ps SS, +8.9 ps FF         release-1.3, d2520e7
clock slew at TT               21.9 ps (limit 60 ps)           release-1.3, d2520e7
``clk`` insertion, SS and FF   419.5 ps, 246.0 ps              release-1.3, d2520e7
power, workload (estimate)     87.7 mW                         release-1.3, d2520e7
static drop, top (estimate)    1.19% VDD, 1.08% VSS            release-1.3, d2520e7
static drop, both levels       1.37% VDD, 1.30% VSS            release-1.3, d2520e7
(estimate)
=============================  ==============================  ==========================

The top's setup and hold rest on the partition's timing model, and power and
drop on the typical-only SRAM models, so all of them are estimates. Flat
timing takes the SRAMs from the same models.

Speed grade 1100
----------------

The grade ``gondel_map_1100`` is the same block at a 1.1 GHz core clock: the
function of revision 2 (``ID`` reads 0x474D0240), the same outline, pins,
reserved M7 bands, M8/M9 supply straps and bump sites, four ``map_lane_1100``
inside (``doc/plan.rst``, Speed grade 1100). ``make GRADE=1100 views``
builds its hand-off views in ``build/grade1100/views/LEVEL/``, with the same
files as the base's, and ``make GRADE=1100 model-check`` checks its timing
models. Its clocks are ``clk`` at 0.909 ns, ``axi_clk`` at 1.818 ns with the
same origin, and ``mon_clk`` timed at 4.545 ns, which covers the 200 MHz ADC
clock. Its port budgets keep the base's share of the period outside the
block: 409 ps for the host link and the monitor strobe, 455 ps for the DAC,
818 ps for AXI, 2.0 ns for the monitor samples and 200 ps for scan.

=============================  ==============================  ==========================
figure                         value                           run, commit
=============================  ==============================  ==========================
setup at SS (estimate)         +34.2 ps                        release-1.3, d2520e7
hold (estimate)                +28.4 ps SS, +12.2 ps FF        release-1.3, d2520e7
flat timing, setup             +28.7 ps SS, +288.2 ps FF       release-1.3, d2520e7
flat timing, hold              +28.8 ps SS, +12.2 ps FF        release-1.3, d2520e7
clock slew at TT               22.7 ps (limit 60 ps)           release-1.3, d2520e7
``clk`` insertion, SS and FF   384.8 ps, 228.0 ps              release-1.3, d2520e7
power, workload (estimate)     96.2 mW                         release-1.3, d2520e7
static drop, top (estimate)    1.31% VDD, 1.19% VSS            release-1.3, d2520e7
static drop, both levels       1.49% VDD, 1.42% VSS            release-1.3, d2520e7
(estimate)
=============================  ==============================  ==========================
