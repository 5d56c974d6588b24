Repairs 01: four faults mended in one layout of every level
===========================================================

Two faults of the top's RTL, one of the technology set-up and one of the speed
grade's partition constraints were mended together, and all five levels were
laid out again from the repaired sources by the flow as committed. The build
folder of earlier runs was not at hand, so every level was built from
synthesis on, which a new layout needs anyway: the set-up change reaches every
stage of both levels, and the RTL change renames the top's cells.

Adaptation turned on during an update
-------------------------------------

With ``ADAPT_SAMPLES`` reached, the update waits in phase ``WAIT`` until no tag
is outstanding, and its outstanding tags are retired by their samples. Turning
adaptation off and on again in that time raised the clear request, and
``hold`` in ``rtl/adapt_ctrl.sv`` held every sample off while the clear pass
was only requested. The clear pass could start only in phase ``NORMAL``, so
each waited for the other, every tag then retired by its time-out, and its
sample was dropped as stale. A requested clear pass now holds samples off only
in phase ``NORMAL`` (commit 9c89076). The other terms of ``hold`` were read
for the same hazard: the clear pass itself, ``START`` and ``SCAN`` each end
without a sample, and a strobe in flight when an update starts is dropped
within 8 cycles, so no other wait depends on a held sample.

The ``adapt`` run of the bench now turns adaptation off and on while an update
waits for five tags and answers each of them. On the RTL before the repair it
failed with 25 errors, the first ones::

    ERROR cycle 49829: SAMPLE_COUNT after a sample taken while the update waits reads 0000064d, expected 0000064e
    ERROR cycle 49865: ADAPT_STATUS reads 0000f035 after 1 of 5 tags of the update were answered
    ERROR cycle 49881: ERR_SUM(218) reads 00000000, model 00000013

AXI transfers during a core reset
---------------------------------

``rtl/axi_regs.sv`` raised its ready outputs in ``IDLE`` whenever the bridge
was idle, and a core reset holds the bridge idle, so a transfer was accepted
in the reset and ended with SLVERR, a write being lost. Both acceptance
conditions now also need the core reset released (commit 9a1f190), and a
waiting transfer is served once the reset has ended. No other port accepts a
transfer behind logic in reset: the sample FIFO's write side is held in reset
by the core reset through its synchronizer, and ``host_ready`` is a register
of the lane that its own reset clears at its first edge.

The ``reset_core`` run now presents accesses 12 cycles after the fall of
``rst_n`` in each of its three core resets, among them the read of ``ID`` and
the write of ``ADAPT_INTERVAL``, and fails on any ready output from 6 cycles
after the fall until the release. Before the repair it failed with 11 errors::

    ERROR cycle 2172: AXI ready output raised while the core domain is in reset
    write to REF(1) presented in the core reset accepted at cycle 2173, in the core reset that ended at cycle 2191
    read of ID presented in the core reset returns 00000000
    ADAPT_INTERVAL written in the core reset reads 00000040, expected 00000123

Both runs pass on the repaired RTL in the simulator and in the sign-off
command's bench (17 of 17), on revision 2's sources too. The sign-off mutant
check of the top then caught 28 of 30 and 20 of 20 in control logic, with the
survivors ``clock_gate.sv:8`` (a shadow gate enable held at 1) and
``adapt_ctrl.sv:100`` (``offset_hold`` without its pending and clear terms).

Wire capacitance of the set-up
-------------------------------

``flow/tech_setup.tcl`` multiplied every layer capacitance of the kit by 0.9,
a factor fitted to the sign-off extraction (runs rc-01 and rc-02). The clock
trees of both levels, priced on M5, and every estimate priced by layer used
the scaled values. The set-up now passes the kit's values on unchanged
(commit bcf99a6). The partition's placement estimates and all estimates from
global routes read the extraction rules, so the RC correlation target was met
at the first attempt, on the working build of that commit::

    signal_wire_cap  12134 nets, 15551.9 fF est, 16522.2 fF ext,  -5.9%  total within 10%  PASS
    clock_wire_cap     177 nets,   933.1 fF est,   942.4 fF ext,  -1.0%  total within 10%  PASS
    register_paths   200 worst endpoints, |est/ext-1| mean 1.3%, 90th 2.3%, total -0.8%  PASS

Grade partition output budget
-----------------------------

