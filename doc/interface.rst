Interface
=========

Gondel-MAP maps host FEC data onto geometrically shaped PAM8 symbols for
four optical lanes. The top level ``gondel_map`` contains four copies of the
partition ``map_lane`` (``u_lane0`` to ``u_lane3``, optical lanes 0 to 3), an
AXI4-Lite register port, the adaptation unit and the clock and reset logic.
This page specifies what is seen at the ports and registers of both levels.
All cycle counts are ``clk`` cycles unless a clock is named.

``LANES`` is the number of symbol lanes per partition, a multiple of 8 from 56
to 64, and ``GROUPS`` is ``LANES/8``. The value in force is given in
:doc:`plan`. Widths below are written for ``LANES`` = 64 where a number reads
more easily.

Conventions
-----------

Cycle *n* is the interval after rising edge *n* of ``clk``. A register
loaded at edge *n* drives its output during cycle *n*, and a receiver samples
that value at edge *n+1*. A transfer on a valid/ready pair takes place at an
edge where both are 1. Vectors are little-endian: bit 0 is the least
significant.

Symbol mapping
--------------

Host data
~~~~~~~~~

One beat of ``map_lane`` carries ``GROUPS`` groups of 22 bits on
``host_data``. Group *g* occupies bits ``22g+21`` to ``22g``. Within a group,
bits 7 to 0 are the shaping index *a* and bits 21 to 8 are the coset bits
``c[13:0]`` (group bit 8 is ``c[0]``).

Codebook
~~~~~~~~

Each partition holds ``GROUPS`` codebook SRAMs of 256 words by 32 bits, which
normally all hold the same table. Group *g* reads word *a* of SRAM *g*. The
word holds eight 4-bit shaping fields. Field *k* (bits ``4k+3`` to ``4k``)
belongs to symbol lane ``8g+k``.

Coset labels
~~~~~~~~~~~~

The 14 coset bits of a group are expanded into 24 label bits ``l[23:0]``.
Label bit *n* is the parity (XOR) of ``c & M[n]``, with the masks below.
Bits 0 to 13 are systematic. Symbol lane ``8g+k`` receives the 3-bit label
``L_k = l[3k+2:3k]``.

====  ========  ====  ========  ====  ========
 n    M[n]       n    M[n]       n    M[n]
====  ========  ====  ========  ====  ========
 0    0x0001     8    0x0100     16   0x0B9D
 1    0x0002     9    0x0200     17   0x3471
 2    0x0004     10   0x0400     18   0x19C6
 3    0x0008     11   0x0800     19   0x26B8
 4    0x0010     12   0x1000     20   0x0E5B
 5    0x0020     13   0x2000     21   0x31AD
 6    0x0040     14   0x1F03     22   0x1A77
 7    0x0080     15   0x2C6A     23   0x2F1C
====  ========  ====  ========  ====  ========

Level index
~~~~~~~~~~~

With shaping field ``f`` of symbol lane *i* and its label ``L``, the level
index is ``x0 = (f[2:0] + L) mod 8``, and ``x = 7 - x0`` when ``f[3]`` is 1,
otherwise ``x = x0``.

Precoder
~~~~~~~~

The precoder runs ``p[i] = (p[i-1] + x[i]) mod 8`` over symbol lanes 0 to
``LANES-1`` in that order. ``p[-1]`` is the precoder state *s*, which equals
``p[LANES-1]`` of the previous live beat. The state is 0 for the first live
beat after reset and after every enable of the lane (see `Live beats`_).

Amplitude table
~~~~~~~~~~~~~~~

The active amplitude table holds eight 8-bit codes, one per level. Symbol lane
*i* of a live beat leaves as ``dac_code[8i+7:8i] = table[p[i]]``. Every beat
is mapped with one whole table: a commit never takes effect inside a beat.

Live beats
~~~~~~~~~~

At every edge at which ``host_ready`` is 1, the lane launches a live beat.
The beat is the host beat if ``host_valid`` is also 1 (a transfer) and an idle
beat otherwise. An idle beat is an all-zero group in every position, so it
reads codebook word 0 and has coset bits 0. Idle beats pass through the
precoder like host beats, so the state changes in every cycle in which the
lane is live.

At an edge at which ``host_ready`` is 0, the lane launches a dead beat. A dead
beat leaves the precoder state at 0 and gives ``dac_code`` = 0 and
``dac_valid`` = 0.

Latency
~~~~~~~

