source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan/vfb.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Supply pins stay on TopMetal1, since TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -offset 9.45
# The rows in the back-to-back gaps between banks are fed only if a strap pair stands in each gap, so the
# TopMetal1 pitch divides the bank pair pitch and the pairs are centred on the gaps, found by their blockages.
set gap_centres {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend gap_centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set gap_centres [lsort -real $gap_centres]
set strap_pitch 75.6
set strap_offset 20.0
if {[llength $gap_centres] >= 2} {
  set period [expr {[lindex $gap_centres 1] - [lindex $gap_centres 0]}]
  set strap_pitch [expr {round(100 * $period / round($period / $strap_pitch)) / 100.0}]
  set first [expr {[lindex $gap_centres 0] - 2.1 - [um [[$block getCoreArea] xMin]]}]
  set strap_offset [expr {$first - floor($first / $strap_pitch) * $strap_pitch}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch [format %.2f $strap_pitch] \
  -offset [format %.2f $strap_offset] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# Most of an SRAM's periphery supply lies in a band along its pin edge, on Metal4 stubs that the regular pitch
# can miss, so each band gets a VDD and a VSS strap of its own. They join the core grid, since core straps
# over a macro that has straps of its own are dropped; the macro grids only join the straps to the pins.
set regular {}
for {set x [expr {[um [[$block getCoreArea] xMin]] + $strap_offset}]} {$x < [um [[$block getCoreArea] xMax]]} \
    {set x [expr {$x + $strap_pitch}]} {
  lappend regular $x [expr {$x + 4.2}]
}
set band_width 5.0
set clearance [expr {$band_width + 2.0}]
proc free_place {low high taken} {
  for {set x $low} {$x <= $high} {set x [expr {$x + 0.5}]} {
    set clear 1
    foreach other $taken {
      if {abs($x - $other) < $::clearance || abs($x + $::clearance - $other) < $::clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  error "no room for a strap pair between $low and $high um"
}

set macro_grids 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set transform [$inst getTransform]
  set master [$inst getMaster]
  set band_low 1e12
  set band_high -1e12
  foreach pin [[$master findMTerm VDD!] getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box yMax] - [$box yMin] > [$master getHeight] / 2} continue
      set shape [odb::Rect]
      $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $shape
      set band_low [expr {min($band_low, [$shape xMin])}]
      set band_high [expr {max($band_high, [$shape xMax])}]
    }
  }
  set band_low [um $band_low]
  set band_high [um $band_high]
  if {$band_high - $band_low > [um [$master getHeight]] / 2} {
    error "[$inst getName]: no periphery band found"
  }
  set low [expr {$band_low + $band_width / 2 + 1.0}]
  set high [expr {$band_high - $band_width / 2 - 1.0 - $clearance}]
  set centre [free_place $low $high $regular]
  add_pdn_stripe -grid core -layer TopMetal1 -width $band_width -spacing [expr {$clearance - $band_width}] \
    -pitch 1000 -number_of_straps 1 -starts_with POWER \
    -offset [format %.2f [expr {$centre - [um [[$block getCoreArea] xMin]]}]]
  utl::info FLW 20 [format "%s: periphery band %.1f to %.1f um" [$inst getName] $band_low $band_high]

  set pattern [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} [$inst getName]]
  set grid macro_[incr macro_grids]
  define_pdn_grid -macro -name $grid -instances [list "^$pattern\$"] -grid_over_boundary -halo 0.01
  add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
}

pdngen

save_stage pdn
