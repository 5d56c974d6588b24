# Rehearsal on release 1.1: the spare inverter pair of group g00 cut into _09290_, which
# _15979_ drives into _16001_/A1 and the D pin of u_stripe[6].u_encoder.label_q[2]. The
# function is kept, and the net had over 500 ps of setup and 51 ps of hold slack.
net eco_pair_mid
net eco_pair_out
disconnect spare_g00_INVx1_0/A
connect spare_g00_INVx1_0/A _09290_
connect spare_g00_INVx1_0/Y eco_pair_mid
disconnect spare_g00_INVx1_1/A
connect spare_g00_INVx1_1/A eco_pair_mid
connect spare_g00_INVx1_1/Y eco_pair_out
disconnect _16001_/A1
connect _16001_/A1 eco_pair_out
disconnect u_stripe\[6\].u_encoder.label_q\[2\]$_DFF_P_/D
connect u_stripe\[6\].u_encoder.label_q\[2\]$_DFF_P_/D eco_pair_out
