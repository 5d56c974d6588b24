Release 1.2
===========

Release 1.2 is commit 63cd816. It adds revision 2 of the top, made in metal
alone on the routed base layout (run eco-03), and reads the extraction rules
for the partition's placement estimates (run rc-03). It was built and judged
in a fresh clone of the commit beside the project, with an empty home folder
and an empty ``build/``:

1. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both base levels from the
   RTL to GDS, ECO stage and views included, and revision 2 of the top from its
   patched copy and the base layout, ran the sign-off command on the whole of
   each (the partition, the base top, then revision 2) and then every own check
   and its self-test. It took 6,854 s and wrote ``runs/signoff.csv``.
2. ``signoff run signoff/NAME.toml --release`` applied the release bars to
   ``map_lane``, ``gondel_map`` and ``gondel_map_rev2`` in turn, each in its
   own output folder. They took 1,692 s, 2,124 s and 2,237 s, the first two
   while a CI run shared the machine.

The design is not signed off. The release bars fail at every level on the
items that stand in ``signoff/pending``.

Verdicts
--------

::

    SIGNOFF OPEN map_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gondel_map (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN gondel_map_rev2 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL map_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gondel_map (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL gondel_map_rev2 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The first three lines are from ``make signoff``, the others from the release
bars, where the record check compared the figures and passed. The lock check
passed at every level, and revision 2's frozen, equivalence and RTL checks
passed under the release bars as well. The partition's mutant check fails
as in run mutants-01 (with no mutant on, the workload fails on the RTL as the
check's simulator builds it), and the levels check of both tops waits for a
passed partition run.

The final DEF of every level is byte for byte that of the working build on
which the changes were judged (md5 ``0bc31db9`` for the partition,
``a5d7ac85`` for the base top, ``e0ee4b21`` for revision 2).

Figures
-------

=============================  ============================  ============================  ============================
figure                         ``map_lane``                  ``gondel_map``                ``gondel_map_rev2``
=============================  ============================  ============================  ============================
setup at SS                    +140.4 ps                     +44.3 ps                      +44.3 ps
hold at SS and FF              +35.8 ps, +8.9 ps             +32.2 ps, +9.4 ps             +32.2 ps, +9.4 ps
clock slew at TT               22.0 ps                       27.1 ps                       27.1 ps
clock skew                     31.2 ps                       21.4 ps                       21.4 ps
die                            109.728 x 87.480 um           120.528 x 424.410 um          same as the base
utilization                    54.1%, 53.7% without spares   85.2% with the partitions     85.2%
power, workload at TT          18.89 mW                      87.55 mW                      87.55 mW
static drop, VDD and VSS       0.18%, 0.22%                  1.19%, 1.08%                  1.19%, 1.08%
router markers, DRC            0, 0                          0, 0                          0, 0
wire length                    112,005 um                    173,363 um                    173,468 um
coverage, lines and branches   100%, 100%                    98.6%, 96.7%                  98.6%, 96.7%
mutants caught                 baseline fails                28 of 30, 20 of 20            28 of 30, 20 of 20
throughput per optical lane    176 bits per cycle            176 bits per cycle            176 bits per cycle
exceptions, excepted ends      4, 0                          10, 2,917                     10, 2,917
cells added, removed,          n/a                           n/a                           0, 0, 0, 0
resized, moved
nets rerouted                  n/a                           n/a                           19
=============================  ============================  ============================  ============================

Against the second cut of release 1.1 the partition gained 11.3 ps of setup
and lost 6.8 ps of hold at SS and 2.2 ps at FF, and the top gained 15.2 ps of
setup and lost 0.7 ps and 2.2 ps of hold, all from the partition's new
placement estimates (run rc-03), which changed the partition's layout and,
through its abstract and views, the top's.

Own checks
----------

::

    32 passed, 0 failed

==========================  ==========================================================  ======
check                       figure                                                      result
==========================  ==========================================================  ======
scan shift, both levels     every chain shifts on the routed netlists (8 and 40)        pass
four-state reset            three variants from X, no control output unknown            pass
flat timing, SS             host hold +81.2 ps, setup +44.8 ps, hold +32.3 ps           pass
flat timing, FF             host hold +35.6 ps, setup +341.5 ps, hold +9.4 ps           pass
targets, partition          utilization 54.1% (53.7% without spares), spares 240,       pass
                            farthest cell 43.4 um, insertion 208.1/122.6 ps SS/FF,
                            skew 30.9/25.8 ps, SLVT 0%
targets, top                spares 460, farthest cell 62.9 um, ``clk`` +3.8/-3.1 ps     pass
                            from the target at SS/FF, skew 15.6/16.5 ps, SLVT 0%
stage margins, partition    ``clk`` 0.2 ps                                              pass
stage margins, top          ``clk`` 18.2 ps, others within 3.9 ps                       pass
RC correlation              signal wire -5.7%, clock wire -1.1%, register paths         pass
                            1.3% mean
drop sum per rail           VDD 0.178 + 1.187 = 1.365%, VSS 0.220 + 1.079 = 1.298%      pass
timing models               both base levels within 10 ps on every arc, functional at   pass
                            SS, TT and FF, shift mode at SS and FF
mutant stand-in, partition  28 of 30 (bar 26), 20 of 20 in control (bar 14), 808 s       pass
floorplan, partition        keep-outs, pins, orientation, chains, layers                pass
==========================  ==========================================================  ======

Every self-test ran as a step of its own and passed. The own checks run on
the base levels. Revision 2 differs from the base top only in 18 nets, and its
timing models were checked by hand (run eco-03).

Stage margins of the top, worst setup slack in ps at SS::

    path group        place      cts   groute    route  routed-cts  verdict
    axi_clk           344.8    200.7    200.9    204.6         3.9  PASS
    clk                68.7      8.7     10.9     26.9        18.2  PASS
    mon_clk           922.1    527.9    527.3    527.4        -0.5  PASS
    path delay        629.0    623.0    623.0    621.6        -1.4  PASS

The top's worst paths
---------------------

The top's setup slack at SS was +54.0 ps in release 1.0 and +29.1 ps in
release 1.1. Its five worst ``clk`` paths in the sign-off timer, with the
release 1.0 and 1.1 runs read from their build folders::

    release 1.0   +54.0  u_context_ram.u_ram -> u_accum.rmw_error[9]
                  +54.4  u_accum.pending_id[0] -> u_accum.offset[110]
    release 1.1   +29.1  u_context_ram.u_ram -> u_accum.rmw_error[9]
                  +44.3  u_accum.pending_id[0] -> u_accum.offset[113]
                  +52.1  scan_in[0] -> u_lane0
    release 1.2   +44.3  scan_in[4] -> u_lane0 (and scan_in[8] -> u_lane1)
      (base)      +48.4  u_context_ram.u_ram -> u_accum.rmw_error[9]
                  +50.9  u_cfg_bridge.interval_value[12] -> u_strobe.remaining[14]
                  +53.8  u_cfg_bridge.cfg_cb_wdata[8] -> u_lane0

The path from the context SRAM's read port to ``rmw_error[9]`` was the worst
in both earlier releases. Its parts, in ps at SS:

=====================================  ===========  ===========  ===========
part                                   1.0          1.1          1.2 base
=====================================  ===========  ===========  ===========
SRAM clock pin arrival                 458.2        444.3        460.2
read port to ``D`` of ``rmw_error[9]``  853.4        882.8        875.2
capture clock arrival (after 1 ns)     379.7        368.2        386.4
clock reconvergence pessimism          47.7         39.3         46.9
setup time                             31.8         21.4         19.5
slack                                  +54.0        +29.1        +48.4
=====================================  ===========  ===========  ===========

From release 1.0 to 1.1 the data path grew by 29.4 ps, because the read bit
on the path (``rd_out[12]`` in place of ``rd_out[11]``) drove 11 loads and
20.3 fF against 3 loads and 14.4 fF, and the capture register's clock came
11.5 ps earlier with 8.4 ps less common path. Release 1.1 placed the top
anew, with spare groups in the control region between the two SRAMs and new
estimates in its tree stage (runs spares-01 and estimates-01). In release 1.2 the top
was placed again on the partition's new abstract, and the capture clock came
18.2 ps later with 7.6 ps more common path, so the path gained 19.3 ps. The
worst path is now the port budget of ``scan_in`` into a partition, whose input
delay of 200 ps counts from the reference register's clock (449 ps) and whose
ten buffers across the top take 458 ps.

Revision 2 leaves these paths as they are: its worst setup slack is +44.3 ps
on the same path, and the paths through the changed nets keep at least
91.9 ps of setup and 80.2 ps of hold (run eco-03).

Hand-off views
--------------

``make signoff`` built the partition's views and, from revision 2, the top's
(``build/views/map_lane`` and ``build/views/gondel_map``), each timing view
written in a session with its corner alone. The base levels' timing models
passed their check against the routed netlists in the release run. Those of
revision 2 passed the same check in the working build (run eco-03), whose
revision 2 DEF equals the release run's.

What failed or went unchecked
-----------------------------

* The partition's mutant check (tool row) and, through it, the levels check of
  both tops. Every release bar fails on them.
* The handover slacks between ``axi_clk`` and ``clk`` in ``doc/integration.rst``
  are still those of release 1.1, because the flat timing check does not print
  them.
* Flat timing, the targets, the stage margins and the drop sum run on the base
  levels only.
