# Drop flags, release 1.3: the netlist edit on the final 1.2 top, in spare cells only

read_db $::env(FLOW_DB)
source $::env(FLOW_ROOT)/scripts/spare_groups.tcl

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
file mkdir $out

# Registers by their RTL name, without the suffix that synthesis appends
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.+?)\$_[A-Z_]+$} $name -> base] && [[$inst getMaster] getName] ne ""} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "edit: no register $name"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "edit: [$inst getName]/$pin is on no net"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "edit: net [$net getName] has no driving cell"
}

# The enable of the clock gate that clocks a register, found back through the clock buffers
proc gate_enable {inst} {
  set net [pin_net $inst CLK]
  while 1 {
    set cell [[driver $net] getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [pin_net $cell ENA]
    }
    if {![string match BUF* $master]} {
      error "edit: [$inst getName] is clocked through $master, not a clock gate"
    }
    set net [pin_net $cell A]
  }
}

# A net and every net that buffers copy it to
proc buffered_copies {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
        set copy [pin_net $cell Y]
        lappend nets $copy
        lappend pending $copy
      }
    }
  }
  return $nets
}

# The copy with a pin nearest to a spare group
proc nearest_copy {net group} {
  lassign [dict get $::groups $group centre] x y
  set name [lindex [nearest_pin [net_pins [buffered_copies $net]] $x $y] 0]
  $::block findNet $name
}

set groups [spare_groups]
set leaves [ungated_leaves $groups]

# Signals of the base design
# SDFH flops have only an inverted output, so a register's net carries its complement.
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [pin_net [register u_register_bridge.hold_addr\[$bit\]] QN]
}
set write_n [pin_net [register u_register_bridge.hold_write] QN]
set access_valid [gate_enable [register u_registers.read_data\[11\]]]
set reset_sync [register u_power_control.u_reset_sync.second_stage]

# Flag k sits in one group, beside the register bits it reads into.
set flag_group {0 01 1 02 2 03 3 00}

# The new shift hops of groups 2 and 3 came to 12.8 and 3.8 ps of hold at FF, where the 1.2
# top's worst was 18.0 ps, so each passes its group's buffer.
set hop_buffer {02 03}

# Edits
# Every pin that changes net goes through these, so that the list of changed nets is the
# script's own.
set changed {}
set used {}

proc note_net {net why} {
  set name [$net getName]
  if {![dict exists $::changed $name]} {
    dict set ::changed $name $why
  }
}

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "edit: no spare $name"
  }
  if {$name ni $::used} {
    lappend ::used $name
    $inst setDoNotTouch 0
  }
  return $inst
}

proc reconnect {inst pin net why} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    note_net $old "[$inst getName]/$pin leaves it"
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net $why
}

# use SPARE FUNCTION OUTPUT {PIN NET ...}: the spare drives a new net OUTPUT from the nets
# on its inputs. Inputs left out stay on the group's tie.
proc use {name function output inputs} {
  set inst [spare $name]
  set tie [[$::block findInst [regsub {_[a-z0-9]+$} $name _tie]] findITerm L]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne [$tie getNet]} {
      error "edit: $name/[[$iterm getMTerm] getName] is not on its group's tie, so the spare is taken"
    }
  }
  set net [$::block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $output]
  }
  set pin [expr {[string match *dff* $name] ? "QN" : "Y"}]
  reconnect $inst $pin $net "$function, new"
  foreach {input source} $inputs {
    reconnect $inst $input $source "$name/$input, $function"
  }
  lappend ::functions [list $name [[$inst getMaster] getName] $function]
  return $net
}

proc new {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Address 0x02, and the write and read of STATUS
set functions {}
set high [use spare_g00_ao32 "address bits 7 to 5 low (AND3)" status_address_high \
  [list A1 $address_n(7) A2 $address_n(6) A3 $address_n(5)]]
set middle [use spare_g01_ao32 "address bits 4 to 2 low (AND3)" status_address_middle \
  [list A1 $address_n(4) A2 $address_n(3) A3 $address_n(2)]]
set low [use spare_g02_ao32 "address bits 7 to 2 and 0 low (AND3)" status_address_low \
  [list A1 $high A2 $middle A3 $address_n(0)]]
set address_1 [use spare_g00_inv1 "address bit 1" status_address_bit1 [list A $address_n(1)]]
set status [use spare_g00_and2 "address is STATUS" status_address [list A $low B $address_1]]
set write [use spare_g01_inv1 "access is a write" status_access_write [list A $write_n]]
set status_write [use spare_g03_ao32 "write to STATUS (AND3)" status_write \
  [list A1 $status A2 $access_valid A3 $write]]
set status_read [use spare_g01_and2 "read of STATUS" status_read [list A $status B $write_n]]

# Hub scan hops on clk, from the 1.2 chain file
set chain_file $::env(FLOW_CHAINS)
set hops {}
set handle [open $chain_file]
set chain ""
set previous ""
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (yes|no)$} $line -> index clock]} {
    set chain [expr {$clock eq "clk" ? $index : ""}]
    set previous ""
  } elseif {[regexp {^chain } $line]} {
    set chain ""
  } elseif {$chain ne "" && [regexp {^flop (\S+)$} $line -> flop]} {
    set inst [$block findInst [string map {\\ {}} $flop]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $flop]
    }
    if {$inst eq "NULL"} {
      error "edit: chain $chain names $flop, which the database lacks"
    }
    if {$previous ne ""} {
      lappend hops [list $chain $previous $inst]
    }
    set previous $inst
  }
}
close $handle
if {![llength $hops]} {
  error "edit: no clk chain of the hub in $chain_file"
}

