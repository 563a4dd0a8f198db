source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
stage_start 3_place

read_kit slow $macro_cells
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
source $kit_platform/setRC.tcl
apply_routing_settings
set_dont_use $kit_dont_use

# scan_en is left free, as in the shift mode, so that repair buffers its
# net to every scan flop. Held at 0, the net would be left as one wire.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
# Each port drives or is driven by one buffer, so the lane's timing view
# sees one cell at every pin.
buffer_ports
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched in placement order, before repair, which then buffers the new nets.
source scripts/scan_stitch.tcl
estimate_parasitics -placement

# REPAIR
# The tie cells from synthesis each feed many pins.
split_tie_nets
repair_design
repair_timing -setup -verbose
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
