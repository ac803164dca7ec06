# WIRE VALUES FOR ESTIMATES
# The platform's values for each layer, with the LEF's cut resistances, and the capacitance scaled at each corner
# as sign-off scales its extraction.
source $platform/setRC.tcl
set rc_file [open $platform/setRC.tcl]
set platform_rc [read $rc_file]
close $rc_file

set rc_scenes [expr {[llength [sta::scenes]] > 1 ? $corner_cap_scale : [list "" [dict get $corner_cap_scale slow]]}]
foreach {scene scale} $rc_scenes {
  set corner [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach {all layer ohms farads} [regexp -all -inline -line \
    {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$corner
  }
  foreach {all kind ohms farads} [regexp -all -inline -line \
    {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $platform_rc] {
    set_wire_rc $kind -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$corner
  }
  dict for {layer ohms} [lef_cut_resistances] {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] {*}$corner
    }
  }
}
