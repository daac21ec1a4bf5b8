# Port buffers of the top after repair
# Timing repair may remove a port's buffer where placement's repair had put one of its own in
# the place of the port buffer, so each repair step of the top ends by giving a bare port a
# BUFx4 at its pin again, marked dont_touch so that the next repair keeps it. An input is bare
# when a load on its net is not a buffer, an output when its driver is not one. The engines'
# pins count as neither.

proc is_buffer_master {master} {
  string match {BUF*} [$master getName]
}

proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![is_buffer_master $master]} {
        set bare 1
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![is_buffer_master $master]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set name [regsub -all {[][]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer_$name -net_name port_net_$name]
    $buffer setDoNotTouch 1
    puts "port buffers: [$bterm getName] had none after repair"
    incr count
  }
  return $count
}
