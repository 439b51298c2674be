# Functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan control off, because functional use never shifts.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAMs by 10%, because they have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]

# Decoder-side streams
set core_edge [at_mean_arrival clk]
set stream_inputs [get_ports {mv_tvalid mv_tdata* mv_tlast mv_tuser src_tvalid src_tdata* src_tlast src_tuser ref_tvalid ref_tdata* ref_tlast ref_tuser}]
set_input_delay {*}$core_edge -max 400 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 400 [get_ports {mv_tready src_tready ref_tready}]
set_output_delay {*}$core_edge -min 0 [get_ports {mv_tready src_tready ref_tready}]

# Encoder-side stream
set_input_delay {*}$core_edge -max 450 [get_ports cu_tready]
set_input_delay {*}$core_edge -min 0 [get_ports cu_tready]
set_output_delay {*}$core_edge -max 450 [get_ports {cu_tvalid cu_tdata* cu_tlast cu_tuser}]
set_output_delay {*}$core_edge -min 0 [get_ports {cu_tvalid cu_tdata* cu_tlast cu_tuser}]

# Register port
set port_edge [at_mean_arrival cfg_clk]
set_input_delay {*}$port_edge -max 4000 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$port_edge -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$port_edge -max 4000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$port_edge -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Register port crossing
# The four-phase handshake holds every crossing wire steady until a synchronized edge has taken it,
# so each wire is bounded to one clk period and carries no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] ;# request, address, data and cfg reset into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] ;# acknowledge and read data back to the port
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk] ;# held over several clk edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk] ;# held over several cfg_clk edges

# Resets
# Both edges of each reset pass a two-flop synchronizer, which resolves any arrival time,
# so the wire to its first stage is bounded to one clk period and carries no hold check.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$port_edge 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] ;# asynchronous resets into their synchronizers
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] ;# asynchronous resets into their synchronizers

# Scan chain ends
# Scan data moves only in shift mode, which holds the chain ends to their budgets, so here they are only bounded.
set_input_delay {*}$core_edge 0 [get_ports scan_in*]
set_output_delay {*}$core_edge 0 [get_ports scan_out*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*] ;# idle scan inputs
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*] ;# scan outputs that nothing reads in this mode
