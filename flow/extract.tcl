# Extraction

source [file join [file dirname [info script]] settings.tcl]

# Read the routed layout as DEF
read_lef $::env(TECH_LEF)
foreach abstract [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $abstract
}
read_def $::env(DEF)

# Price each via cut, because the extraction rules carry no via resistance
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the wires with the kit's one set of rules
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules

# Write each SPEF without the date, so that a rebuild gives the same bytes
set outputs $::env(SPEF_OUT)
write_spef [lindex $outputs 0]
set channel [open [lindex $outputs 0]]
set text [read $channel]
close $channel
regsub {\n\*DATE "[^"\n]*"} $text "\n*DATE \"\"" text
foreach output $outputs {
  set channel [open $output w]
  puts -nonewline $channel $text
  close $channel
}
puts "extract: wrote the parasitics of [llength [[ord::get_db_block] getNets]] nets to [join $outputs {, }]"