A beat launched at edge *n* is on ``dac_code`` during cycle *n+7*, and the
DAC driver captures it at edge *n+8*: the latency is 8 cycles. ``dac_valid``
is 1 during that cycle exactly when the beat was a transfer.
The latency is the same at the partition ports and at the top-level pins,
because the top has only buffers on these paths.

Partition ``map_lane``
----------------------

Ports
~~~~~

Every input is registered at the partition boundary and every output comes
from a register, except ``clk`` and the scan inputs. ``rst_n`` is a
synchronous, active-low reset that the top has already synchronized. With
``rst_n`` sampled 0 at edge *n*, ``host_ready`` is 0 from cycle *n* and the
partition's registers take the reset at edge *n+1*.

==================  =====  ====================  ======  =================================
port                dir    width                 edge    meaning
==================  =====  ====================  ======  =================================
clk                 in     1                     south   core clock
rst_n               in     1                     south   synchronous reset, active low
host_valid          in     1                     west    host beat valid
host_ready          out    1                     west    lane live, beat accepted
host_data           in     22*GROUPS             west    host beat
dac_valid           out    1                     east    DAC beat carries host data
dac_code            out    8*LANES               east    DAC codes, lane 0 at the north
cfg_enable          in     1                     south   lane enable
cfg_cb_we           in     1                     south   codebook write strobe
cfg_cb_re           in     1                     south   codebook read strobe
cfg_cb_addr         in     8                     south   codebook word
cfg_cb_sel          in     3                     south   codebook SRAM (group)
cfg_cb_wdata        in     32                    south   codebook write data
cfg_cb_rdata        out    32                    south   codebook read data
cfg_cb_rvalid       out    1                     south   read data valid, one cycle
cfg_amp_we          in     1                     south   shadow table write strobe
cfg_amp_level       in     3                     south   shadow table level
cfg_amp_code        in     8                     south   shadow table code
cfg_amp_commit      in     1                     south   copy shadow table to active
tap_sel             in     6                     south   tap symbol lane
tap_level           out    3                     south   tapped level ``p[i]``
tap_prev_level      out    3                     south   tapped preceding level ``p[i-1]``
tap_code            out    8                     south   tapped DAC code
scan_mode           in     1                     south   test mode
scan_en             in     1                     south   scan shift enable
scan_in             in     8                     south   chain inputs, one per stripe
scan_out            out    8                     south   chain outputs
==================  =====  ====================  ======  =================================

The scan outputs are 0 in the RTL. The chains are stitched during layout.

Enable and drain
~~~~~~~~~~~~~~~~

``host_ready`` follows ``cfg_enable`` with a delay of 2 cycles in both
directions (``cfg_enable`` sampled 1 at edge *n* gives ``host_ready`` = 1 in
cycle *n+1*). After ``host_ready`` falls, the beats already launched leave
with their normal latency. From cycle *n+7* on, where *n* is the first edge
at which ``host_ready`` is 0, ``dac_code`` is 0 and ``dac_valid`` is 0. The
stripe clock gates then close. The partition counts as drained 12 cycles after
``cfg_enable`` is sampled 0. The top keeps its own count (see `Lanes`_).

Codebook port
~~~~~~~~~~~~~

The top uses the codebook port only while the lane is drained. A write
(``cfg_cb_we``) writes ``cfg_cb_wdata`` to word ``cfg_cb_addr`` of SRAM
``cfg_cb_sel``. A read (``cfg_cb_re``) returns the word on ``cfg_cb_rdata``
with ``cfg_cb_rvalid`` = 1 during cycle *n+4*, where *n* is the edge that
samples the strobe. ``cfg_cb_rdata`` is held between reads. Strobes are at least 8
cycles apart. The SRAMs sit behind their own clock gate, which opens for a
configuration access or while the lane is live, never behind the stripe
gates.

Amplitude table port
~~~~~~~~~~~~~~~~~~~~

``cfg_amp_we`` writes ``cfg_amp_code`` into level ``cfg_amp_level`` of the
shadow table. ``cfg_amp_commit`` copies the shadow table into the active
table replicas between two beats. The top sends a push as eight writes on
consecutive cycles followed by the commit on the next cycle, and sends
nothing else to the port during a push.

Monitor tap
~~~~~~~~~~~

