# Cells that a level's ECO rounds added, removed, resized or moved, counted
# between two databases of one level (fill and decap cells left out), as the
# ECO record compares them with earlier runs.
#   BEFORE=build/sdd_top/5_route.odb AFTER=build/sdd_top/5_eco2.odb \
#     openroad -no_init -exit scripts/eco_cell_count.tcl
# Prints one line "ECO CELLS added A removed R resized S moved M total T".
foreach name {BEFORE AFTER} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name: no readable database given"
  }
}
proc cell_table {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
      continue
    }
    dict set cells [$inst getName] [list $master [$inst getLocation]]
  }
  odb::dbDatabase_destroy $db
  if {![dict size $cells]} {
    error "$path holds no cells"
  }
  return $cells
}
set before [cell_table $::env(BEFORE)]
set after [cell_table $::env(AFTER)]
set added 0
set resized 0
set moved 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {[lindex $state 0] ne $master} {
    incr resized
  } elseif {[lindex $state 1] ne $location} {
    incr moved
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
puts "ECO CELLS added $added removed $removed resized $resized moved $moved total [expr {$added + $removed + $resized + $moved}]"
