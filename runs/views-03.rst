Views 03: shift-mode timing models and the TT check
===================================================

The chip times scan shift through both levels, so each level now hands off a
timing model of shift mode at SS and FF beside its functional models. The
models were written and checked on a copy of the release-1.0 build in
``/var/cache/gondel/hv_build``, at commit 13508ef with the view scripts of the
working tree (``flow/views.tcl``, ``flow/views.mk``, ``flow/model_check.tcl``
and one line of ``flow/stage.tcl``). The layout was held as routed by naming
the technology set-up and each level's ECO database and final files old::

    H=/var/cache/gondel/hv_build
    O="-o $H/tech/tech.tcl -o $H/tech/tech.mk"
    for level in map_lane gondel_map; do
        O="$O -o $H/$level/eco/$level.odb -o $H/$level/final/final.def -o $H/$level/final/final.gds"
    done
    make BUILD=$H $O views
    make BUILD=$H $O model-check
    make BUILD=$H $O model-check-selftest

All three targets ended with status 0. The functional views that the new
scripts wrote (Liberty, SPEF, LEF, netlist and routed SDC of both levels) are
byte for byte those of the release build.

Shift-mode views
----------------

``flow/views.tcl`` takes the mode from ``VIEW_MODE``. A shift session loads
only its corner's libraries and ``constraints/LEVEL.shift.sdc``, reads the SPEF
that the functional session of the same corner extracted and writes
``LEVEL_shift_ss.lib`` or ``LEVEL_shift_ff.lib``. The SS session also writes the
resolved shift constraints, packed as ``LEVEL.shift.routed.sdc``. The rules are
in ``flow/views.mk`` (``SHIFT_VIEW_CORNERS = SS FF``), so ``make final views
LEVEL=...`` builds them with the rest, and the generated ``README.rst`` of each
level lists them.

The top's shift session reads the partition's shift-mode models. A Liberty
model keeps the case values that it was written with, and the values that the
top sets on the partition's ``scan_en`` and ``scan_mode`` pins do not reach
into it, so the top must read the model of the mode that it is timed in. On
this build the choice changes no figure. The partition's two models differ
only in the clock tree tables (at most 0.3 ps at SS) and the minimum period
arc, and a scratch session that wrote the top's SS shift model over the
partition's functional model gave the same slack and latency at all 11,980
compared points. The kit's scan flops carry a check arc on ``D`` without a
condition beside those conditioned on ``SE``, so with ``scan_en`` at 1 the
functional inputs are still checked, and the partition's shift model keeps
every arc of its functional one.

The top does differ between the modes. In shift mode the reset pins reach the
registers behind the reset bypass (1,393 at SS, counted in run views-02), and
the shift model carries those arcs. Setup slack of the reset pins in shift mode at SS, ideal ports, from
``gondel_map/model_check``:

=============  =========  =================  ==================
port           netlist    functional model   shift-mode model
=============  =========  =================  ==================
``rst_n``      9,291.0    9,975.4            9,291.0
``mon_rst_n``  9,305.0    9,977.6            9,305.0
``axi_rst_n``  9,571.1    10,284.9           9,571.1
=============  =========  =================  ==================

A reader that timed the top in shift mode with its functional model would be
optimistic by up to 714 ps on these pins.

Model check
-----------

``flow/model_check.tcl`` takes ``MODE`` (``func`` or ``shift``) and names its
files by mode and corner (``check_shift_ss.txt``). In shift mode the netlist
side reads ``constraints/LEVEL.shift.sdc`` and, at the top, the partition's
shift model. The comparison, the port conditions and the tolerance of 10 ps are
those of the functional check. ``make model-check`` now runs the functional
check at SS, TT and FF and the shift check at SS and FF, at both levels.

Differences are model minus netlist in ps, over both port conditions. Port is
the largest difference of any port arc, latency the range of the clock latency
differences.

==============  =====  ======  ======  ==============  ==============  ======
level           mode   corner  arcs    port            latency         result
==============  =====  ======  ======  ==============  ==============  ======
``map_lane``    func   SS      3,282   +2.9            +5.9            pass
``map_lane``    func   TT      3,282   -3.2            +6.4            pass
``map_lane``    func   FF      3,282   +2.9            +5.7 to +5.9    pass
``map_lane``    shift  SS      3,282   +2.9            +5.9            pass
``map_lane``    shift  FF      3,282   +2.9            +5.7 to +5.9    pass
``gondel_map``  func   SS      11,980  -1.7            -3.7 to 0.0     pass
``gondel_map``  func   TT      11,980  -1.4            -0.1 to +1.6    pass
``gondel_map``  func   FF      11,980  -1.4            -0.1 to +3.6    pass
``gondel_map``  shift  SS      11,980  -1.7            -3.7 to 0.0     pass
``gondel_map``  shift  FF      11,980  -1.4            -0.1 to +3.6    pass
==============  =====  ======  ======  ==============  ==============  ======

The largest port differences are ``host_data[39]`` at the partition, from its
pin capacitance with drivers, and the late ``scan_out`` outputs at the top. The
target's summary::

    model check of map_lane at SS in mode shift: pass, 3282 arcs within 10.0 ps
    model check of map_lane at FF in mode shift: pass, 3282 arcs within 10.0 ps
    model check of gondel_map at SS in mode shift: pass, 11980 arcs within 10.0 ps
    model check of gondel_map at FF in mode shift: pass, 11980 arcs within 10.0 ps

TT
--

The TT models were in the hand-off but not checked. Checked in the same way,
both pass with every arc within the tolerance (table above), so TT is now one
of the checked corners (``MODEL_CHECK_CORNERS = SS TT FF``) and stays in the
hand-off. No shift-mode model is written at TT.

Self-test
---------

``make model-check-selftest`` keeps its functional case, the partition's FF
model checked as its SS model, which fails on the library corner and on 2,954
arcs. The shift case checks the top's functional model as its shift-mode model
at SS, and it fails on the reset pins, as it must::

    bare    reset    setup                        3    +672.6    +713.8     690.3  FAIL
    driven  reset    setup                        3    +672.6    +688.0     681.7  FAIL
    model check of gondel_map at SS in mode shift: FAIL

The partition's functional model would not serve as the bad input, because
checked as its shift-mode model it passes with all 3,282 arcs within 10 ps. A
copy of the views in which the top's functional SS model was replaced by its
shift model made the self-test report the shift case as not caught and exit 1.

Not checked
-----------

Shift-mode models at TT were not written. Minimum period and pulse width arcs
were not compared, as before. The top's check times the partition by its
model, not its netlist. The copied build's technology set-up names the cell
libraries of ``/var/cache/gondel/release_build/tech/lib``, which were read in
place. ``make views`` and ``make model-check`` were not run in ``build/``,
whose layout is being rebuilt.
