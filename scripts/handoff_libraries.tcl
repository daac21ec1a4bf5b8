# The kit's libraries of one corner, the first issue of each part as the flow reads them

# Output pins with timing groups, which the kit's libraries hold throughout
suppress_msg 1212

proc read_kit_libraries {corner args} {
  foreach flavour {LVT RVT SLVT} {
    set parts {}
    foreach library [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
      set part [lindex [split [file tail $library] _] 1]
      if {$part ni $parts} {
        lappend parts $part
        read_liberty {*}$args $library
      }
    }
  }
}
