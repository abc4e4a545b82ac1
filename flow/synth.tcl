yosys -import
source [file dirname [info script]]/settings.tcl

set liberty_args {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# kit cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -ignore_miss_func $lib
}

# design
set slang_args [list --top dclf --keep-hierarchy -D SYNTHESIS --ignore-assertions]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
if {[info exists ::env(MAC_LANES)] && $::env(MAC_LANES) ne ""} {
  lappend slang_args -G MAC_LANES=$::env(MAC_LANES)
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top dclf

# generic synthesis per module
# Booth multipliers, carry-save trees and Kogge-Stone carries are chosen here
# because the kit's adder cells form slow ripple chains at the slow corner.
synth -top dclf -hieropt -booth -arith_tree -noabc -extra-map $adder_map -run :check
opt_clean -purge

# register names
# each flop is named after the register bit that it holds before mapping, so
# that the equivalence and scan scripts can find it in the netlist.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
tee -o $reports/synth_flops.txt select -count {t:$_*DFF*}

# mapping
dfflibmap -liberty $lib_folder/asap7sc7p5t_SEQ_${flop_vt}VT_SS_nldm_220123.lib {*}$dont_use_args
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.9"
close $handle
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# cells per unit, before flattening
tee -o $reports/synth_stat.txt stat -top dclf {*}$liberty_args

# flat netlist
flatten
opt_clean -purge
splitnets
insbuf -buf {*}$buffer_cell
check -assert -mapped
tee -o $reports/synth_stat_flat.txt stat {*}$liberty_args

# cells, area and flops per top-level unit
set flops [dict create]
foreach name [split [string trim [tee -q -s result.string select -list t:DFFHQN*]] "\n"] {
  if {![regexp {^dclf/\\?([^.]+)\.} $name -> unit]} {
    set unit dclf
  }
  dict incr flops $unit
}

# the hierarchy listing gives each module's own cells, indented by depth,
# so a unit's figures are the sums over its lines.
set handle [open $reports/synth_stat.txt]
set order {}
set listing 0
foreach line [split [read $handle] "\n"] {
  if {[string match "*design hierarchy*" $line]} {
    set listing 1
  } elseif {$listing && [llength $order] > 0 && [string trim $line] eq ""} {
    break
  }
  if {!$listing || ![regexp {^\s*(\d+)\s+(\S+)( +)(\S+)\$dclf\.(\S+)$} $line -> cells area gap module instance]} {
    continue
  }
  if {[string length $gap] == 1} {
    set unit $instance
    lappend order $unit
    set unit_module($unit) $module
    set unit_cells($unit) 0
    set unit_area($unit) 0.0
  }
  set unit_cells($unit) [expr {$unit_cells($unit) + $cells}]
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
}
close $handle
set units [open $reports/synth_units.txt w]
puts $units [format "%-14s %-16s %8s %10s %7s" instance module cells "area um2" flops]
foreach unit $order {
  set own [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts $units [format "%-14s %-16s %8d %10.1f %7d" $unit $unit_module($unit) $unit_cells($unit) $unit_area($unit) $own]
}
puts $units [format "%-14s %-16s %8s %10s %7d" dclf "(top)" "" "" [expr {[dict exists $flops dclf] ? [dict get $flops dclf] : 0}]]
close $units

# regional copies of the stall and the reset
# Each copy drives the clock-gate and SRAM enables of one region, so a merged
# copy would drive them across the whole block. The netlist is not written
# unless all four of each survive.
set copies [dict create stall {dclf/t:DFFHQN* dclf/c:u_stall.* %i} reset {dclf/t:DFFHQN* dclf/c:u_rst_* %i}]
set counts {}
dict for {copy selection} $copies {
  set names [string trim [tee -q -s result.string select -list {*}$selection]]
  lappend counts "[llength [lsearch -all -inline -not [split $names "\n"] {}]] of the $copy"
}
log "regional copies: [join $counts {, }], 4 of each expected"
dict for {copy selection} $copies {
  select -assert-count 4 {*}$selection
}

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
