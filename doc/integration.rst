Integration notes
=================

The chip places ``gondel_map`` twice, once per group of four optical lanes.
Each copy is a hard macro with its own GDS, abstract and timing views, built
by ``make`` from this repository. The partition ``map_lane`` is already
inside those views and needs no handling at chip level.

Views
-----

=================  ============================================  ===============================
view               file                                          notes
=================  ============================================  ===============================
layout             ``build/gondel_map/final/final.gds``          cells kept as instances
abstract           ``build/gondel_map/views/gondel_map.lef``     reserved M7 bands left free
timing             ``build/gondel_map/views/gondel_map_*.lib``   one file per corner, SS, TT, FF
netlist            ``build/gondel_map/views/gondel_map.v``       with ``map_lane`` as a block
parasitics         ``build/gondel_map/views/gondel_map_*.spef``  one file per corner
constraints        ``constraints/gondel_map.func.sdc``,          by mode
                   ``constraints/gondel_map.shift.sdc``
=================  ============================================  ===============================

The timing views are written from the constraints without port driving cells,
each corner in a session of its own. The SRAM models are typical only and
carry a 10% derate, so every figure that depends on them is an estimate.

Clocks
------

``axi_clk`` must come from ``clk`` divided by two in the chip's clock unit,
with every rising edge of ``axi_clk`` aligned to a rising edge of ``clk`` at
the block's pins. The register paths between the two are timed as synchronous,
and no synchronizer is present. ``mon_clk`` comes from the monitor ADC and is
asynchronous. Inside the block, every ``clk`` and ``axi_clk`` sink is clocked
at one insertion delay, which the timing views carry as the latency of the
clock pins. The chip's clock tree must balance the block's clock pins to each
other, not to the block's registers.

Resets and test
---------------

The three resets are asynchronous, active low, and must be held for at least
32 ``clk`` cycles (``rst_n``), 8 ``axi_clk`` cycles (``axi_rst_n``) and 8
``mon_clk`` cycles (``mon_rst_n``) with every clock running. What each reset
does alone is specified in :doc:`interface`.

The block has 40 scan chains, 32 inside the partitions and 8 at the top, with
``scan_mode`` and ``scan_en`` as test controls. In shift mode every clock runs
at 100 MHz. ``scan_mode`` must be 0 in functional operation, because it
bypasses the reset synchronizers.

Floorplan and routing
---------------------

Host data enters on the west edge, DAC codes leave on the east edge in lane
order from the north, and every other pin is on the south edge. The block
routes on M1 to M7 and leaves vertical M7 bands 2 um wide at a 6 um pitch free
for the other block's lane-to-driver buses. M8 and M9 carry the block's power
straps. The drop inside the block was analysed from bump sites on M9 at most
40 um apart on each rail, and the chip's bumps must be at least that dense over
the block for the analysed drop to hold.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port
registers. Inputs from the host must arrive within 450 ps, the AXI4-Lite
inputs within 900 ps and the monitor samples within 2.0 ns of their clock.
The DAC codes leave within 500 ps, the strobe within 450 ps and the AXI4-Lite
outputs within 900 ps. Every port was timed with a ``BUFx2_ASAP7_75t_R``
driver and a 10 fF load.
