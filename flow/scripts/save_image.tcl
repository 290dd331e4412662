# ============================================================================
# save_image.tcl  Layout picture of a database
# ============================================================================

read_db $::env(IMAGE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible $::env(IMAGE_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(IMAGE_POWER)
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Blockages/*" visible true

gui::fit
save_image -resolution 2.0 $::env(IMAGE_PNG)
exit
