Design review
=============

The plan was reviewed before design work by reading it against the
requirements with concrete cases, recomputing its budgets, and keeping only
faults that could be shown. A second reading of the plan later added the cases
S1 to S6. Each of these was fixed in the plan or the specification before the
RTL was written. S7 was found after RTL freeze and changed the RTL, for the
reason recorded in ``runs/rtl-01.rst``. The plan of speed grade 1100 was read
the same way before its constraints were written, which gave G1 to G3, and the
plan of the power recovery of release 1.4 before its first run, which gave P1
to P5. The specification of the core reset's edges at the ports was read
before its layout, which gave C1 to C6. The last column names the testbench
run (``+test=`` of the top-level testbench), assertion, flow check or run that
covers it.

==  ==========================================  ========  ==========================================  ==========================================
id  failing case                                severity  fix                                         covered by
==  ==========================================  ========  ==========================================  ==========================================
R1  A core reset with the lane disabled          high      Stripe gates held open in reset. Flags,     ``reset_core`` (every lane disabled);
    reaches no stripe flop because the gates               ``dac_valid``, DAC codes, state copies      RTL assertion that the state copies are
    are closed, so ``dac_valid`` and the state             and stage control are reset                 equal; four-state reset run
    copies keep power-up values.                           synchronously. SRAM reads are off in        (``make reset-x``, variant ``closed``)
                                                           reset.
R2  A lane disabled in traffic closes its        high      ``host_ready`` falls first and the          ``enable``
    gates with beats inside, and codebook                  pipeline drains before the gates close.
    access to gated SRAMs silently fails.                  The SRAMs have their own gate.
R3  A monitor reset alone restarts one FIFO      high      Either reset empties both sides of the      ``reset_mon``, ``reset_all``
    pointer, so the other side reads stale                 FIFO through a synchronizer in the other
    entries, and a core reset alone replays                domain. Samples with a tag that is not
    samples.                                               outstanding are dropped and counted.
R4  Strobes continue through an update scan     medium    At most 8 tags outstanding, retired on      ``adapt``
    and overflow the 8-entry FIFO, and a late              return or time-out. Strobing stops and
    sample reads a newer context.                          the tags drain before a scan.
R5  AXI base writes and an adaptation push      medium    One writer of the table port. A push of     ``tables``
    interleave, so the active table mixes two              eight levels and its commit is one
    writers.                                               sequence that nothing interrupts.
R6  The strobe names no symbol, so the          high      The strobe carries lane and symbol, at a    ``adapt``
    monitor cannot sample the one the context              fixed offset of 4 cycles from the beat on
    describes.                                             ``dac_code``.
R7  Error sums are never cleared, and           high      The scan clears each entry it reads, and a  ``adapt`` (gate-level runs start from
    power-up SRAM contents enter the first                 clear pass runs after core reset and on     random SRAM contents)
    sums.                                                  each enable of adaptation.
R8  The drop split of 1.0% in the partition     high      Split 0.5% in the partition and 2.5% at     drop analysis of the sign-off run at both
    and 2.0% at the top fails at the top with              the top. Bumps at most 40 um apart on       levels and their sum per rail
    the stated bump pitch.                                 each rail, feed spread under each bump.     (``make ir-sum``, run signoff-02)
R9  The top's own ``clk`` sinks have no         high      One insertion target for every ``clk``      flat timing across the hierarchy at SS
    insertion target, so host inputs miss                  sink at the top, equal to the arrival at    and FF (``make flat-timing``); insertion
    hold at FF or ``axi_clk`` arrives early                the partition registers. The ``axi_clk``    and skew items of ``make check-targets``
    at the 2:1 handover.                                   tree is built to the same insertion.        (run signoff-02)
S1  Codebook SRAMs rotated by 90 degrees        high      SRAMs upright in two rows of four, only     floorplan check of macro orientation in
    turn their fins and gates across those of              R0, MX, MY and R180. Stripes, outline and   the flow
    every other device, which a FinFET process             top stack derived again.
    does not allow.
