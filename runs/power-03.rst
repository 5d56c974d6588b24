Power 03: where the power of release 1.3 goes
=============================================

The power of both base levels was broken down on release 1.3's routed
layouts before any recovery. The figures of the whole workload come from the
sign-off power check of the release run (commit d2520e7, run release-1.3).
The steady window was run again on the same layouts (final DEF digests
83b18176 and a875984f, as in the release) with ``signoff run
signoff/LEVEL.steady.toml --only power``, which sets the check's window to
start at 1,628.5 ns, when the codebooks are loaded and all four lanes take a
beat in every cycle.

``make power-breakdown LEVEL=... POWER_FROM=FOLDER`` reads the layout,
parasitics and activity of such a run (``flow/power_breakdown.tcl``), takes
each instance's power as the check does, and sorts it
(``flow/power_breakdown.py``):

- clock tree cells: the internal power of the buffers and clock gates that the
  clock network traced from the clock ports passes through;
- clock wires and clock pin loads: the switching power of the clock nets, split
  by their wire and pin capacitance;
- register clock pins: each register's internal power with every pin but its
  clock held still;
- registers (data): the rest of the registers' power;
- logic, and buffers (those of repair, hold and ports, and synthesis's own);
- leakage, at TT and, from a second session on the SS libraries, at SS 100 C.

Each cell that is no register counts to the units whose registers its outputs
reach. In every run below the groups add up to the check's logic power within
0.01%.

Whole workload and steady window
--------------------------------

======================  =========  =========  ==========  ==========
group, mW               map_lane   map_lane   gondel_map  gondel_map
                        whole      steady     whole       steady
======================  =========  =========  ==========  ==========
clock tree cells        0.835      0.952      0.737       0.772
clock wires             0.407      0.463      0.384       0.403
clock pin loads         0.685      0.788      0.535       0.570
register clock pins     2.136      2.469      1.938       2.070
registers (data)        2.060      2.379      0.211       0.229
logic                   1.538      1.809      0.048       0.053
buffers                 1.559      1.760      4.187       4.795
leakage                 0.003      0.003      0.006       0.006
logic power (check)     9.222      10.622     8.046       8.900
level power (check)     18.861     20.269     87.659      88.516
======================  =========  =========  ==========  ==========

The window covers 9,204.5 of the 10,833 ns. The partition draws 15% more in
it, since the stripe clocks run in every cycle there. Leakage of the logic is
2.6 uW at TT and 32.7 uW at SS 100 C in the partition, and 6.2 and 71.5 uW in
the top, so the threshold voltage moves neither target at TT.

By unit, on the whole workload:

=================  ========  ========  =================  ========
map_lane unit      mW        share     gondel_map unit    mW
=================  ========  ========  =================  ========
clock tree         1.927     20.9%     DAC and port       3.942
                                       buffers
u_amplitude        1.787     19.4%     clock tree         1.656
u_stripe           1.763     19.1%     u_adapt_ctrl       1.121
u_precoder         1.519     16.5%     u_cfg_bridge       0.720
ports              1.156     12.5%     others             0.403
u_input            0.732     7.9%      u_sample_fifo      0.109
u_config           0.206     2.2%      u_axi_regs         0.083
u_tap              0.132     1.4%
=================  ========  ========  =================  ========

Causes
------

- Clock network, 44% of both levels. The trees were built to 40 ps at SS and
  came out at 22.6 ps (partition) and 21.9 ps (top) at TT against the limit
  of 60 ps. The partition's 2,786 sinks hang on 161 leaf buffers, most of them
  BUFx6f to BUFx16f in LVT, 0.84 mW of internal power. A register's clock-pin
  energy hardly changes with slew up to 80 ps (SDFHx1's Liberty tables stay
  within 3% from 5 to 80 ps), so a slower edge costs the registers almost
  nothing.
- The top's registers hold their values. Their clocks take 1.94 mW and their
  data 0.21 mW. Gating them by their load enables would need the top to be
  synthesized again, which renumbers the cells that revision 2's change file
  names (finding P1), so it is left for a later release.
- The top's DAC outputs. Each of the 2,048 DAC bits passes a port buffer in
  the east strip and then a second buffer, 2,145 in all, put in by the repair
  after the tree for nets beside the partitions, though no slew or capacitance
  limit is broken there (the check before the repair lists none). They switch
  with the DAC codes. The port loads themselves (10 fF each, the
  specification's) take about 2 mW and stay.
- Hold buffers. The partition has 1,003, 502 of them on ``host_data`` inputs
  (0.18 mW), since an input is held from 0 ps after the reference clock and
  the input registers sit behind the stripe clock gates. The top has 1,800,
  567 of them on ``host_data`` (0.21 mW). They are BUFx2, because the
  platform bars the delay cells.
- Sizes. Repair already maps 99% of the partition's logic to RVT. Its worst
  setup slack is +140.6 ps at SS, so logic and repair buffers can be smaller.
- Clock gates of the partition's idle registers (configuration, about 100
  registers) would save about 0.1 mW, the top's about 1.5 mW.

The recovery follows this order in ``runs/power-04.rst``.

Not checked
-----------

Glitch power is left out, as in the check. The split between register clock
pins and register data rests on holding the data pins still, which also
drops the internal power that a data edge costs without a clock edge. Units
of cells shared by several units are split evenly between them.
