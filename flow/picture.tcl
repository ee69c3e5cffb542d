# Layout picture of a level's database for the run records
source flow/setup.tcl
read_stage $::env(PICTURE_DB)
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