The top holds ``tap_sel`` stable for at least 4 cycles before it reads the
tap. The tap outputs during cycle *n* describe symbol lane ``tap_sel`` of the
beat that was on ``dac_code`` during cycle *n-1*: its level ``p[i]``, its
preceding level ``p[i-1]`` (``p[-1]`` for lane 0 is the state used for that
beat) and its DAC code. For a dead beat all three are 0.

Top level ``gondel_map``
------------------------

Ports
~~~~~

Lane *l* uses slice *l* of each lane vector (``host_data[176l+175:176l]``,
``dac_code[512l+511:512l]`` for ``LANES`` = 64).

======================  =====  ==========  ======  ========  ======================================
port                    dir    width       edge    clock     meaning
======================  =====  ==========  ======  ========  ======================================
clk                     in     1           south             core clock, 1.0 GHz
axi_clk                 in     1           south             AXI clock, ``clk``/2, edges aligned
mon_clk                 in     1           south             monitor ADC clock, 200 MHz
rst_n                   in     1           south   async     core reset
axi_rst_n               in     1           south   async     AXI reset
mon_rst_n               in     1           south   async     monitor reset
host_valid              in     4           west    clk       per lane
host_data               in     4*22*G      west    clk       per lane
host_ready              out    4           west    clk       per lane
dac_code                out    4*8*LANES   east    clk       per lane, lane 0 at the north
dac_valid               out    4           east    clk       per lane
s_axi_awvalid           in     1           south   axi_clk
s_axi_awready           out    1           south   axi_clk
s_axi_awaddr            in     16          south   axi_clk
s_axi_awprot            in     3           south   axi_clk   ignored
s_axi_wvalid            in     1           south   axi_clk
s_axi_wready            out    1           south   axi_clk
s_axi_wdata             in     32          south   axi_clk
s_axi_wstrb             in     4           south   axi_clk
s_axi_bvalid            out    1           south   axi_clk
s_axi_bready            in     1           south   axi_clk
s_axi_bresp             out    2           south   axi_clk   OKAY (0) or SLVERR (2)
s_axi_arvalid           in     1           south   axi_clk
s_axi_arready           out    1           south   axi_clk
s_axi_araddr            in     16          south   axi_clk
s_axi_arprot            in     3           south   axi_clk   ignored
s_axi_rvalid            out    1           south   axi_clk
s_axi_rready            in     1           south   axi_clk
s_axi_rdata             out    32          south   axi_clk
s_axi_rresp             out    2           south   axi_clk   OKAY (0) or SLVERR (2)
mon_strobe              out    1           south   clk       sample request, one cycle
mon_strobe_tag          out    8           south   clk       request tag
mon_strobe_lane         out    2           south   clk       optical lane
mon_strobe_symbol       out    6           south   clk       symbol lane
mon_sample_valid        in     1           south   mon_clk   sample valid
mon_sample              in     10          south   mon_clk   ADC sample, unsigned
mon_sample_tag          in     8           south   mon_clk   tag of the sample
scan_mode               in     1           south             test mode
scan_en                 in     1           south             scan shift enable
scan_in                 in     40          south             chain inputs
scan_out                out    40          south             chain outputs
======================  =====  ==========  ======  ========  ======================================

``scan_in[8l+c]`` and ``scan_out[8l+c]`` belong to chain *c* of lane *l*.
Bits 32 to 39 are the top's own chains. ``scan_mode`` and ``scan_en`` are 0
in functional operation.

``axi_clk`` is ``clk`` divided by two in the chip's clock unit. Every rising
edge of ``axi_clk`` coincides with a rising edge of ``clk``. ``mon_clk`` is
asynchronous to both.

Lanes
~~~~~

Writing bit *l* of ``LANE_ENABLE`` to 1 enables lane *l*. ``host_ready[l]``
rises no later than 16 cycles after ``s_axi_bvalid`` of the write rises, and
never before the tables have been pushed after a core reset (see `Resets`_).
A write before that push has ended raises ``host_ready[l]`` no later than
16 cycles after ``LANE_STATUS[8]`` falls. Writing the bit to 0 disables the
lane. ``host_ready[l]`` falls no later than 16 cycles after ``s_axi_bvalid``
of the write rises, the accepted beats leave with the fixed latency, and
``dac_code`` and ``dac_valid`` of that lane are then 0 until the lane is
enabled again. The lane is drained, shown in ``LANE_STATUS[4+l]``, no later
than 40 cycles after ``s_axi_bvalid`` of the write rises, and never while a
beat it accepted is still in the partition. A codebook access to lane *l* is
performed only while the lane is disabled and drained.

