# Drop flags, release 1.3: the changed top's database and netlist from the spliced DEF

set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $out/spliced.def
set block [ord::get_db_block]

# Core area and routing layers of the base
set handle [open $out/floorplan.txt]
set floorplan [read $handle]
close $handle
regexp {core (\d+) (\d+) (\d+) (\d+)} $floorplan -> x1 y1 x2 y2
set core [odb::Rect]
$core init $x1 $y1 $x2 $y2
$block setCoreArea $core
if {![string match "*signal M2-M7\nclock M4-M7*" $floorplan]} {
  error "finish: the base's routing layers differ from the flow's: $floorplan"
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Every cell keeps a supply on each of its supply pins.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "finish: $floating supply pins on no net"
}

# The spliced DEF stays the final one: written again from this database, it would lose the
# regular entry of VSS that lists the spares' supply pins, a net that the change did not touch.
write_db $out/wanaka_cabac.odb

# Netlist without taps and fill, as the flow writes it
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/wanaka_cabac.v

