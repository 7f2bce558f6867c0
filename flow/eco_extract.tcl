# Extraction for the timing ECO

# Extract in a session of its own, whose database is not written. The extractor orders every wire it reads again
# (run R19: R17's routing extracted in the ECO's session came back as joined paths, 16 of whose short end segments the
# GDS writer dropped, and sign-off's LVS failed on them), and a round that keeps wires must keep them as routed.
source flow/common.tcl
source flow/settings/finish.tcl
source flow/eco_round.tcl
open_stage $build_dir/$eco_input.odb

source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
timed extract_parasitics {
  extract_parasitics -ext_model_file $finish_rcx_rules
}
write_spef $build_dir/${eco_prefix}_extracted.spef
puts "eco_extract: wrote $build_dir/${eco_prefix}_extracted.spef"