Register map
~~~~~~~~~~~~

All registers are 32 bits wide and sit in the core domain. Bits not listed
read as 0, and writes to them are ignored. Counters saturate at 0xFFFF and are
cleared only by a core reset.

==============================  ======  ==================================================  =============
address                         access  content                                             reset
==============================  ======  ==================================================  =============
0x0000 ``ID``                   RO      0x474D in [31:16], revision in [15:8],              0x474D0240
                                        ``LANES`` in [7:0]
0x0004 ``LANE_ENABLE``          RW      [3:0] lane enables                                  0
0x0008 ``LANE_STATUS``          RO      [3:0] ``host_ready``, [7:4] drained, 0 while the    0x000000F0
                                        lane is enabled once the push after a core reset
                                        has ended, [8] table push pending or running
0x0010 ``ADAPT_CTRL``           RW      [0] adaptation enable                               0
0x0014 ``ADAPT_INTERVAL``       RW      [15:0] strobe interval, values below 8 act as 8     64
0x0018 ``ADAPT_TIMEOUT``        RW      [15:0] tag time-out, values below 16 act as 16      1024
0x001C ``ADAPT_STEP``           RW      [3:0] offset step, 0 acts as 1, values above 8      1
                                        act as 8
0x0020 ``ADAPT_SAMPLES``        RW      [15:0] samples per update, 0 acts as 1              256
0x0024 ``ADAPT_STATUS``         RO      [3:0] outstanding tags, [4] clear pass running,     0
                                        [5] update running, [15:8] next tag
0x0028 ``SAMPLE_COUNT``         RO      [15:0] samples accumulated                          0
0x002C ``STALE_COUNT``          RO      [15:0] samples dropped, tag not outstanding         0
0x0030 ``FULL_COUNT``           RO      [15:0] samples dropped, FIFO full                   0
0x0034 ``TIMEOUT_COUNT``        RO      [15:0] tags retired by time-out                     0
0x0038 ``UPDATE_COUNT``         RO      [15:0] updates completed                            0
0x0100 + 8l ``BASE_LO(l)``      RW      byte *v*: base code of level *v* (0 to 3), lane l   see below
0x0104 + 8l ``BASE_HI(l)``      RW      byte *v*: base code of level *v+4*, lane l          see below
0x0200 + 8l ``OFFSET_LO(l)``    RO      byte *v*: signed offset of level *v*, lane l        0
0x0204 + 8l ``OFFSET_HI(l)``    RO      byte *v*: signed offset of level *v+4*, lane l      0
0x0300 + 4v ``REF(v)``          RO/RW   [9:0] reference sample of level *v*                 64 + 128v
0x4000 + 8e ``ERR_SUM(e)``      RO      sum of the errors of entry *e*, 32-bit two's        cleared
                                        complement (error SRAM bits 31 to 0)
0x4004 + 8e ``ERR_COUNT(e)``    RO      number of samples of entry *e* (error SRAM bits     cleared
                                        63 to 32)
0x8000 + 0x2000l + 0x400s + 4a  RW      codebook word *a* of SRAM *s* in lane *l*           undefined
==============================  ======  ==================================================  =============

The map above is that of revision 2, whose ``ID[15:8]`` reads 0x02. Revision 1
differs in two fields. Its ``ID`` reads 0x474D0140, and its ``ADAPT_STEP``
acts with every value from 1 to 15 (0 acts as 1), so that an offset can move by
up to 15 in one update. In both revisions ``ADAPT_STEP`` reads back the value
written.

``REF(v)`` is read-write. The base codes reset to 0x00, 0x24, 0x49, 0x6D,
0x92, 0xB6, 0xDB and 0xFF for levels 0 to 7 in every lane. Error SRAM
entry *e* is ``{lane[1:0], level[2:0], preceding level[2:0]}``.

AXI responses
~~~~~~~~~~~~~

The slave serves one transaction at a time. It accepts a write when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are 1, raising ``s_axi_awready`` and
``s_axi_wready`` together for one cycle. A read is accepted with
``s_axi_arready``. A write is waiting only while both its valid signals are
1. When a write and a read are both waiting, the write is served first. The
slave chooses at the edge at which it raises its ready outputs, from the valid
signals that it samples there, so a write whose valid signals rise after that
edge waits for the read. The slave accepts no transaction while the core
domain is in reset and takes a waiting one once the reset has ended. The
response is held until ``s_axi_bready`` or ``s_axi_rready`` takes it. The
response takes a bounded time, up to 600 cycles when an update scan holds it
off.

