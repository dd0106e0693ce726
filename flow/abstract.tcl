# -----------------------------------------------------------------------------
# abstract.tcl  Abstract LEF of the final block
# -----------------------------------------------------------------------------

read_db $::env(IN_DB)
file mkdir [file dirname $::env(OUT_LEF)]

# Each layer in use becomes one obstruction over the extent of its shapes
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
