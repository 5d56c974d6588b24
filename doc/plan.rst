Design plan
===========

Gondel-MAP is the geometric-shaped PAM8 symbol mapper of an IM-DD optical
transmitter, built on ASAP7 with a 1.0 GHz core clock. One block serves four
optical lanes. Each lane takes eight 22-bit FEC groups per cycle from the host
and sends 64 PAM8 symbols per cycle to its DAC drivers as 8-bit codes, which
is 64 GBd and 176 Gb/s per lane. The chip holds two copies of the block.

The block is a two-level hierarchy. The partition ``map_lane`` is hardened
once and placed four times (``u_lane0`` to ``u_lane3``, lane 0 at the north).
The top level ``gondel_map`` contains the AXI4-Lite register port, the
adaptation unit, the clock and reset logic and the port buffers. Ports and
registers are specified in :doc:`interface`, and the design review of this
plan is kept in :doc:`design_review`.

Levels and sizes
----------------

============  ==========================  ===================  ========================
level         SRAMs                        cells, planned       cells, placed
============  ==========================  ===================  ========================
map_lane      8 x ``fakeram7_256x32``      22,000               13,637
gondel_map    2 x ``fakeram_256x64``       14,000 (own logic)   23,392 with port buffers
whole block   34                           102,000              78,000
============  ==========================  ===================  ========================

LANES
~~~~~

``LANES`` (symbol lanes per partition) sets the width of the partition and
moves the size most. It is a multiple of 8 from 56 to 64 and is held in the
package ``gondel_pkg``. Synthesis started at 64, and the value was to be set to
the one whose placed cell count comes nearest 22,000 per partition. Function is
neither padded nor cut to reach a count.

The first synthesis gave 9,498 cells for the partition at 64 lanes and 8,343
at 56, and the placed partition holds 13,637 cells at 64 lanes. Every allowed
width is far below the estimate, so ``LANES`` is 64. The top's own logic
synthesized to 8,912 cells, and the whole block places about 78,000 cells
against the estimate of 102,000.

Partition datapath
------------------

Each group of a beat reads its own codebook SRAM, so the eight SRAMs of a
partition hold the same table and are read in parallel every cycle. The
coset bits are expanded by a fixed GF(2) generator into eight 3-bit labels,
which are added to the shaping fields to give level indices. The precoder is a
prefix sum over the 64 lanes, and the amplitude table turns each precoded level
into a DAC code.

=============  =================  ==============================================
stage          edge after the     content
               transfer
=============  =================  ==============================================
input          0                  host beat, valid and live flags
SRAM           1                  codebook word, address from the input register
shaping        2                  SRAM output captured beside the SRAM, coset bits
level          3                  level indices of all lanes
prefix A       4                  prefix within each group, group sums
prefix B       5                  prefix across groups, beat total
precode        6                  precoded levels, state copies advanced
DAC            7                  DAC codes and ``dac_valid``
=============  =================  ==============================================

The DAC driver captures the codes at edge 8, so the latency is 8 cycles, two
below the limit of 10. The two spare cycles are held for wire pipelining if
layout needs it. The pipeline never stalls: a lane launches a beat at every
edge, an idle beat when the host has none, so the precoder state changes every
cycle while the lane is live.

Three structures answer the known risks of the datapath:

* The precoder state is replicated once per group. Each copy serves the eight
  lanes of its group and advances by the same registered beat total, so the
  recursion is a local 3-bit adder. Synthesis keeps the copies, and the RTL
  asserts that they are equal in every cycle.
* The amplitude table has a shadow copy written by the configuration port and
  one active replica per group, loaded from the shadow copy between two beats.
  Each replica drives the eight lane multiplexers of its group.
* Each SRAM output is registered beside the SRAM, before the encoder.

Every beat carries a live flag. The state is 0 for the first live beat after
reset and after each enable, and only live beats advance it, so data left in
the pipeline from before an enable never reaches the state.

Floorplan of ``map_lane``
-------------------------

The partition is a rectangle cut into eight horizontal stripes of 10.5 um,
one per group, group 0 at the north. A stripe flows from west to east: host
pins, input register, SRAM, encoder, precoder slice, table replica, DAC
register and DAC pins. Lane order on the east edge then matches the stripes,
and only the 3-bit group sums and beat totals run north and south.

The SRAMs are 8.36 um wide and 42.0 um tall, with every pin on their west
edge on M4. ASAP7 is a FinFET process, in which fins and gates run in one
direction only, so the SRAMs are placed upright (R0, MX, MY or R180, never
rotated by 90 degrees). They stand in two rows of four at the west side of the
core: groups 0 to 3 in the north row and groups 4 to 7 in the south row. The
floorplan finds the group of each SRAM by tracing its address pins back to the
``host_data`` field that feeds them. Each row holds two facing pairs, an MY
copy with its pins on the east side and an R0 copy with its pins on the west
side, sharing a pin channel of 4.0 um. An SRAM spans four stripes, so its 32
read bits travel at most about 30 um north or south to their stripe. Host
wires to the encoder cross the SRAMs on M5 and M6, which the SRAMs leave free.

The flip-flops that capture the read data are held in the pin channel of their
pair by a placement region. Left free, the placer drew them 20 to 40 um east
over the SRAMs, and the read-data wiring was 6,953 um against 2,088 um when
held (run place-01).

The floorplan script derives the outline from the synthesized netlist. The
cell areas below are those of run place-01.

=================  ===============  ======================================================
size               value            derivation
=================  ===============  ======================================================
row, site          0.27, 0.054 um   ASAP7 7.5-track cells
layout grid        0.432 um         least common multiple of the site width and the M3
                                    to M5 track pitches (0.036 and 0.048 um)
SRAM row channel   1.104 um         both halos (2 x 0.54 um), rounded up to whole M4 pin
                                    pitches (23 x 0.048 um)
core height        85.32 um         two SRAM rows, the channel between them and one M4
                                    pin pitch (85.152 um), rounded up to 316 rows
stripe             10.5 um          the two SRAM rows (84.0 um) in eight groups
planned area       4,859 um2        (1,577 um2 of cells + 203 um2 for the scan swap)
                                    x 1.10, plus 92 um2 of taps (316 rows of 10) and
                                    2,809 um2 of SRAM
core width         107.568 um       4,859 / 0.53 / 85.32 = 107.46 um, rounded up to the
                                    layout grid
die margin         1.08 um          four rows on each side of the core
die                109.728 x        core and margins, 9,599 um2
                   87.480 um
input strip        2.592 um         178 host ports at one SDFHx1 (0.365 um2) each, at half
                                    density over the core height (1.52 um), plus the halo
                                    and two taps, rounded up to the layout grid
