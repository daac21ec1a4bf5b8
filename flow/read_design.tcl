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

# The slow corner unless a step names another (SS, TT or FF)
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
} else {
  set corner SS
}
foreach flavour {LVT RVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
foreach library $::env(FLOW_MACRO_LIBS) {
  read_liberty $library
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
