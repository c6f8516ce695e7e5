# every flop becomes its scan twin of the same drive and flavor; scan enable
# and scan input are joined once the flops are placed
set block [ord::get_db_block]
set db [ord::get_db]

# the twin has two pins more, which swapMaster refuses, so each flop is
# made anew under its own name with its nets
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF(H|L)QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_${vt}]
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    error "scan: [$inst getName] is a $master, which has no scan twin"
  }
}
foreach flop $flops {
  lassign $flop inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: no cell $twin_name in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
}
puts "scan: [llength $flops] flops swapped for scan flops"
