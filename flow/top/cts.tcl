# Top clock trees: clk to the hub's registers and the engines' clock gates, reg_clk to the bridge

source $::env(FLOW_DIR)/top/read_top.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7

# Engine clock gates
# Each engine's clock gate is moved to the top row of the band, right under the engine's
# clock pin, so that the gated branch is one short wire into the 11 fF pin. The placer
# leaves them where their enable logic pulls, up to 60 um away. The gate is also sized up
# from the wrapper's x1, which takes 90 ps into that pin at the slow corner: every
# picosecond in front of the engine's own insertion delay lands on the hub's latency.
set engine_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set engine_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cabac_engine"} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "top cts: [$inst getName]/clk is driven by [$gate getName], no clock gate"
  }
  $gate swapMaster $engine_gate
  set box [$pin getBBox]
  set row_top [[$inst getBBox] yMin]
  set height [[$gate getMaster] getHeight]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
  $gate setLocation $x [expr {$row_top - $height}]
  lappend engine_pins [get_pins [$inst getName]/clk]
  puts "top cts: [$gate getName] under [$inst getName]/clk"
}
detailed_placement

# Port buffers
# Every switching port gets a buffer of its own, so that the neighbour sees one known pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
detailed_placement

# Trees
# Clock wires are estimated on M5, as in the engine. The tree builder balances each engine's
# clock pin by the insertion delay of its view, so that the engine's registers and the
# hub's are clocked together.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -max_skew 25
detailed_placement

# Port budgets
# The SDC counts port delays from the mean arrival of the tree, so it is read again now.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Repair
# Hold is repaired at both corners with 20 ps in hand, for the difference between these
# estimates and extracted wires.
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 20
source $::env(FLOW_DIR)/port_buffers.tcl
buffer_bare_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $out/cts_timing.rpt

# Clock arrival at the engines' pins against the hub's registers, each corner
foreach scene $corners {
  set mean [mean_clock_arrival clk $scene]
  foreach pin $engine_pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts [format "top cts: %s %s arrives %.1f to %.1f ps, the hub's registers %.1f ps" \
      $scene [get_full_name $pin] $early $late $mean]
  }
}

write_db $out/cts.odb
write_def $out/cts.def
