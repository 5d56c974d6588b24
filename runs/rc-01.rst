RC 01: correlation of the placement estimate with the routed extraction
=======================================================================

The check compares the wire parasitics that the flow estimates before routing
with those extracted from the routed layout, on the same database. The
database is the level's ECO stage (``build/LEVEL/eco/LEVEL.odb``). The
estimate is ``estimate_parasitics -placement`` with the resistance and
capacitance per um that the technology set-up gives to ``set_wire_rc`` for
signal and clock nets, read from ``build/tech/tech.tcl`` at each run. The
extraction is the SPEF that the ECO stage writes with the kit's
``rcx_patterns.rules``. Both views are timed at SS with the level's functional
constraints, read after the parasitics as in the flow's other stages. The
target is that pre-route estimates lie within 10% of extracted capacitance and
of path delay on the routed partition.

Running it
----------

``make rc-correlation LEVEL=map_lane`` writes ``rc_correlation.txt``, a table
of every net (``nets.tsv``) and the log to ``build/map_lane/rc_correlation``.
The database and its SPEF are built only where they are missing. ``RC_SPEF``
names another extraction and ``RC_DIR`` another folder, and ``RC_PATHS`` sets
the number of endpoints per path class (200). The run exits non-zero when a
bar fails, and also when the SPEF does not fit the database, when a net with a
driver and a load has no extracted wire, or when a path class is empty or a
path cannot be timed on the estimate.

``make rc-correlation-selftest LEVEL=map_lane`` runs the check on two bad
copies of the extraction. With every capacitance raised by half and every
resistance made four times as large, the signal capacitance and register path
items must fail. With the first net taken out, the run must stop on the
missing net. On another block the check needs the ECO database and its SPEF,
``constraints/LEVEL.func.sdc``, ``flow/LEVEL/layers.tcl`` and a clock named
``clk`` for the insertion item.

Items
-----

Nets count when they have a driver and a load. A clock net has a clock pin of
the timer on it. Nets held constant by case analysis (in the partition, the
``scan_en`` and ``scan_mode`` trees) are left out of every class, because the
placement estimate gives them no wire, and are listed on their own.

==================  ===============================================  ====================
item                meaning                                          bar
==================  ===============================================  ====================
signal_wire_cap     wire capacitance of all signal nets, estimate    total within 10%
                    against extraction
clock_wire_cap      the same for clock nets                          total within 10%
signal_fanout_*,    signal nets by fanout (1, 2-3, 4-8, 9+) and by   reported
signal_*_um         routed length (under 10, 10-30, 30-100, 100 um
                    and more)
constant_nets       nets held by case analysis, extracted only       reported
register_paths      data path delay from the launching clock pin     mean within 10%
                    (register or SRAM) to the endpoint, 200 worst
                    endpoints by extracted slack
input_paths         delay from the input of the port's first cell    mean within 10%
                    to the endpoint, so the port's budget and port
                    net are left out
output_paths        delay from the launching clock pin to the        mean within 10%
                    output port
clock_insertion     mean ``clk`` arrival at the registers            reported
worst_slack         worst setup slack                                reported
==================  ===============================================  ====================

For every class the report gives the totals, their deviation, and the mean
and the 90th percentile of ``|estimate/extracted - 1|`` per net or per path.
The 90th percentile is the bound that one net in ten exceeds, the worst
decile. Per net it is taken over nets with at least 0.5 fF of extracted wire,
below which a few hundredths of a femtofarad decide the ratio. A path is timed
on the estimate between the same start and end as on the extraction. The
report closes with the routed length of signal and clock nets on each layer,
the layer's resistance and capacitance per um from the technology set-up, the
length-weighted values, the extracted capacitance per routed um and the
length that the estimate implies (its capacitance over the ``set_wire_rc``
value).

Results
-------

Two databases of ``map_lane`` were copied out of the build and checked with
the script of commit 6c3f542: set A, the partition of sign-off-01 (ECO stage
written 10:13, as it stood at commit 28a5a63), and set B, the partition as
rebuilt for commits 05425a5 to fe26d48 (written 16:05). The estimate used
``set_wire_rc -signal`` 3.23151e-2 kohm/um and 0.173323 fF/um and ``-clock``
5.13971e-2 kohm/um and 0.144549 fF/um in both.

