source $::env(FLOW_DIR)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "8_grt"}]
set picture_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : $out}]

source $::env(FLOW_DIR)/procs.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $out/$stage.def

# GLOBAL ROUTE
# The heat map needs a global route in this session. It is routed again with the flow's layers and
# adjustments, so the map shows the same demand as the flow's router, though not the same routes.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M3 $pin_layer_adjustment
set_global_routing_layer_adjustment M4-$max_routing_layer $upper_layer_adjustment
global_route -allow_congestion

# MIDDLE REGION
# Between the top of the south band and the bottom of the north band, over the whole core width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [middle_region $block] middle_lly middle_ury
set area [lmap value [list [$core xMin] [expr {$middle_lly - 5 * $dbu}] [$core xMax] [expr {$middle_ury + 5 * $dbu}]] {
  expr {$value / double($dbu)}
}]

# PICTURE
# Horizontal congestion only, because every edge over capacity in the flow's report is a horizontal one.
gui::set_heatmap Routing Direction Horizontal
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $picture_dir/$stage.congestion.png
