Runs
====

One line per run that decided something. Figures name the stage reached. WNS
and TNS are setup at SS in ps, hold is the worst hold slack in ps, and area is
standard-cell area in um2 without SRAMs. Each run has its record.

=====================  ===============  ==========  =====  =====  =====  ========  =====  ======  ==============================
run                    level            stage       WNS    TNS    hold   overflow  DRC    area    record
=====================  ===============  ==========  =====  =====  =====  ========  =====  ======  ==============================
synth-01               map_lane         synthesis   +243   0      n/a    n/a       n/a    1,520   :doc:`synth-01`
synth-01               gondel_map       synthesis   +17    0      n/a    n/a       n/a    1,234   :doc:`synth-01`
place-01               map_lane         dplace      +187   0      n/a    n/a       n/a    1,978   :doc:`place-01`
place-01               gondel_map       dplace      +64    0      n/a    n/a       n/a    2,304   :doc:`place-01`
bench-01               gondel_map       bench       n/a    n/a    n/a    n/a       n/a    n/a     :doc:`bench-01`
route-01               map_lane         ECO         +118   0      +12    0         4      2,110   :doc:`route-01`
route-02               gondel_map       route       +94    0      +9     0         0      2,937   :doc:`route-02`
bench-02               gondel_map       bench       n/a    n/a    n/a    n/a       n/a    n/a     :doc:`bench-02`
signoff-01             map_lane         sign-off    +120   0      +8     0         0      2,028   :doc:`signoff-01`
signoff-01             gondel_map       ECO         +28    0      +9     0         0      n/a     :doc:`signoff-01`
rtl-01                 gondel_map       RTL         n/a    n/a    n/a    n/a       n/a    n/a     :doc:`rtl-01`
bench-03               gondel_map       bench       n/a    n/a    n/a    n/a       n/a    n/a     :doc:`bench-03`
mutants-01             map_lane         mutants     n/a    n/a    n/a    n/a       n/a    n/a     :doc:`mutants-01`
views-01               map_lane         views       +133   0      +8     n/a       n/a    n/a     :doc:`views-01`
views-01               gondel_map       views       +28    0      +9     n/a       n/a    n/a     :doc:`views-01`
power-01               gondel_map       sign-off    n/a    n/a    n/a    n/a       n/a    n/a     :doc:`power-01`
flat-01                gondel_map       flat        +53    0      +12    n/a       n/a    n/a     :doc:`flat-01`
rc-01                  map_lane         RC corr.    +123   0      n/a    n/a       n/a    n/a     :doc:`rc-01`
closure-01             both             ECO         +50    0      +11    0         0      n/a     :doc:`closure-01`
rtl-02                 gondel_map       RTL         n/a    n/a    n/a    n/a       n/a    n/a     :doc:`rtl-02`
signoff-02             map_lane         sign-off    +139   0      +10    0         0      2,070   :doc:`signoff-02`
signoff-02             gondel_map       sign-off    +59    0      +11    0         0      2,510   :doc:`signoff-02`
views-02               gondel_map       views       +43    0      +11    n/a       n/a    n/a     :doc:`views-02`
power-02               both             sign-off    n/a    n/a    n/a    n/a       n/a    n/a     :doc:`power-02`
release-1.0            map_lane         sign-off    +139   0      +10    0         0      2,070   :doc:`release-1.0`
release-1.0            gondel_map       sign-off    +54    0      +11    0         0      2,607   :doc:`release-1.0`
margins-01             both             margins     +139   0      n/a    0         n/a    n/a     :doc:`margins-01`
rc-02                  map_lane         RC corr.    +139   0      n/a    n/a       n/a    n/a     :doc:`rc-02`
views-03               both             views       n/a    n/a    n/a    n/a       n/a    n/a     :doc:`views-03`
mutants-02             map_lane         mutants     n/a    n/a    n/a    n/a       n/a    n/a     :doc:`mutants-02`
eco-01                 map_lane         metal ECO   +131   0      +11    n/a       0      n/a     :doc:`eco-01`
eco-01                 gondel_map       metal ECO   +38    0      +13    n/a       0      n/a     :doc:`eco-01`
mutants-03             map_lane         mutants     n/a    n/a    n/a    n/a       n/a    n/a     :doc:`mutants-03`
spares-01              map_lane         sign-off    +131   0      +11    0         0      2,099   :doc:`spares-01`
spares-01              gondel_map       sign-off    +38    0      +13    0         0      2,785   :doc:`spares-01`
release-1.1            map_lane         sign-off    +131   0      +11    0         0      2,099   :doc:`release-1.1`
release-1.1            gondel_map       sign-off    +38    0      +13    0         0      2,785   :doc:`release-1.1`
estimates-01           map_lane         margins     +129   0      +11    0         0      2,094   :doc:`estimates-01`
estimates-01           gondel_map       margins     +29    0      +12    0         0      2,623   :doc:`estimates-01`
release-1.1-cut2       map_lane         sign-off    +129   0      +11    0         0      2,094   :doc:`release-1.1-cut2`
release-1.1-cut2       gondel_map       sign-off    +29    0      +12    0         0      2,623   :doc:`release-1.1-cut2`
eco-02                 map_lane         metal ECO   +129   0      +11    n/a       0      n/a     :doc:`eco-02`
eco-02                 gondel_map       metal ECO   +29    0      +12    n/a       0      n/a     :doc:`eco-02`
rc-03                  map_lane         sign-off    +140   0      +9     0         0      2,076   :doc:`rc-03`
rc-03                  gondel_map       sign-off    +44    0      +9     0         0      2,551   :doc:`rc-03`
release-1.2            map_lane         sign-off    +140   0      +9     0         0      2,076   :doc:`release-1.2`
release-1.2            gondel_map       sign-off    +44    0      +9     0         0      2,551   :doc:`release-1.2`
eco-03                 gondel_map       metal ECO   +44    0      +9     n/a       0      2,551   :doc:`eco-03`
grade-01               map_lane_1100    sign-off    +3     0      +13    0         0      2,109   :doc:`grade-01`
grade-01               gondel_map_1100  ECO         +27    0      +12    0         0      n/a     :doc:`grade-01`
release-1.3            map_lane         sign-off    +141   0      +8     0         0      2,071   :doc:`release-1.3`
release-1.3            gondel_map       sign-off    +46    0      +11    0         0      2,586   :doc:`release-1.3`
release-1.3            map_lane_1100    sign-off    +2     0      +13    0         0      2,115   :doc:`release-1.3`
release-1.3            gondel_map_1100  sign-off    +34    0      +12    0         0      2,554   :doc:`release-1.3`
power-03               both             sign-off    n/a    n/a    n/a    n/a       n/a    n/a     :doc:`power-03`
clocks-01              gondel_map_1100  sign-off    n/a    n/a    n/a    n/a       n/a    n/a     :doc:`clocks-01`
power-04               map_lane         sign-off    +35    0      +9     0         0      1,996   :doc:`power-04`
power-05               gondel_map       sign-off    +56    0      +8     0         0      2,415   :doc:`power-05`
repairs-01             map_lane         sign-off    +31    0      +12    0         0      2,017   :doc:`repairs-01`
repairs-01             map_lane_1100    sign-off    +2     0      +11    0         0      2,111   :doc:`repairs-01`
repairs-01             gondel_map       sign-off    +47    0      +10    0         0      2,287   :doc:`repairs-01`
repairs-02             gondel_map       sign-off    +36    0      +6     0         0      n/a     :doc:`repairs-02`
repairs-02             gondel_map_1100  sign-off    +27    0      +10    0         0      n/a     :doc:`repairs-02`
repairs-03             map_lane         sign-off    +31    0      +11    0         0      2,006   :doc:`repairs-03`
repairs-03             map_lane_1100    sign-off    +0     0      +12    0         0      2,103   :doc:`repairs-03`
repairs-03             gondel_map       sign-off    +85    0      +5     0         0      2,309   :doc:`repairs-03`
repairs-03             gondel_map_1100  sign-off    +52    0      +8     0         0      2,523   :doc:`repairs-03`
repairs-03             gondel_map_rev2  sign-off    +85    0      +5     0         0      2,309   :doc:`repairs-03`
=====================  ===============  ==========  =====  =====  =====  ========  =====  ======  ==============================
