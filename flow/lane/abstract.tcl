# ----------------------------------------------------------------------------
# abstract.tcl    lane abstract for the top level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common load.tcl]

read_db $build_dir/final.odb

# Every layer the lane uses is closed over its whole outline, so the top
# routes around it and meets only the pins
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
