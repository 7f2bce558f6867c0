# Pin placement

source flow/common.tcl
source flow/settings/pins.tcl
open_stage $build_dir/3_3_pdn.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Port names matching a pattern, in bit order
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend found [list [regsub {\[\d+\]$} $name ""] $index $name]
  }
  if {![llength $found]} { error "no port matches $pattern" }
  return [lmap entry [lsort -index 0 [lsort -index 1 -integer $found]] { lindex $entry 2 }]
}

# Supply straps on a layer, as intervals across the edge that pins must keep clear of
proc strap_intervals {layer vertical} {
  set intervals {}
  set clearance [[[ord::get_db_tech] findLayer $layer] getSpacing]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
        if {$vertical} {
          lappend intervals [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend intervals [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return $intervals
}

# Spread pins in order over a stretch of one edge, each on a free track of the layer
proc place_edge {names edge lo hi} {
  global pins_hor_layer pins_ver_layer pins_length die
  set vertical [expr {$edge in {top bottom}}]
  set layer [expr {$vertical ? $pins_ver_layer : $pins_hor_layer}]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set lo [ord::microns_to_dbu $lo]
  set hi [ord::microns_to_dbu $hi]
  set blocked [strap_intervals $layer $vertical]
  set free {}
  foreach track $tracks {
    if {$track < $lo || $track > $hi} continue
    set clear 1
    foreach interval $blocked {
      if {$track >= [lindex $interval 0] && $track <= [lindex $interval 1]} { set clear 0; break }
    }
    if {$clear} { lappend free $track }
  }
  set count [llength $names]
  if {[llength $free] < 2 * $count} {
    error "$edge edge from [ord::dbu_to_microns $lo] to [ord::dbu_to_microns $hi] um has [llength $free] free tracks for $count pins"
  }
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set inset [expr {$pins_length / 2.0}]
  set step [expr {double([llength $free]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set track [ord::dbu_to_microns [lindex $free [expr {int(($i + 0.5) * $step)}]]]
    switch $edge {
      top    { set location [list $track [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]] }
      bottom { set location [list $track [expr {[ord::dbu_to_microns [$die yMin]] + $inset}]] }
      left   { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $inset}] $track] }
      right  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $track] }
    }
    set size [expr {$vertical ? [list $width $pins_length] : [list $pins_length $width]}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um" $count $edge [ord::dbu_to_microns $lo] [ord::dbu_to_microns $hi]]
}

# Find the south band and its central channel from the placed macros
set band_top 0
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set band_top [expr {max($band_top, [$box yMax])}]
  lappend spans [list [$box xMin] [$box xMax]]
}
set spans [lsort -integer -index 0 $spans]
set central {0 0}
set reach [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
  if {[lindex $span 0] - $reach > [lindex $central 1] - [lindex $central 0]} {
    set central [list $reach [lindex $span 0]]
  }
  set reach [expr {max($reach, [lindex $span 1])}]
}
set band_top [ord::dbu_to_microns $band_top]
lassign [lmap x $central { ord::dbu_to_microns $x }] central_west central_east
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Sample stream on the north edge in bit order, its handshake in the middle
set smp_data [ports smp_data*]
set half [expr {[llength $smp_data] / 2}]
set north [concat [lrange $smp_data 0 [expr {$half - 1}]] [ports smp_valid] [ports smp_last] [ports smp_tag*] \
  [ports smp_ready] [lrange $smp_data $half end]]
place_edge $north top [expr {$core_left + $pins_edge_margin}] [expr {$core_right - $pins_edge_margin}]

# Pass-through on the west and east edges above the south band. Routed within the band, its 272 wires took a quarter
# of M6 over the macros, the only horizontal layer there, and global routing overflowed (run R7).
set core_top [ord::dbu_to_microns [$core yMax]]
place_edge [ports dl_in*] left [expr {$band_top + $pins_edge_margin}] [expr {$core_top - $pins_edge_margin}]
place_edge [ports dl_out*] right [expr {$band_top + $pins_edge_margin}] [expr {$core_top - $pins_edge_margin}]

# Clocks, reset and test in the middle of the central channel, the layer stream west of them and AHB east
set control [concat [ports clk] [ports hclk] [ports rst_n] [ports test_se] [ports test_mode] [ports scan_in*] [ports scan_out*]]
set third [expr {($central_east - $central_west) / 3.0}]
set control_west [expr {$central_west + $third}]
set control_east [expr {$central_east - $third}]
place_edge $control bottom $control_west $control_east
place_edge [concat [ports lyr_data*] [ports lyr_last] [ports lyr_valid] [ports lyr_ready]] bottom \
  [expr {$central_west - $pins_south_extend}] $control_west
place_edge [concat [ports ahb_h*]] bottom $control_east [expr {$central_east + $pins_south_extend}]

# Every port must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    error "port [$bterm getName] has no place"
  }
}

write_checkpoint $build_dir/3_4_pins.odb
