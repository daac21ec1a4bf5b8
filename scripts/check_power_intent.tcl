# A level's netlist with supply connections read against its power intent

set platform $::env(PLATFORM_DIR)
set top $::env(CHECK_TOP)
set passed 0
set failed 0
proc report {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

# Physical views and the slow libraries, which tell buffers and inverters from other cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(CHECK_MACRO_LEFS) {
  read_lef $lef
}
source [file join [file dirname [info script]] handoff_libraries.tcl]
read_kit_libraries SS
foreach library $::env(CHECK_MACRO_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
set block [ord::get_db_block]

# Power intent: the supply commands are noted as the UPF runs, since the database keeps the
# domains but not their supply nets. A level without a UPF has one domain on CHECK_SUPPLIES.
set supply_ports {}
set port_nets {}
set domain_supplies {}
set isolations {}
proc note_upf {command operation} {
  set options {}
  set names {}
  foreach {word} [lrange $command 1 end] {
    if {[info exists option]} {
      dict set options $option $word
      unset option
    } elseif {[string match -* $word]} {
      set option $word
    } else {
      lappend names $word
    }
  }
  set name [lindex $names 0]
  switch [lindex $command 0] {
    create_supply_port {
      lappend ::supply_ports $name
    }
    connect_supply_net {
      foreach port [dict get $options -ports] {
        dict set ::port_nets $port $name
      }
    }
    set_domain_supply_net {
      dict set ::domain_supplies $name [list [dict get $options -primary_power_net] [dict get $options -primary_ground_net]]
    }
    set_isolation {
      lappend ::isolations [dict merge $options [dict create name $name]]
    }
  }
}
if {$::env(CHECK_UPF) ne ""} {
  foreach command {create_supply_port connect_supply_net set_domain_supply_net set_isolation} {
    trace add execution $command enter note_upf
  }
  read_upf -file $::env(CHECK_UPF)
  set domains {}
  set scope_domain ""
  foreach domain [$block getPowerDomains] {
    set elements [$domain getElements]
    if {$elements eq "."} {
      set scope_domain [$domain getName]
    } else {
      dict set domains [$domain getName] $elements
    }
  }
} else {
  lassign $::env(CHECK_SUPPLIES) power ground
  set supply_ports [list $power $ground]
  set port_nets [dict create $power $power $ground $ground]
  set domain_supplies [dict create $top [list $power $ground]]
  set domains {}
  set scope_domain $top
}
puts "power intent: domains [dict keys $domain_supplies], scope domain $scope_domain,\
  supply ports $supply_ports, isolation strategies [llength $isolations]"
report [expr {$scope_domain ne "" && [dict exists $domain_supplies $scope_domain]
              && [llength [dict keys $domain_supplies]] == [dict size $domains] + 1}] "domains" \
  "[dict size $domain_supplies] with supplies: [join [lmap {name nets} $domain_supplies {string cat $name " " [join $nets /]}] {, }]"

# Supply ports of the netlist on the nets that the intent names
set faults {}
foreach port $supply_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    lappend faults "no port $port"
  } elseif {[[$bterm getNet] getName] ne [dict get $port_nets $port]} {
    lappend faults "$port on net [[$bterm getNet] getName], not [dict get $port_nets $port]"
  }
}
report [expr {![llength $faults]}] "supply ports" \
  [expr {[llength $faults] ? [join $faults {; }] : "[join $supply_ports {, }] each on its own net"}]

# Every instance's supply pins on its domain's primary nets
set domain_of {}
foreach inst [$block getInsts] {
  set domain $scope_domain
  dict for {name elements} $domains {
    foreach element $elements {
      if {[$inst getName] eq $element || [string match "$element/*" [$inst getName]]} {
        set domain $name
      }
    }
  }
  dict set domain_of [$inst getName] $domain
}
foreach name [dict keys $domains] {
  foreach element [dict get $domains $name] {
    if {[$block findInst $element] eq "NULL"} {
      report 0 "domain $name" "element $element is no instance of $top"
    }
  }
}
set counts {}
set faults {}
foreach inst [$block getInsts] {
  set domain [dict get $domain_of [$inst getName]]
  lassign [dict get $domain_supplies $domain] power ground
  set supplied 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set wanted [expr {$type eq "POWER" ? $power : $ground}]
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$found ne $wanted} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on $found, not $wanted of $domain"
    } else {
      incr supplied
    }
  }
  if {!$supplied} {
    lappend faults "[$inst getName] has no supply pin on a net"
  }
  dict incr counts $domain
}
report [expr {![llength $faults]}] "instance supplies" [expr {[llength $faults] ?
  "[llength $faults] faults, [join [lrange $faults 0 9] {; }]" :
  "[join [lmap {domain count} $counts {string cat "$count in $domain on " [join [dict get $domain_supplies $domain] /]}] {, }]"}]

# Isolation: every output of a domain under a strategy reaches, in the parent, only two-input
# AND cells whose other input follows the isolation signal through an odd number of inverters,
# which holds the output at 0 while the signal is high.
proc inversions_to_port {net} {
  set count 0
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $count]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $count]
    }
    set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
    if {$cell eq ""} {
      return [list "" $count]
    }
    if {[get_property $cell is_inverter]} {
      incr count
    } elseif {![get_property $cell is_buffer]} {
      return [list "" $count]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
foreach option $isolations {
  set domain [dict get $option -domain]
  set signal [dict get $option -isolation_signal]
  set faults {}
  set clamped 0
  if {[dict get $option -applies_to] ne "outputs" || [dict get $option -clamp_value] ne "0"
      || [dict get $option -isolation_sense] ne "high" || [dict get $option -location] ne "parent"} {
    lappend faults "only a strategy on outputs, clamping to 0 with a high signal in the parent is checked"
  }
  foreach element [dict get $domains $domain] {
    foreach iterm [[$block findInst $element] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        lappend faults "$element/[[$iterm getMTerm] getName] reaches a port"
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set clamp [$load getInst]
        set cell [lindex [get_lib_cells -quiet */[[$clamp getMaster] getName]] 0]
        set inputs [lmap pin [$clamp getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set output [lmap pin [$clamp getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        set function [expr {$cell ne "" && [llength $output] == 1 ? [get_property [get_lib_pins [get_name $cell]/[[[lindex $output 0] getMTerm] getName]] function] : ""}]
        set other [lmap pin $inputs {expr {$pin eq $load ? [continue] : $pin}}]
        if {[dict get $domain_of [$clamp getName]] eq $domain || [llength $inputs] != 2
            || ![regexp {^\(?\s*[AB]\s*[*&]\s*[AB]\s*\)?$} $function]} {
          lappend faults "[$clamp getName] ([[$clamp getMaster] getName]) takes $element/[[$iterm getMTerm] getName] and is no clamp"
          continue
        }
        lassign [inversions_to_port [[lindex $other 0] getNet]] port inversions
        if {$port ne $signal || $inversions % 2 != 1} {
          lappend faults "[$clamp getName] is enabled from [expr {$port eq "" ? "logic" : $port}] through $inversions inverters"
        } else {
          incr clamped
        }
      }
    }
  }
  report [expr {$clamped && ![llength $faults]}] "isolation of $domain" [expr {[llength $faults] ?
    "[llength $faults] faults, [join [lrange $faults 0 9] {; }]" :
    "$clamped loads of its outputs are AND clamps enabled by the inverse of $signal"}]
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
