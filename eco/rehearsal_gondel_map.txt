# Rehearsal on release 1.1: the spare inverter pair of group g10 cut into _07789_, which
# _14957_ drives into the D pin of u_adapt_ctrl.u_accum.rmw_sum[26]. The function is kept,
# and the net had over 500 ps of setup and 56 ps of hold slack.
net eco_pair_mid
net eco_pair_out
disconnect spare_g10_INVx1_0/A
connect spare_g10_INVx1_0/A _07789_
connect spare_g10_INVx1_0/Y eco_pair_mid
disconnect spare_g10_INVx1_1/A
connect spare_g10_INVx1_1/A eco_pair_mid
connect spare_g10_INVx1_1/Y eco_pair_out
disconnect u_adapt_ctrl.u_accum.rmw_sum\[26\]$_DFFE_PP_/D
connect u_adapt_ctrl.u_accum.rmw_sum\[26\]$_DFFE_PP_/D eco_pair_out
