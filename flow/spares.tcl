source flow/settings.tcl
source flow/join_regions.tcl
set_thread_count $threads

# The spare clusters go into the routed layout of the ECO stage. Every cell
# of that layout stays where it is and only the fill under the clusters goes.
# Only the tie nets are new, but the router may still move a released wire
# aside to reach a tie pin: setting dont_touch on the released nets did not
# stop that, so the plan keeps the clusters off busy tracks instead, and the
# sign-off's [frozen] table bounds the nets rerouted.
set spares $build/spares
file mkdir $spares/reports

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $build/eco/$top.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $spares/places.tcl
set released [llength [$block getInsts]]

# fill under the clusters
foreach name $spare_fill_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    error "spares: $name is not a fill cell of the layout"
  }
  odb::dbInst_destroy $inst
}

# released cells locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# spare and tie cells
set spare_insts {}
foreach entry $spare_cells {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spare_insts $inst
}

# every spare input held low
set tie_nets {}
foreach entry $spare_ties {
  lassign $entry name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    regexp {^(spare_\d+)_low_(\d+)$} $net_name -> cluster number
    [[$block findInst ${cluster}_tielo_$number] findITerm L] connect $net
    lappend tie_nets $net
  }
  [[$block findInst $name] findITerm $pin] connect $net
}
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
puts "spares: [llength $spare_cells] cells placed, [llength $spare_fill_removed] fill cells taken out, [llength $tie_nets] tie nets"
puts "spares: [join_regions $block] cells join the regions"
global_connect
check_placement -verbose

# the tie nets alone
global_route -end_incremental -congestion_report_file $spares/reports/congestion.rpt
set bottom [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $spares/reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top_layer -verbose 1
foreach net $tie_nets {
  $net setDoNotTouch 1
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

filler_placement -prefix SPARE_FILL_ $fill_cells
global_connect
check_placement
puts "spares: [expr {[llength [$block getInsts]] - $released}] cells more than the released layout"

# the netlist without fill, for simulation and equivalence
write_verilog -remove_cells $fill_cells $spares/$top.v
write_db $spares/$top.odb
write_def $spares/$top.def
