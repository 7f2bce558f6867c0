# SLVT share check

source flow/common.tcl

set odb [expr {[info exists ::env(SLVT_ODB)] ? $::env(SLVT_ODB) : "$build_dir/final.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25.0}]
if {![file exists $odb]} {
  puts "slvt_share: FAIL missing database $odb"
  exit 1
}
open_stage $odb
puts "slvt_share: $odb read"

# Count the standard cells by threshold flavour. Fillers, decaps and taps carry no logic, so they are left out.
set cells 0
set left_out 0
set flavours {L 0 SL 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    puts "slvt_share: FAIL cell $name is of no known threshold flavour"
    exit 1
  }
  incr cells
  dict incr flavours $flavour
}
if {$cells == 0} {
  puts "slvt_share: FAIL no standard cells in $odb"
  exit 1
}

set slvt [dict get $flavours SL]
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d standard cells, %d fillers, decaps and taps left out" $cells $left_out]
puts [format "slvt_share: LVT %d, SLVT %d, RVT %d" [dict get $flavours L] $slvt [dict get $flavours R]]
if {$share > $limit} {
  puts [format "slvt_share: FAIL %.2f%% of the standard cells are SLVT (%d of %d), over %.2f%%" $share $slvt $cells $limit]
  exit 1
}
puts [format "slvt_share: PASS %.2f%% of the standard cells are SLVT (%d of %d), limit %.2f%%" $share $slvt $cells $limit]
