# Slow and fast corners

# Corners of the stages after the clock tree: the kit's slow and fast libraries
set signoff_corners {slow SS fast FF}

proc read_corner_libraries {} {
  global tech_lef cell_lefs macro_lefs place_vts platform_dir signoff_corners
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}[dict keys $signoff_corners]
  dict for {corner kit_corner} $signoff_corners {
    foreach vt [concat $place_vts RVT] {
      foreach lib [cell_libs $vt $kit_corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib [macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage_corners {odb} {
  read_corner_libraries
  read_db $odb
  set_cell_restrictions
}