S2  A reset asserted asynchronously a few ps    high      Assertion synchronized as well as release,  ``reset_all`` (reset in each cycle of a
    before an edge reaches synchronous logic,              by three plain flip-flops in each domain.   transfer between clocks); crossings check
    SRAM enables and clock-gate enables inside             Minimum reset lengths include the           of the reset scheme at sign-off
    their setup windows.                                   synchronizer delay.
S3  The adaptation unit's clock gate is         medium    Gate held open in reset. Afterwards it      ``reset_core``, ``adapt`` (clear pass
    closed during reset, so its reset never                closes only when the unit is idle, so a     after reset from random SRAM contents,
    acts, and turning adaptation off during a              running update finishes first.              adaptation turned off during an update
    scan freezes it half done.                                                                         scan)
S4  After an AXI reset alone, a new read        medium    The AXI reset reaches the bridge, which     ``reset_axi``
    receives the response of a read that an                cancels a waiting request and discards an
    update scan held off.                                  old response. Ready stays low until the
                                                           bridge is idle.
S5  The lane keeps adapted codes after the      medium    Turning adaptation off and the end of a     ``tables``, ``adapt``, ``reset_core``
    offsets are cleared by turning adaptation              core reset each push all lanes.
    off or by a core reset.                                ``host_ready`` stays low until the reset
                                                           push is committed.
S6  Stale pipeline data enters the precoder     high      Every beat carries a live flag. The state   ``enable``, ``traffic``; gate-level runs
    state when a lane is enabled, shifting                 is 0 for the first live beat and advances   from random start states
    every later level by a constant.                       only on live beats.
S7  The 8-bit tag wraps after 256 strobes. At   medium    Strobing waits while the tag that the next  ``tag_reuse`` (longest time-out, lost
    a long time-out with a lost sample, a tag             strobe would take is outstanding. The       samples, shortest interval)
    is issued again while still outstanding,              monitor's latency is bounded in the
    and one sample retires both strobes                   specification.
    against the newer context.
G1  The testbench drives ``mon_clk`` at five    high      The grade's design description and          ``signoff/gondel_map_1100.toml`` bench and
    core periods, 4.545 ns at 0.909 ns. Timed             constraints time ``mon_clk`` at 4.545 ns    power checks; the ``mon_clk`` group in the
    at 5.0 ns, no bench run applies the design            (``constraints/gondel_map_1100.sdc``),      grade's timing (runs grade-01 and
    description's period and the workload runs            which covers the ADC's 5.0 ns clock; the    release-1.3)
    the clock faster than its constraint, so              locked 5.0 ns is a longest period.
    the grade's top cannot sign off.
G2  The partition's ``cfg_*`` and ``scan_*``    medium    Budgets set from the arrivals measured in   flat timing at SS and FF on the grade
    budgets (600 and 500 ps) lie below what               the base's flat timing, less what the       (``make GRADE=1100 flat-timing``); budgets
    the top delivers at lane 0's pins (about              grade's top takes back; the setup check     and arrivals in the plan's section Speed
    690 ps), so a partition that passes its               from ``scan_in`` is false in functional     grade 1100 (runs grade-01 and release-1.3)
    own run at 0.909 ns fails flat.                       mode. The partition is laid out anew at
                                                          0.909 ns.
G3  Goals bounding only area let a grade move   low       Width and height of both outlines locked    the locked width and height goals of each
    the east pins and the reserved M7 bands.              at the released values; pins, M7 bands and  grade run
                                                          M8/M9 straps come from the base's
                                                          floorplan scripts.
