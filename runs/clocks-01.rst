Clocks 01: the two skew figures of the grade's top
==================================================

In release 1.3 the sign-off command reported a ``clk`` skew of 39.8 ps for
``gondel_map_1100`` (``clock_skew_ns`` 0.039843) and the project's targets
check 34.8 ps at SS (``skew_clk_SS``), against the plan's 40 ps. Both were read
from the release build of commit d2520e7, and both were recomputed in scratch
timing sessions on copies of that build's databases.

=====================  =====================================  =====================================
                       sign-off ``clock_skew_ns``             targets check ``skew_clk_SS``
=====================  =====================================  =====================================
sinks                  the top's own rising-edge flip-flops   the same 1,878 flip-flops and the
                       of ``clk``, 1,878; no partition pin,   two SRAM clock pins (1,880); no
                       SRAM, clock gate or unclocked spare    partition pin or clock gate
modes and corners      largest over functional and shift      functional mode, SS (and FF in
                       mode at SS, TT and FF, each corner     ``skew_clk_FF``), in one session
                       in a session of its own
parasitics             the command's own extraction of the    the flow's extraction of the same
                       final layout                           layout at the ECO stage
method                 largest less smallest of the mean      the same
                       of the early and late arrival at
                       each pin, with the SDC's derates,
                       no pessimism removal
figure                 39.8 ps (functional, SS)               34.8 ps (378.1 to 412.9 ps)
=====================  =====================================  =====================================

The sink sets differ only by the two SRAM clock pins, which arrive at about
392.5 ps, inside both ranges. The difference is the extraction. In one
session on the command's own database, libraries and constraints, the
method gives 39.84 ps with the command's parasitics and 34.81 ps with the
flow's, which is the check's figure to the tenth. With the command's
extraction every flip-flop arrives 3.2 to 8.5 ps later (4.4 ps on average),
the latest (``live[3]``, at the end of the ``clk_free`` branch) by 8.5 ps and
the earliest (``u_adapt_ctrl.full_count[12]``) by 3.4 ps, so the spread grows
by 5.0 ps. Both extractions read the platform's rules file and the same via
resistances; re-extracting the final DEF with the flow's extractor gives the
flow's totals on all 23,726 nets. Which extraction is nearer silicon was not
judged. The plan's limit is read on the sign-off figure, which is the larger.

The same reading of the base top of release 1.3 gave 25.0 ps from the
command and 24.1 ps from the check. There the latest sink of the check was an
SRAM clock pin (``u_adapt_ctrl.u_accum.u_error_ram.u_ram/clk``, 437.6 ps),
which the check's own description leaves out; on the flip-flops alone the
flow's parasitics give 20.9 ps. The check now leaves the SRAMs out, as it
states (commit 5e9ed14), and read 1,878 registers and 12.8 ps at SS on the
recovered base top of the working build (commit 5e9ed14, ``make
check-targets``).

A clock-tree change made for power must keep the sign-off figure under 40 ps
at every level. On the recovered levels it is in the release record of the
run that judges them.

Not checked
-----------

Shift mode was not read by the check, and revision 2's top was not read
separately (its tree is the base's).
