# Global placement

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
open_stage $build_dir/3_5_slices.odb
read_flow_sdc
set_wire_parasitics

# Place in the functional mode, with the resizer kept off the test controls. Their buffer trees are built once the
# chains are stitched, and until then the unbuffered scan enable with its 15,000 loads would dominate every timing figure.
set test_ports [get_ports [list $scan_enable_port $scan_mode_port]]
set_case_analysis 0 $test_ports
set test_nets [get_nets [lmap port [list $scan_enable_port $scan_mode_port] {
  [[[ord::get_db_block] findBTerm $port] getNet] getName
}]]
set_dont_touch $test_nets

set modes {}
if {$place_timing_driven} {
  lappend modes -timing_driven -timing_driven_net_reweight_overflow $place_timing_overflows
}
if {$place_routability_driven} { lappend modes -routability_driven }

# Stop once the cells are spread coarsely, buffer the high-fanout and long nets there, and finish the placement with the
# buffers as ordinary cells. The placer so sees the repaired netlist that its timing-driven checkpoints would give it.
timed global_place_to_repair_overflow {
  global_placement -density $place_density -overflow $place_repair_overflow {*}$modes
}
# The scan enable's pins come off its net for the repair and go back after it. Its wire was estimated again after
# each resize of a scan flop, a Steiner tree of 16,265 pins each time: on run R15's input the repair took 2,177 s of
# the stage's 2,386. With the pins off it took 26 to 96 s and resized and buffered as before (949 cells resized,
# 3,532 buffers on 1,620 nets), and the stage took 403 s; the placement differs in detail, with setup at -226.1 ps
# (TNS -127,189.5) against -226.9 ps (-127,768.0). The enable is held at 0 and kept from the resizer, so the repair
# has no use for its pins.
set scan_enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
unset_dont_touch [get_nets [$scan_enable_net getName]]
set scan_enable_pins [$scan_enable_net getITerms]
foreach iterm $scan_enable_pins { $iterm disconnect }
estimate_parasitics -placement
timed repair_design {
  repair_design
}
foreach iterm $scan_enable_pins { $iterm connect $scan_enable_net }
set_dont_touch $test_nets
puts "global_place: [llength $scan_enable_pins] scan enable pins taken off for the repair and connected again"
timed global_place_final {
  global_placement -density $place_density -skip_initial_place {*}$modes
}

estimate_parasitics -placement

# Connect the supplies of the cells that this stage added
global_connect

# Report in the functional mode, since the test control trees are not built yet
report_stage_timing global_place
unset_dont_touch $test_nets
write_checkpoint $build_dir/4_1_global_place.odb
