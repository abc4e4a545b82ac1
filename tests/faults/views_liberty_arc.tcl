lassign $argv source target
set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# deliberate test bug: the early clock-to-output arc of m_axis_tvalid is 5 ps
# later than the layout's, so the model is optimistic on hold
set changed 0
set pin ""
set table 0
set result {}
foreach line $lines {
  regexp {^\s*pin \(([^)]+)\) \{} $line -> pin
  if {$pin eq "m_axis_tvalid" && [regexp {^\s*cell_(rise|fall) \(delay_template\) \{} $line]} {
    set table 1
    incr changed
  }
  if {$table && [regexp {^(\s*(?:values \( \\)?\s*")([^"]+)(".*)$} $line -> head values tail]} {
    set moved {}
    foreach value [split $values ,] {
      lappend moved [format %.4f [expr {[string trim $value] + 5}]]
    }
    set line "$head[join $moved {, }]$tail"
    if {[string match *)\;* $tail]} {
      set table 0
    }
  }
  lappend result $line
}
set out [open $target w]
puts -nonewline $out [join $result \n]
close $out
if {$changed != 2} {
  error "expected the cell_rise and cell_fall tables of m_axis_tvalid in $source, found $changed"
}
puts "moved the early clock-to-output arc of m_axis_tvalid by +5 ps"
