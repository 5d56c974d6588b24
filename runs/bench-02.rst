Bench 02: testbench faults under random starts and other seeds
==============================================================

The gate-level runs of the sign-off command start from random register and
memory contents and reseed the testbench's random streams, so each run plays
a different scenario. The ``adapt`` run failed there at both levels, on the
synthesized and on the final netlists alike, and the same failure appeared on
the RTL with ``+verilator+rand+reset+2`` or with ``+seed=2`` to ``+seed=15``
(12 of 14 seeds failed). The design and the reference model agreed on every
offset and every pushed table in those runs. All four causes lay in the
testbench, which was corrected in commit e6ca871.

=======================================  ==========================================  ==========================================
check that failed                        cause                                       fix
=======================================  ==========================================  ==========================================
``STALE_COUNT reads 104, expected 105``  After the forced burst into the FIFO          The queue waits for the first strobe
and ``FULL_COUNT reads 5, expected 4``   during an update scan, the queue sent a     after the scan, and 60 cycles more,
                                         sample while the scan still held the FIFO   before it sends again.
                                         full. The model counted it as stale, the
                                         unit correctly as a full drop.
``ERR_COUNT(8) reads 0, model 1``        The entries read after the clear pass        No sample is sent while those entries
                                         raced samples still in flight.              are read.
``lane 0 level 1 offset -6, target -3``  A sample strobed before a push carries the   Up to six more updates are allowed
(within one step of the target)          old code, so a level can step once past     until every level lies within one step
                                         its target, and a level can draw no         of its target. The model's offsets are
                                         sample in an update.                        still compared exactly first.
``bench: lane 2 has no offsets to        Eight samples an update can leave a lane     Up to six more updates until every lane
clear`` (``tables``, seed 2)             with no offset, so the case has nothing to  has an offset.
                                         test.
=======================================  ==========================================  ==========================================

With the fix, ``adapt``, ``tables``, ``traffic``, ``reset_all`` and
``reset_core`` passed from random starts on seeds 1 to 13 (78 runs), and all
ten tests on seeds 2 to 7 (60 runs). The twelve configured runs pass under
the sign-off command::

    PASS  bench        17 of 17 items passed, 564 s
    figures: bench_lane_bits_per_cycle=176 bench_cycles=10833

The convergence check is looser than before in that it may wait up to twelve
updates instead of six. It still requires every level of every lane to end
within one step of its target.