SRAM block         41.98 um         four SRAMs, two pin channels of 4.0 um and 0.54 um
                                    between the pairs, each column on the site grid, so
                                    the block ends 44.6 um east of the core edge
logic width        63.0 um          core width less the input strip and the SRAM block
                                    (the floorplan stops below 40 um)
halo               0.54 um          two rows around every SRAM, free of cells and taps
taps               25 um            tap spacing in each row, every site within 30 um
                                    of a tap
=================  ===============  ======================================================

Each SRAM obstructs all of M4, and wide M4 needs 0.072 um to any other
metal. Rows 0.048 um apart left four M4 spacing markers under the SRAM pairs
(run route-01). The channel is far wider than that spacing, and because it
holds both halos, no row of cells fits in it and the pins beside it are reached
on M4 like the rest. No run record of this outline exists yet.

The growth of 1.10 covers repair, port buffers and the clock tree. The routed
partition of the earlier outline (111.024 by 86.400 um) held 2,028 um2 of
cells at 53.6% utilization (run signoff-01, commit 252d5e6), against
2,050 um2 now planned for cells and taps. Utilization counts standard cells
with taps and buffers, and the SRAMs, over the core area. The target is 53%,
and the routed partition must lie between 51% and 55%.

The placement density is the mean density of the cells over the free row area
plus 0.05, so that the registers of each group stay in their stripe. Packed at
the platform's 0.6, the cells gathered in a third of the rows and one stripe
held 518 flip-flops (run place-01).

Each stripe carries its 22 host bits on the west edge (0.48 um apart) and its
64 DAC bits on the east edge (0.16 um apart), alternating between M4 and M6.
An M6 pin that would meet a supply strap moves to M4. ``host_valid``,
``host_ready`` and ``dac_valid`` sit in the middle of their edge. On the south
edge (M5) ``clk`` is at the centre, ``rst_n``, ``cfg_enable`` and the scan
ports lie within 12 um of it, the codebook ports lie under the SRAMs and the
table and tap ports east of the clock.

Signals and the clock route on M2 to M6. The supply grid comes from the
platform's M1, M2, M5 and M6 strategy, with the M5 pitch halved:

=====  ==============  ===========  ===================================================
layer  width (um)      pitch (um)   use
=====  ==============  ===========  ===================================================
M1     0.018           row          rails under the cells
M2     0.018           row          rails under the cells
M5     0.12            2.7          vertical straps, at least three of each rail
                                    over every SRAM, joined to its M4 supply pins
M6     0.288           5.4          horizontal straps and the supply pins
=====  ==============  ===========  ===================================================

At the platform's M5 pitch of 5.4 um the rails just east of the SRAM block
were fed from one side only, and the drop read 0.52% against 0.5% (run
route-01).

Floorplan of ``gondel_map``
---------------------------

The four partitions are stacked from north to south, lane 0 at the north.
Each abuts a strip of host input buffers on its west side and a strip of DAC
output buffers on its east side, and each host or DAC pin of the top faces its
partition's pin on the same layer and track. Channels run between the
partitions and above the south strip. The south strip holds the top logic, the
context SRAM at its west end and the error SRAM at its east end, both with
their pins towards the middle, and the AXI, monitor, clock, reset and scan pins
on the south edge, ``clk`` at its centre.

The values below are those of run signoff-01, built on the partition of
111.024 by 86.400 um. With the partition of 109.728 by 87.480 um the core
becomes 118.368 um wide and the die 120.528 um, and the heights follow from
the next run.

=================  ===============  ======================================================
size               value            derivation
=================  ===============  ======================================================
core width         119.664 um       the partition die (111.024 um) and two side strips
side strip         4.32 um          ten units of the layout grid
channel            6.0 um           asked for against a limit of 12 um. The partitions
                                    are placed on a 0.192 um grid, where the M4, M5 and
                                    M6 tracks of both levels meet (least common multiple
                                    of 0.048 and 0.064 um), rounded down, so the routed
                                    channels are 5.95 um (run signoff-01)
south strip        47.52 um         ((cells + scan swap) x 1.10 + 1,404 um2 of SRAM)
                                    / 0.53 / 119.664 um, rounded up to 176 rows, and at
                                    least the SRAM height plus 2 um
core height        416.88 um        47.52 + 4 x (6.0 + 86.40) = 417.12 um asked for, of
                                    which 1,544 whole rows fit
placement density  strip + 0.05     top cells and scan swap over the south strip less its
                                    SRAMs, plus 0.05
=================  ===============  ======================================================

The top logic belongs in the south strip. Spread at the mean density of all
rows, channels and side strips included, it ran up the whole block and missed
the clock by 1.3 ns, so the placement density is taken from the strip alone.

Signals route on M2 to M7 and the clock on M4 to M7. The chip reserves a third
of the M7 tracks over the block for the lane-to-driver buses of the other
block. M7 routing blockages in vertical bands 2 um wide at a 6 um pitch, the
first at the west edge of the die and the last cut at its east edge, cover the
whole outline, and the top's abstract leaves those bands free and obstructs
the rest of M7. Configuration and tap wires run north from the strip on M7
between the bands, with a register at each end, so no path spans more than
one cycle.

=====  ==========  ==========  ==================================================
layer  width (um)  pitch (um)  use
=====  ==========  ==========  ==================================================
M1     0.018       row         rails under the cells
M2     0.018       row         rails under the cells
M5     0.12        5.4         vertical straps in the strip and channels, joined
                               to the SRAMs' M4 supply pins
M6     0.288       5.4         horizontal straps in the strip and channels
M7     0.544       12          one VDD and VSS pair in every other gap between
                               the bands, joined to the partitions' M6 pins
M8     1.6         10          horizontal straps over the whole block
M9     1.6         8           vertical straps over the whole block, aligned
                               with the bump columns, and the supply pins
=====  ==========  ==========  ==================================================

Each 12 um of M7 then holds two reserved bands (4 um) and one strap pair
(1.41 um), which leaves 6.59 um, or 55% of M7, for the top's signals. The
vias from M6 to M7 and from M8 to M9 use cut pitches of 0.078 um and 0.114 um,
wider than the grid builder's own, whose vias break the via spacing rules
there.

The static drop is analysed from bump sites on M9. Each rail has bumps of
16 um on a 40 um square pitch, centred on the die, with the VSS rows half a
pitch north of the VDD rows and half an M9 pitch east of them. The columns are
the die width over 40 um, rounded (3 on either outline). The rows are as many
as fit whole pads with each VSS row above its VDD row, 1 + (H - 36) / 40
rounded down for a die H um tall (10 at 419.280 um). A pad covers two whole
M9 straps of its rail and feeds each at four points 4 um apart, so every rail
has 240 feed points, which the floorplan writes for the sign-off drop
analysis.

