read_db $::env(IMAGE_DB)

# Standard cells are drawn only in the detailed view, and a resolution in um
# per pixel keeps the picture small.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.5}]
save_image -resolution $resolution \
  -display_option {Nets/* false} \
  -display_option {Instances/* true} \
  -display_option {Instances/Physical/* false} \
  -display_option [list "Misc/Detailed view" true] \
  $::env(IMAGE_FILE)
