# DIODES AT THE BLOCK'S INPUTS
# The chip's wires reach the block's input pins at the pin layer, after the
# block's own layers, with only gates behind them. Each input that drives a
# gate gets one sg13g2_antennanp beside its pin, inside the core, and the
# block's abstract gives the chip the diode's area.
proc add_port_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "no sg13g2_antennanp in the library"
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    set diode [odb::dbInst_create $block $master "port_diode_$count"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    incr count
  }
  puts "Input port diodes: $count placed"
  if {$count == 0} {
    error "no input port diode was placed"
  }
  return $count
}

# DIODES AT THE LANES' INPUTS
# The lane's abstract carries no antenna figures, so the top's antenna check
# and repair take a lane input for a pin without gate: a top wire that ends
# at a lane input is never checked, though it charges the lane's gates while
# the lower metals are etched. The strict antenna check on run top-29's GDS
# (the kit's deck with a diode counted only from the layer that joins it)
# found all of its 200 Ant.b markers on lane gates behind such inputs. Each
# lane input net therefore gets one sg13g2_antennanp at the top, placed
# beside the lane's pin before global routing, so that the router joins it
# below the pin's layer. The clock pins are left out: their nets are the
# tree's leaves, a few microns from their drivers. The top's gates behind
# lane outputs get one each, beside the gate.
proc add_lane_input_diodes {} {
  global lane_insts
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "no sg13g2_antennanp in the library"
  }
  set count 0
  foreach name $lane_insts {
    set lane [$block findInst $name]
    if {$lane eq "NULL"} {
      error "no lane instance $name"
    }
    set lane_box [$lane getBBox]
    foreach iterm [$lane getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "lane input $name/[$mterm getName] is not connected"
      }
      if {[$net getSigType] eq "CLOCK" || [$mterm getName] eq "clk"} {
        continue
      }
      # Beside the pin, on the side of the edge it sits on
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set width [$master getWidth]
      if {$pin_x - [$lane_box xMin] < [$lane_box xMax] - $pin_x} {
        set x [expr {[$lane_box xMin] - $width}]
      } else {
        set x [$lane_box xMax]
      }
      if {$pin_y <= [$lane_box yMin] + 2000} {
        set x [expr {$pin_x - $width / 2}]
        set y [expr {[$lane_box yMin] - [$master getHeight]}]
      } else {
        set y $pin_y
      }
      set diode_name "lane_diode_${name}_[regsub -all {[\[\]]} [$mterm getName] _]"
      set diode [odb::dbInst_create $block $master $diode_name]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $kept
      incr count
    }
  }
  puts "Lane input diodes: $count placed"
  if {$count == 0} {
    error "no lane input diode was placed"
  }
  # The lanes' outputs: the abstract gives their drivers no diffusion
  # either, and the driver joins a top net only at the lane pin's layer.
  # Each top gate that a lane output drives gets a diode beside it.
  set sink_count 0
  foreach name $lane_insts {
    set lane [$block findInst $name]
    foreach iterm [$lane getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[lsearch -exact $lane_insts [$inst getName]] >= 0} {
          continue
        }
        if {[[$sink getMTerm] getIoType] ne "INPUT" || ![$sink isInputSignal]} {
          continue
        }
        set box [$inst getBBox]
        # Numbered: a gate's name can hold characters that SPEF escapes
        set diode_name "lane_out_diode_$sink_count"
        set diode [odb::dbInst_create $block $master $diode_name]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        incr sink_count
      }
    }
  }
  puts "Diodes at top gates behind lane outputs: $sink_count placed"
  incr count $sink_count
  global_connect
  detailed_placement
  check_placement -verbose
  return $count
}
