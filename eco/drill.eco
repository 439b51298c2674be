# Drill of the metal-only ECO stage on the base of release 1.4

# Set REVISION to 0x01 by moving bit 0's read net from the tie-low cell of its pair to the tie-high cell beside it
move u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L u_cfg_regs.u_revision.g_bit[0].u_bit.u_high/H

# Move u_ctu_ctrl._122_ (NOR2x1, SLVT) onto the NOR2x1 of spare group 12, whose Liberty function is the same. It is
# a gate near a complete group whose paths have plenty of slack: it stands 10 um from the group and 3 um from bit 0's
# pair, and the worst paths through it have 417.6 ps of setup slack at SS and 91.5 ps of hold slack at FF in the base,
# in both modes.
replace u_ctu_ctrl._122_ spare_12_nor2