======================  ======================================  ======================================
item                    set A                                   set B
======================  ======================================  ======================================
signal_wire_cap         +4.0% (17226.9 against 16558.6 fF),     +5.0% (17215.2 against 16392.9 fF),
                        per net mean 16.9%, 90th 36.8%, PASS    per net mean 17.2%, 90th 37.5%, PASS
clock_wire_cap          +22.4% (1128.5 against 921.6 fF),       +21.7% (1179.7 against 969.3 fF),
                        per net mean 23.9%, 90th 39.5%, FAIL    per net mean 22.1%, 90th 41.8%, FAIL
signal_fanout_1         +9.1%                                   +12.8%
signal_fanout_9plus     -7.0%                                   -7.3%
signal_under_10_um      +10.5%                                  +11.4%
signal_30_100_um        +3.8%                                   +4.8%
constant_nets           142 nets, 607.8 fF                      183 nets, 617.8 fF
register_paths          mean 1.6%, 90th 4.6%, PASS              mean 1.1%, 90th 2.2%, PASS
input_paths             mean 2.5%, 90th 7.7%, PASS              mean 3.4%, 90th 10.0%, PASS
output_paths            mean 1.3%, 90th 2.7%, PASS              mean 1.5%, 90th 3.1%, PASS
clock_insertion         202.1 against 189.5 ps, +6.7%           216.2 against 203.8 ps, +6.1%
worst_slack             +106.7 against +118.0 ps                +116.0 against +123.4 ps
======================  ======================================  ======================================

Both runs fail on the clock capacitance alone. The self-test failed as it must
on both sets.

The clock nets of set B run on these layers::

    class    layer   length_um   share  r_kohm_per_um    c_ff_per_um
    clock    M2          830.1   11.5%       0.046231        0.18454
    clock    M3         1559.1   21.6%       0.036325        0.15396
    clock    M4         1414.7   19.6%       0.020308        0.18943
    clock    M5         1626.6   22.6%       0.019301        0.17159
    clock    M6         1772.8   24.6%       0.011862        0.17615
    clock    all        7203.3               0.024456        0.17389  weighted by length
    clock    set_wire_rc R 0.051397, C 0.14455; extracted 0.13456 fF per routed um; estimated length 8161.4 um

The clock estimate is high for two reasons that multiply. Its length is 13.3%
above the routed length (8161.4 against 7203.3 um), and its 0.1445 fF/um is
7.4% above the 0.1346 fF/um that extraction gives per routed um. The
technology set-up's layer values, weighted by where the clock nets run, give
0.1739 fF/um. The layer values lie above the extraction for signal nets too. A clock value
taken from them would raise the clock estimate to about +46%. With the present
length estimate the clock total lands within 10% for a capacitance of at most
0.1306 fF/um, and it matches the extraction at 0.1188 fF/um. Signal nets are routed
0.7% longer than their estimate (99997.7 against 99324.4 um) and extract at
0.1639 against 0.1733 fF/um.

Changes from the earlier check
------------------------------

The earlier script, run on the database of set A, counted the nets held by
case analysis as signal nets with no estimated wire. Their 607.8 fF of
extracted wire offset an over-estimate of 4.0% on the other signal nets and
gave +0.4%. Its path item took the 100 worst endpoints, 66 of which start at
an input port, and measured them from the port, so that the fixed input delay
of 500 to 600 ps diluted the ratio.

=======================  ==========================================  ==========================================
item                     earlier script                              this script
=======================  ==========================================  ==========================================
signal capacitance       +0.4%, 12761 nets                           +4.0%, 12619 nets and 142 held apart
clock capacitance        +22.4%, 197 nets                            +22.4%, 197 nets
signal spread per net    median 12.9%, 90th 39.1% over 2 fF          mean 16.9%, 90th 36.8% over 0.5 fF
path delay               100 endpoints, arrival mean 2.2%,           register 1.6%, input 2.5%, output 1.3%
                         path mean 2.1%                              mean, 200 endpoints each
=======================  ==========================================  ==========================================

Not checked
-----------

Only ``map_lane`` at SS was checked, with setup paths. The top level was not
run. The estimate is made on the routed database, with every cell that the
stages after detailed placement added, not on the detailed placement stage's
own database. The estimate from global routes
(``estimate_parasitics -global_routing``) was not compared. The bars hold the
class totals and the mean path deviation. Per net the mean deviation is 17%
on signal nets and 22% to 24% on clock nets, which a bar on the per-net mean
would miss.
