read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_INPUTS)/vfb.v

# FUNCTIONAL COPY
# The RTL ties the scan outputs low, so the copy drops them and keeps the chain's last nets as plain wires.
set block [ord::get_db_block]
foreach pattern $::env(EQUIV_REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "${pattern}*" [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
}

# REGISTER COPIES
# The checker finds no relation for a register and its copies within its budget, so each copy is folded into its
# register in the compared netlist. That is sound only where the copy has the same cell type and every input but
# the scan input comes from the same source as its register's, through buffers or inverter pairs: both then hold
# the same value from the first clock edge on. Drive strengths may differ. Any other copy stops the check.
proc source_net {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    set master [expr {[llength $drivers] == 1 ? [[[lindex $drivers 0] getMaster] getName] : ""}]
    if {[string match {sg13g2_inv_*} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match {sg13g2_buf_*} $master]} {
      return [list [$net getName] $inverted]
    }
    set net [[[lindex $drivers 0] findITerm A] getNet]
  }
  error "repeater chain without end at [$net getName]"
}

set folded 0
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_clone\d+$} [$copy getName] -> original_name]} continue
  set original [$block findInst $original_name]
  if {$original eq "NULL" || [regsub {_\d+$} [[$original getMaster] getName] ""] ne \
    [regsub {_\d+$} [[$copy getMaster] getName] ""]} {
    error "register copy [$copy getName] has no register of its own cell"
  }
  foreach iterm [$copy getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin eq "SCD"} continue
    set mine [$iterm getNet]
    set theirs [[$original findITerm $pin] getNet]
    if {$mine eq "NULL" || $theirs eq "NULL" || [source_net $mine] ne [source_net $theirs]} {
      error "register copy [$copy getName] differs from its register at $pin"
    }
  }
  set copy_q [[$copy findITerm Q] getNet]
  set original_q [[$original findITerm Q] getNet]
  foreach load [$copy_q getITerms] {
    if {[$load getInst] eq $copy} continue
    $load disconnect
    $load connect $original_q
  }
  foreach bterm [$copy_q getBTerms] {
    $bterm disconnect
    $bterm connect $original_q
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $copy_q
  incr folded
}
puts "register copies folded into their registers: $folded"

write_verilog $::env(EQUIV_INPUTS)/vfb_func.v
