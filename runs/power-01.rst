Power 01: the top's drop, its rise and the SRAM power
=====================================================

The sign-off ``ir`` check was run with ``--only power,ir`` on the routed
databases of signoff-01 (partition from commit 252d5e6, top from 4427e6b),
copied unchanged, so that the digests of both layouts equal those of the
signoff-01 reports. The configurations were those of signoff-01 with only the
power settings named below changed. The check needs the ``power`` check's
figures for a level to be counted at the level above, so every run here
includes it. Each run's folder lies under ``build/h_pwr`` with the name given
below.

Cause of the rise
-----------------

The top's earlier whole run (commit b977abe) read 0.66% on VDD because it
counted the four partitions at no power. The partition had no sign-off run on
its GDS at that time, and its timing views carry no power, so the check fell
back to nothing and said so only in a note. With each partition set to
0.001 mW, the top reads the same figure at 12.9 mW::

    PASS  power        5 of 5 items passed, 687 s
            note: the power of fakeram_256x64, map_lane is only what Liberty and power.macro_mw state, if anything, ...
    drop/VDD  0.65786 % (at most 2.5), 4.6 mV at rebuffer1651 (118.881, 414.45)
    drop/VSS  0.46386 % (at most 2.5), 3.25 mV at u_adapt_ctrl.u_context_ram.u_ram (13.928, 21.888)
    figures: power_mw=12.932

Signoff-01 counted each partition with the 28.2 mW of its own run (note
``each map_lane counts with the 28.2 mW of its own run``), 112.8 of the
125.7 mW and 161 of the 180 mA on VDD. The drop then peaks at the partitions'
own supply node, not at a top cell::

    drop/VDD  1.6809 % (at most 2.5), 11.8 mV at u_lane0 (61.08, 373.869)
    drop/VSS  1.2567 % (at most 2.5), 8.8 mV at u_lane3 (61.08, 96.429)

The check places a partition's whole current on one node at the centre of
its supply pins, tied to the middle (x = 61.08 um) of each of its 16 M6 pin
stripes. The current file shows 40.3 mA per partition entering there, 1.2 to
3.8 mA per stripe. From that point it runs along the 0.288 um M6 stripe to
the nearest M7 straps, 2.4 um east and 9.6 um west for VDD and 1.5 um east
for VSS. Worked from the check's currents and its layer resistance
(0.38 ohm per square on M6), the drop splits as follows.

===========  ============  ==================  =======================
rail, block  node          along the M6        grid from the bumps to
                           stripes             the nearest via arrays
===========  ============  ==================  =======================
VDD, lane 0  11.77 mV      5.5 to 9.7 mV       2.1 to 6.3 mV
VDD, lane 2  10.64 mV      7.0 to 8.7 mV       2.0 to 3.6 mV
VSS, lane 3  8.80 mV       5.7 to 6.5 mV       2.3 to 3.1 mV
===========  ============  ==================  =======================

So 60 to 80% of the top's figure lies on the partitions' M6 pin stripes. It
comes from applying each partition's current at the stripes' middle. In the
partition that current is drawn along the whole 109 um of each stripe, which
crosses a VDD M7 strap every 12 um. For a load spread evenly, about 0.5 mV
would fall on a stripe (estimated by hand, not run), and the partition's own
run, with ideal supplies on whole stripes, does not count it at all. Lane 0
is worst on VDD because the last VDD bump row ends about 33 um below the
die's north edge, which lane 0 reaches. The top's own cells peak at 0.80% on VDD
(``rebuffer1651`` in the east side strip at the north edge), of which 0.66%
is their own current.

The power figures rest on these activity assumptions. The workload
(``test=workload``) is averaged over its whole 10,833 ns. In the simulator,
with a probe on the host handshake, all four lanes take a beat in every cycle
from 1,628.5 ns to the end (9,205 cycles, 85% of the run), and the first
1.6 us load the codebooks. No power window was set, so the logic power is the
run's mean, not its full-rate figure. Every partition copy counts with the
power of ``u_lane0``, the instance that the partition's bench names. The
SRAMs' Liberty (the kit's fakeram) states 1.345 pJ on each clock edge and
128.9 uW of leakage, the same for 256x32 and 256x64. It gives 2.43 mW for
each partition SRAM and 2.27 and 2.25 mW for the top's, with their clocks
running in 85% of the cycles.