A transaction ends with SLVERR, with no effect and read data 0, in these
cases:

* the address is not in the map, or is not a multiple of 4;
* a write to a read-only register or to the error SRAM;
* a write with ``s_axi_wstrb`` other than 0xF, except to ``BASE_LO`` and
  ``BASE_HI``, where each strobe bit writes one level;
* a codebook access to a lane that is enabled or not yet drained;
* an access that a core reset meets after it was accepted.

Everything else ends with OKAY.

Amplitude tables
~~~~~~~~~~~~~~~~

The table of lane *l* is ``clamp(base + offset, 0, 255)`` per level, where
the offsets are held by the adaptation unit and are 0 while adaptation is
off. A push loads all eight levels of one lane into its shadow table and
commits them, as one sequence that nothing interrupts. Pushes are started by:

* an OKAY write to ``BASE_LO(l)`` or ``BASE_HI(l)`` (lane *l*), also one
  with ``s_axi_wstrb`` = 0, which changes no code;
* the end of an update scan (all four lanes);
* a write that clears ``ADAPT_CTRL[0]`` (all four lanes, after the offsets
  are cleared);
* the end of a core reset (all four lanes).

A push for a lane that is already pending is not repeated. Pending lanes are
pushed one at a time in round-robin order, starting after the lane pushed
last, so that repeated writes to one lane cannot hold back the others. A base write is performed between pushes,
never during one, and waits while an update scan changes the offsets. Each
push reads base and offset values at its start.
Every committed table therefore equals ``clamp(base + offset)`` for one set of
values. A write's new table is in use on ``dac_code`` no later than 64 cycles
after its OKAY response is taken at the port. The tables pushed after an
update, a disable and a core reset are in use no later than 64 cycles after
``ADAPT_STATUS[5]`` falls, after the later of the disabling write's response
and the end of a running update, and after ``rst_n`` is released.
``LANE_STATUS[8]`` is 1 while any push is pending or running, which includes
the push after a core reset.

Adaptation
~~~~~~~~~~

Changing ``ADAPT_CTRL[0]`` from 0 to 1 starts a clear pass, which writes zero
to all 256 entries of the error SRAM, and strobing starts after it. Turning
adaptation on while an update is running starts the clear pass when that
update ends. Until then samples are taken as usual. A clear pass also runs
after every core reset, and ``ADAPT_STATUS[4]`` is 1 while it runs.

**Strobes.** While adaptation is enabled, no clear pass or update is running,
fewer than 8 tags are outstanding, the tag that the strobe would take is not
outstanding and at least one lane is live, a strobe is issued once
``ADAPT_INTERVAL`` cycles have passed since the previous strobe and since
strobing last became possible. The two strobes that follow a write of
``ADAPT_INTERVAL`` may be spaced by the old or the new value. The optical
lane is chosen round-robin among live lanes, starting after the lane of the
previous strobe (lane 0 first after reset). The symbol lane is ``r[5:0]`` of
a 16-bit LFSR ``r``, reduced by ``LANES`` if it is ``LANES`` or more. The LFSR is seeded with
0xACE1 by a core reset and advances once per strobe, before its value is
used, as ``r = {r[14:0], r[15] ^ r[13] ^ r[12] ^ r[10]}``. The tag is an
8-bit counter, 0 after a core reset, incremented after each strobe. A lane is
live for strobing while its ``host_ready`` is 1. The unit decides a strobe
8 cycles before it is issued. If adaptation is turned off or an update starts
in between, that strobe is cancelled, and the LFSR, tag and round robin
advance only for strobes that are issued.

``mon_strobe`` is 1 for one cycle per strobe, and ``mon_strobe_tag``,
``mon_strobe_lane`` and ``mon_strobe_symbol`` carry the strobe's values from
that cycle until the next strobe. A strobe during cycle *t* names symbol lane
``mon_strobe_symbol`` of the beat that was on ``dac_code`` of lane
``mon_strobe_lane`` during cycle *t-4*. The unit stores the context of that
symbol (optical lane, symbol lane, level, preceding level and DAC code) in the
context SRAM at the tag.

