foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set stage [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "place"}]
read_def $::env(FLOW_BUILD)/$stage.def

save_image -width 480 $::env(FLOW_BUILD)/$stage.png
