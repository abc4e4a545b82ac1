source [file dirname [info script]]/../flow/settings.tcl
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count [expr {min($thread_count, 8)}]
suppress_message STA 1212

# Finds the kit's twin of a slow Liberty file at another corner, unpacked in
# the build folder or packed in the kit, so that every corner holds exactly the
# cells of the slow one.
proc corner_libs {corner} {
  global stage_libs lib_folder platform
  set libs {}
  foreach lib $stage_libs {
    set name [string map [list _SS_ _${corner}_] [file tail $lib]]
    set found {}
    foreach candidate [list $lib_folder/$name $platform/lib/NLDM/$name $platform/lib/NLDM/$name.gz] {
      if {[file exists $candidate]} {
        set found $candidate
        break
      }
    }
    if {$found eq ""} {
      error "no $corner library for [file tail $lib]"
    }
    lappend libs $found
  }
  return $libs
}

# Propagated arrival of the rising clock at a pin at one corner, in ps,
# early (min) or late (max), derates included. Only arrivals are updated.
proc clock_arrival {pin corner side} {
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] eq $corner && [string match "*(clock prop)*" $tag]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no $corner clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Hold repair may use the kit's RVT and LVT delay cells (HB1xp67 to
# HB4xp67), which the general exclusion of *xp* cells bars from every other
# repair. A repair that runs out of buffers leaves the rest to the later
# stages.
proc repair_hold {margin_ps max_percent} {
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  set failed [catch {repair_timing -hold -hold_margin $margin_ps -max_buffer_percent $max_percent -verbose} message]
  set_dont_use $delay_cells
  if {$failed} {
    puts "hold repair stopped: $message"
  }
}

# corners
# Setup is repaired at SS and hold at FF, in one session. A report session
# adds the typical corner, at which the clock-pin slew limit applies.
if {![info exists stage_corners]} {
  set stage_corners {slow fast}
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
  switch $corner {
    slow {set libs $stage_libs}
    typical {set libs [corner_libs TT]}
    fast {set libs [corner_libs FF]}
  }
  foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

read_db $build/$stage_input
set block [ord::get_db_block]

# constraints
# The functional SDC propagates the clock once ::clock_tree_built is set.
# scan_en is left free so that hold repair also covers the shift paths,
# which the shift mode checks on the same tree. Both modes hold scan_en
# itself constant, so the flow drops its own paths.
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Buffers that the tree builder or repair puts on long nets can land on a
# macro, 84 um tall for a ring bank, so legalization may move a cell up to
# 100 um across and 60 um up or down.
set legal_reach {100 60}
