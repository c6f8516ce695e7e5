# clock pins of the registers and gates whose names match a pattern
proc clock_pins {block pattern} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] == 0} {
    error "cts: no clock pins match $pattern"
  }
  return $pins
}

# the forwarded-clock cells are held, and a held cell keeps its nets
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]
}

# Moves a group of sinks onto one new leaf buffer at their centre, driven
# from the net that feeds most of their present leaves, so that the group
# keeps the tree's latency and loses its spread. Leaves left without loads
# are removed.
proc one_leaf {block sinks name master_name {root NULL}} {
  set parents [dict create]
  set x 0
  set y 0
  foreach iterm $sinks {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr parents [$net getName]
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set parent [lindex [lsort -integer -decreasing -stride 2 -index 1 $parents] 0]
  if {$root ne "NULL"} {
    set parent [$root getName]
    dict incr parents $parent 0
  }
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $parent]
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set old {}
  foreach iterm $sinks {
    lappend old [$iterm getNet]
    reconnect $iterm $leaf
  }
  set removed 0
  foreach net [lsort -unique $old] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        break
      }
      set inst [$driver getInst]
      set up [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $up
    }
  }
  puts [format "cts: %s drives %d sinks from %s (%d of them there before), %d leaf buffers removed" \
    $name [llength $sinks] $parent [dict get $parents $parent] $removed]
}

# Puts the forwarded clock of a lane behind a port buffer of the same cell
# as its data bits, and holds those cells, so that both paths stay alike.
proc copy_port_buffer {block lane} {
  set masters [dict create]
  set data_buffers {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^tx${lane}_(data|ctrl)\\\[" [$bterm getName]]} {
      set driver [net_driver [$bterm getNet]]
      lappend data_buffers [$driver getInst]
      dict incr masters [[[$driver getInst] getMaster] getName]
    }
  }
  set master_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $masters] 0]
  set master [[ord::get_db] findMaster $master_name]
  foreach inst $data_buffers {
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster $master
    }
    $inst setDoNotTouch 1
  }
  set port [$block findBTerm tx${lane}_clk]
  set port_net [$port getNet]
  set driver [net_driver $port_net]
  set inner [odb::dbNet_create $block tx${lane}_clock_forward]
  $inner setSigType CLOCK
  reconnect $driver $inner
  set buffer [odb::dbInst_create $block $master tx${lane}_clock_port]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  set site [expr {[$block getDbUnitsPerMicron] * 27 / 100}]
  $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMin] + $site}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "cts: tx${lane}_clk leaves through $master_name, as its [llength $data_buffers] data bits do"
}

# the leaf net of a clock whose driver lies nearest to a pin
proc nearest_leaf {block clock iterm} {
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 1e18
  foreach net [$block getNets] {
    if {![regexp "^clknet_leaf_.*_${clock}\$" [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf of $clock for [[$iterm getInst] getName]"
  }
  return $best
}

# clock arrival at the driver of a net, from the timing loaded
proc net_arrival {net} {
  set driver [net_driver $net]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    error "cts: no clock arrival at [$net getName]"
  }
  return $value
}

# the lowest net at or above a leaf whose clock arrives no later than a time
proc early_net {leaf arrival} {
  set net $leaf
  while {[net_arrival $net] > $arrival} {
    set driver [net_driver $net]
    if {![is_tree_buffer [$driver getInst]]} {
      break
    }
    set up [[[$driver getInst] findITerm A] getNet]
    if {[net_driver $up] eq "NULL"} {
      break
    }
    set net $up
  }
  return $net
}

# a buffer beside a macro's clock pin, driven from a net of the tree
proc macro_buffer {block iterm net name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

# Puts a buffer in front of every leaf buffer or clock gate of a clock whose
# registers are clocked more than the given spread before its latest ones
# (macros, which are clocked early on purpose, are left out),
# and repeats until none is, because the tree builder left the branches
# behind the clock gates up to 110 ps after the free ones. Returns the
# buffers added.
proc lift_early_leaves {block clock spread master_name {passes 6}} {
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set leaves [dict create]
    set high -1e9
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      set high [expr {max($high, $arrival)}]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $leaves $net] || [dict get $leaves $net] < $arrival} {
        dict set leaves $net $arrival
      }
    }
    set lifted 0
    dict for {name arrival} $leaves {
      if {$arrival >= $high - $spread} {
        continue
      }
      set net [$block findNet $name]
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set leaf_buffer [$driver getInst]
      if {[is_tree_buffer $leaf_buffer]} {
        set input [$leaf_buffer findITerm A]
      } elseif {[string match ICG* [[$leaf_buffer getMaster] getName]]} {
        set input [$leaf_buffer findITerm CLK]
      } else {
        continue
      }
      set feed [$input getNet]
      set cell_name "lift_${added}"
      set cell [odb::dbInst_create $block $master $cell_name]
      set lifted_net [odb::dbNet_create $block ${cell_name}_net]
      $lifted_net setSigType CLOCK
      [$cell findITerm A] connect $feed
      [$cell findITerm Y] connect $lifted_net
      reconnect $input $lifted_net
      lassign [$leaf_buffer getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr added
      incr lifted
    }
    puts [format "lift: %s pass %d, latest register %.1f ps, %d leaves lifted" $clock $pass $high $lifted]
    if {$lifted == 0} {
      break
    }
    join_regions $block
    detailed_placement
  }
  return $added
}