Outline
-------

The outline is fixed at RTL freeze from the measured areas of the frozen RTL.
The partition's core holds its synthesized cells, the scan flip-flop swap, a
tenth more for repair and the clock tree, the taps and the eight SRAMs at 53%.
Its height is two SRAM rows with a channel of 1.104 um between them. Every
SRAM obstructs all of M4, and wide M4 needs 0.072 um to other metal, so the
earlier gap of 0.048 um left a spacing marker under each SRAM pair. The
channel holds both halos of 0.54 um and is a whole number (23) of M4 pin
pitches, so both rows stay on the pin grid, and the core is narrowed to keep
the area. The die area stays inside the band of 9,450 to 9,735 um2.
The top's outline follows from four partitions, three channels of 6 um, the
side strips and the south strip, which holds the top's cells and its two SRAMs
at 53%. The floorplan scripts derive these sizes and the sign-off goals hold
the dies to them.

==============  ====================  ====================  ==========================
level           core (um)             die (um)              planned area
==============  ====================  ====================  ==========================
``map_lane``    107.568 x 85.320      109.728 x 87.480      4,860 um2 of 9,178 um2
``gondel_map``  118.368 x 422.250     120.528 x 424.410     south strip 52.7% planned
==============  ====================  ====================  ==========================

Clocks and resets
-----------------

==========  ==========  =======================================================
clock       period      relation
==========  ==========  =======================================================
clk         1.0 ns      core clock of both levels
axi_clk     2.0 ns      ``clk`` divided by two in the chip's clock unit, rising
                        edges aligned with every other ``clk`` edge at the pins,
                        timed as synchronous
mon_clk     5.0 ns      asynchronous to both
==========  ==========  =======================================================

Modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns and
``scan_mode`` and ``scan_en`` are 1 by case analysis. In ``func`` both are 0.

``clk`` enters at the centre of the south edge. A trunk runs north through the
channels and on M7 to each partition's clock pin at the centre of its south
edge, with buffers only in the strip and the channels. Every ``clk`` sink of
the top is clocked at one insertion target: the arrival at the partitions'
registers, which is the arrival at the partition pin plus the latency in the
partition's timing model. The top's own registers, its SRAMs and the
``axi_clk`` tree are built to that insertion, so that ``axi_clk`` edges still
coincide with ``clk`` at the registers and the host input hold and DAC output
setup at the top see no offset. The target is derived at SS and FF from the
measured partition latency once the partition's clock tree is built.

The clock targets below are judged on the routed levels by the project's own
script, at SS and FF. Skew is the spread of the arrivals at a clock's
registers. At the top the mean arrival of the ``clk`` and ``axi_clk``
registers must lie within 15 ps of the insertion target, half the setup
uncertainty, so that the port budgets and the 2:1 handover lose no more than
the uncertainty already covers.

==============  ===========================  ====================  ==============
level           clock                        mean insertion        skew
==============  ===========================  ====================  ==============
``map_lane``    ``clk``                      at most 250 ps SS,    at most 100 ps
                                             170 ps FF
``gondel_map``  ``clk``, ``axi_clk``         target +/- 15 ps      at most 40 ps
``gondel_map``  ``mon_clk``                  free                  at most 40 ps
==============  ===========================  ====================  ==============

The three resets are asynchronous at the pins. Assertion and release both
pass a three-stage synchronizer of plain flip-flops in the reset's own domain,
because ASAP7 has no scan flip-flop with an asynchronous clear and because an
asynchronous assertion would reach synchronous logic, SRAM enables and clock
gate enables inside their setup windows. The partitions receive the
synchronized core reset as a synchronous input. Minimum reset lengths are in
:doc:`interface`.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Input and
output minimum delays are 0. Every top port is driven by ``BUFx2_ASAP7_75t_R``
and loaded with 10 fF.

==============================  ========  =========  ==========
top ports                       clock     input      output
==============================  ========  =========  ==========
``host_valid``, ``host_data``   clk       450 ps
``host_ready``                  clk                  450 ps
``dac_code``, ``dac_valid``     clk                  500 ps
``mon_strobe*``                 clk                  450 ps
``mon_sample*``                 mon_clk   2.0 ns
``s_axi_*``                     axi_clk   900 ps     900 ps
==============================  ========  =========  ==========

The partition budgets follow from the top's. Between a top pin and a
partition pin lie one buffer in the 4 um strip and a wire of about 10 um,
which is allowed 50 ps at SS. The configuration and tap ports are registered
at both ends, and the wire between the south strip and the north partition is
about 370 um on M7. Up to release 1.3 the top side was given 600 ps of the
period. From release 1.4 these budgets are what the top delivers at the
partition pins in flat timing (Power recovery), so that the partition's own
slack on those paths is the flat slack.

===============================================  =========  ==========  ======================================
partition ports                                  input      output      derivation
===============================================  =========  ==========  ======================================
``host_valid``, ``host_data``                    500 ps                 450 ps at the top plus 50 ps
``host_ready``                                              500 ps      450 ps at the top plus 50 ps
``dac_code``, ``dac_valid``                                 550 ps      500 ps at the top plus 50 ps
``cfg_*``, ``tap_sel``                           700 ps                 delivered at up to 699 ps at lane 0
``rst_n``                                        600 ps                 delivered at up to 290 ps
``cfg_cb_rdata``, ``cfg_cb_rvalid``, ``tap_*``              710 ps      the top's paths take up to 710 ps
``scan_in``, ``scan_out``                        720 ps     500 ps      ``scan_in`` delivered at up to 704 ps
===============================================  =========  ==========  ======================================

Timing exceptions
-----------------

Every exception of both levels is listed here. Each bounds a crossing or
selects a mode, and none stands inside one clock. The endpoint counts are
those that the sign-off timer reports for each exception at SS on the routed
top (run signoff-02, and run views-02 for the reset pins).

The reset bound is launched at the same register as the port budgets and
captured with the first stage's own clock latency, so it bounds the data path
from the pin, and the top's timing model carries it as an ordinary setup arc.
It ends at registers, because in functional mode the reset bypass gates stop
the pins' paths at their inputs, where nothing is checked.

=====  ==================================  ============================  =========  ===========================================
mode   exception                           from, to                      endpoints  reason
=====  ==================================  ============================  =========  ===========================================
both   max delay 1.0 ns, no clock latency  FIFO write side (``mon_clk``  26         Gray pointers and the FIFO words they
                                           Gray pointers, entries) to                 qualify arrive whole within a core cycle
                                           first sync stages and
                                           ``read_data``
