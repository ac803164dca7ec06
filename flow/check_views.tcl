set views $::env(VIEWS_BUILD)
set corners {slow typ fast}
set_thread_count $::env(FLOW_THREADS)
set listing [open $views/views.rpt w]
proc report_line {text} {
  puts $::listing $text
  puts $text
}
set failed {}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    report_line "pass      $message"
  } else {
    report_line "FAIL      $message"
    lappend ::failed $message
  }
}

# ABSTRACT
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $views/vfb.lef
set master [[ord::get_db] findMaster vfb]
if {$master eq "NULL"} {
  error "$views/vfb.lef holds no macro vfb"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
report_line [format "abstract  %s, %.2f x %.2f um, cell area %.0f um2" [$master getType] $width $height \
  [expr {$width * $height}]]
check {[$master getType] eq "BLOCK"} "LEF macro is a block"

set lef_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
      }
    }
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
# Every input pin carries the gate area behind it and every output pin its driver's diffusion area.
set lef_file [open $views/vfb.lef]
set lef_text [read $lef_file]
close $lef_file
set without_figure {}
foreach {all pin body} [regexp -all -inline {PIN (\S+)\n(.*?)\n\s*END \1\n} $lef_text] {
  if {[regexp {USE (POWER|GROUND)} $body]} continue
  set wanted [expr {[regexp {DIRECTION INPUT} $body] ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  if {![regexp "$wanted (\[0-9.\]+) ;" $body -> area] || $area <= 0} {
    lappend without_figure $pin
  }
}
check {[llength $without_figure] == 0 && [dict size $lef_pins] > 0} \
  "antenna figure on every signal pin ([llength $without_figure] without: [lrange $without_figure 0 4])"

foreach supply {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $supply] ? [dict keys [dict get $supply_layers $supply]] : "none"}]
  check {$layers eq "TopMetal1"} "supply pin $supply on TopMetal1 only (found $layers)"
}

# PORTS OF THE NETLIST
set netlist [open $views/vfb.v]
set text [read $netlist]
close $netlist
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $text]
set top_ports {}
foreach {line direction msb lsb name} $declarations {
  if {$msb eq ""} {
    dict set top_ports $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set top_ports "$name\[$bit\]" $direction
    }
  }
}
proc same_pins {label expected found} {
  set missing [lsort [lmap name [dict keys $expected] { expr {[dict exists $found $name] ? [continue] : $name} }]]
  set extra [lsort [lmap name [dict keys $found] { expr {[dict exists $expected $name] ? [continue] : $name} }]]
  set turned [lsort [lmap name [dict keys $expected] {
    expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
  }]]
  check {[dict size $expected] > 0 && [llength $missing] + [llength $extra] + [llength $turned] == 0} \
    "$label equal the netlist's ports in name and direction"
  foreach {kind names} [list missing $missing extra $extra "other direction" $turned] {
    if {[llength $names]} {
      puts "      $kind: [lrange $names 0 7][expr {[llength $names] > 8 ? " and [expr {[llength $names] - 8}] more" : ""}]"
    }
  }
}
report_line "pins      [dict size $top_ports] signal ports in the netlist, [dict size $lef_pins] signal pins in the LEF"
same_pins "LEF pins" $top_ports $lef_pins

