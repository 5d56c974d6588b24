# Revision 2 for the base layouts of runs repairs-01 and repairs-02: runs at commits acff57b
# to f7316ff, not at later ones.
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
connect spare_g05_NOR2x1_0/A @_10187_/A
disconnect spare_g05_NOR2x1_0/B
connect spare_g05_NOR2x1_0/B _03064_
connect spare_g05_NOR2x1_0/Y eco_step1
disconnect spare_g05_INVx1_0/A
connect spare_g05_INVx1_0/A eco_step1
connect spare_g05_INVx1_0/Y eco_step1_n

disconnect spare_g05_NOR2x1_1/A
connect spare_g05_NOR2x1_1/A @_10252_/A
disconnect spare_g05_NOR2x1_1/B
connect spare_g05_NOR2x1_1/B _03064_
connect spare_g05_NOR2x1_1/Y eco_step2
disconnect spare_g05_INVx1_1/A
connect spare_g05_INVx1_1/A eco_step2
connect spare_g05_INVx1_1/Y eco_step2_n

disconnect _10188_/A1
connect _10188_/A1 eco_step1_n
disconnect _10188_/B1
connect _10188_/B1 eco_step1

disconnect _10253_/A2
connect _10253_/A2 eco_step2_n
disconnect _10253_/A3
connect _10253_/A3 eco_step2_n
disconnect _10253_/B1
connect _10253_/B1 eco_step2

# Bit 0 is (~sv1 & ~sv2 & ~sv3) | (sv0 & sv0) in the base. Its second sv0 input takes ~sv3
# instead, so that bit 0 is 0 whenever sv3 is set, with no cell.
disconnect _10182_/B2
connect _10182_/B2 _00700_

# ID revision field 0x02
# _05716_ is low exactly when ID is read, and enters the read data as an AND term of each
# inverted bit that ID sets. Bit 8 loses the term by taking another input of its AND5 twice.
# Bit 9 gains it through the spare AO22 of group g04 used as an AND2 (its B inputs stay on
# their tie), between one of the bit's two AND5 terms and its AOI211.
disconnect _12953_/E
connect _12953_/E _05755_

net eco_id_bit9
disconnect spare_g04_AO22x1_0/A1
connect spare_g04_AO22x1_0/A1 _05770_
disconnect spare_g04_AO22x1_0/A2
connect spare_g04_AO22x1_0/A2 _05716_
connect spare_g04_AO22x1_0/Y eco_id_bit9
disconnect _12974_/A1
connect _12974_/A1 eco_id_bit9
