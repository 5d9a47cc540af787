# ASAP7 files used by both levels

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t

# Threshold flavours, the first one gives taps, ties and the clock tree
set kit_flavours {L SL R}
set kit_flavour_names {L LVT SL SLVT R RVT}

set kit_cell_lefs {}
foreach flavour $kit_flavours {
  lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty of one corner (SS or FF) in every flavour
proc kit_cell_libs {corner} {
  global kit_lib_dir kit_flavours kit_flavour_names
  set files {}
  foreach flavour $kit_flavours {
    set vt [dict get $kit_flavour_names $flavour]
    lappend files \
      $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# Memories, typical view only
set kit_macros {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}
set kit_macro_lefs [lmap macro $kit_macros { string cat $kit_dir/lef/$macro.lef }]

# A level can draw its memories from run-time copies of their LEF in MACRO_LEF_DIR.
if {[info exists ::env(MACRO_LEF_DIR)]} {
  set kit_macro_lefs [lmap lef $kit_macro_lefs {
    set copy [file join $::env(MACRO_LEF_DIR) [file tail $lef]]
    expr {[file exists $copy] ? $copy : $lef}
  }]
}
set kit_macro_libs [lmap macro $kit_macros { string cat $kit_lib_dir/$macro.lib }]

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and scan flops come in only by the swap after the floorplan.
# The fractional drive strengths crowd the pins and are kept out as the platform does.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_clock_gate ICGx2_ASAP7_75t_R
