# Constraints read back

# Read the libraries and the final netlist
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $top

# Read the constraints alone, and write back what the timer took from them
puts "sdc: reading $constraints"
read_sdc $constraints
puts "sdc: checking the setup"
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
puts "sdc: writing $out"
write_sdc -no_timestamp $out
