# Revision 2 in revision 1's spare cells: instance, pin, net. A net that is not in revision 1 is created, and
# a pin given - leaves its net. A pin that is not listed keeps its net.

# address 3 and a write, with the response valid
spare_g11_nor2_0    A    net3487
spare_g11_nor2_0    B    net3488
spare_g11_nor2_0    Y    eco_address_low
spare_g11_aoi21_0   A1   _00117_
spare_g11_aoi21_0   B    _02606_
spare_g11_aoi21_0   Y    eco_write_valid
spare_g11_nand2_0   A    eco_address_low
spare_g11_nand2_0   B    eco_write_valid
spare_g11_nand2_0   Y    eco_select_low_n
spare_g12_nand2_0   A    _03333_
spare_g12_nand2_0   B    _03334_
spare_g12_nand2_0   Y    eco_address_high_n

# the flag takes the response's error bit when selected
spare_g11_xor2_0    A    _03524_
spare_g11_xor2_0    B    eco_flag_far_n
spare_g11_xor2_0    Y    eco_keep
spare_g12_nor2_0    A    eco_address_high_n
spare_g12_nor2_0    B    eco_keep
spare_g12_nor2_0    Y    eco_change_high
spare_g12_inv_0     A    eco_change_high
spare_g12_inv_0     Y    eco_change_high_n
spare_g12_aoi21_0   A1   eco_select_low_n
spare_g12_aoi21_0   B    eco_change_high_n
spare_g12_aoi21_0   Y    eco_change
spare_g12_xor2_0    A    eco_flag_n
spare_g12_xor2_0    B    eco_change
spare_g12_xor2_0    Y    eco_flag_next_n
spare_g13_nor2_0    A    _04115_
spare_g13_nor2_0    B    eco_flag_next_n
spare_g13_nor2_0    Y    eco_flag_next
spare_g13_buf_0     A    eco_flag_next
spare_g13_buf_0     Y    eco_flag_d

# flag register on the response registers' leaf, in the hclk chain after response_rdata[3]; a spare buffer
# carries its output to the groups either side, since the register alone gave them a slow edge
spare_g12_reg_0     CLK  clknet_leaf_11_hclk
spare_g12_reg_0     D    eco_flag_d
spare_g12_reg_0     SE   net3445
spare_g12_reg_0     SI   _00069_
spare_g12_reg_0     QN   eco_flag_n
spare_g12_buf_0     A    eco_flag_n
spare_g12_buf_0     Y    eco_flag_far_n
u_register_bank.response_rdata[13]$_DFF_P_   SI   eco_flag_n

# STATUS bit 3
spare_g13_nand2_0   A    _03564_
spare_g13_nand2_0   B    _03526_
spare_g13_nand2_0   Y    eco_status_read_n
spare_g14_nor2_0    A    eco_status_read_n
spare_g14_nor2_0    B    eco_flag_far_n
spare_g14_nor2_0    Y    eco_status_term
spare_g14_buf_0     A    eco_status_term
spare_g14_buf_0     Y    eco_status_flag
spare_g13_xor2_0    A    _03618_
spare_g13_xor2_0    B    eco_status_flag
spare_g13_xor2_0    Y    eco_rdata3_d
u_register_bank.response_rdata[3]$_DFF_P_    D    eco_rdata3_d

# ID bits 8 and 9: the address-0 term moves from bit 8 to bit 9, ahead of the inverter that drives
# response_rdata[9], so that the inverter's long wire stays as it is.
_10256_             C1   spare_g13_hi
spare_g14_nand2_0   A    _03642_
spare_g14_nand2_0   B    _03526_
spare_g14_nand2_0   Y    eco_id_term_n
spare_g14_inv_0     A    eco_id_term_n
spare_g14_inv_0     Y    eco_id_term
spare_g14_xor2_0    A    _03755_
spare_g14_xor2_0    B    eco_id_term
spare_g14_xor2_0    Y    eco_rdata9_n
_10316_             A    eco_rdata9_n
