# Libraries, netlists, parasitics and constraints of the levels, linked flat, for one mode and corner

set platform $::env(PLATFORM_DIR)
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set started [clock seconds]

proc stage {words} {
  puts "flat: $words ([expr {[clock seconds] - $::started}] s)"
}

# Output pins with timing groups, which the kit's libraries hold throughout
suppress_msg 1212

# Libraries of the corner
# Only the first issue of each part is read, as the flow does, and the SRAMs' typical view
# serves every corner.
foreach flavour {LVT RVT SLVT} {
  set parts {}
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
    set part [lindex [split [file tail $library] _] 1]
    if {$part ni $parts} {
      lappend parts $part
      read_liberty $library
    }
  }
}
foreach library $::env(FLAT_MACRO_LIBS) {
  read_liberty $library
}
stage "libraries of $corner read"

# Netlists of every level, linked at the top
foreach netlist $::env(FLAT_NETLISTS) {
  puts "netlist read: $netlist"
  read_verilog $netlist
}
link_design $top
stage "$top linked"

# Parasitics
# A block's extraction is read once for each of its instances, under that instance's path.
set blocks {}
if {[info exists ::env(FLAT_BLOCK_INSTANCES)]} {
  set blocks $::env(FLAT_BLOCK_INSTANCES)
}
set blocks_annotated 0
foreach instance $blocks {
  if {[get_cells -quiet $instance] eq ""} {
    error "flat_read: no instance $instance in $top"
  }
  if {$::env(FLAT_BLOCK_SPEF) eq ""} {
    continue
  }
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  set blocks_annotated 1
  stage "parasitics of $instance read"
}
set top_annotated 0
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  set top_annotated 1
  stage "parasitics of $top read"
}

# Constraints of the mode, with the tree built, as sign-off reads them
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $here

# The timer passes no clock edge through a clock gate whose test enable is held at 1, so in
# shift every register behind a gate would go untimed: those behind the RTL's gates, whose
# test enable is test_mode, and since release 1.1 those behind the inferred register gates,
# whose test enable is scan_en. Both are left free there instead, which times the gates'
# outputs as clocks with either value, and each register's shift and functional paths alike.
if {$mode eq "scan_shift"} {
  foreach port {test_mode scan_en} {
    if {[llength [get_ports -quiet $port]]} {
      unset_case_analysis [get_ports $port]
    }
  }
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
stage "constraints of $mode read"

# Slack in ps from the timer's seconds
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc level_of {pin blocks} {
  set name [get_full_name $pin]
  foreach instance $blocks {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  if {[string first / $name] < 0} {
    return port
  }
  return $::top
}

# Spare cells
# A spare counts as unused, and is left out of the register counts, only while every input,
# its clock pin included, is on the net of its own group's tie cell (spare_gNN_tie) and that
# cell is the net's one driver, which is the rule of the placement's spare insertion. The name
# alone is not enough: a spare that a change has connected is a register or gate like any other.
proc unused_spare {cell} {
  if {![regexp {^(.*/)?(spare_g[0-9]+)_[^/]+$} [get_full_name $cell] -> path group]} {
    return 0
  }
  set tie [get_cells -quiet ${path}${group}_tie]
  if {[llength $tie] != 1 || ![string match TIELO* [get_property $tie ref_name]]} {
    return 0
  }
  set tie_pin [get_pins -quiet -of_objects $tie -filter "direction == output"]
  if {[llength $tie_pin] != 1} {
    return 0
  }
  set tie_net [get_nets -quiet -of_objects $tie_pin]
  if {$tie_net in {"" NULL}} {
    return 0
  }
  if {[get_pins -quiet -of_objects $tie_net -filter "direction == output"] ne $tie_pin} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_nets -quiet -of_objects $pin] ne $tie_net} {
      return 0
    }
  }
  return 1
}
