# ROUTED PICTURE
# The routed bank without fill and supply grid, which would hide the cells and
# the signal wires. It needs QT_QPA_PLATFORM=offscreen.
set stage_dir $::env(BANK_DIR)
read_db $stage_dir/6_final.odb

save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $stage_dir/apc_bank_routed.png
