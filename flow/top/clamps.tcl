# Isolation clamps against the switched engines' pins
# After the first global placement each clamp moves to the hub row just south of its engine
# pin, where legalization settles it. Its data net was kept from buffering before placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {int(0.270 * $dbu)}]

set clamps 0
foreach inst [$block getInsts] {
  if {![string match "*u_clamp.gen_*.gen_bit*.u_cell" [$inst getName]]} {
    continue
  }
  set data [$inst findITerm A]
  set net [$data getNet]
  if {$net eq "NULL"} {
    error "clamps: [$inst getName] has no data input"
  }

  # The engine pin on the clamp's data net
  set pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cabac_engine"} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "clamps: [$inst getName] is not driven by an engine pin"
  }
  if {[llength [$net getITerms]] != 2 || ![$net isDoNotTouch]} {
    error "clamps: [$net getName] has been buffered"
  }

  lassign [$pin getAvgXY] found x y
  set engine_box [[$pin getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] [expr {[$engine_box yMin] - 2 * $row_height}]
  $inst setPlacementStatus PLACED
  incr clamps
}
if {$clamps == 0} {
  error "clamps: no isolation clamp found"
}
puts "clamps: $clamps clamps placed against their engine pins"
