# Layout picture of a globally routed database
# Heat maps need the GUI, which does not start here, so the picture shows the
# placement and the route guides are summed in the congestion table instead.
read_db $::env(LEVEL_DB)
save_image -resolution 0.4 $::env(IMAGE)
