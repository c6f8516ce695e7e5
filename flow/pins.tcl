# every port on the south edge in the spine's order, alternating between two
# vertical layers at an even pitch over the core's width
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set order {}
set file [open flow/pin_order.txt]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend order $line
  }
}
close $file

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set missing {}
foreach name $ports {
  if {[lsearch -exact $order $name] < 0} {
    lappend missing $name
  }
}
set extra {}
foreach name $order {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra] || [llength $order] != [llength $ports]} {
  error "pins: pin_order.txt and the netlist differ: not listed [lrange $missing 0 9], not ports [lrange $extra 0 9]"
}

set x0 [expr {[$core xMin] / double($dbu)}]
set span [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set pitch [expr {$span / [llength $order]}]
set tech [ord::get_db_tech]
set index 0
foreach name $order {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set track [[$tech findLayer $layer] getPitchX]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  set x [expr {$x0 + ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the south edge at %.3f um pitch on %s" [llength $order] $pitch $pin_layers]
