# Final report settings

# Routed database that the final stage starts from
set finish_source_odb $build_dir/6_3_fill.odb

# Extraction rules of the kit, one set for every corner
set finish_rcx_rules $platform_dir/rcx_patterns.rules

# Paths kept in the timing reports, by group
set finish_report_paths 5
