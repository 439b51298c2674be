# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Rebuild each flop as its scan twin under the same name and placement group, because the twin has more pins than the flop
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin NULL
  foreach {plain scan} $scan_cell_map {
    if {[string match ${plain}_* $master_name]} {
      set twin [$db findMaster [string map [list $plain $scan] $master_name]]
      break
    }
  }
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
global_connect

# Stop on any flop left without a scan twin
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
    puts "scan: [$inst getName] ($master_name) has no scan twin"
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  error "scan: $plain_flops flops have no scan twin"
}
puts "scan: swapped $swapped flops"
