# Libraries, design and constraints of one level, at the slow corner by default

set platform $::env(PLATFORM_DIR)

if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}

# The slow corner unless a step names another (SS, TT or FF). A step that repairs hold
# names two in FLOW_CORNERS, the slow one first, and times both in one session.
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
} elseif {[info exists ::env(FLOW_CORNER)]} {
  set corners [list $::env(FLOW_CORNER)]
} else {
  set corners SS
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach library_corner $corners {
  set options {}
  if {[llength $corners] > 1} {
    set options [list -corner $library_corner]
  }
  # The fast SIMPLE RVT library comes in a second, later issue that lacks some arcs, so
  # only the first issue of each part is read, as the platform's flow does.
  foreach flavour {LVT RVT SLVT} {
    set parts {}
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${library_corner}_nldm_2*.lib*]] {
      set part [lindex [split [file tail $library] _] 1]
      if {$part ni $parts} {
        lappend parts $part
        read_liberty {*}$options $library
      }
    }
  }
  # The SRAMs have a typical view only, which serves every corner.
  foreach library $::env(FLOW_MACRO_LIBS) {
    read_liberty {*}$options $library
  }
}

if {![info exists ::env(FLOW_DB)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}

set SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# M8 and M9 carry only the grid, at the extraction rules' resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