both   max delay 1.0 ns, no clock latency  ``read_gray`` to the first    4          the read pointer reaches the write side
                                           ``mon_clk`` sync stage                     within a core cycle
both   false path, hold only               the two crossings above       26, 4      the clocks are asynchronous, so hold has
                                                                                      no launch edge to refer to
func   max delay 1.0 ns, launched at the   ``rst_n``, ``axi_rst_n``,     5          the pins feed only three-stage reset
       register nearest the mean           ``mon_rst_n`` to registers                 synchronizers
       ``clk`` arrival
shift  same                                same                          1,393      in shift mode the synchronizers pass the
                                                                                      pins to every reset net
both   false path, hold only               the three reset pins          5, 1,394   asynchronous pins, no launch edge
func   case analysis 0                     ``scan_mode``, ``scan_en``    n/a        functional mode
func   false path, setup only              ``scan_in`` ports             one a      no flop captures ``SI`` with ``scan_en``
                                                                         chain      at 0; the library's ``SI`` arc has no
                                                                                    condition (Speed grade 1100, Scan data in
                                                                                    functional mode)
shift  case analysis 1                     ``scan_mode``, ``scan_en``    n/a        chains shifting, gates open, resets
                                                                                      bypassed
=====  ==================================  ============================  =========  ===========================================

The crossing bounds name the FIFO's own registers, so any other path between
``clk`` and ``mon_clk`` is timed as an ordinary path and fails visibly. The
partition has only the two case analyses of its modes and the functional
false path from ``scan_in``. The scan chains are
timed on the clock of their registers, which the top constraints find by
tracing each chain's ports to its first and last register.

Power and drop
--------------

Power is estimated at about 25 mW per partition, of which 9.6 mW is the eight
SRAMs at 1.2 mW each at full read rate, and 10 mW for the top, of which 4.0 mW
is its two SRAMs at 2.0 mW each. That is about 2.1 W/mm2 over the block. The
static drop limit of 3% per rail is shared between the levels because their
drops add: 0.5% inside ``map_lane`` (from its M6 pins, about 0.2% expected) and
2.5% in ``gondel_map`` (from the bumps to the partition pins and top cells,
where the density over the partitions is about 2.5 W/mm2). The SRAM figures
rest on estimates and typical-only SRAM models.

Threshold voltages
------------------

Synthesis maps to LVT cells. Placement and the first pass of timing repair
may use LVT and RVT cells. A second pass may swap cells to SLVT where setup
still fails, and the flow then returns every SLVT cell to LVT whose paths still
meet, capped at 28% of the cells of each level. Timing is met at SS (0.63 V,
100 C) for setup and hold and at FF (0.77 V, 0 C) for hold, with 5% on-chip
variation, 30 ps setup and 8 ps hold uncertainty, and a 10% derate on the
SRAMs, whose models are typical only. Figures that rest on those models are
estimates.

Scan and clock gating
---------------------

Every flip-flop is scanned. Chains stay within one clock domain and hold at
most 500 flip-flops: eight per partition, one per stripe, and eight at the
top. No chain ends on a synchronizer's first stage. Clock gates with a test
enable gate each partition stripe when the lane is disabled and drained, the
SRAM group on pipeline reads and configuration accesses, the table replicas and
shadow table by their load enables, and the adaptation unit while it is idle
and off. The stripe gates and the adaptation gate are held open during reset.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix after the base layers
are fixed needs new metal and vias only. A group holds the 20 cells below,
chosen for the fixes that this design is likely to need: a term added to an
enable or a select, an inverted or delayed bit, a register stage, and a gated
clock. All are RVT but the clock gate, which is LVT like the design's own
gates.

================================  =====  =============================================
cell                              count  use in a fix
================================  =====  =============================================
``INVx1``, ``INVx2``              2, 1   inversion, the select of a mux
``BUFx2``, ``BUFx4``              2, 1   delay on a hold path, a heavier load
``NAND2x1``, ``NOR2x1``           2, 2   gating and decode terms
``AOI21x1``, ``OAI21x1``          1, 1   enable and select terms in one cell
``AOI22x1``, ``OAI22x1``          1, 1   two-term selects
``AO22x1``                        1      2:1 mux with a spare inverter on its select
``XOR2x1``                        1      bit compare, an inverted bit under control
``SDFHx1``, ``SDFHx2``            2, 1   a register, of the kinds the registers map to
``ICGx1``                         1      a clock gate for a new enable
================================  =====  =============================================

The library has no 2:1 mux cell, so a mux is made of the ``AO22x1`` and an
inverter of the same group. Every input of a spare, its clock, scan and enable
pins included, is tied low through the group's own ``TIELOx1`` cells, at most
12 pins to each, and every output is left open. With their clock pins tied, no
spare flip-flop or gate is on a clock tree, and with ``SI`` and ``SE`` tied, none
is on a scan chain. The spares and their tie cells are named ``spare_gNN_*``.

=================  ======  ======  ============  ==============  ===============
level              groups  spares  tie cells     share of logic  farthest cell
=================  ======  ======  ============  ==============  ===============
``map_lane``       12      240     60            2.1%            43.4 um
``gondel_map``     21      420     105           2.3%            63.0 um
=================  ======  ======  ============  ==============  ===============

The share counts spares against the level's logic cells without taps, decaps
and spares (11,650 in run repairs-01 and 18,105 in run repairs-02). The
farthest cell is the largest Manhattan distance from the centre of any logic
cell to the centre of the nearest group, which holds every kind above.

In the partition, nine groups stand on a 3 x 3 grid over the datapath east of
the SRAMs, one in the strip of input registers west of them, and one in each
channel between SRAM pairs. At the top, twelve stand on a 4 x 3 grid over the
control region between the two SRAMs, three up each of the east strip, where
the lanes' output buffers run, and the west strip, and one in each channel
between lanes.

The stage ``flow/spares.tcl`` runs after the scan swap and before global
placement. ``flow/LEVEL/spare_sites.tcl`` finds the group sites from the macro
outlines in the database. For each site the stage searches the rows nearest
to it for free sites, with taps and the macros and their halo taken, and fills
runs of about 4 um centred on it. Spares and tie cells are placed FIXED and
marked do-not-touch, their tie nets too, so that global placement works around
them and repair, resizing, scan stitching, the clock tree and detailed
placement leave them as they are. From then on every stage checks that the
block holds the number of spares it recorded, each fixed and of its kind, with
its inputs on spare tie cells only and its outputs open. The spares add 0.4
points of utilization in the partition (53.5% routed, 53.1% without the
spares in run repairs-01, against the band of 51% to 55%).

The sign-off configuration names no spare. Its structure check passes with
their outputs open and their inputs tied, and no other check needs to be told
what they are.

