# Drill of the metal-only ECO stage on release 2.1's base, which make built at commit 3b4b067 (layout commit cbe0a8a); kept
# outside the build, which runs the drill of the latest base (eco/drill.eco)

# Set REVISION to 0x21 by moving bit 0's read net from the tie-low cell of its pair to the tie-high cell beside it
move u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L u_cfg_regs.u_revision.g_bit[0].u_bit.u_high/H

# Move u_ctu_ctrl._116_ (NOR2x1, RVT) onto the NOR2x1 of spare group 21, whose Liberty function is the same. It is
# the frame control's nearest NOR2 to a spare NOR2, 5.2 um from the group.
replace u_ctu_ctrl._116_ spare_21_nor2
