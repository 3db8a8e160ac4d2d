# ASAP7 views read by synthesis and by every layout stage

set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Flavours by file tag: LEF and GDS use R, L and SL, Liberty the full name
set vt_tags {RVT R LVT L SLVT SL}

proc cell_lefs {vts} {
  lmap vt $vts { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $::platform_dir [dict get $::vt_tags $vt] }
}

proc cell_gds {vts} {
  lmap vt $vts { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $::platform_dir [dict get $::vt_tags $vt] }
}

# Corner is SS, TT or FF
proc cell_libs {corner vts} {
  set files {}
  foreach vt $vts {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $files
}

# The fakeram views have one Liberty file for every corner
proc macro_lef {name} { return $::platform_dir/lef/$name.lef }
proc macro_lib {name} { return $::platform_dir/lib/NLDM/$name.lib }
