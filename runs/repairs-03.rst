Repairs 03: ports closed ahead of a core reset, every level laid out and signed off again
=========================================================================================

The AXI slave decided at an ``axi_clk`` edge from the synchronized core reset
that it sampled there, and its handshake completed at the next ``axi_clk``
edge, two ``clk`` cycles later. The synchronized reset asserts at edge 3 after
the fall of ``rst_n`` and the register file, bridge and adaptation unit took it
at edge 4, so a handshake decided at edge 2 (or at edge 3 in the other phase)
completed after the logic behind the port had entered reset and ended with
SLVERR, and the access was lost. At the host port ``host_ready`` is the lane's
``ready_q``, which the lane's reset cleared only at edge 6, the edge at which a
beat could still be transferred and then discarded.

Withdrawing the AXI ready outputs at edge 3 would leave a ``clk`` register, an
AND2 and the port buffer one ``clk`` cycle less the 900 ps output budget: 8.9
ps at SS with ideal wires and clocks (SLVT cells, the sign-off timer on the
kit's Liberty alone), and nothing at the grade's 818 ps. At edge 2 only the
synchronizer's first stage has seen the fall, and the crossings check lets that
stage feed nothing but the second. So the logic behind the port now takes the
reset through two registers of its own, at edge 6 like the partitions'
registers, and the slave raises no ready output and no request once the
synchronized reset has asserted (``rtl/gondel_map.sv``, ``rtl/axi_regs.sv``,
commits 6db3452 and 5ce7e5e). In test mode the pin passes the two registers, as
it passes the synchronizers. The lane's ``ready_q`` also takes the partition's
``rst_n`` input, so ``host_ready`` falls at edge 5 (``rtl/lane_input.sv``).
``doc/interface.rst``, Resets, states the edges: an access first sampled at
edge 4 or later waits and is served after the reset, one whose handshake
completes at edge 4 or 5 ends with SLVERR, and no beat is transferred from
edge 6.

``reset_core`` now ends with 22 core resets that present a write and a read
with their valid signals rising in each cycle from 4 before to 6 after the
fall, in both ``axi_clk`` phases, with one lane in traffic, and every run fails
on an AXI handshake or a host beat from edge 6 (commit 1843487). On the RTL
before the repair it fails with 29 errors, each a host beat at edge 6. Its AXI
checks pass there as well, because the specification now places the reset of
the logic behind the port at edge 6 and a handshake at edge 4 or 5 ends with
SLVERR in both designs. The reading of the new specification gave the design
review's cases C1 to C6.

Revision 2's change file was written again on the new base netlist (commit
98cc464: 44 edits, 18 nets, no cell changed) and the top's power check counts
each partition at the power of the partition that is handed off, 17.99 mW
(20.62 mW in the grade), from a power check of the same partition layout in the
working build (commit cf4c8f0).

Run
---

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
1747ecd, on this machine, with the two chains (base and grade) side by side on
7 cores each; CI ran beside it at the lowest priority for its first 33
minutes. The final DEF and GDS come from that checkout. The levels' verdicts,
in the order in which they came out:

=====================  ==========  ============================================
level                  verdict     checks
=====================  ==========  ============================================
``map_lane``           OPEN        27 passed; open: mutants (pending, tool)
``map_lane_1100``      OPEN        27 passed; open: mutants (pending, tool)
``gondel_map``         OPEN        28 passed; open: levels (pending)
``gondel_map_1100``    OPEN        28 passed; open: levels (pending)
``gondel_map_rev2``    OPEN        29 passed; open: levels (pending)
=====================  ==========  ============================================

The mutant check failed as in every run since release 1.0: with no mutant on,
the workload run fails on the RTL as the check's simulator builds it (symbol
39 reads ff), ``runs/mutants-01.rst``.

Partitions
----------

==============================  =============================  =============================
figure                          ``map_lane``                   ``map_lane_1100``
==============================  =============================  =============================
setup at SS                     +31.3 ps (``cfg_cb_wdata``     +0.1 ps (``cfg_amp_commit``
                                into its register)             into its register)
hold at SS, FF                  +39.5, +11.1 ps                +34.4, +12.3 ps
``clk`` port skew SS            13.2 ps                        12.1 ps
clock slew at TT                42.8 ps                        25.4 ps
power, workload at TT           17.987 mW, 8.353 mW logic      20.621 mW, 10.02 mW logic
static drop VDD, VSS            0.131%, 0.143%                 0.187%, 0.195%
cells, standard-cell area       9,297, 2,006 um2               9,440, 2,103 um2
coverage, lines and branches    100%, 100%                     100%, 100%
==============================  =============================  =============================