SRAM power settings
-------------------

``power.macro_mw`` adds its figure to the power that Liberty gives each copy
of a macro, and for a hardened block it replaces the figure of the block's
own run, whose views have no power. With the kit's Liberty, a setting of
1.2 mW on ``fakeram7_256x32`` counts 3.6 mW per SRAM, and the partition
reads 37.80 mW against 28.20 mW (run ``lane_added``, power only). The
specification's figures were therefore run with copies of the kit's fakeram
Liberty with all ``internal_power`` groups removed and
``cell_leakage_power`` set to 0 (under ``build/h_pwr/lib``), named for both
SRAMs under ``[[macro]]`` by role, and ``macro_mw`` of 1.2 mW on
``fakeram7_256x32`` and 2.0 mW on ``fakeram_256x64``. The partition's run
that did so (``lane_spec``) cannot feed the top, since a run with
``--only power,ir`` does not read the GDS and the top finds no partition run
on it (the first top run with it, ``top_spec_nolanes``, counted the
partitions at nothing and read 0.66% again). The top runs therefore state the
partition as ``macro_mw.map_lane = 18.4``: the 8.8 mW of logic that both
partition runs give and 9.6 mW of SRAMs.

The committed top configuration keeps ``macro_mw.map_lane = 18.4`` with its
reason. It leaves the top's two SRAMs on their Liberty (0.5 mW above the
specification's 4.0 mW), which moves neither worst point. The partition's
configuration is unchanged, since no power setting alone can lower the
SRAMs' Liberty figure, and its drop does not depend on it.

Results
-------

Drop per rail in % of 0.7 V, power in mW. Every figure is from a run on the
databases of signoff-01, named in the last column.

====================================  =======  ======  ======  ============
case                                  power    VDD     VSS     run
====================================  =======  ======  ======  ============
partition, SRAMs at Liberty           28.20    0.286   0.331   signoff-01
partition, SRAMs at 1.2 mW            18.42    0.286   0.331   lane_spec
top, partitions at their run          125.73   1.681   1.257   signoff-01
top, all at the specification         86.02    1.098   0.822   top_spec
top, committed setting                86.53    1.098   0.822   top_committed
top, partitions at nothing            12.93    0.658   0.464   top_unloaded
sum, SRAMs at Liberty                 n/a      1.967   1.588   make ir-sum
sum, specification                    n/a      1.384   1.153   make ir-sum
====================================  =======  ======  ======  ============

The partition's worst point is the same clock buffer in both cases
(``clkbuf_0__03067_`` at 2.43, 36.99 um), where the SRAMs' current has no
share. At the top the specification's figures take the partitions from
40.3 to 26.3 mA each and the worst point from 11.8 to 7.7 mV, at the same
node.

The drop sum now also requires the top's macro power to cover each copy's
logic power from the partition's report (at least 4 x 8.8 mW), since a top
run that lost its partitions' power still passes its drop. On the top run
that counted the partitions at nothing it fails as it must::

    power macros 4.5 mW at the top (at least 4 x 8.8 mW of partition logic)  FAIL
    VDD   0.286 + 0.658 = 0.944% (at most 3%)  PASS

Its self-test builds that case from the whole reports and fails on it, as it
still fails on the raised VDD drop.

Not run or not checked
----------------------

No whole run was made. The partition's and the top's layouts of later
commits (the partition's M5 pitch and SRAM channel, the top's taller
outline and moved bumps) were not analysed, and the 8.8 mW of partition
logic in the committed setting comes from the signoff-01 partition. A power
window over the full-rate part of the workload was not run, and the bench
prints no figure that could mark it. The drop with each partition's current
spread along its stripes was not run, since the check attaches it as
described. Current density is not judged by the check and was not looked at.
The next whole run of the top changes ``power_mw`` from 125.7 to about
86.5 mW, so it must be recorded with ``--record``.
