# The 1.2 base's top written as DEF: the start of [frozen] in the top's ECO configuration.
# signoff stops on a start database that equals the final one byte for byte, as the top's
# does, since release 1.2 changes only the slices that the top takes as macros.
read_db $::env(TVE_ODB)
write_def $::env(TVE_DEF)
