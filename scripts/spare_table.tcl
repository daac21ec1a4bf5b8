# Table of the spare groups of both levels, one row per top group and per group of each engine copy

source $::env(FLOW_DIR)/spare_rule.tcl
source [file join [file dirname [info script]] spare_groups.tcl]

set engine_db $::env(SPARE_ENGINE_DB)
set top_db $::env(SPARE_TOP_DB)
set upf_file $::env(SPARE_UPF)
set table_file $::env(SPARE_TABLE)
set mix [dict get [spare_mix $::env(FLOW_DIR)/spares.tcl] mix]

# Spares that a change used at the top, by instance, with their function (SPARE_USED: spare,
# cell and function a line, tab separated). The engine's spares have no such list.
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set top_functions {}
if {$used_file ne ""} {
  set handle [open $used_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3} {
      error "spare table: $used_file line '$line' not understood"
    }
    dict set top_functions [lindex $fields 0] [lindex $fields 2]
  }
  close $handle
  if {![dict size $top_functions]} {
    error "spare table: $used_file lists no spare"
  }
}

# Cells of a group by suffix, the tie last, each by instance name. A used cell is marked with
# the function that the change's list gives it, and the list must agree with the layout.
proc group_cells {data mix functions} {
  set cells {}
  foreach suffix [concat [dict keys $mix] tie] {
    if {$suffix eq "tie"} {
      set inst [dict get $data tie]
    } elseif {[dict exists $data members $suffix]} {
      set inst [dict get $data members $suffix]
    } else {
      set inst NULL
    }
    if {$inst eq "NULL"} {
      lappend cells missing
    } elseif {[unused_spare $inst]} {
      if {[dict exists $functions [$inst getName]]} {
        error "spare table: [$inst getName] is listed as used but is unused"
      }
      lappend cells [$inst getName]
    } elseif {[dict exists $functions [$inst getName]]} {
      lappend cells "[$inst getName] used: [dict get $functions [$inst getName]]"
    } else {
      error "spare table: [$inst getName] is used, and no list of used spares gives its function"
    }
  }
  return $cells
}

proc leaf_columns {leaves group clocks} {
  set columns {}
  foreach clock $clocks {
    if {[dict exists $leaves $group $clock]} {
      lassign [dict get $leaves $group $clock] net distance
      lappend columns $net [format %.2f $distance]
    } else {
      lappend columns - -
    }
  }
  return $columns
}

# Supply of each instance by the power intent: the primary power of the domain that lists
# it, or of the domain that takes the scope
proc upf_rail {file instance} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set scope ""
  set domain ""
  set rails {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*create_power_domain\s+(\S+)(.*)$} $line -> name options]} {
      if {[regexp {\-include_scope} $options]} {
        set scope $name
      }
      if {[regexp {\-elements\s+\{([^\}]*)\}} $options -> elements] && $instance in $elements} {
        set domain $name
      }
    } elseif {[regexp {^\s*set_domain_supply_net\s+(\S+).*-primary_power_net\s+(\S+)} $line -> name net]} {
      dict set rails $name $net
    }
  }
  if {$domain eq ""} {
    set domain $scope
  }
  if {$domain eq "" || ![dict exists $rails $domain]} {
    error "$file gives no supply for $instance"
  }
  dict get $rails $domain
}

# Rail of an instance by the power intent, held against the net on its power pins
proc rail_of {file inst} {
  set rail [upf_rail $file [$inst getName]]
  set connected {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      lappend connected [[$iterm getNet] getName]
    }
  }
  set connected [lsort -unique $connected]
  if {$connected ne [list $rail]} {
    error "spare table: [$inst getName] is on $rail by the power intent, on [join $connected {, }] in the layout"
  }
  return $rail
}

