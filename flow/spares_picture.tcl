set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $out/4_spares.def

# SPARE POOL
# At this stage only the macros, taps and spares are placed, so the clusters stand out as the only cells.
save_image -width 1800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  $out/4_spares.png
