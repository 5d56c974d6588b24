Mutants 02: the partition's mutant score outside the sign-off command
=====================================================================

The mutant check of sign-off 1.6d cannot judge ``map_lane``, because its
Verilator 5.046 build of the partition as Yosys writes it fails every bench
run with no mutant on (``runs/mutants-01.rst``). ``make mutants-standin``
stands in for it while the row ``map_lane:mutants`` stays in
``signoff/pending``. It takes the check's own draw and its own bench build
from the check's output folder, adds ``-fno-dfg`` to the Verilator command
line and runs every drawn mutant through the top-level testbench
(``gondel_map_tb``, the twelve runs of ``designs/map_lane.json``). The bars
are those of the check: 26 of 30 mutants drawn over all modules and 14 of 20
in control logic must be caught, and with no mutant on every run must pass.
A mutant is caught when a run fails or hangs.

The draw
--------

The check writes the mutated partition as ``mutants/mutated.v``. Its module
``map_lane`` holds 150 mutant points, each a gate on one bit of an enable
vector: ``x ^ on[n]`` inverts a bit, ``x & ~on[n]`` holds it at 0 and
``x | on[n]`` holds it at 1. The module ``signoff_select`` sets bit *n* from
the plusarg ``+signoff_mutant=n``, and 150 (the default) switches none on.
The bench build of the check compiles this module in place of
``rtl/map_lane.sv``, so all four partition copies of the top carry the same
mutant.

The partition's check stops at its first baseline run, before it writes
``mutants/mutants.csv`` or a proof of any single mutant (``proofs/`` holds
only the model, ``proof.aig``). The top's run of the same check
(``release_build/signoff/gondel_map/mutants``, release-1.0) shows how the
points are numbered. Points 0 to 89 are the pool drawn over all modules and
points 90 to 149 the pool drawn in control logic, each in draw order. The
check takes the first 30 and the first 20, and replaces a mutant that a
proof shows to be equivalent, or that it sets aside, by the next point of
its pool. ``mutants.csv`` then marks the pool in its column ``draw`` (``all``
or ``control``). There, points 1 and 15 were proved equivalent and points 30
and 31 took their places. The control pool is marked only by its numbers,
and its points in the partition sit on enables, resets and one-bit outputs
(``host_ready``, ``dac_valid``, ``cfg_cb_we``).

Without ``mutants.csv`` the stand-in takes points 0 to 29 and 90 to 109, and
none is replaced. Where the check has written ``mutants.csv``, the stand-in
takes its list instead, less the mutants that it replaced. The draw of the
run below is ``build/so_retry_mut`` (``signoff run signoff/map_lane.toml
--only mutants -j 4 --out build/so_retry_mut``). Its ``mutated.v`` is the
same file as that of ``/var/cache/gondel/mut_retry`` and of the release
build, and that check ended as before::

    OPEN  mutants      0 of 1 items passed, 669 s
            error run: with no mutant on, run test=workload of gondel_map_tb does not
            pass on the RTL as Yosys reads it: BENCH FAIL: 25 errors, ...

Runs
----

The bench is built with the check's own command line
(``mutants/bench0/build.log.cmd`` and ``compile.log.cmd``), with
``-fno-dfg`` added and the object folder moved to
``build/checks/mutants_standin/obj``. The C++ compile keeps ``-O1`` and four
jobs. The runs use the check's own plusargs (``bench0/test=*.log.cmd``). The
partition's check never reached a mutant run, so the form of these runs is
taken from the top's run of the same check, as follows:

* The baseline runs each test twice, as written and with
  ``+verilator+rand+reset+1``, and all 24 runs must pass.
* A mutant run adds ``+verilator+rand+reset+1`` and ``+signoff_mutant=n``.
  It runs under a CPU limit of 10 s plus five times the run's baseline time,
  rounded, which matches every wrapper of the top's check.
* A mutant's runs go shortest first and stop at the first that fails.

A run passes when its last line other than Verilator's report is ``BENCH
PASS`` and no line holds ``BENCH FAIL``, ``%Error`` or a failed assertion. A
run killed by its CPU limit has hung. Any other end is a crash and fails the
stand-in.

Results
-------

Run ``make mutants-standin MUTANTS_DRAW=build/so_retry_mut`` wrote
``build/checks/mutants_standin``. With ``-fno-dfg``, all 24 baseline runs
pass, and that confirms the cause found in ``runs/mutants-01.rst``. The
all-module bar is missed by one mutant::

    all modules: 25 of 30 caught (bar 26)
    control logic: 20 of 20 caught (bar 14)
    time: 846 s
    mutants-standin: ERROR: all modules: 25 of 30 caught, missed the bar of 26
    mutants-standin: FAIL

