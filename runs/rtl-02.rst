RTL 02: reset bypass kept as a net of its own
=============================================

After the tag change of rtl-01 the top was synthesized again, and the
sign-off crossings check of the top failed on a path that the earlier
netlists did not have::

    fail unlisted/func: 14 crossings with no [[crossing]] entry: mon_rst_n (asynchronous) to u_sample_fifo.read_valid (clk)

Synthesis had folded the shift-mode bypass of ``reset_sync``
(``scan_mode ? reset_in_n : synced_n``) into the logic of the FIFO's read
side. The pin then reached ``read_valid``, ``read_ptr``, ``read_gray``,
``drop_seen`` and ``full_drop`` through an AO221 whose other inputs did not
depend on ``scan_mode`` alone, so functional mode no longer cut it off
(``mon_rst_n`` to ``_15064_`` to ``_15393_`` to ``read_valid``, 265 ps). The
function was unchanged, and the equivalence check passed, but an
asynchronous pin reached clocked logic without its synchronizer.

The bypass is now a kept net of its own in ``reset_sync``, so the folding
cannot happen. The function of the RTL is unchanged.

=======================================  ===================  ===================
figure                                   before               after
=======================================  ===================  ===================
paths from ``mon_rst_n`` to the FIFO     found (sign-off      none (timer on the
read side, functional mode               timer, routed top)   synthesized top)
crossings check of the top               5 of 6 items         6 of 6 items
equivalence check of the top             pass                 pass
=======================================  ===================  ===================

The crossings and equivalence figures are from ``signoff run --only
lock,crossings,equiv`` on the routed top after the change; the whole runs are
in ``signoff-02``.
