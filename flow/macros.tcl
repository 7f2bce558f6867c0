# Macro placement

source flow/common.tcl
source flow/settings/floorplan.tcl
open_stage $build_dir/3_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Collect the macros by master, in name order
set pool {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict lappend pool [$master getName] $inst }
}
dict for {master insts} $pool {
  set named {}
  foreach inst $insts { lappend named [list [$inst getName] $inst] }
  dict set pool $master [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

proc master_width {name} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $name] getWidth]]
}

proc master_height {name} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $name] getHeight]]
}

# Gap between two columns: a pin channel where pins face into it, else room for the halos
proc column_gap {west east} {
  global macro_pin_channel macro_back_gap
  if {[lindex $west 1] eq "MY" || [lindex $east 1] eq "R0"} { return $macro_pin_channel }
  return $macro_back_gap
}

set split [lsearch -exact $macro_columns central]
set west_columns [lrange $macro_columns 0 [expr {$split - 1}]]
set east_columns [lrange $macro_columns [expr {$split + 1}] end]

# Lay out the west group from the west edge, eastward
set placements {}
set x [expr {$core_left + $macro_edge_column}]
if {[lindex $west_columns 0 1] eq "R0"} { set x [expr {$x + $macro_pin_channel}] }
set previous {}
foreach column $west_columns {
  if {[llength $previous]} { set x [expr {$x + [column_gap $previous $column]}] }
  lappend placements [list $column $x]
  set x [expr {$x + [master_width [lindex $column 0]]}]
  set previous $column
}
set central_west $x

# Lay out the east group from the east edge, westward
set x [expr {$core_right - $macro_edge_column}]
if {[lindex $east_columns end 1] eq "MY"} { set x [expr {$x - $macro_pin_channel}] }
set next {}
foreach column [lreverse $east_columns] {
  if {[llength $next]} { set x [expr {$x - [column_gap $column $next]}] }
  set x [expr {$x - [master_width [lindex $column 0]]}]
  lappend placements [list $column $x]
  set next $column
}
set central_east $x

set central [expr {$central_east - $central_west}]
if {$central < $macro_central_min} {
  error [format "central channel %.2f um is under %.2f um" $central $macro_central_min]
}

# Place each column flush with the south core edge, stacking where a column holds several
foreach placement $placements {
  lassign $placement column x
  lassign $column master orientation count
  for {set i 0} {$i < $count} {incr i} {
    set insts [dict get $pool $master]
    if {![llength $insts]} { error "no $master left for the south band" }
    set inst [lindex $insts 0]
    dict set pool $master [lrange $insts 1 end]
    set y [expr {$core_bottom + $i * ([master_height $master] + $macro_stack_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "macro %-40s %-20s %s at %.3f %.3f" [$inst getName] $master $orientation $x $y]
  }
}
dict for {master insts} $pool {
  if {[llength $insts]} { error "[llength $insts] $master macros have no place in the south band" }
}
puts [format "macros: central channel %.2f to %.2f um" $central_west $central_east]

write_checkpoint $build_dir/3_2_macros.odb
