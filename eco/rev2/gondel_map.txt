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
connect spare_g05_NOR2x1_0/A @_10936_/A
disconnect spare_g05_NOR2x1_0/B
connect spare_g05_NOR2x1_0/B _03792_
connect spare_g05_NOR2x1_0/Y eco_step1
disconnect spare_g05_INVx1_0/A
connect spare_g05_INVx1_0/A eco_step1
connect spare_g05_INVx1_0/Y eco_step1_n

disconnect spare_g05_NOR2x1_1/A
connect spare_g05_NOR2x1_1/A @_10889_/A
disconnect spare_g05_NOR2x1_1/B
connect spare_g05_NOR2x1_1/B _03792_
connect spare_g05_NOR2x1_1/Y eco_step2
disconnect spare_g05_INVx1_1/A
connect spare_g05_INVx1_1/A eco_step2
connect spare_g05_INVx1_1/Y eco_step2_n

disconnect _10937_/A2
connect _10937_/A2 eco_step1_n
disconnect _10937_/A3
connect _10937_/A3 eco_step1_n
disconnect _10937_/B1
connect _10937_/B1 eco_step1

disconnect _10890_/A2
connect _10890_/A2 eco_step2
disconnect _10890_/A3
connect _10890_/A3 eco_step2
disconnect _10890_/B2
connect _10890_/B2 eco_step2_n

# Bit 0 is (~sv1 & ~sv2 & ~sv3) | (sv0 & sv0) in the base. Its second sv0 input takes ~sv3
# instead, so that bit 0 is 0 whenever sv3 is set, with no cell.
disconnect _10963_/B2
connect _10963_/B2 @_10963_/A3

# ID revision field 0x02
# _05387_ is low exactly when ID is read, and enters the read data as an AND term of each
# inverted bit that ID sets. Bit 8 loses the term by taking another input of its AND5 twice.
# Bit 9 gains it through the spare AO22 of group g04 used as an AND2 (its B inputs stay on
# their tie), between one of the bit's two AND5 terms and its NAND2.
disconnect _12612_/E
connect _12612_/E @_12612_/D

net eco_id_bit9
disconnect spare_g04_AO22x1_0/A1
connect spare_g04_AO22x1_0/A1 @_12639_/A
disconnect spare_g04_AO22x1_0/A2
connect spare_g04_AO22x1_0/A2 _05387_
connect spare_g04_AO22x1_0/Y eco_id_bit9
disconnect _12639_/A
connect _12639_/A eco_id_bit9
