set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(BUILD_DIR)/final.def

# cells and signal routing, with the M9 straps hidden
set options {}
foreach layer {M8 M9 V8} {
  lappend options -display_option [list Layers/$layer false]
}
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image {*}$options -width $width $::env(PICTURE)
