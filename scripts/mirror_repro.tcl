# Repair-stage reproducibility probe

source flow/common.tcl
source flow/corners.tcl

set probe_dir $::env(REPRO_DIR)
set probe_tag $::env(REPRO_TAG)
file mkdir $probe_dir

# Write every instance's name, location, orientation and status, in database order
proc dump_placement {name} {
  global probe_dir probe_tag
  set file $probe_dir/$probe_tag.$name.txt
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $out "[$inst getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  close $out
  puts "repro: $probe_tag $name placement in $file"
}

# Wrap the legalization steps so that the stage script runs as it is
rename detailed_placement stage_detailed_placement
rename optimize_mirroring stage_optimize_mirroring

proc detailed_placement {args} {
  global probe_dir probe_tag
  if {$::env(REPRO_FROM) eq "cts"} {
    write_db $probe_dir/$probe_tag.before_legalize.odb
    puts "repro: $probe_tag checkpoint before legalization"
  }
  stage_detailed_placement {*}$args
  dump_placement legalized
}

proc optimize_mirroring {args} {
  global probe_dir probe_tag
  stage_optimize_mirroring {*}$args
  dump_placement mirrored
  write_def $probe_dir/$probe_tag.mirrored.def
  puts "repro: $probe_tag mirrored DEF written"
}

# Run the whole stage from the clock tree, or only its legalization from a probe checkpoint
if {$::env(REPRO_FROM) eq "cts"} {
  source flow/cts_repair.tcl
} else {
  open_stage_corners $::env(REPRO_FROM)
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}
