set ::env(BUILD_DIR) $::env(ECO_BUILD)
source [file dirname [info script]]/../flow/settings.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set thread_count $::env(THREADS)
}
set_thread_count [expr {min($thread_count, 8)}]
set eco_folder [file dirname [info script]]
file mkdir $build/logs

set times {}
proc step {name script} {
  global times
  set start [clock milliseconds]
  uplevel 1 $script
  lappend times [list $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

step read {
  read_db $build/eco_place.odb
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# nets to route
set handle [open $build/eco_nets.txt]
set names {}
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $handle
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_nets.txt names $name, which is not in the database"
  }
  if {[$net isSpecial]} {
    error "eco_nets.txt names the special net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "[llength $names] nets to route, $cleared of them still had wires, taken off"

step write_def {
  write_def $build/eco_place.def
}

# scratch sessions
# The router runs on a design read from the DEF, since one read from the
# database crashes once its nets are made special. When the first pass ends
# with markers, the nets that they name are routed once more in a second
# pass, from a DEF that holds the first pass's wiring of every other net.
proc read_names {path} {
  set handle [open $path]
  set found {}
  foreach line [split [string trim [read $handle]] \n] {
    if {[string trim $line] ne ""} {
      lappend found [string trim $line]
    }
  }
  close $handle
  return $found
}

proc route_pass {pass def nets} {
  global build thread_count eco_folder times reports
  file delete $build/eco_nets_routed_$pass.txt $build/eco_wires_$pass.txt $reports/eco_route_drc_$pass.rpt
  set start [clock milliseconds]
  set failed [catch {
    exec env ECO_BUILD=$build THREADS=$thread_count ROUTE_PASS=$pass ROUTE_DEF=$def ROUTE_NETS=$nets \
      openroad -no_init -exit $eco_folder/route_held.tcl > $build/logs/eco_route_held_pass$pass.log 2>@1
  } message]
  lappend times [list scratch$pass [expr {([clock milliseconds] - $start) / 1000.0}]]
  return [list $failed $message]
}

# The rerouted wiring is encoded into the patched database, which keeps its
# rows, placement status, supplies, grid, ports and pins as they are.
set encoder [odb::dbWireEncoder]
set unrouted {}
proc splice {path skip} {
  global block tech encoder unrouted
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    lassign $line name calls
    if {[dict exists $skip $name]} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength $calls]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
      }
      continue
    }
    $encoder begin [odb::dbWire_create $net]
    foreach call $calls {
      switch [lindex $call 0] {
        path {
          lassign $call kind layer_name type rule_name
          set layer [$tech findLayer $layer_name]
          if {$rule_name eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
          }
        }
        point {
          $encoder addPoint {*}[lrange $call 1 end]
        }
        tech_via {
          $encoder addTechVia [$tech findVia [lindex $call 1]]
        }
        via {
          set via [$block findVia [lindex $call 1]]
          if {$via eq "NULL"} {
            error "net $name uses via [lindex $call 1], which the patched design lacks"
          }
          $encoder addVia $via
        }
        rect {
          $encoder addRect {*}[lrange $call 1 end]
        }
      }
    }
    $encoder end
  }
  close $handle
}

# nets named in the router's markers at the end of a pass, but for the
# supply nets, which are never routed here
proc marker_nets {pass} {
  global reports block
  set found {}
  if {[file exists $reports/eco_route_drc_$pass.rpt]} {
    set handle [open $reports/eco_route_drc_$pass.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$name ni $found} {
        lappend found $name
      }
    }
    close $handle
  }
  return $found
}

