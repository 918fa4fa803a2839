# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire estimate is the M2/M3 figure, about three times
# the resistance of M5, where the trunks run.
set_wire_rc -clock -layer M5

# Report the macros' clock pins
# The macros stay sinks of the register tree, which balances them against
# the flops by their Liberty clock arcs.
set macro_clock_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        incr macro_clock_pins
      }
    }
  }
}
puts "cts: $macro_clock_pins macro clock pins on the register tree"
