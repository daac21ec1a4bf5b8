# Top pins: the neighbour's buses on the south edge, control on the west, test on the east

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Places the pins in order along one edge, evenly over the span from low to high (um).
proc place_edge {names layer edge low high pitch offset} {
  set step [expr {max(2, int(($high - $low) / [llength $names] / $pitch)) * $pitch}]
  set at [expr {$offset + ceil(($low + ($high - $low - $step * ([llength $names] - 1)) / 2 - $offset) / $pitch) * $pitch}]
  foreach name $names {
    if {$edge eq "south"} {
      set location [list $at 0]
      set size {0.024 0.240}
    } else {
      set x [expr {$edge eq "west" ? 0 : [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]}]
      set location [list $x $at]
      set size {0.240 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# South edge, west to east in the neighbour's order, each bus with its handshake
set south {}
foreach bus {ss0 coef ss1 ss2 ss3} {
  if {$bus eq "coef"} {
    lappend south {*}[ports_matching {coef_data* coef_engine* coef_kind* coef_valid coef_ready coef_room*}]
  } else {
    lappend south {*}[ports_matching [list ${bus}_data* ${bus}_bytes* ${bus}_last ${bus}_valid ${bus}_ready]]
  }
}
place_edge $south M5 south [expr {$margin + 1.0}] [expr {$margin + $core_width - 1.0}] 0.048 0.012

# West edge, south to north, within the hub band
set west [ports_matching {pwr_iso_en pwr_sw_rst_n rst_n clk reg_clk reg_rst_n reg_req reg_write
                          reg_addr* reg_wdata* reg_ack reg_rdata*}]
place_edge $west M4 west [expr {$margin + 0.5}] [expr {$engine_y - 0.5}] 0.048 0.012

# East edge, within the hub band
set east [ports_matching {test_mode scan_en scan_in* scan_out*}]
place_edge $east M4 east [expr {$margin + 0.5}] [expr {$engine_y - 0.5}] 0.048 0.012

set placed [expr {[llength $south] + [llength $west] + [llength $east]}]
if {$placed != [llength [$block getBTerms]]} {
  error "top pins: $placed of [llength [$block getBTerms]] placed"
}
