RTL 01: tag reuse after RTL freeze
==================================

The adaptation tag is an 8-bit counter, so it comes round to a tag every 256
strobes. At RTL freeze nothing stopped a strobe from taking a tag that was
still outstanding. With ``ADAPT_TIMEOUT`` above 256 times the interval (for
example 1,024 cycles at an interval of 8, or any time-out from 2,048 cycles
up at the shortest interval) and one lost sample, the lost tag was issued a
second time. The context SRAM entry of the first strobe was then overwritten,
and one returned sample matched both slots of the tag table, so it retired
both strobes against the newer context. This is review case S7 in
``doc/design_review.rst``.

The fix is in ``adapt_tags`` and ``adapt_strobe`` (commit 850ae7b). The tag
table compares the tag that a decision would take with its outstanding slots,
and strobing counts as not possible while that tag is outstanding, exactly as
it does with eight tags out. Strobing resumes once the tag retires by its
sample or its time-out. The specification now states this under "Tag reuse",
together with the bound on the monitor's latency (below ``ADAPT_TIMEOUT`` and
below 256 times the interval), since a sample that returns after its tag was
issued again cannot be told apart. The partition's RTL is unchanged.

=======================================  ==================  ==================
figure                                   before (c08bac3)    after (850ae7b)
=======================================  ==================  ==================
``tag_reuse`` seeds 1 to 4               4 fail              4 pass
=======================================  ==================  ==================

The failing and passing runs are recorded in ``bench-03``. The other
benches, the gate-level runs and the mutant check of the top ran again in
``signoff-02``.
