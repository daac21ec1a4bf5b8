# A level's extraction read back onto its netlist, with every net counted

source [file join [file dirname [info script]] handoff_libraries.tcl]
read_kit_libraries $::env(CHECK_CORNER)
foreach library $::env(CHECK_MACRO_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Every message of the reader counts, since each names a net or pin that the netlist lacks.
sta::redirect_string_begin
read_spef $::env(CHECK_SPEF)
set messages [lmap line [split [sta::redirect_string_end] \n] {expr {[string match Warning* $line] || [string match Error* $line] ? $line : [continue]}}]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
        $annotation -> unannotated_count unannotated_text partial_count partial_text]} {
  error "check_spef_annotation: cannot read the annotation report"
}
set unannotated [lmap line [split $unannotated_text \n] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
set partial [lmap line [split $partial_text \n] {expr {[regexp {^ \S} $line] ? [string trim $line] : [continue]}}]
if {[llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
  error "check_spef_annotation: the annotation report lists [llength $unannotated] and [llength $partial] drivers, and counts $unannotated_count and $partial_count"
}

# Nets by their drivers. A driver whose net reaches no other pin and no port has no wire by
# construction, such as an adder's unused carry output, and needs no parasitics; so has an
# output on no net at all, such as an unused spare's.
set nets [get_nets *]
set driven 0
set undriven {}
foreach net $nets {
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                 [get_ports -quiet -of_objects $net -filter "direction == input"]]
  if {[llength $drivers]} {
    incr driven
  } else {
    lappend undriven [get_full_name $net]
  }
}
set without_wire {}
set missing {}
foreach driver $unannotated {
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  if {$net in {"" NULL}} {
    lappend without_wire "$driver (no net)"
    continue
  }
  set others [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others == 0} {
    lappend without_wire "$driver ([get_full_name $net])"
  } else {
    lappend missing $driver
  }
}

set ok [expr {![llength $messages] && ![llength $missing] && ![llength $partial] && ![llength $undriven]}]
puts "nets [llength $nets], driven $driven, annotated [expr {$driven - [llength $unannotated]}],\
  unannotated [llength $missing], without wire by construction [llength $without_wire],\
  partly annotated [llength $partial], without a driver [llength $undriven], reader messages [llength $messages]"
foreach {label list} [list "without wire by construction" $without_wire "unannotated" $missing \
                        "partly annotated" $partial "without a driver" $undriven "reader message" $messages] {
  foreach item [lrange $list 0 19] {
    puts "  $label: $item"
  }
  if {[llength $list] > 20} {
    puts "  $label: and [expr {[llength $list] - 20}] more"
  }
}
puts "[expr {$ok ? "PASS" : "FAIL"}] spef $::env(CHECK_SPEF) on $::env(CHECK_NETLIST)"
if {!$ok} {
  exit 1
}