# Moves each clock buffer whose loads sit in a region, but which the tree
# builder placed outside it, to the centre of its loads. The builder keeps
# its buffers out of the regions, whose groups they do not belong to, and a
# leaf of the lane strip stood 60 um north of its registers.
proc home_clock_buffers {block} {
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign [$inst getLocation] ix iy
    set inside_loads 0
    set inside_buffer 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set inside_loads 1
      }
      if {$ix >= $x0 && $ix < $x1 && $iy >= $y0 && $iy < $y1} {
        set inside_buffer 1
      }
    }
    if {$inside_loads && !$inside_buffer} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# Removes the tree builder's buffers below a net and hangs their sinks on
# the net itself. Held buffers, such as the lane leaves, stay.
proc strip_tree {block net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_tree_buffer $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    strip_tree $block $below
    set sinks {}
    foreach load [$below getITerms] {
      if {![$load isOutputSignal]} {
        lappend sinks $load
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    foreach load $sinks {
      $load connect $net
    }
  }
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# a held clock buffer that takes over some loads of a net, at their centre
# unless a place is given
proc clock_buffer {block name master_name net loads {location {}}} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    reconnect $iterm $output
  }
  if {$location eq {}} {
    set location [centre_of $loads]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}

# Places each receive FIFO as an array in front of its own lane's pins:
# one tile of registers for each entry, a given number of tiles across and
# as many rows of tiles as the entries need, with the bits in order within a
# tile. The placer puts the 22 registers of one bit together, so each
# entry's clock net spanned the whole FIFO, and the FIFOs of lanes 1 and 3
# stood behind those of lanes 0 and 2, up to 62 um from their pins.
# Returns the registers placed.
proc receive_arrays {block columns density offset} {
  set dbu [$block getDbUnitsPerMicron]
  set row_orient [dict create]
  set row_height 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orient $row_y [$row getOrient]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
  }
  set placed {}
  foreach lane {0 1 2 3} {
    set x0 1e12
    set x1 0
    foreach bterm [$block getBTerms] {
      if {[regexp "^rx${lane}_(data|ctrl|clk)" [$bterm getName]]} {
        set x0 [expr {min($x0, [[$bterm getBBox] xMin])}]
        set x1 [expr {max($x1, [[$bterm getBBox] xMax])}]
      }
    }
    set entries [dict create]
    foreach inst [$block getInsts] {
      if {[regexp "^g_rx_lane\\\[$lane\\\]\\.u_rx_fifo\\.g_entry\\\[(\\d+)\\\]\\.word\\\[(\\d+)\\\]" \
          [string map {\\ {}} [$inst getName]] -> entry bit]} {
        dict lappend entries $entry [list $bit $inst]
      }
    }
    set width [[[lindex [dict get $entries 0] 0 1] getMaster] getWidth]
    set tile_width [expr {($x1 - $x0) / $columns}]
    set across [expr {int($density * $tile_width / $width)}]
    set pitch [expr {$site_width * ($tile_width / $across / $site_width)}]
    set size [llength [dict get $entries 0]]
    set tile_rows [expr {($size + $across - 1) / $across}]
    set base [expr {[[$block getCoreArea] yMin] + $row_height * round($offset * $dbu / $row_height)}]
    foreach entry [lsort -integer [dict keys $entries]] {
      set tile_x [expr {$x0 + ($entry % $columns) * $tile_width}]
      set tile_y [expr {$base + ($entry / $columns) * $tile_rows * $row_height}]
      set slot 0
      foreach pair [lsort -integer -index 0 [dict get $entries $entry]] {
        set inst [lindex $pair 1]
        set x [expr {$tile_x + ($slot % $across) * $pitch}]
        set y [expr {$tile_y + ($slot / $across) * $row_height}]
        $inst setLocation [expr {$row_x + $site_width * (($x - $row_x) / $site_width)}] $y
        $inst setOrient [dict get $row_orient $y]
        lappend placed $inst
        incr slot
      }
    }
  }
  return $placed
}