A change that puts spares to use is made by the metal-only ECO stage
``flow/eco_metal.tcl`` on the routed database, from a change file whose
format and refusals are given in ``eco/README.rst``. The stage moves no cell
and fails on any change that needs more than new wires and vias. Its result
is judged by the level's ECO sign-off configuration, whose ``[frozen]`` table
holds the cells, their places, the base layers, the pins and the outline of
the release layout.

Technology set-up
-----------------

``flow/tech_setup.tcl`` reads the ASAP7 platform files of the installed flow
(``$FLOW_HOME/platforms/asap7``) at build time and writes ``build/tech/tech.tcl``
for the scripts and ``build/tech/tech.mk`` for make. It only restricts the kit
and copies none of its views, apart from plain copies of the packed Liberty
files and copies of the SRAM Liberty views without their power groups, so the
kit's rules and extraction decks still apply. Only the sign-off power check
reads those copies, and it gives each SRAM the specification's power at full
read rate (1.2 mW per ``fakeram7_256x32``, 2.0 mW per ``fakeram_256x64``). A missing file or
a cell that the kit's LEF views lack stops the set-up.

=================  ==================================================  ==============================
item               setting                                             from the kit
=================  ==================================================  ==============================
views              technology LEF, cell LEFs of L, R and SL            ``lef/``
                   (``asap7sc7p5t_28_*_1x_220121a``)
SRAMs              ``fakeram7_256x32``, ``fakeram_256x64``             ``lef/``, ``lib/NLDM/``
Liberty            SEQ, AO, OA, SIMPLE and INVBUF of LVT, RVT and      ``lib/NLDM/``
                   SLVT at SS, TT and FF. The SRAMs have a typical
                   view only, which serves every corner
dont-use           ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``ICG*`` and     ``DONT_USE_CELLS`` of
                   the flip-flops without a scan twin (``DFFHQx4``,    ``config.mk``, less ``SDF*``
                   ``DFFLQx4``, ``DFFASRHQNx1``, ``DHLx*``,
                   ``DLLx*``). Synthesis adds ``SDF*``
clock buffers      ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``,      chosen in the set-up
                   ``BUFx16f``, LVT
clock inverters    ``CKINVDCx8`` to ``CKINVDCx20``, LVT                chosen in the set-up
hold cells         ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``, LVT       ``HOLD_BUF_CELL`` of
                                                                       ``config.mk`` (``BUFx2``)
tie cells          ``TIEHIx1`` (H), ``TIELOx1`` (L), LVT               ``TIEHI_CELL_AND_PORT``,
                                                                       ``TIELO_CELL_AND_PORT``
fill cells         ``FILLERxp5``, ``FILLER``, ``DECAPx1`` to           ``FILL_CELLS_T`` of
                   ``DECAPx10``, at L, R and SL                        ``config.mk``
tap cell           ``TAPCELL``, LVT                                    ``TAP_CELL_NAME``
wire RC            per layer M1 to M9 and V1 to V8, and a signal and   ``setRC.tcl``,
                   a clock wire estimate                               ``rcx_patterns.rules``
=================  ==================================================  ==============================

The platform's primary threshold voltage is RVT. The set-up takes the tie,
tap, clock and hold cells at LVT, which synthesis maps to, and fills with all
three threshold voltages. The flip-flops without a scan twin are barred because the
scan swap needs an ``SDFH`` cell of the same drive for every flip-flop. Clock
gates enter only through the clock gate wrapper, whose instances synthesis
keeps. The delay cells ``HB*xp67`` match the dont-use pattern ``*xp*``. No
stage passes the hold list to hold repair, which therefore buffers with the
cells that the dont-use list leaves free. The clock inverters are listed, but no stage
uses them.

Wire RC per um, from the platform's ``setRC.tcl``:

========  ==============  ==============
layer     R (ohm/um)      C (fF/um)
========  ==============  ==============
M1        70.4            0 (kit value)
M2        46.2            0.185
M3        36.3            0.154
M4        20.3            0.189
M5        19.3            0.172
M6        11.9            0.176
M7        12.5            0.147
M8        8.4             none given
M9        8.9             none given
signal    32.3            0.173
clock     51.4            0.145
========  ==============  ==============

The set-up passes these values on as the kit gives them. The kit's
``setRC.tcl`` gives M8 and M9 no resistance, which the drop
analysis of the top's straps needs. Their values are the minimum-width
resistances of the platform's extraction rules (``rcx_patterns.rules``). The
kit's M1 capacitance is a placeholder of 1e-10 fF/um. The clock trees are
priced on M5 (see `Clock tree`_). Estimates from global routes, and the
partition's placement estimates, read the extraction rules instead, with
which the routed layout is extracted.

Flow
----

The flow runs the stages below in order, each from the database of the stage
before. Each stage writes its database, DEF and netlist to
``build/LEVEL/STAGE/`` and its figures to ``build/LEVEL/reports/``. The tools
that run each stage are listed in ``tools/README.rst``.

==========================  ================================================  ==============
stage                       script                                            corners
==========================  ================================================  ==============
synthesis                   ``tools/synth.tcl``                               SS
floorplan                   ``flow/LEVEL/floorplan.tcl``                      SS
scan swap                   ``flow/scan_swap.tcl``                            SS
spare cells                 ``flow/spares.tcl``                               SS
placement                   ``flow/place.tcl``                                SS
scan stitch                 ``flow/scan_stitch.tcl``                          SS
repair                      ``flow/repair.tcl``, ``flow/vt_cap.tcl``          SS
detailed placement          ``flow/detail_place.tcl``                         SS
abstract                    ``flow/abstract.tcl``                             SS
clock tree                  ``flow/cts.tcl``, ``flow/gondel_map/cts.tcl``     SS, FF
global and detailed route   ``flow/route.tcl``                                SS, FF
ECO                         ``flow/eco.tcl``                                  SS, FF
views                       ``flow/views.tcl``                                SS, TT, FF
GDS                         ``flow/gds.py``                                   none
sign-off                    ``make signoff``                                  SS, FF
==========================  ================================================  ==============

Every layout stage reads the constraints again and fails on a name in them
that matches nothing, on an unconstrained endpoint other than an input that
drives nothing (the AXI protection bits), on an illegal macro (orientation,
grid, pins off their tracks, outside the core or overlapping) and on an
unconnected supply pin or a broken grid. From detailed placement on, the
``scan_en`` tree must reach every scan flip-flop through buffers and an even
number of inverters, with at most 50 loads on any net of the tree.

Synthesis
~~~~~~~~~

