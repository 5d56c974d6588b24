Placement 01: both levels through detailed placement
====================================================

Both levels were carried from the synthesized netlist of the first synthesis
record through floorplan, scan flip-flop swap, global placement, chain
stitching, timing repair and detailed placement at the 1.0 GHz core clock
(``make layout LEVEL=map_lane``, then ``make layout LEVEL=gondel_map`` with
the partition's placed abstract). Timing is at SS with scan flip-flops,
clock gates, 5% on-chip variation and 30 ps setup uncertainty, with ideal
clocks and placement parasitics. Hold is not judged before the clock tree.

Partition
---------

The outline was derived from the synthesized cell area: 1,577 um2 of cells
plus 203 um2 for the scan flip-flop swap, grown by 10% for repair, plus 91 um2
of taps and 2,809 um2 of SRAM gives 4,858 um2, and 53% of that over a height of
312 rows (84.24 um) gives a core 108.86 um wide.

=========  ======  ===========  =========  =======
stage      cells   utilization  WNS (ps)   TNS
=========  ======  ===========  =========  =======
floorplan  12,308  48.7%        +251       0
place      12,824  51.5%        +54        0
stitch     12,823  51.5%        +51        0
repair     13,637  52.2%        +188       0
dplace     13,637  52.2%        +187       0
=========  ======  ===========  =========  =======

The worst placed path before repair is the tap multiplexer, from
``u_tap.select_q`` through the 64-to-1 selection of the DAC registers to
``u_tap.tap_code_q``. After repair the worst paths are the codebook read-back
outputs ``cfg_cb_rdata`` against their 600 ps output budget::

    Startpoint: u_config.rdata_q[28]$_DFFE_PP_
    Endpoint: cfg_cb_rdata[28] (output port clocked by clk)
                                 186.5   slack (MET)

One placement guide was needed. Without it the placer put the SRAM capture
flip-flops 20 to 40 um east of the SRAMs, and the read-data wiring was
6,953 um. Held in the pin channels, it fell to 2,088 um. The placement
density is set from the mean row density plus 0.05, because at 0.6 the cells
packed into a third of the rows and one stripe held 518 flip-flops, more than a
chain may.

Global placement moves cells with slack from LVT to RVT: of the 13,637 placed
cells, 2,856 are LVT, 10,781 RVT and none SLVT, under the cap of 28%.
The eight chains hold 258 to 398 flip-flops each.

Top
---

The core is 119.66 by 416.31 um: four partitions of 111.02 by 86.40 um, three
channels and the channel above the strip at 6 um, side strips of 4.32 um and a
south strip of 46.71 um.

=========  ======  =========  =======
stage      cells   WNS (ps)   TNS
=========  ======  =========  =======
floorplan  15,646  +111       0
place      20,361  +29        0
stitch     20,361  +4         0
repair     23,392  +65        0
dplace     23,392  +64        0
=========  ======  =========  =======

The top's cell count includes the port buffers of 2,800 host and DAC pins.
Its utilization figure counts the partitions as macros.

What was not checked
--------------------

Hold, clock skew and routing were not run at this stage. The partition's
timing model used by the top is written before the partition's clock tree, so
its clock latency is not the final one.
