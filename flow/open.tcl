source [file dirname [info script]]/settings.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set thread_count $::env(THREADS)
}
set_thread_count [expr {min($thread_count, 8)}]
suppress_message STA 1212

foreach lib [concat $stage_libs $macro_libs] {
  read_liberty $lib
}

# reads an SDC with every object query that matches nothing turned into an
# error, since OpenSTA only warns and then drops the constraint.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {$id in {349 351 354 356 359 361 363 366 471}} {
      error "STA-$id $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$sdc: a constraint matches nothing: $message"
  }
}

proc set_layers {} {
  global signal_layers clock_layers platform
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $platform/setRC.tcl
}

proc check_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set core [$block getCoreArea]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
  puts "[llength $macros] macros fixed, inside the core and apart"
}

proc check_supplies {block} {
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are not connected"
  }
  puts "every supply pin is connected"
}

# fails on any endpoint without a timing check. check_setup warns through
# the logger, so its text is captured rather than redirected.
proc check_constrained {file} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  if {[string trim $text] ne ""} {
    puts $text
    error "unconstrained endpoints, see $file"
  }
  puts "every endpoint is constrained"
}
