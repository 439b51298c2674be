# Layout settings

# Kit
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN*}

# Floorplan
set target_utilization 0.52
set die_aspect 5.0
# Least margin between each die edge and the core, derived in the specification's floorplan section
set south_margin 0.27
set north_margin 0.27
set west_margin 0.108
set east_margin 0.054
set bank_master fakeram_256x128
set least_channel 14.0
set macro_halo 1.0
set tap_distance 25.0
set west_end_width 24.0
set west_end_patterns {u_reset_core.* u_reset_cfg.* u_reset_cfg_core.* u_cfg_port.*}
set lane_pattern {g_lane\\?\[([0-9]+)\\?\]}
set lane_share 0.9

# Centre from west to east: full-height banks with their orientation, a stacked column and the zones between them in microns
set centre_layout {
  bank u_win0.u_macro MY
  zone window_channel_west 16.0
  bank u_win1.u_macro R0
  zone aligner 20.0
  bank u_win2.u_macro MY
  zone window_channel_east 16.0
  bank u_win3.u_macro R0
  zone ingress 16.0
  bank u_src0.u_macro MY
  zone source_channel 16.0
  bank u_src1.u_macro R0
  zone control 24.0
  north u_vec.u_macro R0
  south u_best.u_macro MY
  zone merge 22.0
}

# Pins by port prefix and the zones that they lie over
set north_pins {ref_ {window_channel_west aligner window_channel_east} src_ {ingress source_channel} mv_ {control}}
set south_pins {cu_ {merge}}
set west_pins {rst_n clk cfg_clk cfg_rst_n cfg_ scan_}
set north_pin_layer M5
set south_pin_layer M5
set west_pin_layer M4

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_pitch 21.6
set m9_strap_width 1.6
set m9_strap_pitch 43.2
# Place the M9 straps so that a copy mirrored about its vertical axis (MY) can sit with its straps on the chip's
# straps and, at the same origin, its M5 pins on the 48 nm tracks and its gates on the 54 nm grid
set m9_strap_offset 4.104
set bank_strap_pitch 2.7
# Straps of both nets within this distance of every rail end, searched for this far, clear of other straps by a gap
set edge_strap_widths {0.12 0.024}
set edge_strap_reach 1.0
set edge_strap_search 2.7
set edge_strap_gap 0.24
# The kit's V5 cut and its enclosure by M5 on two opposite sides, and how far a narrow M5 strap runs on past the M6
# strap that it ends in
set v5_cut_width 0.024
set v5_enclosure 0.011
set strap_end_extension 0.024
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 16
set scan_balance 0.05
set scan_cell_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_R
set first_stage_pattern {*stage1*}
set scan_leaf_buffer_cell BUFx4_ASAP7_75t_R
set scan_buffer_cell BUFx8_ASAP7_75t_R
set scan_buffer_fanout 16
set scan_buffer_span 60.0

# Spare cells, a group of this mix in each column of the west and east logic at most spare_pitch apart and in each
# channel between the banks, at spare_rows heights. The mix follows the netlist's commonest logic cells and what a fix of
# a few gates and a register needs, at x1 or x2 and RVT.
set spare_mix {
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  ao32 AO32x1_ASAP7_75t_R
  flop_0 SDFHx1_ASAP7_75t_R
  flop_1 SDFHx1_ASAP7_75t_R
  clock_gate ICGx1_ASAP7_75t_R
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_pattern spare_*
set spare_pitch 30.0
set spare_rows 3
set revision_pattern {^u_cfg_regs\.u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_bit\.u_(low|high)$}

# Placement
set place_density 0.60
set setup_target -50
set slvt_share_limit 0.25

# Clock tree: SLVT on the trunk and above the clock gates, RVT behind them
set clock_wire_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 60.0
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_diameter 16.0
set gated_root_buffer BUFx8_ASAP7_75t_R
set gated_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set gated_leaf_buffer BUFx4_ASAP7_75t_R
set gated_cluster_diameter 20.0
set gated_wide_cluster_diameter 26.0
set bank_clock_buffer BUFx6f_ASAP7_75t_R
set bank_clock_lead 20
set bank_feed_distance 40.0
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_match_tolerance 20
set port_arrival_goal 15
set interface_ports {mv mv_* src src_* ref ref_* cu cu_* cfg {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}}
set cts_setup_margin 10
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set layer_adjustment 0.25
set route_setup_margin 5
set route_slew_margin 20
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Final outputs
set physical_cells {FILLER* TAPCELL*}

# Extraction
# Give each cut layer the kit's via resistance in ohms, because the extractor reads it from the technology, which has
# none, and extracted wires without it timed 8 ps too fast at SS against sign-off's
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Routed repair
set eco_setup_margin 30
