# clock wires on M5
set_wire_rc -clock -layer M5

# gates whose registers spread over the die, copied by location
if { $::env(CLOCK_GATE_GROUP) > 0 } {
  source [file join [file dirname [info script]] clock_gates.tcl]
  copy_clock_gates $::env(CLOCK_GATE_GROUP) $::env(CLOCK_GATE_MIN_REGISTERS)
}

# The deskew macros' and the lanes' clock pins come off the root before
# the tree is built. Left on, the builder puts both on one macro tree
# and delays the top's registers to the lanes' insertion delay through
# a chain of buffers. The macros go onto register leaves afterwards, and
# the lanes onto a branch of their own that is balanced by hand.
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
set ::macro_clock_pins {}
set ::lane_clock_pins {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { $master == "fakeregfile_64x64" } {
    lappend ::macro_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  } elseif { $master == "lane" } {
    lappend ::lane_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
utl::info FLW 1101 [format "%d macro and %d lane clock pins off the tree" \
  [expr { [llength $::macro_clock_pins] / 2 }] [expr { [llength $::lane_clock_pins] / 2 }]]
