set build $::env(FLOW_BUILD)
set views $::env(VIEWS_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/final/vfb.odb

# ABSTRACT
# Every layer that the block uses is closed over its whole outline, so the chip reaches the signal pins at the
# edges and joins the TopMetal1 supply pins from TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $views/vfb.lef

# ANTENNA FIGURES
# Each input pin gets the gate area behind it and each output pin the diffusion area of its driver, from the
# cells' own LEF figures, so that the chip's antenna check sees the block's side of every net.
proc area_sum {pairs} {
  set total 0.0
  foreach pair $pairs {
    set total [expr {$total + [lindex $pair 0]}]
  }
  return $total
}

set block [ord::get_db_block]
set figures {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal]} {
      set model [$mterm getDefaultAntennaModel]
      if {$model ne "NULL"} {
        set gate [expr {$gate + [area_sum [$model getGateArea]]}]
      }
    } elseif {[$iterm isOutputSignal]} {
      set diffusion [expr {$diffusion + [area_sum [$mterm getDiffArea]]}]
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    dict set figures [$bterm getName] [format "ANTENNAGATEAREA %.4f ;" $gate]
  } else {
    dict set figures [$bterm getName] [format "ANTENNADIFFAREA %.4f ;" $diffusion]
  }
}

set file [open $views/vfb.lef]
set lines [split [read $file] \n]
close $file
set written {}
set pin ""
foreach line $lines {
  lappend written $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {$pin ne "" && [regexp {^(\s*)DIRECTION } $line -> indent] && [dict exists $figures $pin]} {
    lappend written "$indent[dict get $figures $pin]"
    set pin ""
  }
}
set file [open $views/vfb.lef w]
puts -nonewline $file [join $written \n]
close $file
utl::info FLW 70 "antenna figures on [dict size $figures] pins"