**Samples.** The monitor returns a sample as one transfer on
``mon_sample_valid`` with ``mon_sample`` and ``mon_sample_tag``, at a
``mon_clk`` edge. The sample FIFO holds 8 samples. A sample that finds it
full is dropped and counted in ``FULL_COUNT``. A sample whose tag is not
outstanding is dropped and counted in ``STALE_COUNT``. Otherwise the tag is
retired, the context is read, and the error ``sample - REF(level)`` (signed)
is added to the sum, and 1 to the count, of error entry ``{lane, level,
preceding level}``. ``SAMPLE_COUNT`` counts these samples. A tag still
outstanding ``ADAPT_TIMEOUT`` cycles after its strobe is retired and counted
in ``TIMEOUT_COUNT``. The time-out in force at the strobe applies. When a
sample reaches the tag check in the cycle of its tag's time-out, the sample is
taken.

**Tag reuse.** The tag counter wraps after 256 strobes. With a long time-out
and a lost sample a tag can still be outstanding when the counter comes round
to it. Strobing then waits, as if it were not possible, until that tag has
retired by its sample or its time-out, so no two outstanding strobes ever
share a tag and a sample always names one context. A sample that returns after
its tag has timed out is stale and is dropped, unless the tag has been issued
again in the meantime. That takes at least 256 strobes, which is at least
256 × 8 = 2,048 cycles at the shortest interval. A sample reaches the tag
check up to 7 cycles after the ``mon_clk`` edge that transfers it, and later
while a clear pass holds samples off, during which time-outs run on. The
monitor's latency, from the strobe to that edge, must therefore stay below
``ADAPT_TIMEOUT`` - 7 cycles and below 256 times the interval in force.

**Update.** An update starts only while adaptation is enabled. After
``ADAPT_SAMPLES`` accumulated samples, counted from the last clear pass or
update scan, strobing stops and the unit waits until no tag is outstanding.
``ADAPT_STATUS[5]`` is 1 from then until the scan ends. It then reads and
clears the 256 error entries in ascending order. For each lane and level, *S* is the sum of
the eight entries of that level. The offset moves by the step in force (``ADAPT_STEP``) down when
*S* > 0 and up when *S* < 0, and saturates at -128 and 127. It stays when
*S* = 0. All four lanes are then pushed, ``UPDATE_COUNT`` increments and
strobing resumes.

**Disable.** Clearing ``ADAPT_CTRL[0]`` stops new strobes. A running update
finishes. The offsets are then cleared and all four lanes are pushed. Samples
for tags still outstanding are accumulated as usual.

**Access order.** Both SRAMs are single-port. On the context SRAM a sample's
read goes ahead of a strobe's write, which is delayed by one cycle. On the
error SRAM a sample's read-modify-write goes ahead of an AXI read, and an
update scan or a clear pass holds off samples and AXI reads until it ends. An
update scan also holds off base writes, because it changes the offsets one
level at a time.
Two read-modify-writes of one entry never overlap, so no sample is lost. An
AXI read of an entry returns its value either before or after a sample in
flight to that entry, and a sample in flight when ``REF(v)`` is written uses
the old or the new value. Both orders are free.

Codebook access
~~~~~~~~~~~~~~~

A codebook write stores the full 32-bit word. A read returns the word last
written. While the lane is enabled, or disabled but not yet drained, both
end with SLVERR and leave the SRAM unchanged. The register port performs one
transaction at a time, so a codebook access and a ``LANE_ENABLE`` write never
overlap. A ``LANE_ENABLE`` write that enables a lane after a codebook write
sees the new word from its first live beat on.

Resets
~~~~~~

Each reset pin is asynchronous at the pin. Its assertion and its release both
pass a three-stage synchronizer in the reset's own clock domain, so that no
register, SRAM enable or clock-gate enable sees an asynchronous edge.
Numbering the ``clk`` edges from the one at which the core synchronizer's
first stage takes the fall of ``rst_n`` as edge 1, the synchronized core reset
asserts at edge 3. The partitions see it 2 cycles later through their boundary
registers, and the register file, bridge and adaptation unit through two
registers of their own, so all of them take the reset at edge 6 and leave it
at the same edge after the release. In test mode the pin reaches their reset
directly. The AXI slave raises no ready output from edge 4 until the logic
behind it has left reset, so an access whose valid signals it first samples at
edge 4 or later waits and is served after the reset. One that it accepted
earlier completes its handshake by edge 5, and one whose handshake completes
at edge 4 or 5 ends with SLVERR. ``host_ready`` falls at edge 5, so no beat is
transferred from edge 6 on. Every clock must run during a reset. Host beats
transferred between the fall of ``rst_n`` and the fall of ``host_ready`` are
discarded with every other beat in the pipeline.

