# PICTURE
# The placed or the routed top with its macros, pins and blockages, and
# without the supply grid, which would hide the cells. The routed picture
# leaves out fill as well. It needs QT_QPA_PLATFORM=offscreen.
set stage_dir $::env(TOP_DIR)
set databases {place 3_place.odb routed 6_final.odb}
set picture $::env(TOP_PICTURE)
read_db $stage_dir/[dict get $databases $picture]

save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $stage_dir/apc_top_$picture.png
