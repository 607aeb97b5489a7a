# Clock network trace

# Cells of the clock network keep their flavour, so the balanced tree stays as built. Delay and
# balancing cells added after the tree sit on nets of type SIGNAL, so the network is traced from
# the clock ports through every buffer, inverter and clock gate.
proc clock_network {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port {clk s_axi_aclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![$pin isInputSignal] || [dict exists $found [$inst getName]] || ![regexp {^(BUF|INV|ICG|HB)} $master]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