``constraints/map_lane_1100.sdc`` gave the configuration and tap outputs
650 ps, the base's 710 ps less 60 ps that nothing derived. The budget is now
the stated derivation's 710 ps, in the constraints, the grade's sign-off port
budgets and the plan (commit 35b942b). The partition keeps 169 ps of the
909 ps period for these outputs. Its worst paths are still configuration
inputs into their registers.

Revision 2
----------

The synthesis of the repaired top maps the step adder and the register read
mux afresh, so revision 2's change file was written again on the new netlist
with the same logic (commit 875034a): bits 1 and 2 of the step from the spare
NOR2 pair of group g05, bit 0 without the second ``sv0`` term, bit 8 of the
read data without the ``ID`` term and bit 9 with it through the spare AO22 of
group g04. It makes 42 edits on 20 nets, changes no cell, and the router
reports nothing. The change file of the release 1.3 layout is at commit
0415548.

Run repairs-01
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
acff57b, the base and the grade side by side, from 18:04 to 21:04 (10,810 s).
Every level was built from synthesis. The partitions' final DEF digests are
ce98a8d2 (base) and e0e12733 (grade), equal to the working build's.

=====================  ====================  ===========================================
level                  sign-off, run time    verdict
=====================  ====================  ===========================================
``map_lane``           2,592 s               OPEN, 27 passed (mutants, the simulator's
                                             fault, symbol 39 of lane 3 reads ff for db)
``gondel_map``         2,881 s               OPEN, 28 passed (levels)
``gondel_map_rev2``    3,225 s               OPEN, 29 passed (levels)
``map_lane_1100``      2,666 s               OPEN, 27 passed (mutants, the same fault)
``gondel_map_1100``    2,959 s               OPEN, 28 passed (levels)
=====================  ====================  ===========================================

The own checks passed 65 of 66 steps. The one that failed was the base top's
targets check::

    spares   460 spares, 2.6% of logic cells, farthest cell 62.9 um from a group (at most 100 um) FAIL

With its DAC port nets held through design repair the top has about 2,000
buffers fewer in the east strip than the five spare groups there were laid out
for, and its 17,973 logic cells put the 460 spares above the band of 1.5 to
2.5%. The grade's top, which keeps those buffers, read 2.3%. The fix and the
tops' second run are in run repairs-02.

Figures of the levels that run repairs-02 did not lay out again:

==============================  =============================  =============================
figure                          ``map_lane``                   ``map_lane_1100``
==============================  =============================  =============================
setup at SS                     +30.6 ps (``cfg_cb_wdata[1]``  +2.1 ps (``cfg_cb_wdata[11]``
                                into its register)             into its register)
hold at SS, FF                  +47.7, +11.7 ps                +35.0, +11.3 ps
clock skew, slew at TT          32.5 ps, 38.3 ps               28.1 ps, 24.9 ps
power, logic power at TT        18.13 mW, 8.49 mW              20.80 mW, 10.20 mW
static drop VDD, VSS            0.17%, 0.13%                   0.19%, 0.22%
cell area, utilization          2,017.0 um2, 53.5%             2,110.8 um2, 54.5%
spares                          240, 2.1%                      240, 1.9%
stage margin ``clk``            -0.5 ps                        2.9 ps
RC correlation                  signal -5.9%, clock -1.0%,     signal -5.3%, clock -1.1%,
                                register paths 1.3%            register paths 1.3%
mutant stand-in                 28 of 30, 20 of 20             28 of 30, 20 of 20
==============================  =============================  =============================

The partition's logic power rose from 8.44 mW (working build of release
1.4's recovery) to 8.49 mW, still above the target of 8.30 mW
(``signoff/pending``, row ``power_map_lane``). The grade's partition keeps
169 ps of the period for its configuration and tap outputs, and its worst
paths are configuration inputs. In the grade's flat timing the paths out of
the partitions met setup by +151.7 ps at SS.

Not checked
-----------

Verilator was not run on the RTL before the repairs, whose failures were
shown in the project's simulator. A run in which leftover tags of an update
time out, rather than being answered, after adaptation was turned on again
does not tell the two RTL versions apart and was not added. A ``host_data``
beat offered at the edge at which a lane's reset begins is taken as that
reset starts, as a transfer accepted before a reset, and no test presents one.
