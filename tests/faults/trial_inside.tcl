set source $::env(TRIAL_DIR)
set target $::env(TRIAL_FAULT)
file mkdir $target
read_db $source/trial.odb
set block [ord::get_db_block]
set outline [[$block findInst u_dclf] getBBox]

# deliberate test bug: a VSS strap crosses the west edge of the block on M3,
# and the router's report gains one marker
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set x [$outline xMin]
set y [expr {([$outline yMin] + [$outline yMax]) / 2}]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M3] [expr {$x - 2000}] $y [expr {$x + 2000}] [expr {$y + 18}] STRIPE
write_db $target/trial.odb

set handle [open $source/route_drc.rpt]
set report [read $handle]
close $handle
set out [open $target/route_drc.rpt w]
puts -nonewline $out $report
puts $out "violation type: Short\n\tsrcs: net VSS u_dclf\n\tbbox = ( [expr {$x / 1000.0}], [expr {$y / 1000.0}] ) - ( [expr {$x / 1000.0 + 2}], [expr {$y / 1000.0 + 0.018}] ) on Layer M3"
close $out
