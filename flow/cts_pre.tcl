# SRAM CLOCK PINS
# The tree builder would put the six SRAMs on a macro tree of their own,
# clocked well before the flip-flops. Their clock pins are taken off the net
# here and joined to the register tree once it is built.
global sram_clock_nets
set sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  dict set sram_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