=============  ============================================  ======================================
reset          what it resets                                what the ports do
=============  ============================================  ======================================
``rst_n``      partitions, register file, adaptation unit,   ``host_ready`` = 0, ``dac_valid`` = 0
               push sequencer, read side of the sample       and ``dac_code`` = 0 from at most 6
               FIFO, and through a synchronizer the write    cycles after the fall until after
               side of the sample FIFO                       the reset push; the AXI port accepts
                                                             no transaction until the reset has
                                                             ended; samples are ignored
``axi_rst_n``  AXI protocol logic, and through the bridge    ready outputs 0, ``bvalid`` and
               the cancellation of any request waiting in    ``rvalid`` 0, until the bridge is
               the core domain                               idle; traffic and registers go on
``mon_rst_n``  sample FIFO on both sides                     samples are ignored while either side
                                                             is in reset; outstanding tags retire
                                                             by sample or time-out
=============  ============================================  ======================================

Minimum lengths, long enough for the synchronizers, the partition boundary
registers and the transfer of each reset to the other side of the sample FIFO:

=============  =====================
reset          minimum low time
=============  =====================
``rst_n``      32 ``clk`` cycles
``axi_rst_n``  8 ``axi_clk`` cycles
``mon_rst_n``  8 ``mon_clk`` cycles
=============  =====================

After ``rst_n`` is released the register file holds its reset values, the
precoder state is 0 and the tables are pushed from the base codes. A core
reset with every lane disabled still resets every partition register that
controls an output, because the stripe clock gates are held open during
reset.

An AXI reset alone cancels a request that waits in the core domain and
discards the response of one already performed. A write that was performed
before the reset keeps its effect. The ready outputs stay 0 until the bridge
reports idle, so the first transaction after the reset gets its own response.

A monitor reset empties the FIFO on both sides. Samples at the first three
``mon_clk`` edges after the release of ``rst_n`` or ``mon_rst_n`` are ignored,
and those from the fifth edge on are taken. Samples that arrive while
either side is in reset are ignored and not counted, because the counting
logic is either in reset or cannot see them.

Scan and test
~~~~~~~~~~~~~

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) every clock runs at
100 MHz and every flip-flop is on a chain of at most 500 flip-flops within one
clock domain. In test mode the reset synchronizers pass the reset pins
directly, and the clock gates are open.

Test plan
---------

The top-level testbench (``tb/gondel_map_tb.sv``) drives every port of
``gondel_map`` and compares the outputs in every cycle with a model written
from this page. A run is chosen with ``+test=NAME`` and ``+seed=N`` (1 when
omitted), and the runs listed in ``design.json`` are those of sign-off. The
partition is checked by the same runs.

Tag reuse is covered by ``tag_reuse`` at an ``ADAPT_TIMEOUT`` of 0xFFFF and
an ``ADAPT_INTERVAL`` of 8. The monitor model loses the samples of two tags
of the first round and returns one sample after its tag has timed out and
before the tag is issued again. The run checks at every strobe that its tag is
not outstanding, that strobing waits on the lost tag and resumes once the tag
has timed out, that the late sample is counted as stale, the counters and
``ADAPT_STATUS`` while strobing waits and at the end, and every error entry
against the model.
The run ends with four rounds at an ``ADAPT_INTERVAL`` of 32 in which a tag
times out in the cycle of a strobe. In round *k* (0 to 3) the time-out is
4 + *k* intervals and only the first *k* tags are answered, each after tag *k*
has been strobed, so tag *k* times out in the cycle of the strobe that finds
4 + *k* tags outstanding. Once every tag of a round has timed out,
``ADAPT_STATUS`` must show none outstanding.

In ``adapt``, adaptation is turned off and on again while an update waits for
its tags, and each outstanding tag is then answered. Every such sample must be
taken at once (``SAMPLE_COUNT``, ``ADAPT_STATUS`` and its error entry are read
after each), the update must end on the last of them, and the clear pass and
strobing must follow it.

Each reset requirement and the run that covers it are listed below. Unless
stated otherwise, a reset is held for its minimum low time and released at a
random phase of its clock.

