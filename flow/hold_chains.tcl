# Puts a chain of delay cells behind each receive capture register, ahead of
# all its loads, so that the 22 FIFO entries that it feeds share one hold
# repair. The capture registers hang on a short leaf at the pins and the
# FIFO on the lane's own tree, about 30 ps later at the fast corner.
proc receive_hold_chains {block lane masters} {
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp "^g_rx_lane\\\[$lane\\\]\\.u_lane_rx\\.word\\\[(\\d+)\\\]" [string map {\\ {}} [$inst getName]] -> bit]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq "NULL"} {
      error "hold chains: no output net at [$inst getName]"
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    lassign [$inst getLocation] x y
    set from $net
    set stage 0
    foreach master_name $masters {
      set name "rx${lane}_hold_${bit}_$stage"
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      set next [odb::dbNet_create $block ${name}_net]
      [$cell findITerm A] connect $from
      [$cell findITerm Y] connect $next
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      set from $next
      incr stage
      incr count
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $from
    }
  }
  return $count
}
