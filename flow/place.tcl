source [file join [file dirname [info script]] setup.tcl]

read_db $build/clone/vfb.odb
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SPARE CELLS
# Each site from the floorplan gets one group, on two rows, in place of its blockage. Every input is tied, the
# flip-flop's clock low and its reset high, and no tie takes more than 8 inputs. The combinational cells and the
# ties are dont_touch. The flip-flop is left free, because the tree builder stops at a dont_touch flip-flop, and
# is found again by its name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_rows {
  {{dff sg13g2_sdfrbpq_1} {mux2 sg13g2_mux2_1} {xnor2 sg13g2_xnor2_1} {buf sg13g2_buf_4}}
  {{nand2_0 sg13g2_nand2_1} {nand2_1 sg13g2_nand2_1} {nor2_0 sg13g2_nor2_1} {nor2_1 sg13g2_nor2_1}
   {a21oi sg13g2_a21oi_1} {o21ai sg13g2_o21ai_1} {inv_0 sg13g2_inv_2} {inv_1 sg13g2_inv_2}
   {delay sg13g2_dlygate4sd3_1} {diode sg13g2_antennanp} {tielo_0 sg13g2_tielo} {tielo_1 sg13g2_tielo}
   {tielo_2 sg13g2_tielo} {tiehi sg13g2_tiehi}}
}
set group_ties {
  tiehi {dff RESET_B nand2_0 A nand2_0 B nand2_1 A nand2_1 B nor2_0 A nor2_0 B nor2_1 A}
  tielo_0 {dff D dff SCD dff SCE dff CLK nor2_1 B a21oi A1 a21oi A2 a21oi B1}
  tielo_1 {o21ai A1 o21ai A2 o21ai B1 inv_0 A inv_1 A mux2 A0 mux2 A1 mux2 S}
  tielo_2 {xnor2 A xnor2 B buf A delay A diode A}
}
set tie_outputs {tiehi L_HI tielo_0 L_LO tielo_1 L_LO tielo_2 L_LO}

set spare_sites [odb::dbStringProperty_find $block spare_sites]
if {$spare_sites eq "NULL"} {
  error "the floorplan holds no spare sites"
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set db [ord::get_db]
set group 0
foreach site [split [$spare_sites getValue] ,] {
  lassign $site x0 y0
  set prefix [format spare_g%03d $group]
  set cells {}
  set y $y0
  foreach row $group_rows {
    set x $x0
    foreach cell $row {
      lassign $cell kind master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set cells $kind $inst
      set x [expr {$x + [$master getWidth]}]
    }
    set y [expr {$y + [[$db findMaster sg13g2_nand2_1] getHeight]}]
  }
  dict for {tie loads} $group_ties {
    set net [odb::dbNet_create $block ${prefix}_[string map {tielo low tiehi high} $tie]]
    [[dict get $cells $tie] findITerm [dict get $tie_outputs $tie]] connect $net
    foreach {kind pin} $loads {
      [[dict get $cells $kind] findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }
  dict for {kind inst} $cells {
    if {$kind ne "dff"} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}
global_connect
utl::info FLW 81 "$group spare groups placed"

# CLOCK GATES AT THEIR REGISTERS
# Each gate goes to the centroid of the clock pins that it drives, so that its own branch of the tree starts
# among its registers and not wherever global placement left it.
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
