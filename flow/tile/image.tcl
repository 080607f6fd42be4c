# Layout picture of a saved database

read_db $::env(TILE_IMAGE_ODB)
save_image -resolution 0.1 $::env(TILE_IMAGE_PNG)
