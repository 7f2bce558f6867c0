# Slice placement check

source flow/settings/slices.tcl

proc fail {message} {
  puts "check_slices: FAIL $message"
  exit 1
}

# Open the database, or check the one that a flow stage has open
if {[info exists ::env(CHECK_ODB)]} {
  if {![file isfile $::env(CHECK_ODB)]} { fail "no database $::env(CHECK_ODB)" }
  read_db $::env(CHECK_ODB)
  set source $::env(CHECK_ODB)
} elseif {[ord::get_db_block] ne "NULL"} {
  set source "the open block"
} else {
  fail "set CHECK_ODB to the database to check"
}
if {![file isfile $slice_map]} { fail "no slice map $slice_map" }
puts "check_slices: $source against $slice_map"

# Index the instances by their plain names
set block [ord::get_db_block]
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

# Group the map entries: broadcast, one group a lane, and the pass-through stages
proc group_of {name} {
  global slice_bcast_register slice_passthru
  foreach {register port edge} $slice_passthru {
    if {[string match "$register\\\[*" $name]} { return "pass-through [lindex [split $register .] end]" }
  }
  if {[string match "$slice_bcast_register\\\[*" $name]} { return broadcast }
  if {[regexp {g_lane\[(\d+)\]} $name -> lane]} { return "lane $lane" }
  return other
}

# Measure every register against its map position
set missing {}
set unplaced {}
set far {}
set counts {}
set worst {}
set beyond {}
set handle [open $slice_map]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  lassign [split $line \t] name x y
  if {![dict exists $by_name $name]} {
    lappend missing $name
    continue
  }
  set inst [dict get $by_name $name]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced $name }
  lassign [$inst getLocation] ix iy
  set distance [expr {hypot([ord::dbu_to_microns $ix] - $x, [ord::dbu_to_microns $iy] - $y)}]
  set group [group_of $name]
  dict incr counts $group
  if {![dict exists $worst $group] || $distance > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $distance $name]
  }
  if {$distance > 1.0} {
    dict incr beyond $group
    lappend far [list $distance $name]
  }
}
close $handle

# Report by group, the pass-through columns last
set groups [lsort [dict keys $counts]]
set ordered [concat [lsearch -all -inline -not $groups pass-through*] [lsearch -all -inline $groups pass-through*]]
foreach group $ordered {
  lassign [dict get $worst $group] distance name
  set over [expr {[dict exists $beyond $group] ? [dict get $beyond $group] : 0}]
  puts [format "check_slices: %-24s %5d registers, worst %.3f um (%s), %d beyond 1 um" \
    $group [dict get $counts $group] $distance $name $over]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
  puts [format "check_slices:   %.3f um  %s" {*}$entry]
}

# Judge
set problems {}
if {[llength $missing]} { lappend problems "[llength $missing] map entries missing from the netlist ([lindex $missing 0])" }
if {[llength $unplaced]} { lappend problems "[llength $unplaced] registers unplaced ([lindex $unplaced 0])" }
if {[llength $far]} { lappend problems "[llength $far] registers more than 1 um from their map positions" }
foreach group {broadcast {lane 0} {pass-through in_stage} {pass-through out_stage}} {
  if {![dict exists $counts $group]} { lappend problems "the map places no $group register" }
}
if {[dict exists $counts other]} { lappend problems "[dict get $counts other] map entries belong to no known group" }
if {[llength $problems]} { fail [join $problems "; "] }
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "check_slices: PASS, $total registers within 1 um of their map positions"
