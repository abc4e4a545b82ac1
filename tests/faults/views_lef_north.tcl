lassign $argv source target
set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# deliberate test bug: the M6 obstruction stops 0.877 um short of the north edge
set height ""
set layer ""
set section ""
set changed 0
set result {}
foreach line $lines {
  regexp {^\s*SIZE [\d.]+ BY ([\d.]+) ;} $line -> height
  if {[string trim $line] eq "OBS"} {
    set section obs
  }
  regexp {^\s*LAYER (\S+) ;} $line -> layer
  if {$section eq "obs" && $layer eq "M6" && [regexp {^(\s*RECT [\d.]+ [\d.]+ [\d.]+ )([\d.]+)( ;)$} $line -> head top tail] && $top == $height} {
    set line [format "%s%.3f%s" $head [expr {$height - 0.877}] $tail]
    incr changed
  }
  lappend result $line
}
if {$changed != 1} {
  error "expected one M6 obstruction up to the north edge in $source, found $changed"
}
set out [open $target w]
puts -nonewline $out [join $result \n]
close $out
