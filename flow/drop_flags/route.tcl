# Drop flags, release 1.3: routing of the changed nets alone, in a scratch session from the DEF
# The router moves the wires of neighbours, clock trunks included, whatever their type. Here
# every other net is made special wiring first, so that it stands as a fixed obstacle, and only
# the changed nets' wiring leaves this session.

set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $out/edit.def
set block [ord::get_db_block]

set changed {}
set handle [open $out/changed_nets.tsv]
while {[gets $handle line] >= 0} {
  if {![string match #* $line]} {
    dict set changed [lindex [split $line \t] 0] 1
  }
}
close $handle

# Held nets
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring ($shapes shapes), [dict size $changed] to route"

# The flow's layers: M1 and the layers above M7 stay as they are.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64
if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt]} {
  error "route: violations left, listed in $out/route_drc.rpt"
}
write_def $out/scratch.def