set listed [llength $names]
set passes {}
set second {}
lassign [route_pass 1 $build/eco_place.def $build/eco_nets.txt] failed message
lappend passes 1
set last_pass 1
if {$failed && [file exists $build/eco_wires_1.txt]} {
  set second [marker_nets 1]
}
if {[llength $second]} {
  puts "pass 1 left markers on [llength $second] nets, routed again in pass 2: $second"
  set skip [dict create]
  foreach name $second {
    dict set skip $name 1
  }
  step splice1 {
    splice $build/eco_wires_1.txt $skip
    foreach name $second {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_def $build/eco_pass1.def
  }
  set handle [open $build/eco_nets_pass2.txt w]
  puts $handle [join $second \n]
  close $handle
  lassign [route_pass 2 $build/eco_pass1.def $build/eco_nets_pass2.txt] failed message
  lappend passes 2
  set last_pass 2
}

proc iteration_counts {path} {
  set handle [open $path]
  set log [read $handle]
  close $handle
  set counts {}
  foreach {line count} [regexp -all -inline -line {Number of violations = (\d+)} $log] {
    lappend counts $count
  }
  return $counts
}

proc write_report {status} {
  global reports names listed passes second times build checks
  set handle [open $reports/eco_route.txt w]
  puts $handle "status          $status"
  puts $handle "nets listed     $listed"
  puts $handle "nets routed     [llength $names] (with kept nets at pins of new cells)"
  if {[info exists ::changed_count]} {
    puts $handle "wires changed   $::changed_count (list in eco_route_changed.txt)"
  }
  foreach pass $passes {
    set path $build/logs/eco_route_held_pass$pass.log
    set counts [expr {[file exists $path] ? [iteration_counts $path] : {}}]
    puts $handle "markers by iteration, pass $pass  [join $counts { }]"
    if {$pass == 1} {
      puts $handle "nets in its markers           [llength $second]: $second"
    }
  }
  foreach check $checks {
    puts $handle "check $check"
  }
  foreach pair $times {
    puts $handle [format "time %-12s %8.1f s" {*}$pair]
  }
  puts $handle "\nrouter log"
  foreach pass $passes {
    set path $build/logs/eco_route_held_pass$pass.log
    if {![file exists $path]} {
      continue
    }
    set handle_log [open $path]
    set log [read $handle_log]
    close $handle_log
    foreach {line a b c d e} [regexp -all -inline -line {^(step .*|held nets .*|held wire .*|cells wholly .*|kept nets .*|routing region .*|router markers .*|\[(INFO|WARNING|ERROR) (DRT-(0157|0198|0199|0267|1231|0[0-9]{3})|GRT-(0018|0096|0101|0103|0115|0116|0119|0211|0228|0229|0230))\].*)$} $log] {
      puts $handle "  pass $pass: $line"
    }
  }
  close $handle
}

proc routed_by_pass {} {
  global build passes
  set union [dict create]
  foreach pass $passes {
    if {[file exists $build/eco_nets_routed_$pass.txt]} {
      foreach name [read_names $build/eco_nets_routed_$pass.txt] {
        dict set union $name $pass
      }
    }
  }
  return $union
}

set checks {}
set routed_union [routed_by_pass]
set names [dict keys $routed_union]
if {$failed} {
  write_report "FAIL scratch session: [lindex [split $message \n] end]"
  puts [exec cat $reports/eco_route.txt]
  error "scratch route failed, see $build/logs/eco_route_held_pass$last_pass.log"
}

step splice {
  splice $build/eco_wires_$last_pass.txt [dict create]
}
set iterations [iteration_counts $build/logs/eco_route_held_pass$last_pass.log]

# held-wire check
# Against special wiring the router does not apply the corner-spacing rule
# of M2 and M3 (LEF58_CORNERSPACING): in run r11 the scratch route ended
# with 0 markers, and the sign-off's routing check then found 125
# corner-spacing violations, each between a rerouted net and a held one.
# The spliced database, where every net is regular again, is written and
# checked by the router's own checker over the routing region, in a
# session of its own. The rerouted nets of each marker between a rerouted
# net and a second net are routed once more in a further pass, in which
# the held nets of every marker so far and every other net that the ECO
# rerouted are held as obstructions, which the checker sees, and all other
# wiring as special wiring, and the check repeats, at most five rounds. A
# rerouted net that an earlier round already routed again brings the
# second net of its marker into the pass too, as a regular net: in
# development one net kept a metal-spacing marker against an obstruction
# through three rounds.
# Such a pass routes only the union of the
# rerouted nets' pin boxes grown by 3 um, and a pass that ends with router
# markers is followed by one on the nets that they name, as after pass 1.
# Tried in development on run r11's route: routing both nets of each
# marker again took the markers from 127 to 63 in a round of 15 minutes,
# since the second net is then as blind to the rule as the first; a
# routing blockage over each marker instead left shorts at pins that no
# iteration cleared; and every held net as obstructions in the first pass
# took twice the memory of special wiring (20 GB at 6 threads) and stopped
# at 38 router markers from the joints between held pieces. Markers that
# name a rerouted net alone (end-of-line keep-out, spacing to a pin's
# shape) are counted and left alone: the scratch route checks those rules
# itself, and the sign-off's routing check does not report them.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
proc routing_region {} {
  global block names reach
  set region {}
  foreach name $names {
    set net [$block findNet $name]
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      if {![llength $region]} {
        set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $region x1 y1 x2 y2
      set region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  set die [$block getDieArea]
  lassign $region x1 y1 x2 y2
  return [list [expr {max([$die xMin], $x1 - $reach)}] [expr {max([$die yMin], $y1 - $reach)}] \
    [expr {min([$die xMax], $x2 + $reach)}] [expr {min([$die yMax], $y2 + $reach)}]]
}

proc run_check {round} {
  global build thread_count eco_folder times reports
  set report $reports/eco_route_check_$round.rpt
  file delete $report
  step check_db$round {
    write_db $build/eco_check.odb
  }
  set start [clock milliseconds]
  set failed [catch {
    exec env ECO_BUILD=$build THREADS=$thread_count CHECK_ODB=$build/eco_check.odb \
      CHECK_BOX=[routing_region] CHECK_REPORT=$report \
      openroad -no_init -exit $eco_folder/route_check.tcl > $build/logs/eco_route_check_$round.log 2>@1
  } message]
  lappend times [list check$round [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {$failed} {
    error "held-wire check $round failed: [lindex [split $message \n] end], see $build/logs/eco_route_check_$round.log"
  }
  set handle [open $build/logs/eco_route_check_$round.log]
  set log [read $handle]
  close $handle
  if {![regexp -line {^check markers (\d+) } $log -> count]} {
    error "held-wire check $round wrote no marker count, see $build/logs/eco_route_check_$round.log"
  }
  set markers {}
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set entries [regexp -all -inline -line {^violation type: .*$} $text]
    foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      set nets {}
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      lappend markers [list $type $layer [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $::dbu)}}] $nets]
    }
    if {[llength $markers] != [llength $entries]} {
      error "held-wire check $round: [llength $entries] markers in $report, [llength $markers] parsed"
    }
  }
  if {[llength $markers] != $count} {
    error "held-wire check $round counted $count markers, its report holds [llength $markers]"
  }
  return $markers
}

