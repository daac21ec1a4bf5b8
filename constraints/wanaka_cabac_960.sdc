# Top level of the 960 MHz grade, modes func, func_sw_off and scan_shift (times in ps, loads in fF)

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func func_sw_off scan_shift}} {
  error "wanaka_cabac_960.sdc: unknown mode $mode"
}

# clk
# The crossing and reset bounds below are one functional period in every mode, shift
# included, as in the 800 MHz part's constraints.
set functional_period 1041.7
if {$mode eq "scan_shift"} {
  set clock_period 10000
} else {
  set clock_period $functional_period
}
create_clock -name clk -period $clock_period [get_ports clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Engines read as logic rather than by their own views still hold SRAMs with a typical view only.
if {[llength [get_lib_cells -quiet */fakeram*]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
}

# Test mode, scan enable and isolation
switch $mode {
  func {
    # Functional mode: scan muxes select functional data and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  func_sw_off {
    # VDD_SW is off: scan is idle as in func, and the clamps hold every output of
    # engines 2 and 3, so nothing launched there is timed.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 1 [get_ports pwr_iso_en]
  }
  scan_shift {
    # Shift mode: every chain shifts and every clock gate is held open. Isolation is off
    # while the chains shift, so the clamps pass the switched engines' chain outputs.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports pwr_iso_en]
  }
}

# Neighbour drive and load
# The block's timing views for the chip are written without the driving cell
# (SDC_NO_DRIVING_CELL), since a view counts it into every arc and the chip drives the
# pins with its own cells.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Coefficient bus
set coef_inputs [get_ports {coef_valid coef_data* coef_engine* coef_kind*}]
set coef_outputs [get_ports {coef_ready coef_room*}]
set_input_delay {*}$clk_outside -max 500 $coef_inputs
set_input_delay {*}$clk_outside -min 0 $coef_inputs
set_output_delay {*}$clk_outside -max 500 $coef_outputs
set_output_delay {*}$clk_outside -min 0 $coef_outputs

# Substreams
set ss_inputs [get_ports {ss0_ready ss1_ready ss2_ready ss3_ready}]
set ss_outputs [get_ports {ss*_valid ss*_data* ss*_last ss*_bytes*}]
set_input_delay {*}$clk_outside -max 560 $ss_inputs
set_input_delay {*}$clk_outside -min 0 $ss_inputs
set_output_delay {*}$clk_outside -max 560 $ss_outputs
set_output_delay {*}$clk_outside -min 0 $ss_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 4500 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4500 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Power control
# The power controller gives these the register port's budget, counted against clk, whose
# synchronizer and isolation copy read them.
set power_inputs [get_ports {pwr_iso_en pwr_sw_rst_n}]
set_input_delay {*}$clk_outside -max 4500 $power_inputs
set_input_delay {*}$clk_outside -min 0 $power_inputs

# Scan ports
# Chains 0 to 10 shift on clk and chain 11 on reg_clk. The tester gets 40% of the period at
# each end, which in the functional modes only bounds the last flop of each chain.
set clk_scan_inputs {}
set clk_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {0.4 * $clock_period}]
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[11]}]

# Asynchronous inputs
# Each reset enters a two-flop synchronizer of its own clock. The bound keeps the
# synchronizer's first stage near the west pins, and hold means nothing there. The block
# asks nothing of the chip about when a reset arrives, and the bound starts at the pin. A
# timing view cannot carry that bound and would time the resets as ordinary inputs against
# the capture clock's latency, so the chip's views give them no arc instead.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
if {[info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_false_path -from [get_ports {rst_n reg_rst_n}]
} else {
  set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay $functional_period -ignore_clock_latency -from [get_ports reg_rst_n]
  set_false_path -hold -from [get_ports reg_rst_n]
}

# pwr_sw_rst_n has its own clk synchronizer beside that of rst_n. The bound holds the
# controller's 4.5 ns and the wire to the west edge, and hold means nothing there.
set_max_delay 5000 -ignore_clock_latency -from [get_ports pwr_sw_rst_n]
set_false_path -hold -from [get_ports pwr_sw_rst_n]

# pwr_iso_en drives the clamps at the pins of engines 2 and 3 and its two-flop clk copy
# without a flop, and changes only while both engines are disabled and idle. The bound
# holds the controller's 4.5 ns plus one clk period (5.54 ns) for the enable net across the die and
# the hub logic behind the clamps, and hold means nothing. In shift mode the port is held
# low, and the bound would count the tester's 4 ns at the scan outputs into 5.75 ns: the
# port then keeps its budget against the shift clock instead.
if {$mode ne "scan_shift"} {
  set_max_delay [expr {4500 + $functional_period}] -ignore_clock_latency -from [get_ports pwr_iso_en]
  set_false_path -hold -from [get_ports pwr_iso_en]
}

# Clock crossings
# The register bridge holds address, data and request in reg_clk and hands the request to
# clk through a two-flop synchronizer, and the acknowledge and read data come back the same
# way. The bound of one clk period keeps the held words valid when the synchronized request
# samples them, and hold means nothing across the crossing.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
