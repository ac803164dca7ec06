# DESIGN AT THE CORNER
# The final layout is read with its extraction, as the other checks read it. The database after the tree has
# none, so it takes the tree stage's placement estimate at the corner's capacitance scale.
if {[info exists ::env(CHECK_SPEF)]} {
  source [file join [file dirname [info script]] load_corner.tcl]
} else {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  set platform $::env(PLATFORM_DIR)
  set views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  }
  if {![dict exists $views $corner]} {
    error "unknown corner $corner"
  }
  lassign [dict get $views $corner] stdcell_view sram_view
  read_liberty $platform/lib/sg13g2_stdcell_$stdcell_view.lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${sram}_$sram_view.lib
  }
  read_db $::env(CHECK_DB)

  # Wire values
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set rc_file [open $platform/setRC.tcl]
  set platform_rc [read $rc_file]
  close $rc_file
  foreach {all layer ohms farads} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
  }
  foreach {all kind ohms farads} [regexp -all -inline -line \
      {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
    set_wire_rc $kind -resistance $ohms -capacitance [expr {$farads * $scale}]
  }

  # The technology LEF's via resistances replace the platform's, as in the flow's estimates.
  set lef_file [open $platform/lef/sg13g2_tech.lef]
  set cut ""
  foreach line [split [read $lef_file] \n] {
    if {[regexp {^\s*LAYER (\w+)\s*$} $line -> layer]} {
      set cut ""
    } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
      set cut $layer
    } elseif {[regexp {^\s*END (\w+)} $line -> ended] && $ended eq $cut} {
      set cut ""
    } elseif {$cut ni {"" Cont} && [regexp {^\s*RESISTANCE ([0-9.eE+-]+) ;} $line -> ohms]} {
      set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
    }
  }
  close $lef_file

  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  proc report_line {file text} {
    puts $file $text
    puts $text
  }
}

# ARRIVALS
# An arrival is the rising edge of the clock, midway between its early and late times, as the port budgets
# take it.
proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Macros and clock gates are no registers of the tree.
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    return ""
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} {
      return ""
    }
  }
  lindex [get_pins -of_objects $cell -filter "is_register_clock"] 0
}

# REGISTERS AROUND EACH MACRO
# The registers that launch into the macro's inputs and those that capture its read data, found in the timing
# graph through any logic and hold cells on the way.
proc macro_registers {macro} {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set inputs [lmap pin $inputs {
    expr {[regexp {^A_(ADDR|DIN|BM)\[|^A_(MEN|WEN|REN)$} [get_property $pin lib_pin_name]] ? $pin : [continue]}
  }]
  set outputs [get_pins -of_objects $macro -filter "lib_pin_name =~ A_DOUT*"]
  set found {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
    if {[register_clock_pin $pin] ne ""} {
      dict set found [get_full_name $pin] $pin
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  list $inputs $found
}

# Buffers and delay cells that hold repair put on the way to the macro's inputs.
proc hold_cells {inputs} {
  set found {}
  foreach cell [get_fanin -to $inputs -only_cells -flat] {
    if {[string match hold* [get_full_name $cell]] &&
        [regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

# OFFSET
file mkdir $::env(CHECK_OUT)
set report [open $::env(CHECK_OUT)/sram_offset_${mode}_$corner.rpt w]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set failures 0
set all_holds {}
foreach macro [lsort -dictionary [lmap cell $macros { get_full_name $cell }]] {
  set cell [get_cells $macro]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
  set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    report_line $report "$mode $corner $macro: A_CLK has [llength $clocks] clocks ($clocks)"
    incr failures
    continue
  }
  set clock [lindex $clocks 0]
  set clock_arrival [rise_arrival $clock_pin $clock]
  if {$clock_arrival eq ""} {
    report_line $report "$mode $corner $macro: no rising $clock arrival at A_CLK"
    incr failures
    continue
  }
  lassign [macro_registers $cell] inputs registers
  set arrivals {}
  set other 0
  set untimed 0
  dict for {name pin} $registers {
    set arrival [rise_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    } elseif {[llength [get_property $pin clocks]]} {
      incr other
    } else {
      incr untimed
    }
  }
  set count [llength $arrivals]
  if {$count == 0} {
    report_line $report "$mode $corner $macro: no register on $clock around the macro"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set offset [expr {$mean - $clock_arrival}]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set slew [get_property $clock_pin slew_max]
  set holds [hold_cells $inputs]
  foreach name $holds {
    dict set all_holds $name 1
  }
  report_line $report [format "%s %s %s: offset %.3f ns, A_CLK %.3f ns, %d registers at %.3f ns (%.3f to %.3f),\
    slew %.3f ns, %d hold cells at its inputs%s%s" $mode $corner $macro $offset \
    $clock_arrival $count $mean $first $last $slew [llength $holds] \
    [expr {$other ? ", $other registers on another clock left out" : ""}] \
    [expr {$untimed ? ", $untimed registers without a clock" : ""}]]
  puts $report [format "figure %s %s %s %s %.4f %.4f %.4f %d %.4f %.4f %.4f %d %d %d" $macro \
    [get_property $cell ref_name] $mode $corner $offset $clock_arrival $mean $count $first \
    $last $slew [llength $holds] $other $untimed]
}
puts $report "figure holds [dict size $all_holds]"
report_line $report "$mode $corner: [llength $macros] macros, [dict size $all_holds] hold cells at their inputs,\
  $failures not measured"
close $report
if {$failures || ![llength $macros]} {
  exit 1
}
