lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# deliberate test bug: the clock pin is written as a plain signal
set count [regsub {(PIN clk\n\s+DIRECTION INPUT ;\n\s+USE )CLOCK ;} $text {\1SIGNAL ;} text]
if {$count != 1} {
  error "expected clk with USE CLOCK in $source, found $count"
}
set out [open $target w]
puts -nonewline $out $text
close $out