proc location {inst} {
  set box [$inst getBBox]
  list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# The hop that the flop lengthens least
proc nearest_hop {flop} {
  set best ""
  foreach hop $::hops {
    lassign $hop chain from to
    if {[$to getName] in $::taken_hops} {
      continue
    }
    set detour [expr {[distance $from $flop] + [distance $flop $to] - [distance $from $to]}]
    if {$best eq "" || $detour < [lindex $best 0]} {
      set best [list $detour $hop]
    }
  }
  lindex $best 1
}
set taken_hops {}
set insertions {}

# One flag a group
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {engine group} $flag_group {
  set bit [expr {11 + $engine}]
  set counter [register u_distributor.gen_engine\[$engine\].dropped\[0\]]
  set count_enable [gate_enable $counter]
  set reset_active [nearest_copy [pin_net $reset_sync QN] $group]
  set clock_leaf [$block findNet [lindex [dict get $leaves $group clk] 0]]
  set read_bit [register u_registers.read_data\[$bit\]]
  set read_next [pin_net $read_bit D]
  set flag [new drop_flag_$engine]

  set clear_data [use spare_g${group}_inv0 "write data bit $bit" drop_clear_data_$engine \
    [list A [pin_net [register u_register_bridge.hold_wdata\[$bit\]] QN]]]
  set clear_n [use spare_g${group}_nand2 "no clear of flag $engine" drop_clear_n_$engine \
    [list A $status_write B $clear_data]]
  set keep_n [use spare_g${group}_aoi21 "flag $engine neither counted nor kept" drop_keep_n_$engine \
    [list A1 $flag A2 $clear_n B $count_enable]]
  set next_n [use spare_g${group}_ao22 "flag $engine next, inverted (OR2)" drop_flag_next_n_$engine \
    [list A1 $reset_active A2 $reset_active B1 $keep_n B2 $keep_n]]

  set flop spare_g${group}_dff0
  set hop [nearest_hop [$block findInst $flop]]
  lassign $hop chain from to
  lappend taken_hops [$to getName]
  set shift_in [pin_net $to SI]
  if {$group in $hop_buffer} {
    set shift_in [use spare_g${group}_buf "scan hop delay of flag $engine" drop_flag_scan_in_$engine \
      [list A $shift_in]]
  }
  use $flop "flag $engine, STATUS bit $bit (QN is the flag)" drop_flag_$engine \
    [list D $next_n CLK $clock_leaf SE [nearest_copy $scan_enable $group] SI $shift_in]
  reconnect $to SI $flag "scan hop of chain $chain through $flop"
  dict set insertions [$from getName] [list $chain $flop]

  set status_bit [use spare_g${group}_ao21 "STATUS bit $bit read" status_read_bit$bit \
    [list A1 $status_read A2 $flag B $read_next]]
  reconnect $read_bit D $status_bit "read data bit $bit"
}

# The groups' ties keep their other spares out of reach of the tools.
foreach name $used {
  set tie [$block findNet [regsub {_[a-z0-9]+$} $name _tielo]]
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 1
  }
}

# Chain file with the new flops, each after the flop that fed its hop. SDFH flops invert, so
# every flop added turns its chain's inversion over.
set grown {}
dict for {from insertion} $insertions {
  dict incr grown [lindex $insertion 0]
}
set lines {}
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (yes|no)$} $line -> index clock length inverting]
      && [dict exists $grown $index]} {
    set added [dict get $grown $index]
    set inverting [expr {$added % 2 ? ($inverting eq "yes" ? "no" : "yes") : $inverting}]
    set line "chain $index $clock [expr {$length + $added}] $inverting"
  }
  lappend lines $line
  if {[regexp {^flop (\S+)$} $line -> flop]} {
    set name [string map {\\ {}} $flop]
    foreach key [lsort -unique [list $name $flop]] {
      if {[dict exists $insertions $key]} {
        lappend lines "flop [lindex [dict get $insertions $key] 1]"
      }
    }
  }
}
close $handle
set handle [open $out/chains.txt w]
puts $handle [join $lines "\n"]
close $handle

# The changed nets are routed again in full, and nothing else is.
set handle [open $out/changed_nets.tsv w]
puts $handle "# net\twhy"
dict for {name why} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle "$name\t$why"
}
close $handle

set handle [open $out/spares_used.tsv w]
puts $handle "# spare\tcell\tfunction"
foreach entry $functions {
  puts $handle [join $entry "\t"]
}
close $handle

# The core area and the routing layers are set on the database by the floorplan and the
# flow, and a DEF carries neither, so the finishing session takes them from here.
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set handle [open $out/floorplan.txt w]
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $handle "signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
puts $handle "clock [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"
close $handle

puts "edit: [llength $used] spares used, [dict size $changed] nets changed, [dict size $insertions] scan hops lengthened"
write_db $out/edit.odb
write_def $out/edit.def
