# scp_top layout picture

# Read the kit, the partition and memory abstracts and the placed DEF
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and pins without the power grid
# The viewer leaves out cells smaller than about a pixel, so the 1270 um
# die is drawn at 0.2 um a pixel.
save_image -width 6400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
