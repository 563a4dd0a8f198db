# The lane's scan inputs reach only scan-data pins of flops that scan_en
# selects. The top's modes other than shift hold scan_en low and rely on this
# for their false path to the lanes' scan_in pins: by the scan flop's
# function, next state is D while SCE is low, whatever SCD carries. Timing
# alone can't show it, since the kit's setup arcs on SCD carry no condition.
set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
source flow/lib/kit.tcl

set netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "build/sdd_lane/final.v"}]
if {![file exists $netlist]} {
  puts "check_lane_scan_inputs: FAIL, missing $netlist"
  exit 1
}
read_liberty [kit_cell_lib slow]
read_liberty [kit_macro_file RM_IHPSG13_1P_512x32_c2_bm_bist lib slow]
read_liberty [kit_macro_file RM_IHPSG13_1P_512x64_c2_bm_bist lib slow]
read_verilog $netlist
link_design sdd_lane

# Loads of a net, through buffers and inverters of one input
proc loads {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $lib_cell]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend found {*}[loads [get_nets -of_objects $output]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

# Driver of a net, back through buffers, as a port or pin name
proc source_of {net} {
  set port [get_ports -quiet [get_full_name $net]]
  if {[llength $port]} {
    return [get_full_name $port]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    return none
  }
  set cell [get_cells -of_objects $driver]
  if {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
    return [source_of [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
  }
  return [get_full_name $driver]
}

set failures {}
set checked 0
foreach port [get_ports scan_in*] {
  set port_loads [loads [get_nets [get_full_name $port]]]
  if {![llength $port_loads]} {
    lappend failures "[get_full_name $port] drives nothing"
  }
  foreach pin $port_loads {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {![string match sg13g2_sdf* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "SCD"} {
      lappend failures "[get_full_name $port] reaches $name, not a scan flop's SCD"
      continue
    }
    set enable [source_of [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]]]
    if {$enable ne "scan_en"} {
      lappend failures "$name: SCE comes from $enable, not scan_en"
      continue
    }
    incr checked
  }
}
if {[llength [get_ports scan_in*]] != 32} {
  lappend failures "[llength [get_ports scan_in*]] scan_in ports, expected 32"
}
if {[llength $failures]} {
  puts "check_lane_scan_inputs: FAIL, [llength $failures] faults, first: [lindex $failures 0]"
  exit 1
}
puts "check_lane_scan_inputs: pass, 32 scan_in ports reach $checked scan-data pins, each of a flop whose SCE is scan_en ($netlist)"
