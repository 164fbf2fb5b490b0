# ----------------------------------------------------------------------------
# config.tcl    revision 04h of the top, on revision 03h's database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. top config.tcl]

set base_build_dir       build/top_03h
set change_list          eco/revision_04h.list

# The new nets reach the register file on Metal2 to Metal5, as revision
# 03h's nets do
set change_layers        Metal2-Metal5
