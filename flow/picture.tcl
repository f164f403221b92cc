set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(PLACED_DEF)

# The supply grid would cover the cells, so it stays out of the picture, as do taps, pins and names.
# The detailed view draws the standard cells, which are under two pixels tall at this width.
save_image -width 520 \
    -display_option [list "Shape Types/Routing/*" false] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Names false} \
    -display_option [list "Misc/Detailed view" true] \
    $::env(PICTURE)
