source flow/settings.tcl
set_thread_count $threads

# Release 1.2 is release 1.1 with spares wired into the design in metal
# alone. Every cell and fill cell stays where it is; only the connections of
# the mapping change, and only the nets that they touch lose their wire.
set metal $build/metal_eco
set mapping $::env(METAL_ECO_MAPPING)
file mkdir $metal/reports

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $build/spares/$top.odb
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# mapping: instance, pin and net on each line
set connections {}
set file [open $mapping]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3} {
    error "metal_eco: unreadable mapping line '$line'"
  }
  lappend connections $line
}
close $file

# spare cells named in the mapping
set used {}
foreach connection $connections {
  set name [lindex $connection 0]
  if {[string match spare_* $name] && [lsearch -exact $used $name] < 0} {
    lappend used $name
  }
}

foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no spare $name"
  }
  $inst setDoNotTouch 0
}

# The global router guides the fix on M2 to M4 (Spare cells, Joining the
# design). The detailed router keeps the full range, because lowering its top
# layer on a routed database stops at the released guides.
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -start_incremental

# every net whose pins change loses its wire, the tie nets cut included
set touched {}
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "metal_eco: $name/$pin is on $net_name already"
    }
    $old setDoNotTouch 0
    if {[lsearch -exact $touched $old] < 0} {
      lappend touched $old
    }
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "metal_eco: new net $net_name"
  }
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
  $iterm connect $net
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_eco: [llength $used] spares used, [llength $connections] connections, [llength $touched] nets touched"
foreach net $touched {
  puts "metal_eco: touched [$net getName] [llength [$net getITerms]] pins"
}

# the touched nets alone, guided on the layers of a fix
global_route -end_incremental -congestion_report_file $metal/reports/congestion.rpt
set bottom [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $metal/reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top_layer -verbose 1

foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}
global_connect
check_placement
if {[llength [$block getInsts]] != $cells} {
  error "metal_eco: the layout has [llength [$block getInsts]] cells, release 1.1 has $cells"
}

# the netlist without fill, for simulation and equivalence
write_verilog -remove_cells $fill_cells $metal/$top.v
write_db $metal/$top.odb
write_def $metal/$top.def
