# Layout picture with the routing congestion heat map
read_db $::env(LEVEL_DB)
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Nets/*" visible false
save_image -resolution 0.25 $::env(IMAGE)
