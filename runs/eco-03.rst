Revision 2 of the top by a metal-only change
=============================================

Revision 2 changes two register fields of the top (``doc/interface.rst``,
Register map). ``ID`` reads 0x474D0240, and ``ADAPT_STEP`` values above 8 act
as 8 while the register still reads back the value written. The base RTL,
constraints and layout scripts are unchanged. The RTL and bench changes are
patches in ``eco/rev2`` that ``make rev2`` applies to a copy in
``build/gondel_map_rev2``, and the layout change is the change file
``eco/rev2/gondel_map.txt``, made by the metal-only stage on the top's routed
base database.

The change
----------

Both fields are decoded in ``u_cfg_bridge``. In the base netlist the
``step_value`` registers drive their inverted value (QN), and the adder of
``u_accum`` takes each step bit and its inverse through an AO32 used as a mux
(``_11031_`` for bit 1, ``_11075_`` for bit 2, ``_11097_`` for bit 3). Bit 0 of
the step in force is the AO32 ``_10988_``, which computes
``(~sv1 & ~sv2 & ~sv3) | (sv0 & sv0)``. With sv for ``step_value``, revision 2
needs ``sv1 & ~sv3`` and ``sv2 & ~sv3`` in place of bits 1 and 2, and bit 0
gated by ``~sv3``. Bit 3 stays.

The read data of the register port is built as AND terms of inverted bits,
and net ``_05591_`` is the term that is low exactly when ``ID`` is read. It
reaches the ten bits that the base ``ID`` sets. Revision 2 moves the 1 of the
revision field from bit 8 to bit 9.

==========================  ==================================  ======================================
function                    edit                                cells
==========================  ==================================  ======================================
step bit 1                  ``NOR2(~sv1, sv3)`` and its         ``spare_g05_NOR2x1_0``,
                            inverse into ``_11031_``            ``spare_g05_INVx1_0``
step bit 2                  ``NOR2(~sv2, sv3)`` and its         ``spare_g05_NOR2x1_1``,
                            inverse into ``_11075_``            ``spare_g05_INVx1_1``
step bit 0                  second ``sv0`` input of             none (rewired)
                            ``_10988_`` takes ``~sv3``
``ID`` bit 8                fifth input of the bit's AND5       none (rewired)
                            ``_12819_`` takes its fourth
                            input's net in place of ``_05591_``
``ID`` bit 9                AND of the bit's AND5 output and    ``spare_g04_AO22x1_0`` (B inputs on
                            ``_05591_`` into its NAND2          their tie)
                            ``_12840_``
==========================  ==================================  ======================================

Group g05 is the spare group nearest to the adder's muxes (about 13 um away)
and holds the two NOR2 and two INVx1 that bits 1 and 2 need. Group g04 is the
nearest to the read data of bit 9 and to the driver of ``_05591_``. No group
has a 2-input AND, and the AO22 with its B inputs tied low is one. The file
has 44 edits on 18 nets. ``doc/images/gondel_map_rev2_spares.png`` shows the
two groups (red) and the five spares in use (marked on M4).

How it was judged
-----------------

``make rev2`` ran the stage at 4 threads, and ``signoff run
signoff/gondel_map_rev2.toml`` judged the result with every check of the
level. The figures below are from the release run (run release-1.2, commit
63cd816), whose revision 2 DEF equals that of the working build byte for byte.
The start is the base top of the same run.

=============================  ==================  ==================
figure                         base top            revision 2
=============================  ==================  ==================
frozen: ports, pins, pin       n/a                 0 changes each
order, outline, placement,
clock tree, base layers,
V7 to M9
cells added, removed,          n/a                 0, 0, 0, 0
resized, moved
nets rerouted                  n/a                 19
equivalence with synthesis     2,152 registers     2,152 registers
RTL check                      2,152 registers     2,152 registers
setup WNS, SS                  +44.3 ps            +44.3 ps
hold WNS, SS and FF            +32.2 ps, +9.4 ps   +32.2 ps, +9.4 ps
router markers, DRC            0, 0                0, 0
wire length                    173,363 um          173,468 um
power at TT                    87.553 mW           87.553 mW
drop VDD, VSS                  1.187%, 1.079%      1.187%, 1.079%
coverage, lines and branches   98.6%, 96.7%        98.6%, 96.7%
mutants caught                 28 of 30, 20 of 20  28 of 30, 20 of 20
=============================  ==================  ==================

The equivalence check compared the changed layout with the synthesis of the
patched copy, and the RTL check with the patched RTL. To see that they tell
the revisions apart, the base layout was compared with the patched copy in the
working build: equivalence failed on 258 of 2,152 registers (the offsets and
the read data) and the RTL check failed as well. The patched bench, run on the
base RTL, failed in seven of its twelve runs (``ID`` reads 0x474D0140, and
steps 9 and 15 moved the offsets by 9 and 15), and it passed on the patched
RTL.

Paths through the changed nets, worst slack in ps from the stage's
extraction, base and revision 2:

==========================  ==========  ==========  ==========  ==========
net (function)              setup SS    setup SS    hold FF     hold FF
                            base        rev 2       base        rev 2
==========================  ==========  ==========  ==========  ==========
``_03834_`` (step bit 1)    211.2       158.8       89.0        102.4
``_03879_`` (step bit 2)    261.7       203.3       92.5        110.0
``_03790_`` (step bit 0)    164.7       158.2       103.6       97.6
``_05635_`` (``ID`` bit 8)  91.1        91.9        103.8       103.4
``_05656_`` (``ID`` bit 9)  174.6       114.0       75.2        80.2
==========================  ==========  ==========  ==========  ==========

The spares and their wires cost up to 61 ps of setup on paths that keep more
than 90 ps, so no timing repair was needed, and none was made. The stage's own
report gave the same worst slack before and after (+26.9 ps setup at SS on
its extraction, +11.5 ps hold at FF) and 0 router markers.

Revision 2's timing models were checked against its routed netlist by the
project's model check, run by hand on a folder that links its views and final
netlist (``make model-check LEVEL=gondel_map VIEWS_FROM=...``): every arc
within 10 ps, functional at SS, TT and FF and shift mode at SS and FF
(11,980 arcs each). ``make signoff`` checks the base top's models only.
