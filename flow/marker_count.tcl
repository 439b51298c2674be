# Router marker count

# Count the markers in a report of the router's checker; a report that holds text but no marker can't be read
proc marker_count {file_name} {
  set report [open $file_name]
  set text [read $report]
  close $report
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "no marker could be read from $file_name"
  }
  return $count
}
