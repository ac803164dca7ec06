source [file join [file dirname [info script]] setup.tcl]

read_db $build/clone/vfb.odb
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CLOCK GATES AT THEIR REGISTERS
# Each gate goes to the centroid of the clock pins that it drives, so that its own branch of the tree starts
# among its registers and not wherever global placement left it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_slgcp_* [$master getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  lappend moves [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
}
utl::info FLW 80 [format "%d clock gates moved to their registers: mean %.1f um, largest %.1f um" [llength $moves] \
  [expr {[llength $moves] ? [tcl::mathop::+ {*}$moves] / [llength $moves] : 0}] [tcl::mathfunc::max 0 {*}$moves]]

# ELECTRICAL REPAIR
# The scan enable is under case analysis in this mode, and its tree is built all the same.
estimate_parasitics -placement
hook_repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

save_stage place
