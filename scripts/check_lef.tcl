# Abstract against the routed database

source flow/config.tcl

foreach name {LEFCHECK_ODB LEFCHECK_LEF} {
  if {![info exists ::env($name)]} { error "check_lef: set $name" }
}
read_db $::env(LEFCHECK_ODB)
set block [ord::get_db_block]
read_lef -library $::env(LEFCHECK_LEF)
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} { error "check_lef: $::env(LEFCHECK_LEF) holds no macro $design_top" }
puts "check_lef: $::env(LEFCHECK_LEF) read against $::env(LEFCHECK_ODB)"

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_lef: FAIL $message"
}
proc microns {box} {
  lmap value $box { format %.3f [ord::dbu_to_microns $value] }
}

# Outline
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [$die dx]
set height [$die dy]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "size [microns [list [$master getWidth] [$master getHeight]]] um against the die's [microns [list $width $height]] um"
}
puts "check_lef: size [microns [list [$master getWidth] [$master getHeight]]] um, die [microns [list $width $height]] um"

# Pins: the same names, and on each the same shapes on the same layers, relative to the die's corner
proc edge {box} {
  global width height
  lassign $box left bottom right top
  if {$bottom == 0} { return south }
  if {$top == $height} { return north }
  if {$left == 0} { return west }
  if {$right == $width} { return east }
  return inside
}
set shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
}
set abstract {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend abstract [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set counts {}
foreach name [lsort [dict keys $shapes]] {
  if {![dict exists $abstract $name]} {
    fail "pin $name of the database is missing from the abstract"
    continue
  }
  set expected [lsort [dict get $shapes $name]]
  set found [lsort [dict get $abstract $name]]
  if {$expected ne $found} {
    set first [lindex $expected 0]
    set other [lindex $found 0]
    fail "pin $name: [lindex $other 0] [microns [lrange $other 1 4]] in the abstract, [lindex $first 0] [microns [lrange $first 1 4]] in the database"
  }
  foreach shape $expected {
    set layer [lindex $shape 0]
    set where [expr {$layer eq "M9" ? "over the block" : "at the [edge [lrange $shape 1 4]] edge"}]
    dict incr counts "$layer $where"
  }
}
foreach name [lsort [dict keys $abstract]] {
  if {![dict exists $shapes $name]} { fail "pin $name of the abstract is not in the database" }
}
puts "check_lef: [dict size $shapes] pins in the database, [dict size $abstract] in the abstract"
dict for {where count} $counts { puts "check_lef: $count pin shapes on $where" }
if {[dict exists $counts "M4 at the inside edge"] || [dict exists $counts "M5 at the inside edge"]} {
  fail "a signal pin lies off the die's edge"
}

# Obstructions: M1 to M7 whole, M8 as the block's straps, nothing else
set blocked {}
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer] || [list 0 0 $width $height] ni [dict get $blocked $layer]} {
    fail "$layer is not obstructed over the whole block"
  }
}
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
        lappend straps [list [expr {[$wire xMin] - $x0}] [expr {[$wire yMin] - $y0}] [expr {[$wire xMax] - $x0}] [expr {[$wire yMax] - $y0}]]
      }
    }
  }
}
if {![dict exists $blocked M8] || [lsort $straps] ne [lsort [dict get $blocked M8]]} {
  fail "the M8 obstructions are not the block's [llength $straps] M8 straps"
}
foreach layer [dict keys $blocked] {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8}} { fail "the abstract obstructs $layer" }
}
puts "check_lef: obstructions on [lsort [dict keys $blocked]]"

if {[llength $failures]} {
  error "check_lef: [llength $failures] differences"
}
puts "check_lef: PASS"
