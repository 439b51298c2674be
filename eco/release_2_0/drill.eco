# Drill of the metal-only ECO stage on release 2.0's base, which make built at commit a682904 (layout commit 9640a9b); kept
# outside the build, which runs the drill of the latest base (eco/drill.eco)

# Set REVISION to 0x11 by moving bit 0's read net from the tie-low cell of its pair to the tie-high cell beside it
move u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L u_cfg_regs.u_revision.g_bit[0].u_bit.u_high/H

# Move u_ctu_ctrl._097_ (NOR2x1, LVT) onto the NOR2x1 of spare group 12, whose Liberty function is the same. It is
# the design's nearest NOR2 to a spare NOR2, 5.9 um from the group, on the frame control's slow-changing state.
replace u_ctu_ctrl._097_ spare_12_nor2
