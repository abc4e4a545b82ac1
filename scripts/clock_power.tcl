set stage_input final.odb
set stage_corners {typical}
set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl
read_spef $::env(CLOCK_SPEF)
set scene [sta::find_scene typical]

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

set register_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

# tree walk from the clock port
# Each row names a cell of the tree, a register or macro clock pin, or a
# load that is neither, with the cell or port that drives it.
set table [open $::env(CLOCK_TREE_TABLE) w]
puts $table [join {kind instance master driver net sig_type wire_f pin_f} \t]
set root [get_nets clk]
set frontier [list [list $root clk]]
set reached [dict create]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net driver
    dict set reached [plain $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      set port_name [get_property $pin lib_pin_name]
      if {[dict exists $register_pins [get_full_name $pin]]} {
        set kind [expr {[string match fakeram* $master] ? "macro" : "register"}]
        puts $table [join [list $kind [plain $inst] $master $driver - - 0 0] \t]
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|ICG)} $master] || $port_name ni {A CLK}} {
        puts $table [join [list other [plain $inst]/$port_name $master $driver - - 0 0] \t]
        continue
      }
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set child [get_nets -quiet -of_objects $output]
      if {$child eq "" || $child eq "NULL"} {
        puts $table [join [list cell [plain $inst] $master $driver - - 0 0] \t]
        continue
      }
      set sig_type NULL
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set sig_type [[$iterm getNet] getSigType]
        }
      }
      # Sign-off's switching power charges the larger of the rise and fall
      # loads, so the max pin capacitance is taken.
      set wire [$child wire_capacitance $scene max]
      set load [$child pin_capacitance $scene max]
      puts $table [join [list cell [plain $inst] $master $driver [plain $child] $sig_type $wire $load] \t]
      lappend next [list $child [plain $inst]]
    }
  }
  set frontier $next
}

# port net
set sig_type [[[$block findBTerm clk] getNet] getSigType]
puts $table [join [list port clk - - [plain $root] $sig_type [$root wire_capacitance $scene max] [$root pin_capacitance $scene max]] \t]

# clock nets off the tree
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $reached [string map {\\ {}} [$net getName]]]} {
    puts $table [join [list unreached [$net getName] - - [$net getName] CLOCK 0 0] \t]
  }
}
close $table
puts "clock tree: [dict size $reached] nets reached from clk"