Synthesis maps to the LVT and SRAM libraries at SS with the functional
constraints, the synthesis dont-use list and the LVT tie cells, and estimates
wires from the LEF views and the per-layer RC. Registers are kept by name and
stored without inversion, because the precoder state copies, the table
replicas and the shadow table are equal from reset on and must not be merged.
The clock gate instances of the wrapper are kept. The top is synthesized with
``map_lane`` as a black box.

Floorplan
~~~~~~~~~

The floorplan scripts size the outline (see `Floorplan of map_lane`_ and
`Floorplan of gondel_map`_), place the SRAMs and partitions, insert the taps,
build the supply grid and place the pins, and check each of these. They store
the placement density in the database for the placement stage. The top reads
each partition as the abstract and timing model of its placed layout.

Scan swap and scan stitch
~~~~~~~~~~~~~~~~~~~~~~~~~

The scan swap rebuilds every ``DFFHQN`` as the ``SDFH`` flip-flop of the same
drive and threshold voltage, under its own name and in its own placement
group, and connects ``SE`` to ``scan_en``. ``SDFH`` has ``QN`` only, so the
chains invert at every stage. Until the chains are stitched each scan input
hangs on its own flip-flop's output, because an open input would be an
unconstrained endpoint.

The stitch stage runs after global placement. In the partition a flip-flop
joins the chain of its stripe (10.5 um from the north). At the top the scan
ports that no partition uses are shared between the clock domains by their
flip-flop counts, at least one chain for every 500 flip-flops and the spare
ports to the domain with the longest chains, and each domain is cut into
chains from west to east. A chain is ordered by nearest neighbour from its
``scan_in`` pin, a synchronizer stage is moved from the end of a chain, and the
stage walks every chain again from ``scan_in`` to ``scan_out``. The tie cells
that drove ``scan_out`` in the RTL are removed.

Placement, repair and detailed placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement is timing driven at the floorplan's density, with SLVT
barred. Repair buffers the ports, repairs slew, capacitance and fanout and
then setup, first without SLVT. Where setup still fails, a second pass may
only swap cells to SLVT, because a plain second pass made no change once the
first had given up. The threshold voltage cap then returns SLVT cells to LVT,
those with the most slack first, wherever their own paths still meet and the
worst slack holds, and fails the stage above 28%. Detailed placement
legalizes the cells and mirrors them to shorten wires.

Abstract
~~~~~~~~

The partition's placed layout is written as an abstract LEF and an SS timing
model without the port driving cells. The top uses them from its floorplan to
its detailed placement. Its clock tree stage and every stage after it read the
views of the routed partition instead.

Clock tree
~~~~~~~~~~

Both levels build their trees at SS and FF together, with the clock wire
priced on M5, where the trunks run. The platform's clock wire estimate
(51.4 ohm/um) is well above M5 (19.3 ohm/um). The tree cells are the LVT clock
buffers of the set-up. Clock slew was held to 40 ps at SS up to release 1.3,
which came out at about 22 ps at TT against the sign-off limit of 60 ps. The
top read 59.9 ps before any target was set (run signoff-01, commit 4427e6b).
From release 1.4 the base levels aim at 70 ps at SS (Power recovery), and the
speed grade keeps 40 ps.

In the partition the tree is built from the south-edge pin with ``BUFx16f`` at
the root and a skew bound of 30 ps, which leaves 70 ps of the 100 ps skew
limit to repair and routing. Without a bound the builder trades skew for
slack. Every SRAM clock pin must arrive within 5% of the period (50 ps) of the
mean arrival at the registers, or its address hold and read-data setup are
paid for by the registers around it. Setup is then repaired, and hold is
repaired with a margin of 10 ps, which covers the 4 to 6 ps by which hold
inside a partition reads worse in flat timing at the top. During hold repair
every minimum input delay is lowered by 20 ps, because sign-off times input
hold from the early clock arrival at the reference register, which lies 10 to
13 ps ahead of the arrival that the router takes at SS.

The partition's mean insertion was 175.0 ps at SS and 105.3 ps at FF (run
route-01), against limits of 250 ps and 170 ps, and its register skew was
35.6 ps at SS (run signoff-01).

The top builds its tree to one insertion target (see `Clocks and resets`_).
The partitions are timed by the views of the routed partition, and every
clock cell is legalized and timed on global routes, because on placement
estimates the trunk came out 40 to 55 ps later and the register tree 30 ps
earlier than on the global routes. The stage builds, in this order:

#. The trunk. It climbs in the gap between the reserved M7 bands that is
   nearest the partitions' clock pins and holds no supply strap. A
   ``BUFx12f`` root 2 um above the ``clk`` pin drives one ``BUFx12f`` in the
   channel 2 um below each partition, and each of these drives a leaf buffer
   beside its partition's clock pin.
#. Equal lane paths. A lane that leaves the trunk k channels before the
   northmost one takes k more buffers in its own channel, at alternate ends
   half a lane pitch from its pin. Each path then has the cells and about the
   length of wire of the northmost one, so the lanes stay even at every
   corner, which delay cells alone do not achieve.
#. The register tree. Every other ``clk`` load hangs on a root buffer of its
   own, the clock gates on its net and the free registers behind a second
   buffer. The SRAM clock pins are taken off before the tree, because the
   builder would put them on a macro tree clocked well apart from the
   registers. After it, each SRAM clock pin gets a buffer of its own beside
   it, of the size of the nearest leaf buffer of its old branch and fed from
   the same net, so that it stands at the registers' depth without loading a
   leaf of registers with its large pin. The branches,
   ``axi_clk`` and ``mon_clk`` are built with a skew bound of 20 ps, half the
   top's skew limit of 40 ps.
#. Branch delays. Delay stages bring the lanes to the latest partition pin,
   the gated and free branches to the latest branch, the register tree to the
   target and the ``axi_clk`` tree to the same target, judged at SS and FF
   together. A stage is either a ``BUFx4`` beside the pin, which adds mostly
   cell delay, or a trunk buffer hopping across the south strip between its
   SRAMs, which adds wire as well and so scales with the corners as the trunk
   does. The last delay cell is sized from ``BUFx2`` to ``BUFx6f`` for the
   nearest fit. Where the registers arrive after the target, the trunk
   root is delayed first, which moves the target with it.
#. Repair. Every clock cell is fixed in place and marked don't-touch, the
   constraints are read again with the tree built, and slew and setup are
   repaired, with the SLVT pass and cap as in placement. Hold is repaired
   here with the partition's margin of 10 ps and lowered input delays, so
   that the prediction after the tree already holds the hold buffers.
   Repaired only at global route, two of them landed on the path from the
   core reset synchronizer into ``axi_clk``, whose routed setup then fell
   39.4 ps below the prediction, together with a tree 22 ps earlier once
   routed (run signoff-01).

