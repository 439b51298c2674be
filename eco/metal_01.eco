# Metal revision 0x01 of Tomah-ME, release 1.5, on the base layers of release 1.4

# Set REVISION to 0x01 by moving bit 0's read net from the tie-low cell of its pair to the tie-high cell beside it
move u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L u_cfg_regs.u_revision.g_bit[0].u_bit.u_high/H

# Decode a clearing write of CU_STALL in group 21, beside the STATUS write decode of FRAME_ERROR. net8788 is the
# buffered inverse of the register write strobe, net2631 the inverse of the STATUS address match and
# u_cfg_regs._172_ is access_wdata[3], so cu_stall_keep is low exactly when a write of 1 reaches bit 3 of STATUS.
net u_cfg_regs.status_write
disconnect spare_21_nor2/A
connect spare_21_nor2/A net8788
disconnect spare_21_nor2/B
connect spare_21_nor2/B net2631
connect spare_21_nor2/Y u_cfg_regs.status_write

net u_cfg_regs.cu_stall_keep_0
disconnect spare_21_nand2/A
connect spare_21_nand2/A u_cfg_regs.status_write
disconnect spare_21_nand2/B
connect spare_21_nand2/B u_cfg_regs._172_
connect spare_21_nand2/Y u_cfg_regs.cu_stall_keep_0

# Carry the keep term 112 um east along row 14 um, through the buffers of groups 24 and 27
net u_cfg_regs.cu_stall_keep_1
disconnect spare_24_buf/A
connect spare_24_buf/A u_cfg_regs.cu_stall_keep_0
connect spare_24_buf/Y u_cfg_regs.cu_stall_keep_1

net u_cfg_regs.cu_stall_keep
disconnect spare_27_buf/A
connect spare_27_buf/A u_cfg_regs.cu_stall_keep_1
connect spare_27_buf/Y u_cfg_regs.cu_stall_keep

# Build the flag in group 30, 12 um from the CU stream's pins. The stall term takes cu_tready at net3797, behind the
# base's hold buffer and input buffer, and then through the group's buffer, because with the port's 0 ps minimum
# input delay the flag missed hold at FF by 5 ps without it (3.9 ps against 9.0). cu_tvalid comes inverted from its
# register's QN (_3493_), and net8712 is the core reset tree's inverse of rst beside the group. The flag's next
# state is rst_n & (stall | flag & keep).
net u_cfg_regs.cu_tready_late
disconnect spare_30_buf/A
connect spare_30_buf/A net3797
connect spare_30_buf/Y u_cfg_regs.cu_tready_late

net u_cfg_regs.cu_stall_set
disconnect spare_30_nor2/A
connect spare_30_nor2/A _3493_
disconnect spare_30_nor2/B
connect spare_30_nor2/B u_cfg_regs.cu_tready_late
connect spare_30_nor2/Y u_cfg_regs.cu_stall_set

net u_cfg_regs.cu_stall_flag_n
net u_cfg_regs.cu_stall_flag
connect spare_30_flop_0/QN u_cfg_regs.cu_stall_flag_n
disconnect spare_30_inv_0/A
connect spare_30_inv_0/A u_cfg_regs.cu_stall_flag_n
connect spare_30_inv_0/Y u_cfg_regs.cu_stall_flag

net u_cfg_regs.cu_stall_next
disconnect spare_30_ao32/A1
connect spare_30_ao32/A1 net8712
disconnect spare_30_ao32/A2
connect spare_30_ao32/A2 u_cfg_regs.cu_stall_flag
disconnect spare_30_ao32/A3
connect spare_30_ao32/A3 u_cfg_regs.cu_stall_keep
disconnect spare_30_ao32/B1
connect spare_30_ao32/B1 net8712
disconnect spare_30_ao32/B2
connect spare_30_ao32/B2 u_cfg_regs.cu_stall_set
connect spare_30_ao32/Y u_cfg_regs.cu_stall_next

# Clock the flag from the ungated leaf of cu_tvalid's register, which the tree holds near the clock's mean as it
# does for every CU stream register. Scan enable and scan input stay tied low, so the flag is off the chains.
disconnect spare_30_flop_0/D
connect spare_30_flop_0/D u_cfg_regs.cu_stall_next
disconnect spare_30_flop_0/CLK
connect spare_30_flop_0/CLK clknet_leaf_89_clk_trunk_4_out

# Carry the inverted flag back west to the read logic through the inverters of groups 27 and 24
net u_cfg_regs.cu_stall_read_0
disconnect spare_27_inv_0/A
connect spare_27_inv_0/A u_cfg_regs.cu_stall_flag_n
connect spare_27_inv_0/Y u_cfg_regs.cu_stall_read_0

net u_cfg_regs.cu_stall_read_n
disconnect spare_24_inv_0/A
connect spare_24_inv_0/A u_cfg_regs.cu_stall_read_0
connect spare_24_inv_0/Y u_cfg_regs.cu_stall_read_n

# Add the flag to bit 3 of the read value in group 21. u_cfg_regs._102_ is the inverse of the old bit, which the
# INVx4 u_cfg_regs._394_ drives west to the read data register. The OAI21 gives old | (STATUS & flag), and the
# spare inverter hands its inverse to the INVx4, which keeps driving the long wire.
net u_cfg_regs.read_bit_3
disconnect spare_21_oai21/A1
connect spare_21_oai21/A1 net2631
disconnect spare_21_oai21/A2
connect spare_21_oai21/A2 u_cfg_regs.cu_stall_read_n
disconnect spare_21_oai21/B
connect spare_21_oai21/B u_cfg_regs._102_
connect spare_21_oai21/Y u_cfg_regs.read_bit_3

net u_cfg_regs.read_bit_3_n
disconnect spare_21_inv_0/A
connect spare_21_inv_0/A u_cfg_regs.read_bit_3
connect spare_21_inv_0/Y u_cfg_regs.read_bit_3_n
disconnect u_cfg_regs._394_/A
connect u_cfg_regs._394_/A u_cfg_regs.read_bit_3_n
