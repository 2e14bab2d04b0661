source flow/settings.tcl
set lef $::env(ABSTRACT_LEF)

read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set faults {}

# the abstract, read back beside the layout
read_lef $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "lef check: $lef has no macro $top"
}
if {[$die xMin] || [$die yMin] || [$master getWidth] != $width || [$master getHeight] != $height} {
  lappend faults "outline [$master getWidth] x [$master getHeight] against the die [$die xMin] [$die yMin] $width $height"
}

proc shapes {pins method} {
  set found {}
  foreach pin $pins {
    foreach box [$pin $method] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $found
}

# every pin on its edge and layer as placed, supplies on TopMetal1
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "pin $name missing"
    continue
  }
  set placed [shapes [$bterm getBPins] getBoxes]
  set written [shapes [$mterm getMPins] getGeometry]
  if {$placed ne $written} {
    lappend faults "pin $name has [lrange $written 0 2] against [lrange $placed 0 2] as placed"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$mterm getSigType] ne [$bterm getSigType] || [lsort -unique [lmap shape $written {lindex $shape 0}]] ne "TopMetal1"} {
      lappend faults "supply pin $name is not a [$bterm getSigType] pin on TopMetal1 only"
    }
    puts "lef check: $name [llength $written] shapes on TopMetal1"
    continue
  }
  foreach shape $written {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 != 0 && $y0 != 0 && $x1 != $width && $y1 != $height} {
      lappend faults "pin $name off the edge at $x0 $y0"
    }
  }
  incr signals
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend faults "[llength [$master getMTerms]] pins in the abstract against [llength [$block getBTerms]] in the layout"
}

# Metal1 to Metal5 closed over the whole die, TopMetal2 open
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "TopMetal2"} {
    lappend faults "obstruction on TopMetal2"
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $covered} {
    lappend faults "$layer not blocked over the whole die"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "lef check: $fault"
  }
  error "lef check: [llength $faults] fault(s) in $lef"
}
puts "lef check: $signals signal pins on their edge and layer as placed, die blocked on [lsort -unique $covered], TopMetal2 open"