The top's ``clk`` target was 375.9 ps at SS and 230.8 ps at FF after routing
(run route-02). The stage writes the parasitics of its global routes, from
which flat timing reads the top before it is routed.

Global and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~

The routing layers come from ``flow/LEVEL/layers.tcl``: M2 to M6 for signals
and the clock in the partition, which leaves M7 and above to the top, and M2
to M7 for signals and M4 to M7 for the clock at the top, so that the clock
routes where it was priced. Global routing uses every track. The platform's
cut of a quarter of the tracks left an overflow at the east end of the SRAM
rows, where the read data comes down from M5 and M6. Any overflow fails the
stage.

Timing on the global routes fails the stage when setup is worse than -50 ps
or hold worse than -20 ps (5% and 2% of the period), because a miss that large
points back at placement or the tree, which repair here would only cover up.
Setup is repaired only where it fails. A setup repair ahead of detailed
routing resizes every cell, met paths too, and at the top that raised the
slack 75 ps over the prediction after the tree and swapped 900 cells to faster
threshold voltages. Hold is repaired where it fails, with the margin of 10 ps
and the lowered input delays.

The rows are filled before detailed routing, because the decap cells draw M1
inside and the router must route around them. After detailed routing the
stage checks that no wire lies in the reserved M7 bands, extracts the
parasitics with the platform's extraction rules and times both corners on them.

ECO
~~~

The ECO stage reads the routed database and its parasitics. Where setup and
hold both meet, with the input delays lowered for hold, the routed layout goes
on unchanged. Otherwise the fill is removed, setup is repaired without moving
or removing cells and hold is repaired with the 10 ps margin. Only new and
resized cells are legalized, every net whose pins changed is routed again, the
rows are filled and the layout is extracted again.

Views and GDS
~~~~~~~~~~~~~

Each corner's view is written in a session with only that corner's libraries:
the extracted parasitics and a timing model without the port driving cells.
The SS session also writes the abstract LEF, the netlist and the constraints
as signed off. The abstract obstructs every layer that the level uses, and on
the top's M7 it leaves the reserved bands free. The GDS merge streams the
final DEF with the kit's layer map and cell layouts, takes the partition's own
GDS, whose shared cells must match, and keeps the SRAMs as empty cells,
because the kit has no layout for them. Port pins are drawn on the metal as
well as on the pin datatype, so that a wire of the level above meets metal at
the die edge.

``make views`` copies the hand-off files of both levels to
``build/views/LEVEL/``. ``make model-check`` times each model against its
routed netlist at SS and FF and fails on a difference above 10 ps in any slack
or clock latency, the hold margin that the top's repair keeps over the models.
The models carry no on-chip variation in their delay arcs, which the reader
applies, and include it in their check arcs.

Sign-off
~~~~~~~~

``make signoff`` rebuilds both levels to GDS and views, ECO stage included,
runs the sign-off command at the partition and then at the top with the
limits in ``signoff/``, and then the project's own checks, each with a
self-test: scan shift through every chain, the four-state reset run, flat
timing across the levels at SS and FF, utilization, channels, SLVT share,
clock insertion and skew, stage margins, RC correlation, the drop sum per rail
and the partition's floorplan. Results are in the README and ``runs/``.

Stage margins
-------------

Timing is judged at each stage against the slack predicted after the clock
tree, and the routed worst slack of each path group must land within 25 ps of
that prediction. The flow keeps a database after every stage and a margin
table in the run records, so that a gap between stages is seen where it
opens. Carrying slack from global placement through legalization and detailed
placement to the final timing, and reserving routing resources early so that
the final routes do not detour, are the concerns that "Challenges of FPGA
Physical Design" describes in its sections II (placement) and III (routing).
The reserved M7 bands at the top are such a reservation, made in the
floorplan rather than left to the router.

Speed grade 1100
----------------

The grade runs the core clock at 1.1 GHz (70.4 GBd and 193.6 Gb/s per optical
lane, still 176 host bits per cycle) with the function of revision 2 of the
top (:doc:`interface`). Its levels are ``map_lane_1100``, the partition's
released RTL laid out anew at 0.909 ns and placed four times, and
``gondel_map_1100``, the top laid out anew from revision 2's sources. Both
keep the released outlines (109.728 x 87.480 um and 120.528 x 424.410 um,
locked as width and height), the port pins, the reserved M7 bands and the
M8/M9 straps, because they are built by the same floorplan scripts as the
base. ``make GRADE=1100 ...`` builds any target of the grade in
``build/grade1100``, and ``signoff/map_lane_1100.toml`` and
``signoff/gondel_map_1100.toml`` judge it.

=========  ========  ==========  =================================================
clock      base      grade 1100  note
=========  ========  ==========  =================================================
clk        1.000 ns  0.909 ns
axi_clk    2.000 ns  1.818 ns    clk divided by two, same origin
mon_clk    5.0 ns    4.545 ns    five core periods, as the testbench drives it; it
                                 covers the ADC's 5.0 ns clock (finding G1)
shift      10 ns     10 ns       every clock
=========  ========  ==========  =================================================

