foreach lib $::env(CLOCK_TRUNK_LIB) {
  read_liberty $lib
}
read_db $::env(CLOCK_TRUNK_DB)
foreach sdc $::env(CLOCK_TRUNK_SDC) {
  read_sdc $sdc
}
source build/grade/clock_ndr.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
set items [odb::dbWireShapeItr]

proc where {net layer x0 y0 x1 y1} {
  set corners [lmap value [list $x0 $y0 $x1 $y1] {format %.3f [expr {$value / double($::dbu)}]}]
  return "[$net getName] $layer ([lindex $corners 0] [lindex $corners 1]) ([lindex $corners 2] [lindex $corners 3])"
}

# first trunk net with two wires of 5 um or more at the rule width
set chosen {}
foreach net [clock_trunk_nets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set long {}
  $items begin [$net getWire]
  while {[$items next $shape] && [llength $long] < 2} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set rule [expr {round([dict get $::clock_trunk_width $layer] * $dbu)}]
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    if {$layer in $::clock_trunk_layers && min($dx, $dy) >= $rule && max($dx, $dy) >= 5 * $dbu} {
      lappend long [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {[llength $long] == 2} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  error "clock trunk break: no trunk net has two long wires at the rule width"
}
lassign $long moved narrowed

# The net is redrawn as special wires, as the router may hold a trunk net, so that the report reads both kinds.
# One long wire goes to Metal3 and the other is cut to minimum width.
set expected {}
set swire [odb::dbSWire_create $chosen ROUTED]
$items begin [$chosen getWire]
while {[$items next $shape]} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    continue
  }
  set layer [$shape getTechLayer]
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {$box eq $moved} {
    set layer [$tech findLayer Metal3]
    lappend expected "off Metal4 and Metal5: [where $chosen Metal3 {*}$box]"
    set moved {}
  } elseif {$box eq $narrowed} {
    lassign $box x0 y0 x1 y1
    set minimum [$layer getWidth]
    if {$x1 - $x0 < $y1 - $y0} {
      set x0 [expr {($x0 + $x1 - $minimum) / 2}]
      set x1 [expr {$x0 + $minimum}]
    } else {
      set y0 [expr {($y0 + $y1 - $minimum) / 2}]
      set y1 [expr {$y0 + $minimum}]
    }
    set box [list $x0 $y0 $x1 $y1]
    set wide [expr {$minimum / double($dbu)}]
    lappend expected "narrower than [dict get $::clock_trunk_width [$layer getName]] um:\
      [where $chosen [$layer getName] {*}$box] is $wide um"
    set narrowed {}
  }
  odb::dbSBox_create $swire $layer {*}$box NONE
}
odb::dbWire_destroy [$chosen getWire]
$chosen setSpecial

write_db $::env(CLOCK_TRUNK_OUT)
set stream [open $::env(CLOCK_TRUNK_EXPECT) w]
puts $stream [join $expected \n]
close $stream
puts "clock trunk break: [$chosen getName] redrawn as special wires"
puts [join $expected \n]
