source [file dirname [info script]]/settings.tcl
set views $build/views
set trial $build/trial
set_thread_count [expr {min($::env(THREADS), 4)}]

read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $views/dclf.lef
set db [ord::get_db]
set tech [$db getTech]
set macro [$db findMaster dclf]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# sizes
# The block sits on the row grid (0.054 by 0.270 um) and on the M4 and M5
# tracks (0.048 um), so its origin moves in steps of 0.432 by 2.160 um. The
# keep-out is the distance from the outline to the nearest top row, in whole
# sites and rows.
set keepout_x [expr {round($::env(TRIAL_KEEPOUT_X) / 0.054) * 0.054}]
set keepout_y [expr {round($::env(TRIAL_KEEPOUT_Y) / 0.270) * 0.270}]
set ring 8.0
set origin_x [expr {ceil(($ring + $keepout_x) / 0.432 - 1e-9) * 0.432}]
set origin_y [expr {ceil(($ring + $keepout_y) / 2.160 - 1e-9) * 2.160}]

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip dclf_trial]
set dbu [$tech getDbUnitsPerMicron]
$block setDefUnits $dbu
set width [$macro getWidth]
set height [$macro getHeight]
set left [dbu $origin_x]
set bottom [dbu $origin_y]
set die_width [expr {2 * $left + $width}]
set die_height [expr {2 * $bottom + $height}]

# netlist: every block pin to a top pin through one buffer
set buffer [master BUFx2_ASAP7_75t_R]
set block_inst [odb::dbInst_create $block $macro u_dclf]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
set pins {}
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$geometry getTechLayer]
  set box [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
  set outer [odb::dbNet_create $block $name]
  set inner [odb::dbNet_create $block ${name}_block]
  set bterm [odb::dbBTerm_create $outer $name]
  set inst [odb::dbInst_create $block $buffer buffer_[string map {[ _ ] _} $name]]
  [$block_inst findITerm $name] connect $inner
  if {[$mterm getIoType] eq "INPUT"} {
    $bterm setIoType INPUT
    [$inst findITerm A] connect $outer
    [$inst findITerm Y] connect $inner
  } else {
    $bterm setIoType OUTPUT
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $outer
  }
  if {[$mterm getSigType] eq "CLOCK"} {
    $outer setSigType CLOCK
    $inner setSigType CLOCK
  }
  lappend pins [list $name $layer $box $bterm $inst]
}

# floorplan
ord::design_created
initialize_floorplan -site $site -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]]
source $platform/openRoad/make_tracks.tcl
$block_inst setOrigin $left $bottom
$block_inst setOrient R0
$block_inst setPlacementStatus FIRM
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout_x -halo_width_y $keepout_y

# Top pins face the block's own, on the same layer at the die edge, and each
# buffer starts against the keep-out beside its pin.
set buffer_width [$buffer getWidth]
set row_height [dbu 0.270]
foreach pin $pins {
  lassign $pin name layer box bterm inst
  lassign $box x0 y0 x1 y1
  set bpin [odb::dbBPin_create $bterm]
  if {$x0 == 0} {
    set y [expr {$bottom + $y0}]
    odb::dbBox_create $bpin $layer 0 $y [expr {$x1 - $x0}] [expr {$y + $y1 - $y0}]
    set row [expr {($y / $row_height) * $row_height}]
    $inst setLocation [expr {$left - [dbu $keepout_x] - $buffer_width}] $row
  } elseif {$x1 == $width} {
    set y [expr {$bottom + $y0}]
    odb::dbBox_create $bpin $layer [expr {$die_width - ($x1 - $x0)}] $y $die_width [expr {$y + $y1 - $y0}]
    set row [expr {($y / $row_height) * $row_height}]
    $inst setLocation [expr {$left + $width + [dbu $keepout_x]}] $row
  } elseif {$y0 == 0} {
    set x [expr {$left + $x0}]
    odb::dbBox_create $bpin $layer $x 0 [expr {$x + $x1 - $x0}] [expr {$y1 - $y0}]
    set site_width [dbu 0.054]
    $inst setLocation [expr {(($x - $buffer_width / 2) / $site_width) * $site_width}] [expr {$bottom - [dbu $keepout_y] - $row_height}]
  } else {
    error "block pin $name is not on the west, east or south edge"
  }
  $bpin setPlacementStatus FIRM
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

# rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_connect -grid top -layers {M1 M2}
pdngen

# routing
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $trial/congestion.rpt
detailed_route -output_drc $trial/route_drc.rpt -verbose 1
write_db $trial/trial.odb
write_def $trial/trial.def

set cells 0
foreach inst [$block getInsts] {
  incr cells
}
puts [format "trial: block at (%.3f, %.3f) um, keep-out %.3f by %.3f um, die %.3f x %.3f um, %d instances" \
  $origin_x $origin_y $keepout_x $keepout_y [um $die_width] [um $die_height] $cells]
