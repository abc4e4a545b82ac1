lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# deliberate test bug: an M4 obstruction is drawn over the pin s_axis_tvalid
if {![regexp {PIN s_axis_tvalid\n.*?LAYER M4 ;\n\s+RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;} $text -> x0 y0 x1 y1]} {
  error "no M4 shape of s_axis_tvalid in $source"
}
set count [regsub {(\n\s+LAYER M4 ;\n)(\s+RECT [^\n]+\n)(?=(?:\s+RECT [^\n]+\n)*\s+LAYER V4 ;)} $text \
  "\\1      RECT $x0 $y0 [expr {$x1 + 0.024}] $y1 ;\n\\2" text]
if {$count != 1} {
  error "expected one M4 obstruction in $source, found $count"
}
set out [open $target w]
puts -nonewline $out $text
close $out
