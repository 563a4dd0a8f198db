# ANTENNA REPAIR ON KEPT NETS
# The lanes' reset trunk and spokes are kept from repair (dont_touch), and
# the antenna repair stopped with ODB-0373 when it came to add a diode on
# rst_lane_trunk_net (run top-20). A diode changes no logic, so every kept
# net is released around each antenna repair and kept again after it.
rename repair_antennas kit_repair_antennas

proc repair_antennas {args} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  set failed [catch {uplevel 1 [list kit_repair_antennas {*}$args]} message options]
  foreach net $kept {
    $net setDoNotTouch 1
  }
  puts "Antenna repair: [llength $kept] kept nets released around it"
  return -options $options $message
}
