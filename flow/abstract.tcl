read_db $::env(FINAL_ODB)

# Every layer that the layout uses is blocked over the whole outline, and
# the block's own grid reaches M9, so the top routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
