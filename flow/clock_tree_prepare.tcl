source $::env(FLOW_DIR)/floorplan_util.tcl

# CLOCK WIRE ESTIMATE
# The tree is routed on M4 to M6, so it is estimated with M5's values rather
# than the platform's clock wire, which is about three times as resistive.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAM a branch of its own, clocked well ahead
# of the registers, and hold repair would pay for that at every SRAM input.
# Its clock pins leave the clock net here and join the register tree after it
# is built.
set ::sram_clock_pins {}
foreach inst [instances_of_master fakeregfile_*] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "CLOCK" || [string match *clk [$mterm getName]] } {
      set iterm [$inst findITerm [$mterm getName]]
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend ::sram_clock_pins [list [$inst getName] [$mterm getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "SRAM clock pins taken off the clock: [llength $::sram_clock_pins]"
