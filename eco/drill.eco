# Drill of the metal-only ECO stage on release 2.2's base

# Set REVISION to 0x31 by moving bit 0's read net from the tie-low cell of its pair to the tie-high cell beside it
move u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L u_cfg_regs.u_revision.g_bit[0].u_bit.u_high/H

# Move u_ctu_ctrl._104_ (NOR2x1, RVT) onto the NOR2x1 of spare group 22, whose Liberty function is the same. It is
# the frame control's nearest NOR2 to a spare NOR2, 4.5 um from the group.
replace u_ctu_ctrl._104_ spare_22_nor2
