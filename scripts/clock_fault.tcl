# Clock fault

# Put an inverter between one register's clock pin and the leaf that drives it
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set register [$block findInst $::env(FAULT_REGISTER)]
if {$register eq "NULL"} {
  puts "clock_tree: FAIL, no register $::env(FAULT_REGISTER)"
  exit 1
}
set clock_pin [$register findITerm CLK]
set leaf_net [$clock_pin getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] clock_fault_inverter]
set inverted_net [odb::dbNet_create $block clock_fault_net]
$inverted_net setSigType CLOCK
$clock_pin disconnect
[$inverter findITerm A] connect $leaf_net
[$inverter findITerm Y] connect $inverted_net
$clock_pin connect $inverted_net
lassign [$register getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED

write_db $::env(OUTPUT_DB)
puts "clock_tree: wrote $::env(OUTPUT_DB) with an inverter ahead of $::env(FAULT_REGISTER)/CLK on [$leaf_net getName]"
