# abstract of the routed top for chip integration
read_db $::env(TVE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(TVE_LEF)
