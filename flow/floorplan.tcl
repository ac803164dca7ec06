source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $build/synth/vfb.v
link_design vfb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# MACROS BY QUERY
set banks {}
set tables {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  if {[$master getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    if {![regexp {g_hyp\\?\[(\d+)\\?\]} [$inst getName] -> hypothesis]} {
      error "bank [$inst getName] has no hypothesis index"
    }
    dict set banks $hypothesis $inst
  } else {
    dict set tables [$master getName] $inst
  }
}
if {[dict size $banks] != 8 || [dict size $tables] != 2} {
  error "expected 8 banks and 2 tables, found [dict size $banks] and [dict size $tables]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [um [$bank_master getHeight]]
set bank_height [um [$bank_master getWidth]]

# OUTLINE
set utilization 0.62
set aspect 1.5
set site_width 0.48
set row_height 3.78
set margin_x 9.60
set margin_y 7.56
set west_width 300.0
set pair_gap 20.0
set strip_planned 150.0
set strip_least 100.0
set halo 5.0

set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization * $aspect)}]
set row_least [expr {$west_width + 8 * $bank_width + 3 * $pair_gap + 4 * $strip_least}]
if {$core_width < $row_least} {
  utl::warn FLW 1 [format "cells of %.0f um2 fill no bank row at %.0f%%: core widened from %.0f to %.0f um" \
    $cell_area [expr {100 * $utilization}] $core_width $row_least]
  set core_width $row_least
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
set strip [expr {min($strip_planned, ($core_width - $west_width - 8 * $bank_width - 3 * $pair_gap) / 4)}]
utl::info FLW 2 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%, strip %.1f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $strip]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# BANK ROW
# Bank 2p has its pins east and bank 2p+1 is its mirror image, so each pair faces one strip.
set pair_pitch [expr {round((2 * $bank_width + $strip + $pair_gap) / $site_width) * $site_width}]
set row_x0 [expr {round(($core_x0 + $west_width) / $site_width) * $site_width}]
set gaps {}
dict for {hypothesis inst} $banks {
  set pair [expr {$hypothesis / 2}]
  set x [expr {$row_x0 + $pair * $pair_pitch}]
  if {$hypothesis % 2} {
    set x [expr {$x + floor(($bank_width + $strip) / $site_width) * $site_width}]
    set orientation MXR90
  } else {
    set orientation R90
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orientation -exact
  if {$hypothesis % 2 && $hypothesis < 7} {
    set next [expr {$row_x0 + ($pair + 1) * $pair_pitch}]
    lappend gaps [list [expr {$x + $bank_width}] $core_y0 $next [expr {$core_y0 + $bank_height}]]
  }
}

# TABLES
# Both tables stand at the west edge with their pins east, the sine/cosine table lowest, since the reciprocal
# table feeds the lanes every cycle.
set y $core_y0
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  set inst [dict get $tables $name]
  place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation R90 -exact
  set y [expr {$y + [um [[$inst getMaster] getWidth]] + $pair_gap}]
  set y [expr {ceil($y / $row_height) * $row_height}]
}
set table_top $y

# HALOS AND KEEP-OUTS
foreach inst [concat [dict values $banks] [dict values $tables]] {
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo
# Only the back-to-back gaps get blockages: the strips must stay open for the registers at the pins.
foreach gap $gaps {
  lassign $gap x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 + $halo}] $y0 [expr {$x1 - $halo}] [expr {$y1 + $halo}]] -soft
}

