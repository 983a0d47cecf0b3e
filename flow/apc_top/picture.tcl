# PLACEMENT PICTURE
# The placed top with its macros, pins and blockages, and without the supply
# grid, which would hide the cells. It needs QT_QPA_PLATFORM=offscreen.
set stage_dir $::env(TOP_DIR)
read_db $stage_dir/3_place.odb

save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $stage_dir/apc_top_place.png
