# Routing of one level after the clock tree, with repair on the global routes and fill

set clock_tree_built 1
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
global_route -congestion_report_file $out/route_congestion.rpt -verbose

# Repair on the global routes
# Hold keeps the margin of the tree's step, 20 ps at both corners.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin 20
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
report_stage $out/global_route_timing.rpt

# Detailed route
# The router writes its report only when violations are left.
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64
if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt]} {
  error "route: violations left after detailed routing, listed in $out/route_drc.rpt"
}

# Fill
# Every row is filled, in each threshold flavour, since the implant layers must close.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Supply pins
# Fill and repair cells must all sit on the grid's nets, which sign-off checks pin by pin.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "route: [llength $floating] supply pins on no net, [lindex $floating 0] first"
}

write_db $out/route.odb
write_def $out/route.def

# Netlist without physical-only cells, such as taps and fill
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/route.v

# Extracted timing
# The database is written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
report_stage $out/route_timing.rpt
