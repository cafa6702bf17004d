# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate uses 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# Take the SRAMs off their clock net
# The tree builder gives macros a tree of their own, which clocks them well before their
# registers and costs hold buffers on every SRAM input. post_cts.tcl hangs each SRAM on the
# register tree again.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "CTS: [llength $::sram_clocks] SRAM clock pins taken off the clock net"
