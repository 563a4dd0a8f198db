source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
stage_start 3_place

read_kit slow $macro_cells
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
kit_set_rc
apply_routing_settings
set_dont_use $kit_dont_use

# scan_en is left free, as in the shift mode, so that repair buffers its
# net to every scan flop. Held at 0, the net would be left as one wire.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
# Each port drives or is driven by one buffer, so the lane's timing view
# sees one cell at every pin. buffer_ports and repair_design pass over nets
# held by case analysis, so the mode ports stay free until timing repair: in
# run lane-11, bist_en reached its logic with no port buffer.
unset_case_analysis [get_ports {bist_en test_mode}]
buffer_ports
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched in placement order, before repair, which then buffers the new nets.
source scripts/scan_stitch.tcl
estimate_parasitics -placement

# SPARE CELLS
# Placed after the chains, so that no spare flop is stitched
source [file join [file dirname [info script]] .. lib spares.tcl]
place_spare_groups 240 120 {u_engine.u_sequencer.* u_input_receiver.* band_* rows_* tile_* idle_cycles* abort* sts_* bist_*}

# REPAIR
# The tie cells from synthesis each feed many pins.
split_tie_nets
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# The mode ports are held again for timing repair. Until here they were free,
# so that repair also buffered their nets (bist_en reaches every macro).
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage slow
stage_save
save_layout_image $build_dir/reports/3_place.png