# TIMING VIEWS
foreach corner $corners {
  read_liberty $views/vfb_$corner.lib
  set liberty_pins {}
  foreach pin [get_lib_pins vfb_$corner/vfb/*] {
    dict set liberty_pins [get_name $pin] [get_property $pin direction]
  }
  same_pins "$corner Liberty pins" $top_ports $liberty_pins
}

# BLOCK IN A TEST TOP
# Each port of the test top drives or reads one pin of the block with ideal edges, so that a path's delay is
# the model's arc at that corner.
set wrapper [open $views/vfb_views_top.v w]
puts $wrapper "module vfb_views_top ([join [lsort -unique [lmap {line direction msb lsb name} $declarations { set name }]] {, }]);"
foreach {line direction msb lsb name} $declarations {
  puts $wrapper [string trim $line]
}
puts $wrapper "vfb u_block ([join [lsort -unique [lmap {line direction msb lsb name} $declarations { string cat .$name ($name) }]] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $views/vfb_views_top.v
link_design vfb_views_top
foreach corner $corners {
  define_scene $corner -liberty $views/vfb_$corner.lib
}
set periods {clk 8.0 clk_ring 40.0}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]

# ARCS BY PIN
# A pin gets a zero external delay on every clock that one of its arcs names.
set outputs {}
set inputs {}
set unclocked {}
dict for {name direction} $top_ports {
  if {[dict exists $periods $name]} continue
  set related [lmap clock [dict keys $periods] {
    expr {[llength [get_timing_edges -from [get_pins u_block/$clock] -to [get_pins u_block/$name]]] ? $clock : [continue]}
  }]
  if {![llength $related]} {
    lappend unclocked $name
    continue
  }
  foreach clock $related {
    if {$direction eq "output"} {
      set_output_delay 0 -clock $clock -add_delay [get_ports $name]
    } else {
      set_input_delay 0 -clock $clock -add_delay [get_ports $name]
    }
  }
  dict set [expr {$direction eq "output" ? "outputs" : "inputs"}] $name $related
}
report_line "arcs      [dict size $outputs] outputs and [dict size $inputs] inputs, [llength $unclocked] pins without an arc: [lsort -dictionary $unclocked]"

# With zero external delays and one clock, a late path's slack is the period less the clock-to-output or the
# setup time, and an early path's slack is the clock-to-output, or the hold time negated.
proc slack {delay scene from_to port clock} {
  foreach path [find_timing_paths -path_delay $delay -scenes $scene $from_to [get_ports $port] -group_path_count 4] {
    if {[get_name [get_property $path startpoint_clock]] eq $clock && [get_name [get_property $path endpoint_clock]] eq $clock} {
      return [get_property $path slack]
    }
  }
  return ""
}
set arcs {}
foreach corner $corners {
  foreach {kind ports} [list output $outputs input $inputs] {
    set from_to [expr {$kind eq "output" ? "-to" : "-from"}]
    dict for {port clocks} $ports {
      foreach clock $clocks {
        set period [dict get $periods $clock]
        set late [slack max $corner $from_to $port $clock]
        set early [slack min $corner $from_to $port $clock]
        if {$kind eq "output"} {
          if {$late eq "" || $early eq ""} {
            error "$port has an arc from $clock but no path at $corner"
          }
          dict set arcs $corner output $port $clock [list [expr {$period - $late}] $early]
        } else {
          dict set arcs $corner input $port $clock [list [expr {$late eq "" ? "" : $period - $late}] \
            [expr {$early eq "" ? "" : -$early}]]
        }
      }
    }
  }
}

# FIGURES
set shown {clk {rec_tdata[0] rec_tvalid det_tdata[0] video_tready prior_tready} clk_ring {ring_out_data[0] ring_out_start}}
set sampled {clk {video_tdata[0] video_tvalid prior_tdata[0] prior_tvalid rst_n} clk_ring {ring_in_data[0] ring_in_start rst_ring_n}}
report_line [format "%-22s %-8s %-6s %10s %10s" pin clock corner "late ns" "early ns"]
foreach {kind pins heading} [list output $shown "clock-to-output" input $sampled "setup (late) and hold (early)"] {
  report_line $heading
  dict for {clock names} $pins {
    foreach name $names {
      foreach corner $corners {
        if {![dict exists $arcs $corner $kind $name $clock]} {
          report_line [format "%-22s %-8s %-6s %10s" $name $clock $corner "no arc"]
          continue
        }
        set times [lmap time [dict get $arcs $corner $kind $name $clock] {
          if {$time eq ""} { string cat - } else { format %.3f $time }
        }]
        report_line [format "%-22s %-8s %-6s %10s %10s" $name $clock $corner {*}$times]
      }
    }
  }
}

# CORNERS APART
# A fast view written with the slow corner loaded keeps the slow clock-to-output. Every output's fast arc must
# be below 90% of its slow one, as sign-off requires of a hardened block's views.
foreach corner $corners {
  dict for {clock period} $periods {
    set worst 0.0
    set best 1e9
    dict for {port clocks} [dict get $arcs $corner output] {
      if {![dict exists $clocks $clock]} continue
      lassign [dict get $clocks $clock] late early
      set worst [expr {max($worst, $late)}]
      set best [expr {min($best, $early)}]
    }
    report_line [format "worst     %-6s %-8s clock-to-output late %.3f ns, early %.3f ns" $corner $clock $worst $best]
  }
}
set ratios {}
set turned {}
dict for {port clocks} [dict get $arcs slow output] {
  dict for {clock times} $clocks {
    lassign $times slow_late slow_early
    lassign [dict get $arcs fast output $port $clock] fast_late fast_early
    lappend ratios [list [expr {$fast_late / $slow_late}] $port]
    if {$fast_early >= $slow_early} {
      lappend turned $port
    }
  }
}
lassign [lindex [lsort -real -decreasing -index 0 $ratios] 0] ratio port
report_line [format "ratio     fast to slow clock-to-output at most %.3f (%s)" $ratio $port]
check {[llength $ratios] > 0 && $ratio < 0.9} "every output's fast clock-to-output is below 90% of its slow one"
check {[llength $turned] == 0} "every output's early clock-to-output is smaller at fast than at slow"

# CONSTRAINTS OF EACH GRADE
# The grade's functional constraints, the specification's 125 MHz ones and the shift ones, each with the core
# clock's period and the crossing bound that it sets.
proc sdc_text {name} {
  set file [open $::views/$name]
  set text [read $file]
  close $file
  regsub -all {\\\n\s*} $text " " text
  return $text
}
foreach {name period bound} [list vfb.sdc $::env(CLK_PERIOD) $::env(CLK_PERIOD) vfb_125.sdc 8.0 8.0 \
    vfb_shift.sdc 40.0 $::env(CLK_PERIOD)] {
  set text [sdc_text $name]
  set found [regexp -line {^create_clock -name clk -period (\S+)} $text -> written]
  set bounds [lsort -unique [lmap {all value} [regexp -all -inline -line \
    {^set_max_delay -ignore_clock_latency -from \[get_clocks \{clk_ring\}\] -to \[get_clocks \{clk\}\] (\S+)} $text] {
    format %.3f $value
  }]]
  check {$found && abs($written - $period) < 1e-6 && $bounds eq [list [format %.3f $bound]]} \
    "$name: clk at [expr {$found ? $written : "none"}] ns, ring crossing bound $bounds (wanted $period and $bound)"
}

report_line "[llength $failed] failed"
close $listing
foreach message $failed {
  puts "FAIL      $message"
}
if {[llength $failed]} {
  exit 1
}
