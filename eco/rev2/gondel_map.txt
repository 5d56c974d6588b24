# Revision 2 of the top, in metal on the routed base layout. Names are those of the base's
# final netlist, or a pin's net written @INSTANCE/PIN where the base's own name is one that
# repair gave (netNNNN), which another layout of the base would not keep. The step_value
# registers drive their inverted value (QN), and the adder of adapt_accum takes each step bit
# and its inverse through an AO32 mux.

# ADAPT_STEP above 8 acts as 8
# Bit 3 stays. Bits 1 and 2 become sv & ~sv3 from the spare NOR2 pair of group g05, with the
# group's inverters giving their inverses.
net eco_step1
net eco_step1_n
net eco_step2
net eco_step2_n

disconnect spare_g05_NOR2x1_0/A
connect spare_g05_NOR2x1_0/A @_11059_/A
disconnect spare_g05_NOR2x1_0/B
connect spare_g05_NOR2x1_0/B _03778_
connect spare_g05_NOR2x1_0/Y eco_step1
disconnect spare_g05_INVx1_0/A
connect spare_g05_INVx1_0/A eco_step1
connect spare_g05_INVx1_0/Y eco_step1_n

disconnect spare_g05_NOR2x1_1/A
connect spare_g05_NOR2x1_1/A @_11108_/A
disconnect spare_g05_NOR2x1_1/B
connect spare_g05_NOR2x1_1/B _03778_
connect spare_g05_NOR2x1_1/Y eco_step2
disconnect spare_g05_INVx1_1/A
connect spare_g05_INVx1_1/A eco_step2
connect spare_g05_INVx1_1/Y eco_step2_n

disconnect _11060_/A2
connect _11060_/A2 eco_step1
disconnect _11060_/A3
connect _11060_/A3 eco_step1
disconnect _11060_/B1
connect _11060_/B1 eco_step1_n

disconnect _11109_/A2
connect _11109_/A2 eco_step2
disconnect _11109_/A3
connect _11109_/A3 eco_step2
disconnect _11109_/B2
connect _11109_/B2 eco_step2_n

# Bit 0 is (~sv3 & ~sv1 & ~sv2) | (sv0 & sv0) in the base. Its second sv0 input takes ~sv3
# instead, so that bit 0 is 0 whenever sv3 is set, with no cell.
disconnect _11010_/B2
connect _11010_/B2 _00702_

# ID revision field 0x02
# _05459_ is high exactly when ID is read. Its inverse enters the read data as an AND term of
# each bit that ID sets. Bit 8 loses the term by taking another input of its AND4 twice.
# Bit 9 is a sum of products, and gains the term through the spare AO22 of group g04 used as
# an OR2, between the bit's read value and its load mux.
disconnect _12720_/D
connect _12720_/D _05493_

net eco_id_bit9
disconnect spare_g04_AO22x1_0/A1
connect spare_g04_AO22x1_0/A1 _05537_
disconnect spare_g04_AO22x1_0/A2
connect spare_g04_AO22x1_0/A2 _05537_
disconnect spare_g04_AO22x1_0/B1
connect spare_g04_AO22x1_0/B1 _05459_
disconnect spare_g04_AO22x1_0/B2
connect spare_g04_AO22x1_0/B2 _05459_
connect spare_g04_AO22x1_0/Y eco_id_bit9
disconnect _12762_/A1
connect _12762_/A1 eco_id_bit9
