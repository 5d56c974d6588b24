Synthesis 01: first cell counts and LANES
=========================================

Both levels were synthesized from the full RTL at ``LANES`` = 64 with the
project's synthesis script (``make synth LEVEL=map_lane``, ``make synth
LEVEL=gondel_map``), LVT cells only, keep-register policy on, the SS corner and
the functional SDC. The partition count was repeated at ``LANES`` = 56 in a
trial copy of the package.

======================  ========  ========  ===========  ====================  ==============
level                   LANES     cells     flip-flops   area with SRAMs um2   slack estimate
======================  ========  ========  ===========  ====================  ==============
map_lane                64        9,498     2,786        4,329                 +243 ps
map_lane (trial)        56        8,343     2,464        3,796                 +243 ps
gondel_map (own logic)  64        8,912     2,087        2,639                 +17 ps
======================  ========  ========  ===========  ====================  ==============

The partition is far below the planned 22,000 cells at every allowed width,
so 64 lanes come nearest the plan and ``LANES`` stays at 64. The plan's
estimate assumed more logic per lane than the encoder, precoder and table
multiplexers need. No function was added or removed to approach it. Placed
counts are larger by the scan flip-flops, taps, buffers and repair, and are in
the placement records.

The top's worst estimate runs from the context SRAM's read data through the
reference multiplexer and the error subtraction into the read-modify-write
register. It is the first path to watch at placement.
