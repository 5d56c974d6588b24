Margins 01: stage margins at release 1.0
========================================

The table gives the worst setup slack of every path group at SS after each
stage, from the stage reports of the release build (``make signoff`` at commit
3e8005d, run release-1.0). The bar is that the routed slack of each group lands
within 25 ps of the prediction after the clock tree. ``make stage-margins
LEVEL=NAME`` writes it from ``build/NAME/reports``, and its self-test shifts
the routed slacks by 60 ps, which must fail.

Estimates by stage
------------------

=========  ===========================================================================
stage      parasitics behind the slack
=========  ===========================================================================
place      ``estimate_parasitics -placement`` with the platform's signal wire value
           (0.1733 fF/um, 0.0323 kohm/um), ideal clocks
cts        the same, with the clock tree built and propagated; the tree is priced
           on M5 (``set_wire_rc -clock -layer M5``) while it is built
groute     ``estimate_parasitics -global_routing``, layer values of the technology
           set-up, capacitance scaled by 0.9
route      SPEF of the ECO stage, extracted with the kit's ``rcx_patterns.rules``
=========  ===========================================================================

Results
-------

==========  ===========  ======  ======  ======  ======  ===========
level       path group   place   cts     groute  routed  routed-cts
==========  ===========  ======  ======  ======  ======  ===========
map_lane    clk          66.7    134.2   138.7   139.2   +5.0
gondel_map  axi_clk      331.1   165.2   165.2   172.3   +7.1
gondel_map  clk          54.3    37.4    37.4    43.3    +5.9
gondel_map  mon_clk      922.5   525.2   523.0   533.8   +8.6
gondel_map  path delay   629.8   621.0   621.0   627.9   +6.9
==========  ===========  ======  ======  ======  ======  ===========

Every group lands within 9 ps of its prediction after the tree, and on the
safe side. The partition gains 67 ps between placement and the tree, through the
repair stage and the tree stage's own repair. The top's
``axi_clk`` and ``mon_clk`` groups lose slack at the tree, where their ideal
clocks become propagated trees balanced to ``clk``, but keep more than 165 ps.
The routed slack of the sign-off command is 139.2 ps at the partition and
54.0 ps at the top, where it reads 10.7 ps better than the flow's own timer.

Not checked
-----------

Hold is not tabled, because it is repaired at every stage after the tree. The
FF corner and the shift mode were not tabled.