P1  Revision 2's change file names the top's    high      The top is not synthesized again: its       ``make rev2`` on each recovered top (44
    synthesized cells and nets. Recovery by               netlist keeps digest ef6d9791, and it is    edits, no cell changed, frozen table,
    synthesis or new clock gates renumbers                recovered in the tree, hold repair and      equivalence and RTL checks in revision
    them, so the metal-only stage refuses the             design repair, which keep every name.       2's sign-off run); runs power-05 and
    file or edits other cells.                                                                        release-1.4
P2  Revision 2's rewired paths lose up to       high      The top recovers no cell sizes. Where a     revision 2's flat timing at SS and FF on
    61 ps of setup when applied, so recovery              level does, the cells on paths through the  each recovered top (``make flat-timing``);
    of the ``clk`` group to +20 ps would leave            nets that the change file edits are held    runs power-05 and release-1.4
    revision 2 about -41 ps.                              (``revision_cells``).
P3  The partition's ``cfg_*``/``tap_*``         high      The south and scan budgets are set from     flat timing at SS and FF on the recovered
    budgets (600 ps) lie about 100 ps below               the delivered arrivals (700 ps in, 710 ps   base (into and out of the partitions);
    what the top delivers, so recovering those            out, ``scan_in`` 720 ps) before the         the plan's Port budgets; run power-04
    paths in the partition would fail flat.               recovery.
P4  The top counts each partition at a fixed    medium    The top's logic power is its figure less    the power tables of runs power-04 and
    ``macro_mw.map_lane``, so subtracting a               the macros' share in the same run, and      power-05, each figure from one named run
    fixed partition total after editing it                ``macro_mw.map_lane`` is the recovered
    would count the partition's saving four               partition's own power (17.99 mW).
    times at the top.
P5  Configuration registers are reset           medium    A new gate's enable is the load enable or   no gate was added in release 1.4: the one
    synchronously, and a gate driven by their             core reset asserted, and the gate is open   tried (run power-04, x6) cost setup and
    load enable alone gives them no clock in              in scan shift through its test enable.      hold on the inputs behind it and saved
    a core reset.                                                                                     0.03 mW
C1  An access whose valid signals the AXI       medium    The specification gives the edges: an       ``reset_core`` (write and read raised in
    slave samples at edge 2 or 3 after the                access first sampled at edge 4 or later     each cycle from 4 before to 6 after the
    fall of rst_n completes its handshake at              waits and is served after the reset, and    fall, in both ``axi_clk`` phases)
    edge 4 or 5, after the synchronized core              one whose handshake completes at edge 4 or
    reset has asserted, and ends with SLVERR,             5 ends with SLVERR. The logic behind the
    although the specification said that                  port takes the reset at edge 6.
    accesses presented during a reset wait.
C2  A codebook write accepted a few cycles      medium    None in this change, because the behaviour  not covered
    before a core reset can reach the SRAM and            does not depend on it. Listed in the
    still end with SLVERR, while the                      README's open items.
    specification says that such an access has
    no effect.
C3  The assertion latency of ``axi_rst_n`` and  low       None in this change. Listed in the          ``reset_axi``, ``reset_mon`` outside those
    ``mon_rst_n`` is not stated, so a response            README's open items.                        edges
    or a sample at the first edges of those
    resets has no stated outcome.
C4  Edges counted from the fall of ``rst_n``    low       Edges are counted from the one at which     ``reset_core`` (falls away from the edges)
    come one edge late when the fall meets the            the synchronizer's first stage takes the
    first stage's setup window.                           fall.
C5  The partition's reset is stated only at     low       Stated at the pin: ``rst_n`` sampled 0 at   host monitor of every run (no beat from
    the top, so the edge at which                         edge *n* gives ``host_ready`` = 0 from      edge 6); ``reset_core``
    ``host_ready`` falls has no rule at the               cycle *n* and resets the registers at edge
    partition's pin.                                      *n+1*.
C6  The two registers added ahead of the core   low       The core logic's reset takes the pin        synthesized netlist read (the kept net's
    logic's reset leave it out of the                     directly in test mode, through a kept mux   mux); no test-mode run
    test-mode bypass, against the plan's                  as at the synchronizers.
    statement that the pins reach every reset
    net in shift mode.
==  ==========================================  ========  ==========================================  ==========================================
