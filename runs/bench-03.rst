Bench 03: tag reuse and the reset test plan
===========================================

Commit 850ae7b makes strobing wait while the tag that the next strobe would
take is still outstanding. The run ``tag_reuse`` was written for it from the
specification alone, before the RTL change was read. It sets
``ADAPT_TIMEOUT`` to 0xFFFF and ``ADAPT_INTERVAL`` to 8, and the monitor model
loses the samples of two tags of the first round and returns the sample of a
third after its time-out. The lost and late tags are drawn from the seed. At
every strobe the bench checks that the strobe's tag is not outstanding. The
run then checks that strobing waits on the lost tag and resumes within 18
cycles of its time-out, that the late sample arrives with every lane disabled,
after its tag timed out and before the tag is issued again, and is counted as
stale, the counters and ``ADAPT_STATUS`` during the wait and after it, and all
256 error entries against the model. The run takes about 78,700 cycles, of
which 63,300 are the wait.

The bench holds at most twelve runs, so ``tag_reuse`` takes the place of
``traffic +seed=2``. That run still passes by hand, and the top's last mutant
table, from before commit 850ae7b, credits no mutant to it.

Failure before the change
-------------------------

A scratch copy of the design with ``rtl/adapt_strobe.sv``,
``rtl/adapt_tags.sv`` and ``rtl/adapt_ctrl.sv`` from commit 850ae7b^ fails
``tag_reuse`` with seeds 1 to 4 in the four-state simulator. In each, the
first error is a strobe that reuses the lost tag at the wrap (seed 1)::

    NOTE cycle 1449: tags 21 and 119 lost, tag 51 answered after its time-out
    ERROR cycle 4166: tag 21 strobed while still outstanding from its strobe at cycle 1868 (time-out at cycle 67403)
    ERROR cycle 4269: ADAPT_STATUS while the next tag is outstanding reads 00002006, expected 00001503
    ERROR cycle 4281: SAMPLE_COUNT while strobing waits reads 0000011a, expected 00000112

The RTL at 850ae7b waits instead::

    NOTE cycle 67412: strobing waited 63254 cycles on tag 21 and resumed 9 cycles after its time-out

Resets
------

The reset requirements were read against the runs, and the table is now the
test plan at the end of ``doc/interface.rst``. Three gaps were found and
closed in the existing runs:

* No sample reached the first ``mon_clk`` edge after a monitor or core reset,
  because the monitor model held samples for 60 and 30 cycles after the
  release. ``reset_mon`` now sends a sample for an outstanding tag at that
  edge and ``reset_core`` a stale one. Both must be ignored, since the FIFO's
  write side leaves reset through a three-stage synchronizer. The sample for
  the outstanding tag is then sent again and must be taken once.
* Every power-on held the resets for 44 cycles. ``reset_all`` now holds each
  reset for its minimum length at power-on, so the simulator's start state,
  and the random starts of the gate-level runs, are cleared by the shortest
  resets.
* The core and monitor resets after a sample covered 8 cycles. ``reset_all``
  now covers 0 to 19 cycles, which includes the return of the read pointer to
  the ``mon_clk`` side.

Each new sample check was seen to fail on a scratch copy with one reset
synchronizer bypassed (``scan_mode`` tied to 1), on which the previous bench
passed:

=======================================  ==============  ==============  ==========================================================
bypassed synchronizer                    run             previous bench  this bench
=======================================  ==============  ==============  ==========================================================
``u_mon_reset`` (``mon_rst_n``)          ``reset_mon``   PASS            FAIL ``SAMPLE_COUNT reads 93, expected 92 to 92``
``u_core_reset_mon`` (``rst_n``)         ``reset_core``  PASS            FAIL ``STALE_COUNT reads 1, expected 0 to 0``
=======================================  ==============  ==============  ==========================================================

Results
-------

All runs are on the RTL at commit 850ae7b with the bench of commit 63b7088.

=========================================  ==========================  ============================================
runs                                       simulator                   result
=========================================  ==========================  ============================================
the twelve runs of ``design.json``         four states                 12 of 12 passed
``tag_reuse +seed=2`` to ``+seed=8``       four states                 7 of 7 passed, resumed 9 cycles after the
                                                                       time-out in each
``traffic +seed=2``                        four states                 passed
``reset_all +seed=1``, ``+seed=2``         two states, random starts   6 of 6 passed
                                           1 to 3
``tag_reuse +seed=1`` to ``+seed=4``,      four states                 4 of 4 failed, as above
RTL before 850ae7b
the twelve runs, sign-off command          Verilator                   12 of 12 passed
=========================================  ==========================  ============================================

The sign-off command ran ``--only lock,design,bench`` with ``--out
build/h_tb/bench``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        17 of 17 items passed, 747 s
    figures: bench_lane_bits_per_cycle=176 bench_cycles=10833

The bench check took 747 s, most of it the build. The twelve runs simulated
for 5.4 s together (``rtl_simulation_s``), of which ``tag_reuse`` took
0.95 s for 78,675 cycles and ``reset_mon`` 2.1 s. ``reset_all`` grew from
about 20,000 cycles (seed 1: 20,835) to about 30,000 (seed 1: 29,595).

What was not checked
--------------------

Coverage, mutants and the gate-level runs were not run, so the effect of
dropping ``traffic +seed=2`` on the mutant score is not measured. The two-state
random starts are a trial mode of the simulator. ``tag_reuse`` does not send a
sample after its tag has been issued again, a monitor latency that the
specification rules out. The bound of 18 cycles on the resumed strobe allows
for a time-out taken 2 cycles late and a strobe decided 8 cycles ahead.
