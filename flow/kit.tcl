# ASAP7 views used by synthesis and layout

set kit_dir $::env(PLATFORM_DIR)
set kit_lib_dir $kit_dir/lib/NLDM

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_lefs [lmap master $macro_masters { file join $kit_dir lef $master.lef }]
set macro_libs [lmap master $macro_masters { file join $kit_lib_dir $master.lib }]

# Threshold flavours in order of preference, and their cell suffixes
set vt_order {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

# Standard-cell Liberty of one corner (SS, TT or FF), flavours in vt_order, arrays last
proc kit_libs {corner} {
  global kit_lib_dir vt_order macro_libs
  set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set files {}
  foreach vt $vt_order {
    foreach {family date} $families {
      set base $kit_lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib
      lappend files [expr {[file exists $base] ? $base : "$base.gz"}]
    }
  }
  concat $files $macro_libs
}
