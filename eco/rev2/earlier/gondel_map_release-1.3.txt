# Revision 2 for the base layouts of release 1.3 and of the power recovery's working build:
# runs at commits d2520e7 to 0415548, not at later ones.
# Revision 2 of the top, in metal on the routed base layout. Names are those of the base's
# final netlist, or a pin's net written @INSTANCE/PIN where the base's own name is one that
# repair gave (netNNNN), which another layout of the base would not keep. The step_value
# registers drive their inverted value (QN), and the adder of adapt_accum takes each step bit
# and its inverse through an AO32 mux.

# ADAPT_STEP above 8 acts as 8
# Bit 3 stays. Bits 1 and 2 become sv & ~sv3 from the spare NOR2 pair of group g05, the
# nearest group to the adder (about 13 um), with the group's inverters giving their inverses.
net eco_step1
net eco_step1_n
net eco_step2
net eco_step2_n

disconnect spare_g05_NOR2x1_0/A
connect spare_g05_NOR2x1_0/A @_11030_/A
disconnect spare_g05_NOR2x1_0/B
connect spare_g05_NOR2x1_0/B _03901_
connect spare_g05_NOR2x1_0/Y eco_step1
disconnect spare_g05_INVx1_0/A
connect spare_g05_INVx1_0/A eco_step1
connect spare_g05_INVx1_0/Y eco_step1_n

disconnect spare_g05_NOR2x1_1/A
connect spare_g05_NOR2x1_1/A @_11074_/A
disconnect spare_g05_NOR2x1_1/B
connect spare_g05_NOR2x1_1/B _03901_
connect spare_g05_NOR2x1_1/Y eco_step2
disconnect spare_g05_INVx1_1/A
connect spare_g05_INVx1_1/A eco_step2
connect spare_g05_INVx1_1/Y eco_step2_n

disconnect _11031_/A2
connect _11031_/A2 eco_step1_n
disconnect _11031_/A3
connect _11031_/A3 eco_step1_n
disconnect _11031_/B1
connect _11031_/B1 eco_step1

disconnect _11075_/A2
connect _11075_/A2 eco_step2
disconnect _11075_/A3
connect _11075_/A3 eco_step2
disconnect _11075_/B1
connect _11075_/B1 eco_step2_n

# Bit 0 is (~sv1 & ~sv2 & ~sv3) | (sv0 & sv0) in the base. Its second sv0 input takes ~sv3
# instead, so that bit 0 is 0 whenever sv3 is set, with no cell.
disconnect _10988_/B2
connect _10988_/B2 _00700_

# ID revision field 0x02
# _05591_ is low exactly when ID is read, and enters the read data as an AND term of each
# inverted bit that ID sets. Bit 8 loses the term by taking another input of its AND5 twice.
# Bit 9 gains it through the spare AO22 of group g04 used as an AND2 (its B inputs stay on
# their tie), between the bit's AND5 and its NAND2.
disconnect _12819_/E
connect _12819_/E _05634_

net eco_id_bit9
disconnect spare_g04_AO22x1_0/A1
connect spare_g04_AO22x1_0/A1 _05645_
disconnect spare_g04_AO22x1_0/A2
connect spare_g04_AO22x1_0/A2 _05591_
connect spare_g04_AO22x1_0/Y eco_id_bit9
disconnect _12840_/A
connect _12840_/A eco_id_bit9
