# Layout picture of the first global route
read_db $::env(TOP_RESULTS)/5_1_grt.odb
save_image -resolution 1.0 $::env(TOP_REPORTS)/5_1_grt.png
