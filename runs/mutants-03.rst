Mutants 03: a testbench of the partition for the monitor tap
=============================================================

The partition ``map_lane`` drives ``tap_code``, ``tap_level`` and
``tap_prev_level`` to the top, which stores the tap code in bits 7 to 0 of
its context SRAM and never reads them back. Mutants 9, 20 and 23 of the
mutant draw change only ``tap_code`` and survived the top-level testbench
(``runs/mutants-02.rst``). The testbench ``tb/map_lane_tb.sv`` (top
``map_lane_tb``) tests the partition alone at its own ports and is listed
in ``signoff/map_lane.toml`` as an ``[[extra_bench]]`` with the runs
``+seed=1``, ``+seed=2`` and ``+seed=3``. It uses no reference into the
design.

The testbench
-------------

A run resets the partition for 32 cycles, writes random words to all 256
words of the eight codebook SRAMs (strobes 8 cycles apart), reads back 12
words and pushes the first amplitude table (eight writes on consecutive
cycles, then the commit). The lane is then enabled for 2,400 cycles of
random host beats (70% valid), with a second push in the middle, disabled,
read back again, given a third table while drained and enabled for 2,400
more cycles. ``tap_sel`` steps through every symbol lane in a shuffled order
and holds each value for 6 to 12 cycles. The three tables hold 24 distinct
codes, none of them 0, so that every byte of a live beat names exactly one
table and level.

Every output is compared in every cycle from 16 cycles after the reset:

===================================  =============================================================
output                               expected
===================================  =============================================================
``host_ready``                       ``cfg_enable`` sampled one edge before
``dac_code``, ``dac_valid``          dead beat: 0 and 0; live beat: every byte a code of one
                                     committed table, tables in commit order, ``dac_valid`` set
                                     exactly for a transfer (beat launched 7 cycles before)
``cfg_cb_rvalid``, ``cfg_cb_rdata``  1 and the word written, 4 cycles after the read strobe;
                                     otherwise 0 and the data held
``tap_code``                         byte ``tap_sel`` of ``dac_code`` in the cycle before
``tap_level``                        the level whose code that byte is
``tap_prev_level``                   the level of byte ``tap_sel``-1 of the same beat, and for
                                     symbol lane 0 the precoder state
all three taps                       0 for a dead beat
===================================  =============================================================

The taps are compared only once ``tap_sel`` has been sampled at the same
value on five edges. For symbol lane 0 the state is derived from the ports:
it is the level of byte 63 of the beat before when that beat was live, and 0
after a dead beat, since a dead beat leaves the state at 0 and the lane
launches dead beats while disabled. No model of the mapping is used, so the
levels of a live beat are not checked against the codebook and coset labels.

A run fails unless it compared at least 1,000 tap samples of live beats
(at least 3 in every symbol lane), at least one of symbol lane 0 with a
state carried from a live beat, 100 of dead beats and 3,000 live beats, saw
every table on ``dac_code`` and checked every read. Seed 1 in the simulator
(``build/ptb_sim/seed1.log``) gives::

    checked 4811 live beats (3370 transfers), 16686 dead, 2653 live tap samples (47 of symbol 0 with a carried state), 9308 dead, 24 reads
    BENCH PASS

Seeds 2 and 3 pass as well, and a run takes 0.1 s in Verilator.

Bad inputs
----------

Both were run in the simulator with seed 1 and gave ``BENCH FAIL``.

=====================================  ============  ===================================================
input                                  errors        first message of each kind
=====================================  ============  ===================================================
RTL copy with ``tap_code`` bit 3       11,961        ``tap_code 01 for symbol 10, dac_code had 09``
inverted in ``monitor_tap.sv``                       (2,653),
(``build/ptb_bad``)                                  ``tap of symbol 34 not 0 for a dead beat`` (9,308)
testbench copy with no live cycles     4             ``only 8 tap samples of live beats compared``,
(``build/ptb_bad/few``)                              ``63 symbol lanes have fewer than 3 tap samples``
=====================================  ============  ===================================================

The first is every tap sample that the run compared.

Sign-off command
----------------

``signoff validate signoff/map_lane.toml`` accepts the file. Run
``build/so_ptb_bench`` (``--only lock,design,bench,coverage``) gave::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  design       13 of 14 items passed, 16 s
            fail bench/inside: 20 places where the bench reaches inside the design: tb/gondel_map_tb.sv:431 dut.u_lane3, ...
    PASS  bench        15 of 15 items passed, 1514 s
    PASS  coverage     3 of 3 items passed, 1515 s

The 20 places were in the working copy of ``tb/gondel_map_tb.sv`` at that
time, not in ``tb/map_lane_tb.sv``. Once that file was back at its committed
text, run ``build/so_ptb_design`` (``--only lock,design``) passed 14 of 14
design items. The bench and coverage checks were not repeated with it. The
bench check lists only the twelve runs of the top-level testbench. The extra
testbench runs in the coverage check (``coverage/line1``), where all three
seeds print ``BENCH PASS``. Lines and branches stay at 100% (160 of 160, 32
of 32).

Stand-in
--------

``make mutants-standin`` now reads ``[[extra_bench]]`` from
``signoff/map_lane.toml`` and builds each extra testbench with the check's
own command line (``-fno-dfg`` added), its own top and files in place of
the top-level bench files, and the mutated partition ``mutated.v``. Its runs
take the plusargs of the configuration with ``+verilator+seed+1`` and the
check's ``+period_ns``. Every run of both testbenches must pass with no
mutant on, in both forms. Each testbench then runs every mutant, shortest
runs first and up to its first failing run, and a mutant is caught when any
run of either testbench fails or hangs. The self-test gained a fifth bad
input, a failing baseline run of the extra testbench only, which fails with
``run map_lane_tb:seed=2 does not pass (fail)``. All five bad inputs fail as
they must.

Run ``build/checks/mutants_standin`` (draw ``build/so_retry_mut``)::

    all modules: 28 of 30 caught (bar 26)
    control logic: 20 of 20 caught (bar 14)
    time: 67 s
    mutants-standin: PASS

The build of the top-level testbench was reused, because Verilator found its
sources unchanged since run 02. The outputs of run 02 are kept in
``build/ptb_before/mutants_standin_02``.

=========================  ================  ================  ======
figure                     run 02            run 03            bar
=========================  ================  ================  ======
baseline runs passed       24 of 24          30 of 30          all
caught, all modules        25 of 30          28 of 30          26
caught, control logic      20 of 20          20 of 20          14
caught by ``map_lane_tb``  not run           19 of 30, 20
=========================  ================  ================  ======

Mutants 9, 20 and 23 are caught by ``map_lane_tb`` alone, at the tap code
check. The top-level testbench catches the same 25 and 20 mutants as in
run 02.

Survivors
---------

=====  =========================================================================
point  reason
=====  =========================================================================
2      ``scan_mode`` held at 1 on the test pin of a stripe clock gate, which
       only keeps the stripe clocked while the lane is drained (power only).
26     Bit 1 of the held read-back group inverts on every cycle without a read
       and shows only with reads on consecutive cycles, which the codebook port
       rules out (strobes at least 8 cycles apart). ``map_lane_tb`` reads at
       gaps of 8 to 12 cycles and does not see it.
=====  =========================================================================

Not run
-------

The sign-off command's own mutant check was not run again, and its row
``map_lane:mutants`` stays in ``signoff/pending``. The bench and coverage
checks were not repeated after the top-level testbench was back at its
committed text. The extra testbench was not run on a netlist.
