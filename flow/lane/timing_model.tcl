# ----------------------------------------------------------------------------
# timing_model.tcl    lane timing view of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common load.tcl]

read_db $build_dir/final.odb

# The model is written without set_driving_cell. With it, the clock port's
# driver counts into every arc, and the top would count it again.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/${design}_$corner.lib