Uncertainty stays 30 ps for setup and 8 ps for hold, and the derates, corners
and the SRAM derate are the base's. The grade's constraint files
(``constraints/*_1100*.sdc``) set the periods and budgets and then source the
base's files of each mode and interface, whose values are otherwise the base's.

Port budgets
~~~~~~~~~~~~

The top keeps the base's share of each period outside the block:

==============================  ========  =========  ==========  ======================
top ports                       clock     input      output      share
==============================  ========  =========  ==========  ======================
``host_valid``, ``host_data``   clk       409 ps                 45% of clk
``host_ready``                  clk                  409 ps      45% of clk
``dac_code``, ``dac_valid``     clk                  455 ps      50% of clk
``mon_strobe*``                 clk                  409 ps      45% of clk
``mon_sample*``                 mon_clk   2.0 ns                 the ADC's, unchanged
``s_axi_*``                     axi_clk   818 ps     818 ps      45% of axi_clk
``scan_*``                      clk       200 ps     200 ps      the test controller's
==============================  ========  =========  ==========  ======================

The partition's host and DAC budgets add the 50 ps of the strip buffer and
its wire to the top's, as in the base. Its configuration, tap, reset and scan
budgets follow from what the top delivers at the partition pins (finding G2).
The base's flat timing at SS (release 1.2 build) gave these latest arrivals
after the mean ``clk`` arrival at the first cell behind each pin, and the
grade's own flat timing (run grade-01) those of the grade's top:

==========================  =====================  =====================  =======  ============================================
partition pins              base, lanes 0-3 (ps)   grade, lanes 0-3 (ps)  budget   derivation
==========================  =====================  =====================  =======  ============================================
``host_*`` in               577, 577, 577, 578     530, 527, 526, 531     459 ps   409 ps at the top plus 50 ps
``host_ready``                                                            459 ps   409 ps at the top plus 50 ps
``dac_*``                                                                 505 ps   455 ps at the top plus 50 ps
``cfg_*``, ``tap_*`` in     699, 600, 520, 264     650, 546, 415, 269     680 ps   the base's 699 ps at lane 0, less 20 ps that
                                                                                   repeaters and layer assignment on the long
                                                                                   top runs take back
``cfg_*``, ``tap_*`` out                                                  710 ps   the top's paths from the pins to its
                                                                                   registers took up to 710 ps in the base
``rst_n``                   290, 158, 171, 160     392, 160, 170, 160     600 ps   the base's; delivered well inside it
``scan_in``                 686, 704, 629, 326     setup check false      720 ps   the latest arrival; in functional mode the
                                                                                   setup check from ``scan_in`` is false
``scan_out``                                                              500 ps   the base's; shift mode runs at 10 ns
==========================  =====================  =====================  =======  ============================================

The host arrivals include the partition's own input buffer. At lane 0 the
configuration ports then leave the partition 909 - 680 - 30 = 199 ps for its
input buffer, wire and register setup, against about 200 ps that the base's
partition used behind the same pins. Its configuration and tap outputs keep
909 - 710 - 30 = 169 ps from the clock to the pin. Whether a partition that passes its own
run also passes across the boundary is judged by flat timing at SS and FF on
the grade (``make GRADE=1100 flat-timing``), never by the partition's run
alone.

Scan data in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst functional path of the base top in release 1.2 was ``scan_in[4]``
into lane 0 (+44.3 ps), although ``scan_en`` is held at 0 in that mode. The
library's scan flip-flops check ``SI`` against the clock by three setup arcs:
two conditioned on ``SE`` and one without a condition. Case analysis removes
the first two, and the third keeps a setup check on every ``scan_in`` wire,
and through it on the partition's timing model. In functional mode no flop
captures ``SI``: the layout's scan enable check (``check_scan_enable`` in
``flow/stage.tcl``) proves at every stage that ``scan_en`` reaches every scan
flop's ``SE`` and every partition's ``scan_en`` pin through buffers and an
even number of inverters alone. The functional constraints of both levels
and both grades therefore declare the setup check from the ``scan_in`` ports
false; the hold check stays, and shift mode times the same paths in full.
At 0.909 ns the path would have been about 47 ps short.

Margins and closure
~~~~~~~~~~~~~~~~~~~

The grade has the base's own checks and bars: flat timing at SS and FF, stage
margins within 25 ps, RC correlation within 10% on the routed partition,
insertion and skew, at most 28% SLVT at each level, spares of about 2%, the
drop sum (0.5% in the partition, 2.5% at the top, 3% per rail), timing models
within 10 ps, scan shift and the four-state reset run. Power counts each SRAM
at its full-read-rate figure times 1.1: 1.32 mW per 256x32 and 2.2 mW per
256x64.

Closure follows the plan's order, and each step is a run record
(``runs/grade-NN.rst``): SLVT within the cap where paths need it (the repair
stage swaps cells to SLVT only where setup still fails, and returns every
SLVT cell that its paths do not need), then sizing and repeaters with layer
assignment on the long top nets, useful skew within the skew limit, and
placement. An RTL change for the grade is made only for a path class that
three physical attempts have not closed, as a patch applied like revision
2's.

Power recovery
--------------

Release 1.4 gives back power at 1.0 GHz in both base levels with the same
function, limits, outlines, pins, memories and hand-off. Power is the sign-off
power check's figure on the workload at TT, averaged over the whole run, and a
level's logic power is that figure less its macros' share in the same run. The
top counts each partition at ``power.macro_mw.map_lane``, which is set from the
recovered partition's own run, so that a partition's saving is counted once.

==============  ===================  ==================  ======================
level           logic power, 1.3     target, 1.4         run
==============  ===================  ==================  ======================
``map_lane``    9.23 mW              at most 8.30 mW     release-1.3, power-03
``gondel_map``  8.06 mW              at most 7.25 mW     release-1.3, power-03
==============  ===================  ==================  ======================

Each figure is also stated over the workload's steady window, from 1,628.5 ns,
when the codebooks are loaded and all four lanes take a beat in every cycle
(``signoff/LEVEL.steady.toml``), and the logic's leakage at TT and at SS 100 C.
``make power-breakdown`` splits a level's power into the clock network (tree
cells, clock wires, clock pin loads, register clock pins), registers,
combinational cells and buffers, and leakage, and by unit (run power-03).

Recovery keeps at least +20 ps of setup at SS in every path group that had
more, and leaves groups below that alone. Paths that cross the partition
boundary are judged in flat timing, so the partition's configuration, tap,
reset and scan budgets were first set from what the top delivers at its pins
(Port budgets). The measures are made in synthesis, placement repair and the
clock tree, whose results the stage margins predict, and they are set by
level and grade in ``flow/recovery.tcl``:

=================================  ===========  ===========  ===================================================
measure                            map_lane     gondel_map   reason
=================================  ===========  ===========  ===================================================
clock slew target at SS            70 ps        70 ps        the trees came out at 22 ps at TT against 60 ps;
                                                             a register's clock-pin energy is flat up to 80 ps
delay cells for hold (RVT HB1-4)   yes          yes          an HB4xp67 gives 34 ps at FF for a third of a
                                                             BUFx2's energy an edge; most hold cells sit on
                                                             ``host_data`` inputs, which switch every cycle
DAC port nets held in repair       n/a          yes          2,048 second buffers on nets that break no limit
slack given to smaller cells       above 90 ps  none         the top's logic is idle; recovery there cost its
                                   (placement)               ``clk`` group 32 ps after routing
                                   and 45 ps
                                   (tree)
synthesis priced for switching     yes          no           the top keeps the netlist that revision 2 names
=================================  ===========  ===========  ===================================================

Revision 2 is made on every recovered top by its unchanged change file, since
the top is not synthesized again. The cells on paths through the nets that
the change file edits are held during any size recovery of the top
(``revision_cells`` in ``flow/recovery.tcl``); with recovery off at the top
this holds trivially. The speed grade keeps the settings of release 1.3: its
partition meets 0.909 ns by a few ps on inputs, and the base's tree settings
cost it 1.6 ps, and with its DAC port nets held its top's 460 spares came to
2.5% of its logic cells, above the band of about 2%. Both grade levels
therefore lay out as in release 1.3.
