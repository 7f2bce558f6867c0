# Synthesis

source flow/config.tcl
source flow/settings/synth.tcl
yosys -import

set work $build_dir/synth
file mkdir $work $report_dir

# Unpack the Liberty that ABC and the flop mapper read
proc unpacked {file} {
  global work
  set name [file rootname [file tail [string map {.gz ""} $file]]]
  set plain $work/$name.lib
  if {![file exists $plain]} {
    if {[file extension $file] eq ".gz"} {
      exec gzip -dc $file > $plain
    } else {
      file copy $file $plain
    }
  }
  return $plain
}

set map_libs {}
foreach vt $synth_abc_vts {
  foreach file [cell_libs $vt SS] { lappend map_libs [unpacked $file] }
}
set flop_lib [unpacked [lindex [cell_libs LVT SS] end]]
set gate_lib [unpacked [lindex [cell_libs RVT SS] end]]
set lib_args [concat {*}[lmap file $map_libs { list -liberty $file }]]
set dont_use_args [concat {*}[lmap cell [concat $dont_use_cells $synth_dont_use] { list -dont_use $cell }]]

# Read cells and macros as black boxes
foreach file [concat $map_libs [list $gate_lib] [macro_libs]] {
  read_liberty -lib -overwrite $file
}

# Read the RTL named by the design description
set handle [open design.json]
set description [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list]} {
  error "design.json has no files list"
}
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]
foreach file $rtl_files {
  if {![file exists $file]} { error "missing RTL file $file" }
}
read_slang --top $design_top --keep-hierarchy --ignore-assertions --blackboxed-module $synth_clock_gate_module {*}$rtl_files
hierarchy -check -top $design_top

# Replace the clock gate wrapper by the kit's gate cell
techmap -map flow/clock_gate_map.v
hierarchy -top $design_top

# Map register arrays to flops word by word. The memory passes of synth would widen the words and pull registers into
# read ports, so that flops lose the names of their array elements, and FSM recoding is off for the same reason: the
# RTL equivalence check pairs registers by name.
yosys proc
memory_collect
memory_map

# Leave reads past the end of an array undefined, as in the RTL
setundef -undriven -undef

# Elaborate and optimize with the hierarchy kept for the unit report
synth -top $design_top -booth -noabc -nofsm -nordff -run :fine

# Map to gates, keeping don't-cares so that no flops are merged. A merge of flops with equal next states holds only
# from their first clock, and it leaves RTL registers without a partner in the equivalence check. Flops that hold a
# constant are still removed.
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
opt_dff -nodffe -nosdff
opt_clean
chformal -remove
delete t:\$print

# Name each flop after the register bit it holds
splitnets -driver
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge -keepdc
opt_dff -nodffe -nosdff
opt_clean -purge

# Map flops, then logic
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $work/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_abc_driver"
puts $handle "set_load $synth_abc_load_ff"
close $handle
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_abc_delay_ps -constr $constraints {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Report cells and area by module, with submodules counted in
tee -o $report_dir/synth_hierarchy.txt stat {*}$lib_args -liberty $gate_lib -top $design_top -hierarchy
tee -q -o $report_dir/synth_hierarchy.json stat {*}$lib_args -liberty $gate_lib -top $design_top -hierarchy -json

# Flatten for placement and write the netlist
flatten
opt_clean -purge
tee -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty $gate_lib
tee -o $report_dir/synth_check.txt check -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
