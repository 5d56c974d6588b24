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
core: groups 0 to 3 in the north row and groups 4 to 7 in the south row. Each
row holds two facing pairs, an MY copy with its pins on the east side and an R0
copy with its pins on the west side, sharing one pin channel. The SRAM output
registers sit in and beside those channels. A row is 42.0 um tall, so an SRAM
spans four stripes and its 32 read bits travel at most about 30 um north or
south to their stripe. Host wires to the encoder cross the SRAMs on M5 and M6,
which the SRAMs leave free.

Sizes of the first cut:

=================================  ==================================================
item                               value and derivation
=================================  ==================================================
SRAM area                          8 x 8.36 x 42.0 = 2,809 um2
SRAM block                         two rows of 42.0 um, four columns of 8.36 um plus
                                   two shared channels, about 45 um wide
core height                        two SRAM rows plus row margins, about 86 um
core width                         (cell area + SRAM area) / 0.53 / core height
utilization                        53% of the core on the routed partition, counting
                                   standard cells with taps and buffers, and macros
east edge pins                     513 DAC pins over about 86 um, on M4 and M6
=================================  ==================================================

Pins: host data on the west edge (M4 and M6), DAC codes on the east edge (M4
and M6, symbol lane 0 at the north), and configuration, tap, scan, clock and
reset on the south edge (M5), with ``clk`` at the centre of the south edge.
The partition routes on M1 to M6. Power uses M1 and M2 rails and M5 and M6
straps, with M5 straps over the SRAMs to reach their M4 supply pins, and the
supply pins on M6.

Floorplan of ``gondel_map``
---------------------------

The top is about three and a quarter times as tall as it is wide. The four
partitions are stacked from north to south, lane 0 at the north. Each abuts a
4 um strip of host input buffers on its west side and a 4 um strip of DAC
output buffers on its east side. Channels between partitions and above the
south strip are 6 um wide, under the limit of 12 um. The south strip, about
46 um tall, holds the top logic, the context SRAM at its west end and the error
SRAM at its east end, and the AXI, monitor, clock, reset and scan pins on the
south edge.

The top routes on M1 to M7. The chip reserves a third of the M7 tracks over the
block for the lane-to-driver buses of the other block: M7 routing blockages in
vertical bands 2 um wide at a 6 um pitch cover the whole outline, and the top's
abstract leaves those bands free and obstructs the rest of M7. Configuration
and tap wires run north from the strip on M7 between the bands, with a register
at each end, so no path spans more than one cycle.

Power runs on M8 (horizontal) and M9 (vertical) straps over the whole block,
joined to the partitions' M6 supply pins through M7 vias outside the reserved
bands. The static drop is analysed from bump sites on M9, at most 40 um apart
on each rail, with the feed spread over the straps under each bump.

Outline
-------

The outline is fixed at RTL freeze from the measured areas of the frozen RTL.
The partition's core holds its synthesized cells, the scan flip-flop swap, a
tenth more for repair and the clock tree, the taps and the eight SRAMs at 53%.
The top's outline follows from four partitions, three channels of 6 um, the
side strips and the south strip, which holds the top's cells and its two SRAMs
at 53%. The floorplan scripts derive these sizes and the sign-off goals hold
the dies to them.

==============  ====================  ====================  ==========================
level           core (um)             die (um)              planned area
==============  ====================  ====================  ==========================
``map_lane``    108.864 x 84.240      111.024 x 86.400      4,858 um2 of 9,171 um2
``gondel_map``  119.664 x 416.880     121.824 x 419.280     south strip 53.0% planned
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
about 370 um on M7, so the top side is given 600 ps of the period.

===============================================  =========  ==========  ======================================
partition ports                                  input      output      derivation
===============================================  =========  ==========  ======================================
``host_valid``, ``host_data``                    500 ps                 450 ps at the top plus 50 ps
``host_ready``                                              500 ps      450 ps at the top plus 50 ps
``dac_code``, ``dac_valid``                                 550 ps      500 ps at the top plus 50 ps
``cfg_*``, ``tap_sel``, ``rst_n``                600 ps                 top register and 370 um of M7
``cfg_cb_rdata``, ``cfg_cb_rvalid``, ``tap_*``              600 ps      370 um of M7 and top register
===============================================  =========  ==========  ======================================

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

Synthesis maps to LVT cells. Timing repair may use SLVT cells, capped at 28% of
the cells of each level by the flow's own script, and RVT cells where slack
allows. Timing is met at SS (0.63 V, 100 C) for setup and hold and at FF
(0.77 V, 0 C) for hold, with 5% on-chip variation, 30 ps setup and 8 ps hold
uncertainty, and a 10% derate on the SRAMs, whose models are typical only.
Figures that rest on those models are estimates.

Scan and clock gating
---------------------

Every flip-flop is scanned. Chains stay within one clock domain and hold at
most 500 flip-flops: eight per partition, one per stripe, and eight at the
top. No chain ends on a synchronizer's first stage. Clock gates with a test
enable gate each partition stripe when the lane is disabled and drained, the
SRAM group on pipeline reads and configuration accesses, the table replicas and
shadow table by their load enables, and the adaptation unit while it is idle
and off. The stripe gates and the adaptation gate are held open during reset.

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