# SPARE SITES
# Spare groups stand on a 150 um grid over the rows that are clear of the macros and their halos, so that no
# cell is more than about 110 um from one. A group takes two rows of 63 sites. Where a grid point falls on a
# macro, its group moves to the nearest free place within a third of the pitch, or is left out. Each site is
# kept free of logic by a hard blockage until the spares are placed.
set spare_pitch 150.0
set spare_sites_wide 63
set spare_width [expr {$spare_sites_wide * $site_width}]
set spare_reach [expr {$spare_pitch / 3}]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {int(round(([um [$box yMin]] - $core_y0) / $row_height))}]
  dict lappend row_segments $index [list [um [$box xMin]] [um [$box xMax]]]
}
proc rows_free {index x0 x1} {
  foreach row [list $index [expr {$index + 1}]] {
    if {![dict exists $::row_segments $row]} {
      return 0
    }
    set covered 0
    foreach segment [dict get $::row_segments $row] {
      lassign $segment low high
      if {$low <= $x0 + 1e-6 && $high >= $x1 - 1e-6} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}
set offsets {}
set reach_rows [expr {int($spare_reach / $row_height)}]
set reach_sites [expr {int($spare_reach / $site_width)}]
for {set dr [expr {-$reach_rows}]} {$dr <= $reach_rows} {incr dr} {
  for {set ds [expr {-$reach_sites}]} {$ds <= $reach_sites} {incr ds 2} {
    lappend offsets [list [expr {abs($dr) * $row_height + abs($ds) * $site_width}] $dr $ds]
  }
}
set offsets [lsort -real -index 0 $offsets]
set spare_sites {}
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set lines [expr {int(ceil($core_height / $spare_pitch))}]
set grid_x0 [expr {$core_x0 + ($core_width - ($columns - 1) * $spare_pitch) / 2}]
set grid_y0 [expr {$core_y0 + ($core_height - ($lines - 1) * $spare_pitch) / 2}]
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set centre_x [expr {$grid_x0 + $i * $spare_pitch}]
    set centre_y [expr {$grid_y0 + $j * $spare_pitch}]
    set base_row [expr {int(round(($centre_y - $core_y0) / $row_height - 1))}]
    set base_site [expr {int(round(($centre_x - $spare_width / 2 - $core_x0) / $site_width))}]
    foreach offset $offsets {
      lassign $offset distance dr ds
      set row [expr {$base_row + $dr}]
      set x0 [expr {$core_x0 + ($base_site + $ds) * $site_width}]
      if {[rows_free $row $x0 [expr {$x0 + $spare_width}]]} {
        lappend spare_sites [list [dbu $x0] [dbu [expr {$core_y0 + $row * $row_height}]]]
        break
      }
    }
  }
}
foreach site $spare_sites {
  lassign $site x y
  odb::dbBlockage_create $block $x $y [expr {$x + [dbu $spare_width]}] [expr {$y + [dbu [expr {2 * $row_height}]]}]
}
odb::dbStringProperty_create $block spare_sites [join $spare_sites ,]
odb::dbIntProperty_create $block spare_sites_wide $spare_sites_wide
utl::info FLW 4 [format "%d spare sites on a %.0f um grid of %d x %d points" [llength $spare_sites] $spare_pitch \
  $columns $lines]

