# Routed slice as drawn, an abstract without merged shapes for the top's pin windows

read_db $::env(SLICE_DB)
write_abstract_lef -bloat_factor 0 $::env(SHAPES_LEF)
