# Top routing in the hub band, with repair on the global routes and fill

set clock_tree_built 1
source $::env(FLOW_DIR)/top/read_top.tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# The lanes are closed on M1 to M7, so every net runs in the band below them, most along
# its length: the neighbour's buses from the south edge and the engines' pins on the band's
# north side.
global_route -congestion_report_file $out/route_congestion.rpt -verbose

# Repair on the global routes
# Hold keeps the margin of the tree's step, 20 ps at both corners.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin 20
source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
report_stage $out/global_route_timing.rpt

# Detailed route
# The band's middle, where the coefficient bus fans out to all four engines, leaves a few
# dozen violations after the first call. A second call goes on from those wires. A route
# left open is saved as route_open for a look, and the step fails. The router writes its
# report only when violations are left.
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -droute_time_limit 1500
if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt]} {
  file delete $out/route_drc.rpt
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -droute_time_limit 900
}
if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt]} {
  write_db $out/route_open.odb
  write_def $out/route_open.def
  error "top route: violations left after detailed routing, listed in $out/route_drc.rpt"
}

# Fill
# Every row is filled, in each threshold flavour, since the implant layers must close.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Supply pins
# Fill and repair cells must all sit on the grid's nets, VDD in the band.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "top route: [llength $floating] supply pins on no net, [lindex $floating 0] first"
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
