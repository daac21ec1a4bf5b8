# Global placement of one level, with electrical repair and legal rows

source $::env(FLOW_DIR)/read_design.tcl
set out $::env(FLOW_OUT)

# Signals stay on M2 to M7, since M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source $::env(FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $out/place_timing.rpt
report_tns >> $out/place_timing.rpt
report_worst_slack -min >> $out/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $out/place_timing.rpt
report_checks -path_delay max >> $out/place_timing.rpt
report_design_area >> $out/place_timing.rpt

write_db $out/place.odb
write_def $out/place.def
