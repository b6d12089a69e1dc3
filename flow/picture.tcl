set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_place"}]
read_def $out/$stage.def

# PLACEMENT VIEW
# The supply mesh and the taps are hidden, so that cells, macros, halos and blockages show.
# Below about 1,500 pixels across the cells are no longer drawn, so a smaller copy is scaled from this one.
if {$stage eq "5_place"} {
  save_image -width 2000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {Instances/Physical/* false} \
    $out/$stage.png
} else {
  save_image -width 2000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $out/$stage.png
}
