Power 02: SRAMs at the specification's power
============================================

The specification states the static drop with each SRAM at its power for full
read rate, 1.2 mW per ``fakeram7_256x32`` and 2.0 mW per ``fakeram_256x64``.
Until run signoff-02 the partition counted its eight SRAMs at their Liberty
power, because the sign-off command's ``power.macro_mw`` adds to what a
macro's Liberty view holds, and the top's two SRAMs were counted the same way.

Change
------

The technology set-up now writes a copy of each SRAM's Liberty view without
its internal and leakage power (``build/tech/lib/NAME.no_power.lib``). The
sign-off configurations of both levels name these copies under ``[[macro]]``
and give each SRAM its figure by ``power.macro_mw``. The copies keep every pin,
capacitance and timing arc, and the partition's ``macros`` check passed on
them. The layout flow still reads the kit's views. The top counts each
partition at 18.9 mW, its power on its own workload with its SRAMs at the
specified figure.

Results
-------

The partition was run with ``signoff run signoff/map_lane.toml --only
power,ir`` and the top with ``--only power,ir`` in the project's build at
commit 3e8005d, before the release run. The release run at the same commit
gave the partition's figures again (run release-1.0). Liberty figures are from
run signoff-02 (commit 54e5c93, same layouts).

==========================  ==============================  ==============================
figure                      SRAMs at Liberty power          SRAMs at the specification's
                            (signoff-02, sensitivity)       figures (this run)
==========================  ==============================  ==============================
partition power             28.66 mW                        18.88 mW, of it 9.63 mW SRAMs
partition drop, VDD, VSS    0.18%, 0.24%                    0.18%, 0.24%
top power                   85.94 mW (partitions at         87.96 mW, of it 79.61 mW in the
                            18.4 mW each)                   partitions and SRAMs
top drop, VDD, VSS          1.16%, 1.05%                    1.19%, 1.08%
sum per rail, VDD, VSS      1.34%, 1.29%                    1.37%, 1.32%
==========================  ==============================  ==============================

The partition's drop does not move. With the specified figures it peaks at a clock buffer
near the north edge (46.9, 86.1 um), away from the SRAM rows, so the SRAMs'
current does not set the worst point. The top rises by 0.03 points, since each partition now counts 18.9 mW rather than
18.4 mW. Both levels stay within their shares (0.5% and 2.5%) and the sum
within 3% per rail. The sign-off reports::

    drop/VDD  0.18414 % (at most 0.5), 1.29 mV at clkbuf_leaf_7__03068_ (46.926, 86.13)
    drop/VSS  0.23757 % (at most 0.5), 1.66 mV at clkbuf_leaf_6__03068_ (46.926, 85.86)
    drop/VDD  1.1873 % (at most 2.5), 8.31 mV at u_lane0 (60.432, 377.901)
    drop/VSS  1.0789 % (at most 2.5), 7.55 mV at u_lane2 (60.432, 190.701)

Not checked
-----------

The power of each SRAM is a single figure at full read rate, placed on the
SRAM as a whole; the workload's actual read rate was not used. Glitch power is
left out, because activity comes from a run without cell delays. Dynamic drop
was not analysed.
