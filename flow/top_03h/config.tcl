# ----------------------------------------------------------------------------
# config.tcl    revision 03h of the top, on revision 02h's database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. top config.tcl]

set base_build_dir       build/top_02h
set change_list          eco/revision_03h.list

# The tie nets of three west groups reach their registers on Metal2 to
# Metal5, as revision 02h's nets do
set change_layers        Metal2-Metal5