# Engine
read_db $engine_db
set block [ord::get_db_block]
set engine_dbu [$block getDbUnitsPerMicron]
set engine_die [$block getDieArea]
set engine_origin [list [$engine_die xMin] [$engine_die yMin]]
set engine_size [list [$engine_die dx] [$engine_die dy]]
set engine_groups [spare_groups]
set engine_leaves [ungated_leaves $engine_groups]
set engine_rows {}
dict for {group data} $engine_groups {
  dict set engine_rows $group [list [dict get $data box] [dict get $data centre] [group_cells $data $mix {}]]
}
if {![dict size $engine_rows]} {
  error "spare table: no spare group in $engine_db"
}

# Top
ord::clear
read_db $top_db
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != $engine_dbu} {
  error "spare table: the engine and the top differ in database units"
}
set top_groups [spare_groups]
set top_clocks [spare_clock_ports]
set top_leaves [ungated_leaves $top_groups]
if {![dict size $top_groups]} {
  error "spare table: no spare group in $top_db"
}
foreach name [dict keys $top_functions] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [spare_group_of $inst] eq "" || [unused_spare $inst]} {
    error "spare table: $used_file lists $name, which is no used spare of $top_db"
  }
}

# Engine copies, each of the engine's die size so that its placement maps the engine's points
set copies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "cabac_engine"} {
    continue
  }
  if {[list [$master getWidth] [$master getHeight]] ne $engine_size} {
    error "spare table: [$inst getName] is [$master getWidth] by [$master getHeight], the engine's die [join $engine_size { by }]"
  }
  lappend copies [list [$inst getName] [rail_of $upf_file $inst] [$inst getTransform]]
}
if {[llength $copies] != 4} {
  error "spare table: [llength $copies] engine copies in $top_db, four expected"
}
set copies [lsort -dictionary -index 0 $copies]

# Rows
set header [list level group instance rail x y top_x top_y {*}[dict keys $mix] tie]
foreach clock $top_clocks {
  lappend header ${clock}_leaf ${clock}_um
}
lappend header taps
set rows {}
foreach copy $copies {
  lassign $copy name rail transform
  dict for {group row} $engine_rows {
    lassign $row box centre cells
    lassign $box x1 y1 x2 y2
    lassign $engine_origin origin_x origin_y
    set placed [odb::Rect]
    $placed init [expr {$x1 - $origin_x}] [expr {$y1 - $origin_y}] [expr {$x2 - $origin_x}] [expr {$y2 - $origin_y}]
    $transform apply $placed
    set top_x [expr {([$placed xMin] + [$placed xMax]) / 2.0 / $engine_dbu}]
    set top_y [expr {([$placed yMin] + [$placed yMax]) / 2.0 / $engine_dbu}]
    set columns [leaf_columns $engine_leaves $group $top_clocks]
    lappend rows [list cabac_engine spare_g$group $name $rail {*}[lmap value $centre {format %.3f $value}] \
      [format %.3f $top_x] [format %.3f $top_y] {*}$cells {*}$columns -]
  }
}
dict for {group data} $top_groups {
  set centre [lmap value [dict get $data centre] {format %.3f $value}]
  set tie [dict get $data tie]
  set rail [expr {$tie eq "NULL" ? "-" : [rail_of $upf_file $tie]}]
  set taps [lmap clock $top_clocks {expr {[dict exists $data taps $clock] ? [[dict get $data taps $clock] getName] : [continue]}}]
  lappend rows [list wanaka_cabac spare_g$group - $rail {*}$centre {*}$centre {*}[group_cells $data $mix $top_functions] \
    {*}[leaf_columns $top_leaves $group $top_clocks] [expr {[llength $taps] ? [join $taps { }] : "-"}]]
}

set sources "$engine_db and $top_db"
if {$used_file ne ""} {
  append sources " with the used spares of $used_file"
}
set handle [open $table_file w]
puts $handle "# Generated by scripts/spare_table.tcl (make spare-table or make handoff) from $sources"
puts $handle [join $header \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
puts "spare table: [dict size $engine_rows] engine groups in [llength $copies] copies and\
  [dict size $top_groups] top groups, [dict size $top_functions] used top spares, [llength $rows] rows in $table_file"