# The receive lane's own tree. A root at the clock pin feeds the capture
# leaf, which also clocks the lane's reset synchronizer, and a few trunks in
# the FIFO, each of which drives its share of the entry gates. Every gate
# clocks its tile directly.
proc receive_tree {block lane} {
  set port_net [[$block findBTerm rx${lane}_clk] getNet]
  strip_tree $block $port_net
  set gates {}
  set capture {}
  set pointer {}
  set resets {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $iterm
    } elseif {[string match "g_rx_lane\\\[$lane\\\].u_lane_rx.word*" $name]} {
      lappend capture $iterm
    } elseif {[string match "g_rx_reset\\\[$lane\\\].*" $name]} {
      lappend resets $iterm
    } else {
      lappend pointer $iterm
    }
  }

  # gates at the centre of their tiles
  set gate_master [[ord::get_db] findMaster $::receive_clock_gate]
  foreach iterm $gates {
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    strip_tree $block $gated
    $gate swapMaster $gate_master
    set registers {}
    foreach load [$gated getITerms] {
      if {![$load isOutputSignal]} {
        lappend registers $load
      }
    }
    $gate setLocation {*}[centre_of $registers]
    $gate setDoNotTouch 1
  }

  one_leaf $block [concat $capture $resets] lane_rx${lane}_clock $::lane_leaf_buffer $port_net

  # trunks by rows of tiles
  set gates [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $gates]
  set share [expr {double([llength $gates]) / $::receive_trunks}]
  set trunks {}
  for {set trunk 0} {$trunk < $::receive_trunks} {incr trunk} {
    set loads [lrange $gates [expr {round($trunk * $share)}] [expr {round(($trunk + 1) * $share) - 1}]]
    lappend trunks [clock_buffer $block lane_rx${lane}_fifo${trunk}_clock $::receive_trunk_buffer $port_net $loads]
  }

  # The write pointer's leaf hangs on the nearest trunk, which keeps its
  # wire off the root net.
  lassign [centre_of $pointer] x y
  set nearest {}
  foreach trunk $trunks {
    lassign [[[net_driver $trunk] getInst] getLocation] tx ty
    lappend nearest [list [expr {abs($tx - $x) + abs($ty - $y)}] $trunk]
  }
  set feed [lindex [lsort -integer -index 0 $nearest] 0 1]
  clock_buffer $block lane_rx${lane}_pointer_clock $::receive_pointer_buffer $feed $pointer

  set loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set pin [[$block findBTerm rx${lane}_clk] getBBox]
  set root [clock_buffer $block lane_rx${lane}_root_clock $::receive_root_buffer $port_net $loads \
    [list [$pin xMin] [[$block getCoreArea] yMin]]]
  return $root
}
