# Synthesis of one level with gatesyn, at the slow corner
#   gatesyn tools/synth.tcl   (settings come from the environment, see tools/tools.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# Slow-corner libraries, LVT first for the units and the flops
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach library $libraries {
  read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
set_thread_count $::env(THREADS)

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin (the scan flops give QN only), the fractional
# sizes crowd the pins, and latches and falling-edge flops have no place in this design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set_tie_cells -per_port

# Registers stay as written, so that the RTL check pairs them by name.
set_register_policy keep
set_keep_registers

# RTL
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes -unit_per_file {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates and isolation clamps stay as placed by the RTL.
set kept [get_cells -hierarchical -quiet -filter {ref_name =~ ICG* || ref_name =~ AND2x2* || ref_name =~ OR2x2*}]
if {[llength $kept]} {
  set_dont_touch $kept
}

# Register clock gating (release 1.1): synthesis turns the registers' enables into the kit's
# latch-based clock gate, one gate for each enable, with no least bank width. The registers
# named by SYNTH_UNGATED keep their hold multiplexers. The gate's test enable is tied off here
# and joined to scan_en after the floorplan (flow/scan_swap.tcl).
set gating [expr {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""}]
if {$gating} {
  set except {}
  if {[info exists ::env(SYNTH_UNGATED)] && [llength $::env(SYNTH_UNGATED)]} {
    set except [list -except $::env(SYNTH_UNGATED)]
  }
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 1 {*}$except
}

# The stages guide the equivalence check and leave the netlist as it is; with clock gates the
# hints that pair each gate with the enable it replaces go with them.
synthesize -effort medium -stages $out/stages
if {$gating} {
  write_hints $out/stages
}

write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt

# Threshold mix by instance count
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  } else {
    dict incr counts other
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set report [open $out/vt.rpt w]
dict for {flavour count} $counts {
  puts $report [format "%-6s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
