# Worst setup slack of each path group of one level, from a saved layout step at the slow
# corner in mode func: make path-groups-960 PATH_GROUPS_STAGE=place (or cts, route, eco)

# After the tree the port budgets count from the tree's mean arrival, as in the layout steps.
if {$::env(PATH_GROUPS_STAGE) ne "place"} {
  set clock_tree_built 1
}
if {[info exists ::env(FLOW_ENGINE_VIEWS)]} {
  source $::env(FLOW_DIR)/top/read_top.tcl
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  source $::env(FLOW_DIR)/read_design.tcl
}
if {$::env(PATH_GROUPS_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PATH_GROUPS_SPEF)] && $::env(PATH_GROUPS_SPEF) ne ""} {
  read_spef $::env(PATH_GROUPS_SPEF)
} elseif {$::env(PATH_GROUPS_STAGE) in {place cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

proc registers {pattern} {
  get_cells -quiet -filter "is_sequential == true" $pattern
}

proc ports {direction patterns} {
  set found {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

proc engine_pins {engines direction patterns} {
  set found {}
  foreach engine $engines {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $engine/$pattern] {
        if {[get_property $pin direction] eq $direction} {
          lappend found $pin
        }
      }
    }
  }
  return $found
}

# Groups: name, then report_checks options
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set inputs [ports input *]
set clock_ports [get_ports {clk reg_clk} -quiet]
set data_inputs {}
foreach port $inputs {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend data_inputs $port
  }
}
if {$::env(FLOW_TOP) eq "cabac_engine"} {
  set groups [list \
    "all" {} \
    "coder range and low (one-cycle loop)" [list -to [registers {u_backend.u_coder.range* u_backend.u_coder.low*}]] \
    "context update (one-cycle loop)" [list -to [registers u_backend.u_context.*]] \
    "packer carry into outstanding bytes (one-cycle loop)" [list -to [registers u_backend.u_packer.*]] \
    "intake free_count (one-cycle loop)" [list -to [registers u_intake.free_count*]] \
    "from SRAM outputs" [list -from $srams] \
    "into SRAM inputs" [list -to [get_pins -quiet -filter "direction == input" [lmap sram $srams {string cat [get_full_name $sram] /*}]]] \
    "from input ports" [list -from $data_inputs] \
    "to output ports" [list -to [all_outputs]] \
  ]
} else {
  set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
  set groups [list \
    "all" {} \
    "coefficient bus inputs" [list -from [ports input {coef_*}]] \
    "coefficient bus outputs" [list -to [ports output {coef_*}]] \
    "substream readies" [list -from [ports input {ss*_ready}]] \
    "substream outputs" [list -to [ports output {ss*_valid ss*_data* ss*_last ss*_bytes*}]] \
    "scan inputs" [list -from [ports input {scan_in*}]] \
    "scan outputs" [list -to [ports output {scan_out*}]] \
    "register port and power control" [list -from [ports input {reg_* pwr_*}]] \
    "engine outputs into hub registers" [list -through [engine_pins $engines output *]] \
    "hub registers into engine inputs" [list -to [engine_pins $engines input *]] \
    "wavefront link E3 to E0" [list -through [engine_pins u_engine_3 output wf_out_*] \
      -to [registers {u_wavefront_link.gen_consumer[0].*}]] \
    "E2's substream to its output stage" [list -through [engine_pins u_engine_2 output ss_*] \
      -to [registers u_output_stage_2.*]] \
  ]
}

set out [open $::env(PATH_GROUPS_OUT) w]
puts $out "# $::env(FLOW_TOP) at $::env(PATH_GROUPS_STAGE), mode func, corner $corner, from $::env(FLOW_DB)"
puts $out "group\tslack_ps\tstartpoint\tendpoint"
foreach {name options} $groups {
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "path_groups: no path in group $name"
  }
  set path [lindex $paths 0]
  puts $out [format "%s\t%.1f\t%s\t%s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
