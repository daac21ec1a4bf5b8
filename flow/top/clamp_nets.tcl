# Isolation clamps' data nets, kept from buffering
# Each clamp's data input must come straight from its engine pin: a buffer there would sit on
# VDD with a floating input whenever VDD_SW is off. The nets are marked before the first
# global placement, whose timing-driven passes would otherwise buffer some of them.

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![string match "*u_clamp.gen_*.gen_bit*.u_cell" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set engine_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cabac_engine"} {
      incr engine_pins
    }
  }
  if {$engine_pins != 1 || [llength [$net getITerms]] != 2} {
    error "clamps: [$net getName] should join one engine pin to its clamp alone"
  }
  $net setDoNotTouch 1
  incr kept
}
if {$kept == 0} {
  error "clamps: no isolation clamp found"
}
puts "clamps: $kept clamp data nets kept from repair"