# STRIP REGISTERS
# The registers that drive a macro's address, data and enables, and those that capture its read data, are kept
# in a region along its pin edge, so that the read path keeps its margin after the 6.5 ns access. Regions are
# sized for the scan flops that replace these registers, and facing regions that would overlap become one.
set region_density 0.5
set region_least 30.0
set scan_growth 1.3
set strips {}
foreach inst [concat [dict values $banks] [dict values $tables]] {
  set registers {}
  set register_area 0.0
  set pins_low 1e9
  set pins_high -1e9
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN|DOUT)\[?} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    set pins_low [expr {min($pins_low, [um [$box yMin]])}]
    set pins_high [expr {max($pins_high, [um [$box yMax]])}]
    set far_side [expr {[$iterm getIoType] eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$other getIoType] ne $far_side} continue
      if {![[$cell getMaster] isSequential] || [dict exists $registers [$cell getName]]} continue
      dict set registers [$cell getName] $cell
      set master [$cell getMaster]
      set register_area [expr {$register_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  if {![dict size $registers]} continue
  set bbox [$inst getBBox]
  set y0 [expr {max($core_y0, $pins_low - $halo)}]
  set y1 [expr {min($core_y1, $pins_high + $halo)}]
  set width [expr {max($region_least, $scan_growth * $register_area / $region_density / ($y1 - $y0))}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set facing [expr {[$inst getOrient] eq "R90" ? 1 : -1}]
  set edge [um [expr {$facing > 0 ? [$bbox xMax] : [$bbox xMin]}]]
  set room [expr {$facing > 0 ? $core_x1 - $edge : $edge - $core_x0}]
  foreach other [concat [dict values $banks] [dict values $tables]] {
    set box [$other getBBox]
    if {$other eq $inst || [$box yMax] <= [$bbox yMin] || [$box yMin] >= [$bbox yMax]} continue
    set distance [expr {$facing * ([um [expr {$facing > 0 ? [$box xMin] : [$box xMax]}]] - $edge)}]
    if {$distance > 0} {
      set room [expr {min($room, $distance)}]
    }
  }
  if {$width > $room / 2 - 2 * $halo} {
    set width [expr {$room - 2 * $halo}]
  }
  if {$facing > 0} {
    set box [list [expr {$edge + $halo}] $y0 [expr {$edge + $halo + $width}] $y1]
  } else {
    set box [list [expr {$edge - $halo - $width}] $y0 [expr {$edge - $halo}] $y1]
  }
  set name [string map {\\ {} [ _ ] _ . _} [regsub {\.u_sram\.u_macro$} [$inst getName] {}]]
  lappend strips [list $name $box [dict values $registers]]
}

set merged {}
foreach strip $strips {
  lassign $strip name box registers
  set joined 0
  for {set i 0} {$i < [llength $merged]} {incr i} {
    lassign [lindex $merged $i] other_name other_box other_registers
    lassign $box x0 y0 x1 y1
    lassign $other_box u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      set union [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
      lset merged $i [list ${other_name}_$name $union [concat $other_registers $registers]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend merged $strip
  }
}

foreach strip $merged {
  lassign $strip name box registers
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block strip_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach cell $registers {
    $region addInst $cell
  }
  utl::info FLW 3 [format "%s: %d strip registers in %.1f x %.1f um" $name [llength $registers] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# PINS
# The north edge follows the map store's order from the west, with each hypothesis's prior and updated bytes
# above its own bank.
proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

proc bank_centre {inst} {
  set box [$inst getBBox]
  expr {([um [$box xMin]] + [um [$box xMax]]) / 2}
}

# Each group is centred at the x that it serves; overlaps are then pushed apart at the pin pitch.
set north_pitch 2.88
set north_groups {}
lappend north_groups [list [expr {$core_x0 + $west_width / 2}] [concat [ports video_tdata*] [ports video_tuser*] \
  [ports video_tvalid] [ports video_tready] [ports video_tlast]]]
dict for {hypothesis inst} $banks {
  set low [expr {8 * $hypothesis}]
  set bits {}
  foreach stream {prior rec} {
    for {set bit $low} {$bit < $low + 8} {incr bit} {
      lappend bits "${stream}_tdata\[$bit\]"
    }
  }
  lappend north_groups [list [bank_centre $inst] $bits]
}
set controls [concat prior_tvalid prior_tready prior_tlast prior_tuser prior_restart [ports prior_restart_line*] \
  rec_tvalid rec_tlast]
set detections [concat [ports det_tdata*] det_tvalid det_tlast]
set east_end [expr {$core_x1 - 10 * $north_pitch}]
lappend north_groups [list [expr {$east_end - [llength $detections] * $north_pitch * 1.5}] $controls]
lappend north_groups [list [expr {$east_end - [llength $detections] * $north_pitch / 2}] $detections]

set north_names {}
set north_x {}
foreach group $north_groups {
  lassign $group centre names
  set start [expr {$centre - ([llength $names] - 1) * $north_pitch / 2}]
  foreach name $names {
    lappend north_names $name
    lappend north_x [expr {$start + [lsearch -exact $names $name] * $north_pitch}]
  }
}
set low [expr {$core_x0 + $north_pitch}]
for {set i 0} {$i < [llength $north_x]} {incr i} {
  set x [expr {max([lindex $north_x $i], $low)}]
  lset north_x $i $x
  set low [expr {$x + $north_pitch}]
}
set high [expr {$core_x1 - $north_pitch}]
for {set i [expr {[llength $north_x] - 1}]} {$i >= 0} {incr i -1} {
  set x [expr {min([lindex $north_x $i], $high)}]
  lset north_x $i $x
  set high [expr {$x - $north_pitch}]
}
if {[lindex $north_x 0] < $core_x0} {
  error "the north edge is too short for [llength $north_names] pins"
}
set die_top [expr {$core_y1 + $margin_y}]
foreach name $north_names x $north_x {
  set x [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name $name -layer Metal4 -location [list $x $die_top] -force_to_die_boundary
}

# The west edge holds clocks, resets, scan and ring from the north, above the tables.
set west_pitch 2.52
set west_names [concat clk clk_ring rst_n rst_ring_n scan_en scan_mode [ports scan_in*] [ports scan_out*] \
  ring_in_start [ports ring_in_data*] ring_out_start [ports ring_out_data*]]
set west_span [expr {([llength $west_names] - 1) * $west_pitch}]
set y [expr {($table_top + $core_y1 + $west_span) / 2}]
foreach name $west_names {
  set y [expr {round($y / 0.42) * 0.42}]
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

save_stage floorplan
