# the partition as a block of the top: pins and supply straps kept, each layer that it uses closed
read_db $::env(PARTITION_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
