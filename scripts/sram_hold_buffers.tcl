# Hold buffers in front of each SRAM input: the chain of hold repair's buffers that drives
# each input pin, walked back from the pin

read_db $::env(HOLD_COUNT_DB)
set block [ord::get_db_block]

proc hold_chain {net} {
  set count 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]]} {
      break
    }
    incr count
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $count
}

set srams 0
set total 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  incr srams
  set buffers 0
  set inputs 0
  set most 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr inputs
    set chain [hold_chain [$iterm getNet]]
    incr buffers $chain
    set most [expr {max($most, $chain)}]
  }
  incr total $buffers
  puts [format "sram hold buffers: %s (%s) %d inputs, %d hold buffers, %.2f an input, at most %d" \
    [$inst getName] [[$inst getMaster] getName] $inputs $buffers [expr {double($buffers) / $inputs}] $most]
}
if {!$srams} {
  error "sram hold buffers: no SRAM in $::env(HOLD_COUNT_DB)"
}
set all 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr all
  }
}
puts "sram hold buffers: $total at the inputs of $srams SRAMs, of $all hold buffers in the level"
