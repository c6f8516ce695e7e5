# sixteen chains stitched by location: ten on core_clk, two on link_clk and
# one in each receive lane, as the interface gives them; no chain crosses a
# clock domain, and each synchronizer's second stage follows its first
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_of [dict create core_clk {0 1 2 3 4 5 6 7 8 9} link_clk {10 11} \
  rx0_clk {12} rx1_clk {13} rx2_clk {14} rx3_clk {15}]
set column_width 5.0

# clock root and edge of every scan flop, through buffers, inverters and gates
set root_of [dict create]
proc clock_source {block net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return {}
    }
  }
  return {}
}

proc net_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set units [dict create]
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {[regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    regsub {\.meta(\\?\[|\$)} [$inst getName] {.q\1} next
    if {[$block findInst $next] eq "NULL"} {
      error "scan: no second stage $next for [$inst getName]"
    }
    dict set second_stage $next [$inst getName]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {[dict exists $second_stage [$inst getName]]} {
    continue
  }
  set source [clock_source $block [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    error "scan: the clock of [$inst getName] comes from no port"
  }
  lassign $source root inverted
  if {![dict exists $chains_of $root]} {
    error "scan: [$inst getName] is clocked by $root, which has no chain"
  }
  set falling [expr {[string match SDFL* $master] != $inverted}]
  set members [list $inst]
  set meta [regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
  if {$meta} {
    regsub {\.meta(\\?\[|\$)} [$inst getName] {.q\1} next
    lappend members [$block findInst $next]
  }
  lassign [$inst getLocation] x y
  set gate [[$inst findITerm CLK] getNet]
  set driver [net_driver_of $gate]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set group [[$driver getInst] getName]
  } elseif {[regexp {^(g_tx_lane\[\d\]\.u_lane_tx)\.word} [string map {\\ {}} [$inst getName]] -> lane]} {
    # a lane's output flops follow each other, so that each drives a short
    # scan wire beside its port path and all bits load their flops alike
    set group $lane
  } else {
    set group [$inst getName]
  }
  dict lappend units $root [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $falling $members $group]
}

# scan enable on every scan flop; repair_design gives it a buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_enable
  }
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A chain's falling-edge flops come first, so that every stage shifts once
# a cycle. The rest run in columns, up and down in turn, west to east, and
# the flops behind one clock gate follow each other from the gate's centre,
# so that few scan paths cross between gated branches, whose clocks differ.
set lengths {}
dict for {root root_units} $units {
  set chains [dict get $chains_of $root]
  set sorted [lsort -real -index 0 $root_units]
  set count [llength $sorted]
  set index 0
  foreach chain $chains {
    set share [expr {($count - $index) / ([llength $chains] - [lsearch $chains $chain])}]
    set group [lrange $sorted $index [expr {$index + $share - 1}]]
    incr index $share
    set x0 [lindex $group 0 0]
    set centres [dict create]
    foreach unit $group {
      lassign $unit x y falling members gate
      dict lappend centres $gate [list $x $y]
    }
    set keyed {}
    foreach unit $group {
      lassign $unit x y falling members gate
      set points [dict get $centres $gate]
      set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set gate_column [expr {int(($cx - $x0) / $column_width)}]
      set gate_along [expr {$gate_column % 2 ? -$cy : $cy}]
      set column [expr {int(($x - $x0) / $column_width)}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list [expr {!$falling}] $gate_column $gate_along $gate $column $along $unit]
    }
    set keyed [lsort -real -index 5 $keyed]
    set keyed [lsort -integer -index 4 $keyed]
    set keyed [lsort -index 3 $keyed]
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set flops 0
    foreach entry $keyed {
      foreach inst [lindex $entry 6 3] {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
        incr flops
      }
    }

    # the port leaves its tie-off for the last flop's output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port connect $previous
    if {$old eq "NULL"} {
      lappend lengths "$chain:$flops"
      continue
    }
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set dangling 1
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1} {
          set dangling 0
        }
      }
      if {$dangling} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old
    lappend lengths "$chain:$flops"
  }
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
puts "scan: chain lengths [lsort -dictionary $lengths]"
