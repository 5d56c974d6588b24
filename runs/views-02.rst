Views 02: the reset pins in the top's timing model
==================================================

Run views-01 left the setup arcs of ``rst_n``, ``axi_rst_n`` and
``mon_rst_n`` in the top's model optimistic by up to 350 ps at SS, because the
constraints bounded each pin by one ``clk`` period without clock latency. A
Liberty setup arc counts from the block's clock pin and so already subtracts
the capture latency, and a bound that ignores latency cannot be carried by it.

The rebuilt top was checked with ``make final views LEVEL=gondel_map`` and
``make model-check LEVEL=gondel_map`` in the build folder, with the
partition's views of the same build. The constraints are those of the commit
that carries this record.

Fix
---

The bound now counts the data path as the port budgets do. The pin's input
delay is 0 from the register nearest the mean ``clk`` arrival (the same
reference as the host, DAC and strobe budgets), and the maximum delay of one
``clk`` period is captured with the first stage's own clock latency::

    set_input_delay 0 {*}$outside $reset_pins
    set_max_delay $core_period -from $reset_pins -to [all_registers]

A first build without ``-to`` still failed by +23 to +337 ps. In functional
mode the bound also ended on three gate inputs behind the reset bypass (two
NAND2 and one AO21 input), which case analysis on ``scan_mode`` cuts off. The
timer reported them as internal path endpoints with 967 ps of slack against a
plain 1,000 ps, and the model, which holds arcs to registers only, had no such
endpoint. The bound now ends at registers. It covers the five first stages in
functional mode and 1,393 registers in shift mode, counted at SS on this
build.

=================================  ===================  ==================  ==================
reset setup arcs, model minus      views-01             without ``-to``     with ``-to``
netlist (ps)                       (no clock latency)   registers           registers
=================================  ===================  ==================  ==================
SS                                 +48.9 to +349.8      +23.3 to +337.2     0.0
FF                                 +31.6 to +201.9      +4.5 to +185.2      0.0
=================================  ===================  ==================  ==================

The target's summary::

    model check of gondel_map at SS: pass, 11980 arcs within 10.0 ps
    model check of gondel_map at FF: pass, 11980 arcs within 10.0 ps

In sign-off terms the bound is now slightly tighter than before where the
first stage sits on ``mon_clk``, whose tree is short. At SS the reference
register is clocked 442.3 ps after the pin and the ``mon_clk`` first stage
76.2 ps after it, so the two ``mon_clk`` first stages meet the bound with
533.9 and 536.1 ps to spare, and the three on ``clk`` and ``axi_clk`` with
837.0 to 847.8 ps.

Views of each corner
--------------------

Each corner's model is written in a session that loads that corner alone. The
clock-to-output arc of ``dac_code[0]`` in the partition's models confirms that
the fast view holds the fast delays (first index point, 313.0 ps SS, 222.0 ps
TT, 170.4 ps FF), so the top does not read slow delays in its hold repair.

Not checked
-----------

The shift-mode reset paths were counted but not compared with a model, since
the models are written in functional mode only. The partition's model was not
rechecked here, because neither its constraints nor its layout changed. The
release run checks both levels again.
