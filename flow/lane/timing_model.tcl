# ----------------------------------------------------------------------------
# timing_model.tcl    lane timing view of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common load.tcl]

read_db $build_dir/6_detail_place.odb

# The model is written from a copy of the constraints without
# set_driving_cell. With it, the clock port's driver counts into every arc,
# and the top would count it again.
set model_dir $build_dir/model
file mkdir $model_dir
foreach name [list $design.func.sdc $design.ports.sdc] {
  set source [open constraints/$name r]
  set target [open $model_dir/$name w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}
read_sdc $model_dir/$design.func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/${design}_$corner.lib
