# SLVT swap for the share check's failing case

source flow/common.tcl

foreach name {SLVT_SWAP_ODB SLVT_SWAP_OUT} {
  if {![info exists ::env($name)]} { error "set $name" }
}
open_stage $::env(SLVT_SWAP_ODB)

# Swap every second LVT logic cell to its SLVT twin, which has the same footprint
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL" || [incr count] % 2} continue
  if {[$inst swapMaster $master]} { incr swapped }
}
puts "slvt_share_swap: $swapped of $count LVT cells swapped to SLVT"

write_db $::env(SLVT_SWAP_OUT)
puts "slvt_share_swap: $::env(SLVT_SWAP_OUT) written"
