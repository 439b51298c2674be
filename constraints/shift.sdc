# Scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# Both clocks run at 100 MHz from one tester waveform, so cfg_clk is timed as synchronous to clk.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan control on, because this mode only shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAMs by 10%, because they have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]

# Scan chain ends
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Stream and register ports
# Only the scan ports carry data in shift mode, so the stream and register ports are only bounded to one shift period.
set stream_inputs [get_ports {mv_tvalid mv_tdata* mv_tlast mv_tuser src_tvalid src_tdata* src_tlast src_tuser ref_tvalid ref_tdata* ref_tlast ref_tuser cu_tready}]
set stream_outputs [get_ports {mv_tready src_tready ref_tready cu_tvalid cu_tdata* cu_tlast cu_tuser}]
set port_edge [at_mean_arrival cfg_clk]
set_input_delay {*}$core_edge 0 $stream_inputs
set_output_delay {*}$core_edge 0 $stream_outputs
set_input_delay {*}$port_edge 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$port_edge 0 [get_ports {cfg_ack cfg_rdata*}]
set_max_delay 10000 -ignore_clock_latency -from [concat $stream_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]] ;# idle functional inputs
set_max_delay 10000 -ignore_clock_latency -to [concat $stream_outputs [get_ports {cfg_ack cfg_rdata*}]] ;# functional outputs that the tester ignores

# Resets
# Both edges of each reset pass a two-flop synchronizer, which resolves any arrival time,
# so the wire to its first stage is bounded to 1 ns as in functional mode and carries no hold check.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$port_edge 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] ;# asynchronous resets into their synchronizers
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] ;# asynchronous resets into their synchronizers
