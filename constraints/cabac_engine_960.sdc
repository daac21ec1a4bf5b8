# Engine partition of the 960 MHz grade, modes func and scan_shift (times in ps, loads in fF)

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func scan_shift}} {
  error "cabac_engine_960.sdc: unknown mode $mode"
}

# clk
if {$mode eq "scan_shift"} {
  set clock_period 10000
} else {
  set clock_period 1041.7
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test mode and scan enable
if {$mode eq "scan_shift"} {
  # Shift mode: the chains shift and every clock gate is held open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode: the scan muxes select functional data and the gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Neighbour drive and load
# The partition's timing views are written without the driving cell (SDC_NO_DRIVING_CELL),
# since a view counts it into every arc and the top drives the pins with its own cells.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs from hub registers beside the engine
# The serializer, the wavefront link stage, the register block and the BIST sequencer each
# launch from a flop at the engine's south edge, so the hub keeps 350 ps for clock-to-output
# and the wire into the lane.
set near_inputs [get_ports {rst_n grp_valid grp_data* wf_in_valid wf_in_data* wf_in_last
                            wf_out_req wf_out_row* cfg_enable bist_valid bist_op* bist_sram*
                            bist_addr* bist_data scan_in*}]
set_input_delay {*}$outside -max 350 $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs

# Inputs from far hub registers
# ss_ready comes from the output stage at the block's pins, which for engine 2 lie under the
# fourth lane, and wf_out_ready from the consumer's link stage up to three lanes away.
set far_inputs [get_ports {ss_ready wf_out_ready}]
set_input_delay {*}$outside -max 500 $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs

# Outputs
# Every output of the switched lanes passes an isolation clamp before any hub logic, and the
# substream and wavefront words then cross the hub band, so the hub keeps 500 ps.
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