==========================  =================  ===========  ======
figure                      sign-off check     stand-in     bar
==========================  =================  ===========  ======
baseline runs passed        0 of 12            24 of 24     all
caught over all modules     not measured       25 of 30     26
caught in control logic     not measured       20 of 20     14
time                        669 s              846 s
==========================  =================  ===========  ======

The bench build takes 790 s of the 846 s, and the 50 mutants take under a
minute at four runs at a time. A first run of the same stand-in gave the
same verdicts in 770 s. The run named for a caught mutant is the first to
fail in order of baseline time, which can change between runs (point 16 was
caught by ``test=traffic,seed=1`` in the first run). The place is the
nearest named signal of the written partition after the mutant point, read
from ``mutated.v``. The written partition keeps few register names, so this
is a hint and not the RTL line that the check prints.

Per-mutant results
------------------

=====  =======  ========  ===================  ==========  ============================================
point  pool     verdict   first failing run    change      nearest named signal after it
=====  =======  ========  ===================  ==========  ============================================
0      all      caught    ``test=enable``      stuck at 1  ``u_precoder.u_group[3].position_q[0][2:0]``
1      all      caught    ``test=adapt``       stuck at 1
2      all      survived                       stuck at 1
3      all      caught    ``test=enable``      inverted    ``u_precoder.u_group[3].position_q[0][2:0]``
4      all      caught    ``test=enable``      stuck at 0  ``u_precoder.u_group[5].position_q[5][2:0]``
5      all      caught    ``test=enable``      inverted
6      all      caught    ``test=enable``      stuck at 0  ``dac_valid``
7      all      caught    ``test=enable``      inverted    ``cfg_cb_rdata[31:0]``
8      all      caught    ``test=enable``      stuck at 0  ``cfg_cb_rdata[31:0]``
9      all      survived                       stuck at 1
10     all      caught    ``test=enable``      inverted    ``cfg_cb_rvalid``
11     all      caught    ``test=reset_axi``   stuck at 1  ``tap_code[7:0]``
12     all      caught    ``test=enable``      inverted
13     all      caught    ``test=enable``      inverted
14     all      caught    ``test=enable``      inverted
15     all      caught    ``test=adapt``       inverted    ``tap_prev_level[1:0]``
16     all      caught    ``test=reset_core``  stuck at 0  ``tap_level[2:0]``
17     all      caught    ``test=enable``      inverted    ``cfg_cb_rdata[31:0]``
18     all      caught    ``test=enable``      inverted    ``u_precoder.u_group[2].position_q[0][2:0]``
19     all      caught    ``test=enable``      stuck at 1  ``u_precoder.u_group[5].position_q[0][2:0]``
20     all      survived                       inverted    ``tap_code[7:0]``
21     all      caught    ``test=enable``      stuck at 0  ``dac_code[439:432]``
22     all      caught    ``test=enable``      inverted    ``dac_code[447:384]``
23     all      survived                       stuck at 1  ``tap_code[7:0]``
24     all      caught    ``test=enable``      stuck at 0  ``dac_code[511:0]``
25     all      caught    ``test=enable``      inverted    ``u_precoder.u_group[1].position_q[0][2:0]``
26     all      survived                       inverted    ``cfg_cb_rdata[31:0]``
27     all      caught    ``test=enable``      inverted    ``dac_code[79:72]``
28     all      caught    ``test=enable``      stuck at 0  ``dac_code[193]``
29     all      caught    ``test=adapt``       inverted
90     control  caught    ``test=reset_axi``   inverted
91     control  caught    ``test=enable``      inverted    ``u_amplitude.u_group[3].dac_q[5][7:0]``
92     control  caught    ``test=enable``      stuck at 0  ``dac_code[511:0]``
93     control  caught    ``test=enable``      stuck at 0  ``cfg_cb_rdata[31:0]``
94     control  caught    ``test=enable``      stuck at 0  ``dac_code[383:376]``
95     control  caught    ``test=enable``      stuck at 1  ``cfg_cb_rdata[31:0]``
96     control  caught    ``test=enable``      stuck at 0
97     control  caught    ``test=enable``      stuck at 1  ``host_ready``
98     control  caught    ``test=enable``      stuck at 0  ``dac_code[351:344]``
99     control  caught    ``test=enable``      stuck at 0
100    control  caught    ``test=enable``      stuck at 0
101    control  caught    ``test=enable``      stuck at 1  ``dac_code[39:32]``
102    control  caught    ``test=enable``      inverted
103    control  caught    ``test=enable``      stuck at 1  ``dac_code[455:448]``
104    control  caught    ``test=enable``      inverted    ``host_ready``
105    control  caught    ``test=enable``      stuck at 0  ``cfg_cb_rdata[31:0]``
106    control  caught    ``test=enable``      inverted    ``cfg_cb_rdata[31:0]``
107    control  caught    ``test=enable``      stuck at 0  ``dac_code[359:352]``
108    control  caught    ``test=enable``      stuck at 0
109    control  caught    ``test=enable``      stuck at 1  ``dac_code[511:0]``
=====  =======  ========  ===================  ==========  ============================================

