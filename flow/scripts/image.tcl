# macro placement picture: instances, pins and supply straps
read_db $::env(TVE_ODB)
save_image -resolution 0.1 $::env(TVE_IMAGE)