set round 0
set check_failed {}
set check_reach 3
set watched [dict create]
set again_before [dict create]
while 1 {
  incr round
  set markers [run_check $round]
  set again {}
  set pairs 0
  set single 0
  set types [dict create]
  foreach marker $markers {
    lassign $marker type layer box nets
    set rerouted [lmap name $nets {expr {[dict exists $routed_union $name] ? $name : [continue]}}]
    if {![llength $rerouted]} {
      continue
    }
    if {[llength $nets] < 2} {
      incr single
      continue
    }
    incr pairs
    dict incr types "$type/$layer"
    # a rerouted net that an earlier round already routed again brings
    # the marker's second net into the pass as well, as a regular net
    set both 0
    foreach name $rerouted {
      if {[dict exists $again_before $name]} {
        set both 1
      }
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        error "held-wire check $round names $name, which is not a regular net of the design"
      }
      if {$name in $rerouted || $both} {
        if {$name ni $again} {
          lappend again $name
        }
      } else {
        dict set watched $name 1
      }
    }
  }
  lappend checks "round $round: [llength $markers] markers in the region, $pairs between a rerouted and a second net ([join [lmap {k v} $types {list $k $v}] {, }]), $single naming a rerouted net alone"
  if {![llength $again]} {
    break
  }
  if {$round > 5} {
    set check_failed "$pairs markers between a rerouted and a second net after five rounds"
    break
  }
  set pass [expr {$last_pass + 1}]
  step again$round {
    foreach name $again {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    write_def $build/eco_pass$last_pass.def
  }
  set handle [open $build/eco_nets_pass$pass.txt w]
  puts $handle [join $again \n]
  close $handle
  set obstruct {}
  foreach name [concat [dict keys $watched] [dict keys $routed_union]] {
    if {$name ni $again && $name ni $obstruct} {
      lappend obstruct $name
    }
  }
  foreach name $again {
    dict set again_before $name 1
  }
  set handle [open $build/eco_obstruct_pass$pass.txt w]
  puts $handle [join $obstruct \n]
  close $handle
  puts "held-wire check $round: $pairs markers, [llength $again] rerouted nets routed again in pass $pass, [llength $obstruct] other nets as obstructions"
  set ::env(ROUTE_REACH) $check_reach
  set ::env(ROUTE_OBSTRUCT) $build/eco_obstruct_pass$pass.txt
  set ::env(ROUTE_END_ITER) 6
  lassign [route_pass $pass $build/eco_pass$last_pass.def $build/eco_nets_pass$pass.txt] failed message
  lappend passes $pass
  set last_pass $pass
  set marked [marker_nets $pass]
  if {$failed && [llength $marked] && [file exists $build/eco_wires_$pass.txt]} {
    # as after pass 1: the nets in the router's last markers once more
    set again_pass [expr {$pass + 1}]
    puts "pass $pass left markers on [llength $marked] nets, routed again in pass $again_pass: $marked"
    set skip [dict create]
    foreach name $marked {
      dict set skip $name 1
    }
    step splice$pass {
      splice $build/eco_wires_$pass.txt $skip
      foreach name $marked {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      write_def $build/eco_pass$pass.def
    }
    set handle [open $build/eco_nets_pass$again_pass.txt w]
    puts $handle [join $marked \n]
    close $handle
    lassign [route_pass $again_pass $build/eco_pass$pass.def $build/eco_nets_pass$again_pass.txt] failed message
    lappend passes $again_pass
    set last_pass $again_pass
  }
  unset ::env(ROUTE_REACH) ::env(ROUTE_OBSTRUCT) ::env(ROUTE_END_ITER)
  set routed_union [routed_by_pass]
  set names [dict keys $routed_union]
  # Markers left by the pass on the nets of its markers are spliced in and
  # judged by the next round of the check, on the real geometry: against
  # obstructions the router also reports end-of-line keep-outs at joints
  # between the pieces of one held wire, which that wire does not have.
  set log_tail ""
  if {[file exists $build/logs/eco_route_held_pass$last_pass.log]} {
    set handle [open $build/logs/eco_route_held_pass$last_pass.log]
    set log_tail [lindex [split [string trim [read $handle]] \n] end]
    close $handle
  }
  if {$failed && [regexp {router markers after the ECO route} $log_tail] && [file exists $build/eco_wires_$last_pass.txt]} {
    set left [lindex [iteration_counts $build/logs/eco_route_held_pass$last_pass.log] end]
    lappend checks "pass $last_pass: $left router markers left to the next round of the check"
    set failed 0
  }
  if {$failed} {
    write_report "FAIL scratch session: [lindex [split $message \n] end]"
    puts [exec cat $reports/eco_route.txt]
    error "scratch route failed, see $build/logs/eco_route_held_pass$last_pass.log"
  }
  step splice$last_pass {
    splice $build/eco_wires_$last_pass.txt [dict create]
  }
}
file copy -force $build/logs/eco_route_held_pass$last_pass.log $build/logs/eco_route_held.log

foreach pass $passes {
  set handle [open $build/eco_nets_scratch_$pass.txt w]
  dict for {name from} $routed_union {
    if {$from == $pass} {
      puts $handle $name
    }
  }
  close $handle
  lappend scratch_args --scratch $build/eco_route_held_$pass.def $build/eco_nets_scratch_$pass.txt
}
set handle [open $build/eco_nets_routed.txt w]
puts $handle [join $names \n]
close $handle

# every pin of a rerouted net is reached by its wiring
proc wire_boxes {net} {
  set boxes {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}
proc touches {boxes box} {
  foreach wire_box $boxes {
    lassign $wire_box x1 y1 x2 y2
    if {$x1 <= [$box xMax] && [$box xMin] <= $x2 && $y1 <= [$box yMax] && [$box yMin] <= $y2} {
      return 1
    }
  }
  return 0
}
set open_pins {}
step pins {
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set boxes [wire_boxes $net]
    foreach iterm [$net getITerms] {
      if {![touches $boxes [$iterm getBBox]]} {
        lappend open_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {![touches $boxes [$bterm getBBox]]} {
        lappend open_pins [$bterm getName]
      }
    }
  }
}

step write {
  write_db $build/eco_route.odb
  write_def $build/eco_route.def
}

# held wiring against the patched DEF, rerouted wiring against the scratch DEF
step compare {
  set failed [catch {
    exec python3 $eco_folder/compare_def.py --before $build/eco_place.def --after $build/eco_route.def \
      {*}$scratch_args --routed $build/eco_nets_routed.txt --changed $reports/eco_route_changed.txt 2>@1
  } compare]
}
regexp -line {^wires changed (\d+)} $compare -> changed_count
set problems {}
if {$failed} {
  lappend problems "DEF comparison: [lindex [split [string trim $compare] \n] end]"
}
if {[llength $iterations] == 0 || [lindex $iterations end] != 0} {
  lappend problems "router ended with [lindex $iterations end] markers ahead of the held-wire check"
}
if {[llength $unrouted]} {
  lappend problems "[llength $unrouted] listed nets unrouted: [lrange $unrouted 0 9]"
}
if {$check_failed ne ""} {
  lappend problems "held-wire check: $check_failed"
}
if {[llength $open_pins]} {
  lappend problems "[llength $open_pins] pins of rerouted nets not reached: [lrange $open_pins 0 9]"
}
set status PASS
if {[llength $problems]} {
  set status "FAIL [join $problems {; }]"
}
write_report $status
set handle [open $reports/eco_route.txt a]
puts $handle "\ncomparison"
puts $handle $compare
close $handle
puts [exec cat $reports/eco_route.txt]
if {[llength $problems]} {
  error "ECO route failed: [join $problems {; }]"
}

# parasitics for the swaps
# Extraction drops the router's patches from the database in memory, so it
# comes after the database and DEF are written.
step extract {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco_route.spef
}