Survivors
---------

No change was made to the testbench. Every survivor is a miss of the
top-level testbench, because its effect does not reach a port of
``gondel_map``. This was found by reading the RTL, and no run or proof shows it.

=====  ================================================================================
point  reading of the RTL
=====  ================================================================================
2      ``scan_mode`` held at 1 on the test pin of the stripe 3 clock gate, so stripe 3
       is clocked in every cycle. While the lane is drained, its registers load idle
       values, but ``dac_q`` is loaded with zero and the pipeline is refilled
       before ``dac_load`` returns.
9      A lane pick of group 0 held at 1 for bit 3 of the tap code.
20     Bit 7 of the tap code of group 7 inverted after the lane pick.
23     Bit 3 of the tap code of group 5 held at 1 after the lane pick.
26     Bit 1 of the held read-back group (``readback_group_q``) inverts in every
       cycle without a read. The top strobes ``cfg_cb_re`` for one cycle at least
       8 cycles apart, so the bit has inverted twice when ``cfg_cb_rdata`` is
       loaded.
=====  ================================================================================

The tap code of every lane goes only into bits 7 to 0 of the context SRAM
(``adapt_strobe.sv``, ``context_data``), and the adaptation reads bits 21 to
8 alone. Points 9, 20 and 23 therefore change no output of the top. At the
partition they change ``tap_code``, which is a port, so the check's proof
would not replace them. Point 26 shows only when reads come in two
consecutive cycles, which the interface rules out. A bench of the partition alone could
catch points 9, 20 and 23 if it compared ``tap_code`` with ``dac_code``
while sweeping ``tap_sel``. That bench would be counted by the check only as
an ``[[extra_bench]]`` of ``signoff/map_lane.toml``, and it was not written.

Differences from the check
--------------------------

* The bench is built with ``-fno-dfg``. This is the only change to the
  check's command line.
* No proof was run, so no drawn mutant is replaced. Point 2 may be one that
  the check would prove equivalent, because the clock gates are part of its
  proof model. Its place would go to point 30. Point 30 was run by hand on
  the same build and is caught by ``test=workload``
  (``build/checks/mutants_standin/aside/30.log``), so the check might reach
  26 of 30. This is not counted here.
* The way the points are split into the two pools, and the form of the
  mutant runs, come from the top's run of the same check, because the
  partition's check wrote neither.
* The places name the written partition, not RTL lines.

Self-test
---------

``make mutants-standin-selftest`` feeds four bad inputs, and each must fail
with its own message. The last three use a stub bench
(``tests/mutants/stub_bench.sh``) in place of the build. The self-test
passed in 6 s.

===================  ========================================================
bad input            message
===================  ========================================================
no draw file         ``cannot read .../mutants/mutated.v``
a bench that         ``all modules: 0 of 30 caught, missed the bar of 26``
catches nothing
a failing baseline   ``with no mutant on, run test=workload does not pass (fail)``
a crashing bench     ``with no mutant on, run test=workload does not pass (crash)``
===================  ========================================================

Not run
-------

The check's proofs and its set-aside analysis were not run. No other
Verilator version and no other seed was tried. The stand-in and its self-test are
steps of ``make signoff``, and its draw folder defaults to
``$(BUILD)/signoff/map_lane``, which that target writes.

Tap monitor trial
-----------------

A monitor of the partitions' tap outputs was tried in ``gondel_map_tb``. In
every cycle in which a partition's ``tap_sel`` has held through four edges, it
compares ``tap_code`` with byte ``tap_sel`` of that partition's ``dac_code``
of the cycle before, and ``tap_level`` and ``tap_prev_level`` with the levels
of the beat where the bench knows its codebook words. A dead beat must give 0
on all three. With the monitor, all twelve runs passed in the sign-off
command's bench check (17 of 17 items, run ``build/so_tapmon_bench``), and
every run failed on a copy of the RTL with bit 3 of ``tap_code`` inverted.
The stand-in then caught points 9, 20 and 23 and passed, with 28 of 30 over
all modules and 20 of 20 in control logic (run
``build/checks/mutants_standin_tapmon``, 810 s). Points 2 and 26 survive.

The monitor is not in the bench. No port of the top carries the tap, so it
reads ``dut.u_lane0.tap_code`` and the like, and the design check of the
sign-off command refuses a bench that reaches inside the design (item
``bench/inside``, 20 places, at both levels, runs ``build/so_tapmon_bench``
and ``build/so_tapmon_design_lane``). The bench as committed passes that check
(run ``build/so_tapmon_design_orig``). The bench with the monitor is kept as
``build/tapmon/gondel_map_tb.sv``. Points 9, 20 and 23 can still be counted by
a bench of the partition alone, listed as an ``[[extra_bench]]``.
