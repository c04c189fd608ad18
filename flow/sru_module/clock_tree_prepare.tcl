set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers that feed them. Their clock pins leave the clock net
# here and join the register tree once it is built.
set memories 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
  incr memories
}
utl::info FLW 931 "clock pins of $memories SRAMs taken off the clock net"