=============================  ====================  ====================================================
requirement                    run                   what the run checks
=============================  ====================  ====================================================
``rst_n`` alone                ``reset_core``        A core reset with a write open and accesses during
                                                     it. ``host_ready``, ``dac_code``, ``dac_valid`` and
                                                     ``mon_strobe`` are 0 from 6 cycles after the fall,
                                                     no ready output is 1 from 6 cycles after the fall,
                                                     the open write ends with OKAY or SLVERR, accesses
                                                     presented 12 cycles into the reset wait and end
                                                     with OKAY after it, and the registers, counters
                                                     and all 256 error entries read their reset values
                                                     after the reset push. Further resets while an
                                                     update scan holds samples in the FIFO (none is
                                                     counted afterwards) and with every lane disabled,
                                                     each with accesses presented during it.
``axi_rst_n`` alone            ``reset_axi``         AXI resets with a read open, with a read held off by
                                                     an update scan, after a write response was on the
                                                     port (the write keeps its effect), before a write
                                                     response and while idle. Ready and valid outputs
                                                     are 0 during the reset, and registers, host traffic
                                                     and strobing go on.
``mon_rst_n`` alone            ``reset_mon``         Monitor resets with the FIFO full during an update
                                                     scan and with single samples in flight. Samples in
                                                     the FIFO and samples during the reset are neither
                                                     taken nor counted, and their tags retire by a later
                                                     sample or by time-out. A saturated ``STALE_COUNT``
                                                     keeps its value through monitor and AXI resets.
each reset in traffic          ``reset_core``,       Host beats on every lane (60 to 100% valid) and
                               ``reset_axi``,        strobes and samples in flight when the reset falls.
                               ``reset_mon``         Every live beat on ``dac_code`` is compared before,
                                                     during and after the reset.
accesses and host beats at     ``reset_core``        Core resets with a write to ``ADAPT_INTERVAL`` and a
the fall of ``rst_n``                                read of ``ID`` whose valid signals rise from 4
                                                     cycles before to 6 cycles after the fall, in both
                                                     ``axi_clk`` phases, and one lane in traffic with
                                                     ``host_valid`` held at 1. No AXI request is accepted
                                                     and no host beat is transferred from edge 6 until 3
                                                     edges after the release. An access first sampled at
                                                     edge 4 or later ends with OKAY after the reset and
                                                     takes effect, and one accepted at edge 4 or 5 ends
                                                     with SLVERR and leaves the reset value.
first cycle after ``rst_n``    ``reset_core``        A read is presented in the first ``axi_clk`` cycle
                                                     after the release (OKAY with the ``ID`` value), host
                                                     beats are offered from the first cycle and
                                                     ``host_ready`` stays 0 until the reset push, and a
                                                     sample at the first ``mon_clk`` edge is ignored.
first cycle after              ``reset_axi``         The first read and the first write are presented in
``axi_rst_n``                                        the first ``axi_clk`` cycle after the release and
                                                     get their own OKAY response and data.
first cycle after              ``reset_mon``         A sample for an outstanding tag at the first
``mon_rst_n``                                        ``mon_clk`` edge after the release is ignored and its
                                                     tag stays outstanding. Sent again, it is taken and
                                                     accumulated once.
each at its minimum length     ``reset_core``,       Pulses of 32 ``clk``, 8 ``axi_clk`` and 8 ``mon_clk``
alone                          ``reset_axi``,        cycles. The pulses that test the first ``mon_clk``
                               ``reset_mon``         edge are held up to one ``mon_clk`` cycle longer.
all together at minimum        ``reset_all``         All three resets fall together after random set-up
length                         ``+seed=1``,          and traffic and rise after their minimum lengths.
                               ``+seed=2``           Reset values, error entries and counters are read
                                                     back, and adaptation then completes an update.
from a random start state      ``reset_all``         The power-on holds each reset for its minimum
                               ``+seed=1``,          length. The four-state simulator starts with every
                               ``+seed=2``           register unknown, and the sign-off command's
                                                     gate-level runs start from random register and SRAM
                                                     contents and from all ones.
a reset in each cycle of a     ``reset_all``         Core resets 0 to 11 cycles after an AXI transfer is
transfer between clocks        ``+seed=1``,          accepted and AXI resets in each ``clk`` cycle of the
                               ``+seed=2``           first 12 of one, reads and writes alternating. Core
                                                     and monitor resets 0 to 19 cycles after a sample's
                                                     ``mon_clk`` edge, which spans the sample's crossing,
                                                     its read and the return of the read pointer. The two
                                                     seeds use two phases of ``mon_clk`` against
                                                     ``clk``.
=============================  ====================  ====================================================