The partitions' power is the figure that the tops' power checks count for each
partition (``power.macro_mw.map_lane`` 17.99 and 20.62 mW), from the working
build's power check of the same layouts. The grade's partition meets 0.909 ns
by 0.1 ps at SS (+2.1 ps in run repairs-01), on a configuration input into
its register.

Tops
----

==============================  =============================  =============================
figure                          ``gondel_map`` (revision 2)    ``gondel_map_1100``
==============================  =============================  =============================
setup at SS                     +85.4 ps (``ADAPT_INTERVAL``   +51.8 ps (within the
                                into the strobe counter)       accumulator)
hold at SS, FF                  +31.1, +5.1 ps                 +30.7, +8.3 ps
clock slew at TT                44.3 ps                        20.7 ps
power, workload at TT           82.69 mW, 6.72 mW logic        95.49 mW, 8.60 mW logic
static drop VDD, VSS            1.129%, 1.027%                 1.295%, 1.177%
coverage, lines and branches    98.6%, 96.45% (base 96.43%)    98.6%, 96.45%
mutants                         28 of 30, 20 of 20             27 of 30, 20 of 20
standard-cell area              2,309 um2                      2,523 um2
==============================  =============================  =============================

Revision 2 changed 18 nets of the base layout with no cell added, removed,
resized or moved. Its frozen, equivalence and RTL checks passed, and its
timing, drop and power equal the base's within rounding.

The mutant check of the grade's top left mutant 13 alive, besides survivors
8 (a stripe clock gate held open, power only) and 28 (which the base leaves as
well): the compare that sets tag slot 3 valid ignores bit 2 of the free slot,
so a strobe into slot 7 in the cycle at which slot 3 retires keeps slot 3
valid. The base's draw catches it in ``adapt`` when that coincidence happens,
and at 0.909 ns the check's simulator left nothing that the bench reads. The
grade still passed the bar (90% against 85%). Commit dafb65f gives
``tag_reuse`` four rounds in which a tag times out in the cycle of a strobe at
each of slots 0 to 3. The grade top's mutant check run alone at that commit in
the working build (``--only mutants``, revision 2's sources of dafb65f)
caught mutant 13 in ``tag_reuse``: 28 of 30 and 20 of 20, survivors 8 and 28.

Own checks
----------

The run ended after 11,784 s with 66 steps passed and none failed: 35 of the
base (the builds and sign-off runs of its three levels, then every own check
and its self-test) and 31 of the grade (its two levels, then its own checks).
Their figures:

==============================  =============================  =============================
figure                          base                           grade 1100
==============================  =============================  =============================
flat setup SS, hold SS, FF      +84.3, +31.4, +7.0 ps          +32.6, +32.1, +8.4 ps
flat, into the partitions SS    +91.2 ps                       +120.6 ps
flat, out of the partitions SS  +149.9 ps                      +148.5 ps
top ``clk`` skew SS, FF         26.4, 29.4 ps                  8.8, 11.9 ps
top ``clk`` insertion SS, FF    -0.3, -1.9 ps                  +7.3, -7.7 ps
top ``axi_clk`` insertion SS    +6.7 ps                        +0.9 ps
spares, top                     420, 2.3% of logic cells       420, 2.1%
stage margin ``clk``            partition +5.5, top -4.4 ps    partition +0.9, top +3.3 ps
RC correlation                  signal -5.5%, clock +1.5%,     signal -5.7%, clock -2.0%,
                                register paths 1.3% mean       register paths 1.2% mean
drop sum VDD, VSS               1.261%, 1.170%                 1.481%, 1.373%
timing models                   every arc within 10 ps         every arc within 10 ps
mutant stand-in, partition      28 of 30, 20 of 20             28 of 30, 20 of 20
==============================  =============================  =============================

Revision 2's flat timing read within 3 ps of the base's.

Unchecked
---------

Release bars (``signoff run --release``) were not run. The mutant rerun of the
grade's top is the only check made after commit 1747ecd; the other levels'
mutant figures come from the bench before commit dafb65f, which only adds to
``tag_reuse``. ``runs/signoff.csv`` holds the figures that this run recorded.
