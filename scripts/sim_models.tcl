# Writes Icarus copies of the kit's cell and SRAM models into a folder and returns their paths.
proc prepare_models {work} {
  set models $::env(FLOW_HOME)/platforms/asap7/verilog
  set sources {}

  # Each flop output gets 20 ps so that a zero-delay clock through gates and buffers still reaches every
  # flop before the data that the same edge launches. Other threshold flavours reuse the RVT models.
  foreach path [glob $models/stdcell/asap7sc7p5t_*_RVT_*.v] {
    set handle [open $path]
    set model [read $handle]
    close $handle
    if {[string match *SEQ* $path] && ![regsub -all {buf \((QN?), } $model {buf #(0.02) (\1, } model]} {
      error "no flop output found in $path"
    }
    foreach flavour {R L SL} {
      set copy $work/[file rootname [file tail $path]]_$flavour.v
      set handle [open $copy w]
      puts $handle [regsub -all {_ASAP7_75t_R\M} $model _ASAP7_75t_$flavour]
      close $handle
      lappend sources $copy
    }
  }

  set handle [open $models/stdcell/empty.v]
  set empty [read $handle]
  close $handle
  set handle [open $work/empty_cells.v w]
  foreach flavour {R L SL} {
    puts $handle [regsub -all {_ASAP7_75t_R\M} $empty _ASAP7_75t_$flavour]
  }
  close $handle
  lappend sources $work/empty_cells.v

  # The stock SRAM models OR each write into the old word, and Icarus can't read their specify blocks.
  foreach macro {fakeram_256x64 fakeram7_256x256} {
    set handle [open $models/$macro.v]
    set model [read $handle]
    close $handle
    if {![regsub {mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);} $model {mem[addr_in] <= wd_in;} model]} {
      error "the write of $models/$macro.v was not found"
    }
    regsub {\n\s*specify\n.*\n\s*endspecify\n} $model \n model
    set handle [open $work/$macro.v w]
    puts $handle $model
    close $handle
    lappend sources $work/$macro.v
  }
  return $sources
}

# {direction range name} for each port of a module in a netlist, with escaped names unescaped.
proc netlist_ports {text top} {
  if {![regexp -indices "(?:^|\n)\\s*module\\s+$top\\s*\\(" $text start]} {
    error "no module $top in the netlist"
  }
  set body [string range $text [lindex $start 1] end]
  set body [string range $body 0 [string first endmodule $body]]
  set ports {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;} $body] {
    lappend ports [list $direction [string trim $range] [string trimleft $name \\]]
  }
  return [list $ports $body]
}

# Instance connections for a netlist's ports, from a dictionary of port or bus names to bench signals.
# Ports left out are tied low if inputs and left open if outputs.
proc port_connections {ports signals} {
  set connections {}
  foreach port $ports {
    lassign $port direction range name
    set base $name
    set bit ""
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    if {[dict exists $signals $base]} {
      set value [dict get $signals $base]
      if {$bit ne "" && [regexp {^[A-Za-z_]\w*$} $value]} {
        append value "\[$bit\]"
      }
    } else {
      set value [expr {$direction eq "input" ? "'0" : ""}]
    }
    set formal [expr {$bit eq "" ? $name : "\\$name "}]
    lappend connections "    .$formal\($value\)"
  }
  return [join $connections ",\n"]
}
