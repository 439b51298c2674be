# Registers of metal revision 0x01 that stand in spare flops, with the RTL register that each one holds
spare_30_flop_0 u_cfg_regs.cu_stall_flag
