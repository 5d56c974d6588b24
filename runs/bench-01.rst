Bench 01: first testbench runs on the RTL
=========================================

The self-checking testbench was written from the interface specification
alone and then run on the RTL of both levels under the sign-off command
(``signoff run signoff/gondel_map.toml --only lock,design,bench``). Five RTL
faults came out in the first runs. Each was fixed at its cause, and the bench
was not changed to pass.

========================================  ==========================  ==========================================================
run and check that failed                 cause                       fix
========================================  ==========================  ==========================================================
``workload``, LFSR symbol sequence        A strobe decided on the     The decision starts from the LFSR and lane as they are
(``mon_strobe_symbol 3, expected 7``)     edge of the previous issue  after the issue (commit d594ea7).
                                          reused its LFSR value and
                                          lane
``traffic``, ``reset_all``, strobe        A pause in strobing reset   The wait after a pause never drops below what is left of
spacing below ``ADAPT_INTERVAL``          the wait to the interval    the interval since the previous strobe (c44e05e).
                                          less 8 cycles
``adapt``, ``traffic``, strobe with 8     Tag slots followed the      Slots are allocated from the free ones and hold their own
tags outstanding, missing time-out        tag's low bits, so a new    tag (c44e05e).
                                          strobe could take the slot
                                          of a tag still outstanding
``tables``, ``traffic``, ``reset_all``,   A push started by a base    Base writes wait out an update scan (748d7a7), and a scan
beat matches no admissible table          write during an update      starts only once every push is committed (c08bac3).
                                          scan read partly moved
                                          offsets
``adapt``, offsets moved before any       An update could start in    The first cycle after an enable starts no update
new sample after adaptation was enabled   the first cycle of an       (748d7a7).
                                          enable, before the clear
                                          request, on old samples
========================================  ==========================  ==========================================================

After the last fix all twelve runs pass at commit c08bac3, in 2.7 s of
simulation (the build of the bench takes most of the 386 s of the check)::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 386 s
    figures: bench_lane_bits_per_cycle=176 bench_cycles=10773

The workload carries all four lanes at full rate with adaptation running, so
176 host bits are accepted per cycle per optical lane, the full
``22 * GROUPS``.

Mutants
-------

The first mutant run caught 25 of 30 mutants over all modules, under the bar
of 85%. The survivors were answered with better tests, and the design was not
changed: register and codebook read-back after every write, a spread of
strobes over every group of every lane before the exact comparison of all 256
error entries, adaptation turned off during an update scan and among base
writes, and a counter driven to saturation. At commit 62a58b7::

    all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught

Three survivors change no output that the specification defines, so no test
at the top can catch them. A stuck load enable of the shadow table's level 7
loads it every cycle, but a push always writes level 7 last and commits on the
next cycle. An inverted scan bypass in the synchronizer that brings
``mon_rst_n`` into the core domain moves the read side's reset by about three
cycles, which the FIFO's unspecified latency allows. A push hold that misses
the offset clear lets a push start on the edge of the clear, and that push
already reads the cleared offsets.

What was not checked
--------------------

Scan outputs, and a read presented before a write in a later cycle, are not
exercised. The equality of the precoder state
copies is held by an assertion in the RTL, because the testbench may not
reach inside the design. Tag values repeat every 256 strobes, and a tag that
stays outstanding that long (a time-out above about 2,000 cycles with lost
samples) would share its value with a new one.
