Metal-only changes
==================

A metal-only change rewires the routed layout of a level through the spare cells that were
laid with it (instances named ``spare_*``, inputs on spare tie cells, outputs open). No cell
is added, moved, resized or removed, fill and decap included, so only the wires and vias
change. The stage ``flow/eco_metal.tcl`` makes the change on ``build/LEVEL/eco/LEVEL.odb``
from a change file in this folder::

    make eco-metal LEVEL=map_lane ECO_CHANGES=eco/rehearsal_map_lane.txt

Its results are in ``build/LEVEL/eco_metal``: the database, DEF, netlist and SPEF under the
level's name, the same database, DEF and netlist as ``final.*`` with ``final.gds`` beside
them, ``report.txt`` and ``rerouted_nets.txt``. The layout is judged with the level's own
sign-off configuration for changes, ``signoff/LEVEL.eco.toml``, run with
``-D layout=eco_metal``.

Change files
------------

One edit a line, applied in order. Names are those of the routed database, as its DEF writes
them. A ``#`` starts a comment.

================================  ==================================================
line                              edit
================================  ==================================================
``net NAME``                      makes an empty signal net
``disconnect INSTANCE/PIN``       takes the pin off its net
``connect INSTANCE/PIN NET``      puts a free pin on the net
``reroute NET``                   routes the net again with the same pins
================================  ==================================================

A pin that is on a net, such as a spare input on its tie net, must be disconnected before it
is connected elsewhere. A net that the router cannot keep as it is, such as one whose pin it
can no longer reach, can be named in a ``reroute`` line. Where NET is written ``@INSTANCE/PIN`` it is the net
that reaches that pin in the routed database, read before the first edit. A change file
then holds across layouts of the same netlist, where the names that repair gives its own
nets (``netNNNN``) change; revision 2 names its two step nets so.

Refusals
--------

The stage stops, saves nothing and lists every fault of the file when a change needs more
than metal:

* a line that it cannot read, an instance, pin or net that does not exist, or a supply pin
  or net,
* an output of a cell that is not a spare, connected or disconnected, because its loads, or
  the new net, would need a new cell,
* an output connected onto a net that has a driver already,
* an input pin left open, a net with loads and no driver, or a new net that joins nothing.

After routing it stops on any instance added, removed, moved, flipped, given another master
or another placement status, on any violation in the router's report, and on a supply pin
off its net or a broken grid.

Report
------

``report.txt`` gives the stage figures of the level and the figures below, the start's from
the extracted parasitics of the eco stage and the change's from its own extraction. Timing
is not repaired.

=============================  ==================================================
figure                         meaning
=============================  ==================================================
``setup_wns_ps_SS``, ``FF``    worst setup slack at each corner, start and change
``hold_wns_ps_SS``, ``FF``     worst hold slack at each corner, start and change
``router_violations``          the eco stage's count and the change's
``nets_edited``                nets named by the file or whose pins it changed
``nets_rerouted``              nets whose wires differ from the start, neighbours
                               that the router moved included
=============================  ==================================================

Self-test
---------

``make eco-metal-selftest LEVEL=map_lane`` runs the stage on each ``refuse_map_lane_*.txt``
and passes only if every one is refused with the text of its ``# refused:`` line. The case
with a ``# move:`` line is a valid change, after whose routing the named instance is shifted
by one site, which the check of cell places must find.

Revision 2 of the top
---------------------

Revision 2 changes two fields of the register map (``doc/interface.rst``, Register map):
``ID`` reads 0x474D0240, and ``ADAPT_STEP`` values above 8 act as 8. The base design's RTL,
constraints and layout scripts stay as they are, so ``make`` still rebuilds the base layout,
and the change is kept in ``eco/rev2``:

=====================  ============================================================
file                   content
=====================  ============================================================
``rtl.patch``          the change of ``rtl/cfg_bridge.sv``
``bench.patch``        the matching change of the reference model and the top-level
                       testbench, which also checks ``ADAPT_STEP`` values 0, 1, 8, 9
                       and 15
``gondel_map.txt``     the change file of the metal-only stage on the top's routed
                       base layout
``earlier/``           the change files for earlier base layouts, each naming the
                       commits at which it runs; neither make nor CI reads them
=====================  ============================================================

``make rev2`` applies both patches to a copy of the sources in ``build/gondel_map_rev2``
(with its own ``design.json``), synthesizes that copy, runs the metal-only stage with
``gondel_map.txt`` into ``build/gondel_map/rev2`` and writes the top's hand-off views from
it. Revision 2 is judged by ``signoff/gondel_map_rev2.toml``, which holds the top's settings
and limits, a ``[frozen]`` table against the base's final layout and its own goals (no cell
added, removed, resized or moved). Its equivalence check compares the changed layout with
the synthesized copy, and its RTL check with the patched RTL. ``make signoff`` runs it after
the base top.
