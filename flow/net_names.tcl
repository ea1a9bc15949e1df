# No net may share its name with an instance. A parasitics file names a
# net's inner nodes NET:N and an instance's pins INST:PIN, so a reader that
# finds an instance of that name looks for a pin N on it and drops the node
# (STA-1652).
proc pru_check_net_names {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    utl::error FLW 947 "[llength $clashes] nets share their name with an instance: [lrange $clashes 0 9]"
  }
  puts "net names: no net shares its name with an instance"
}
pru_check_net_names
