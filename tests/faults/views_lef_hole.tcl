lassign $argv source target
set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# deliberate test bug: a 1 um hole is left in the M2 obstruction at the middle
# of the block, over the rails
set layer ""
set section ""
set changed 0
set result {}
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set section obs
  }
  regexp {^\s*LAYER (\S+) ;} $line -> layer
  if {$section eq "obs" && $layer eq "M2" && [regexp {^(\s*)RECT 0 0 ([\d.]+) ([\d.]+) ;$} $line -> indent width height]} {
    set x0 [expr {round($width / 2)}]
    set y0 [expr {round($height / 2)}]
    set x1 [expr {$x0 + 1}]
    set y1 [expr {$y0 + 1}]
    foreach box [list "0 0 $width $y0" "0 $y1 $width $height" "0 $y0 $x0 $y1" "$x1 $y0 $width $y1"] {
      lappend result "${indent}RECT $box ;"
    }
    incr changed
    continue
  }
  lappend result $line
}
if {$changed != 1} {
  error "expected one whole-outline M2 obstruction in $source, found $changed"
}
set out [open $target w]
puts -nonewline $out [join $result \n]
close $out
