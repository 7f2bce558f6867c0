# Slice map generator

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/slices.tcl
open_stage $build_dir/3_4_pins.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Start the north part above the macros and their halos
set north_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set north_bottom [expr {max($north_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]] + $macro_halo)}]
  }
}

# Index the flop bits by register: {register {bit name}}
set registers {}
set widths {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  dict set widths $name [[$inst getMaster] getWidth]
  if {[regexp {^(.*)\[(\d+)\]_reg$} $name -> register bit]} {
    dict set registers $register $bit $name
  } elseif {[regexp {^(.*)_reg$} $name -> register]} {
    dict set registers $register 0 $name
  }
}

# Band extents from north to south
set bands {}
set top $core_top
set height [expr {$core_top - $north_bottom}]
foreach {band share} $slice_bands {
  set bottom [expr {$top - $share * $height}]
  dict set bands $band [list $bottom $top]
  set top $bottom
}

# Rows of one band at a pitch of the band's width over its bit columns. A register wider than the columns is taken as an
# array of equal elements, the widest that fit, one row each; bits closer than the minimum pitch go to interleaved rows.
proc band_rows {names columns} {
  global slice_margin slice_min_pitch core_left core_right registers
  set width [expr {$core_right - $core_left - 2 * $slice_margin}]
  set pitch [expr {$width / $columns}]
  set ways [expr {int(ceil($slice_min_pitch / $pitch))}]
  set rows {}
  foreach register $names {
    set bits [lsort -integer [dict keys [dict get $registers $register]]]
    set size [expr {[lindex $bits end] + 1}]
    set element $size
    while {$element > $columns || $size % $element} { incr element -1 }
    for {set base 0} {$base < $size} {incr base $element} {
      for {set way 0} {$way < $ways} {incr way} {
        set row {}
        foreach bit $bits {
          set column [expr {$bit - $base}]
          if {$column < 0 || $column >= $element || $column % $ways != $way} continue
          set x [expr {$core_left + $slice_margin + ($column + 0.5) * $pitch}]
          lappend row [list [dict get $registers $register $bit] $x]
        }
        if {[llength $row]} { lappend rows $row }
      }
    }
  }
  return $rows
}

proc lane_registers {lane} {
  global slice_lane_path slice_lane_registers registers
  set path [format $slice_lane_path $lane]
  set names {}
  foreach pattern $slice_lane_registers {
    set matched [lsort -dictionary [dict keys $registers [string map {[ \\[ ] \\]} $path].$pattern]]
    if {![llength $matched]} { error "lane $lane has no register $pattern" }
    lappend names {*}$matched
  }
  return $names
}

set entries {}
proc add_rows {band rows} {
  global bands entries floorplan_row_height
  lassign [dict get $bands $band] bottom top
  set step [expr {($top - $bottom) / [llength $rows]}]
  set index 0
  foreach row $rows {
    set y [expr {$top - ($index + 0.5) * $step}]
    foreach entry $row { lappend entries [list {*}$entry $y] }
    incr index
  }
  puts [format "slices: %s holds %d rows, %.2f um apart" $band [llength $rows] $step]
}

# Broadcast register under the sample pins
if {![dict exists $registers $slice_bcast_register]} { error "no register $slice_bcast_register" }
add_rows bcast [band_rows [list $slice_bcast_register] [dict size [dict get $registers $slice_bcast_register]]]

# Lanes, with one bit pitch for all registers of a lane
foreach band [dict keys $bands lane*] {
  set lane [string range $band 4 end]
  add_rows $band [band_rows [lane_registers $lane] $slice_lane_columns]
}

# Row pieces and fixed cells of each row, in database units, for the pass-through columns
set site [ord::microns_to_dbu $floorplan_site_width]
set pitch [ord::microns_to_dbu $floorplan_row_height]
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
set fixed_cells {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
}

# Legal x nearest to x in the row at y: on the site grid of the row piece that holds it, and clear of taps
proc column_x {y x width} {
  global row_pieces fixed_cells site
  if {![dict exists $row_pieces $y]} { error "no row at [ord::dbu_to_microns $y] um" }
  foreach piece [dict get $row_pieces $y] {
    lassign $piece low high
    if {$x < $low || $x + $width > $high} continue
    set x [expr {$low + round(($x - $low) / double($site)) * $site}]
    set spans [expr {[dict exists $fixed_cells $y] ? [dict get $fixed_cells $y] : {}}]
    for {set step 0} {$step < 100} {incr step} {
      foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
        if {$candidate < $low || $candidate + $width > $high} continue
        set clear 1
        foreach span $spans {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set clear 0; break }
        }
        if {$clear} { return $candidate }
      }
    }
  }
  error "no free site near [ord::dbu_to_microns $x] um in the row at [ord::dbu_to_microns $y] um"
}

# Pass-through registers in the edge columns north of the macros, as wide as the south band's edge columns. Each bit goes to the row nearest its pin, or the next row up when the bit below
# holds that row, so that the column stays bit-ordered with one bit a row.
set column_width [expr {$macro_edge_column - $macro_halo}]
set core_bottom [$core yMin]
foreach {register port edge} $slice_passthru {
  if {![dict exists $registers $register]} { error "no register $register" }
  set bits [lsort -integer [dict keys [dict get $registers $register]]]
  set left [expr {$edge eq "west" ? $core_left : $core_right - $column_width}]
  set previous -1
  set worst 0.0
  set lowest ""
  foreach bit $bits {
    set name [dict get $registers $register $bit]
    set bterm [$block findBTerm "$port\[$bit\]"]
    if {$bterm eq "NULL"} { error "$name has no port $port\[$bit\]" }
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set index [expr {max(round(($pin_y - $pitch / 2.0 - $core_bottom) / $pitch), $previous + 1)}]
    set y [expr {$core_bottom + $index * $pitch}]
    if {$y + $pitch > [$core yMax]} { error "$name falls above the core" }
    set width [dict get $widths $name]
    set x [column_x $y [ord::microns_to_dbu [expr {$left + ($column_width - [ord::dbu_to_microns $width]) / 2.0}]] $width]
    lappend entries [list $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set worst [expr {max($worst, abs($y + $pitch / 2.0 - $pin_y))}]
    if {$lowest eq ""} { set lowest $y }
    set previous $index
  }
  puts [format "slices: %s holds %d bits in the %s column (%.2f um wide), rows from %.2f to %.2f um, at most %.3f um off their pins" \
    $register [llength $bits] $edge $column_width [ord::dbu_to_microns $lowest] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {round($worst)}]]]
}

set handle [open $slice_map w]
puts $handle "# Slice map, generated by flow/gen_slice_map.tcl: register bit, x and y of its target in um"
foreach entry $entries {
  puts $handle [format "%s\t%.3f\t%.3f" {*}$entry]
}
close $handle
puts "slices: [llength $entries] registers written to $slice_map"
