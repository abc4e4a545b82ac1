source [file dirname [info script]]/views_libs.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_SDC)

define_corners $corner
read_corner_libs $corner $mode

# The project SDC is read on the final database as sign-off reads it, and the
# hand-off SDC on the netlist alone, with the kit's LEF only for the linker.
# The wrapper holds the Liberty models, late and early, and the abstract in
# place of the netlist, and every one of its pins must find its port in both.
switch $::env(VIEW_SOURCE) {
  project {
    read_db $build/final.odb
    read_spef $build/final.spef
    set ::clock_tree_built 1
  }
  handoff {
    read_kit_lefs
    read_verilog $build/final.v
    link_design dclf
    read_spef $build/final.spef
  }
  wrapper {
    read_liberty -corner $corner -max $::env(VIEW_MODEL_MAX)
    read_liberty -corner $corner -min $::env(VIEW_MODEL_MIN)
    read_lef $tech_lef
    read_lef $::env(VIEW_LEF)
    read_verilog $::env(VIEW_WRAPPER)
    link_design dclf_wrapper
    set unlinked {}
    foreach inst [[ord::get_db_block] getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend unlinked [[$iterm getMTerm] getName]
        }
      }
    }
    foreach pin [get_pins u_dclf/*] {
      if {[get_property $pin lib_pin_name] eq ""} {
        lappend unlinked [get_full_name $pin]
      }
    }
    if {[llength $unlinked]} {
      error "pins without a port: [lrange $unlinked 0 9]"
    }
  }
}
read_sdc $sdc

# figures, in ps
set out [open $::env(VIEW_FIGURES) w]
puts $out "setup_wns [format %.3f [worst_slack -max]]"
puts $out "hold_wns [format %.3f [worst_slack -min]]"
set ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    dict set ports [get_full_name $port] $port
  }
}

# An input's figure is its worst path to a timing check. The slack of the
# port pin itself would also count an input that reaches no check, which a
# Verilog netlist then times against time zero.
foreach name [lsort [dict keys $ports]] {
  if {$name eq "clk"} {
    continue
  }
  set port [dict get $ports $name]
  foreach {side path_delay} {setup max hold min} {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    } else {
      set slack [get_property $port slack_$path_delay]
    }
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set slack [format %.3f $slack]
    } else {
      set slack none
    }
    puts $out "$side:$name $slack"
  }
}

# arrival at the reference register, from which the port delays count
if {![catch {sdc_reference_pin $sdc} reference]} {
  puts $out "reference_early [format %.3f [rising_clock_arrival [get_pins $reference] $corner min]]"
  puts $out "reference_late [format %.3f [rising_clock_arrival [get_pins $reference] $corner max]]"
}
close $out
