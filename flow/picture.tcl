# Small layout picture from a DEF

source flow/settings/common.tcl

set def_file [env_or PICTURE_DEF $result_dir/3_place.def]
set image [env_or PICTURE_PNG [file rootname $def_file].png]

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $def_file

# Supply nets hidden, so cells and macros show
save_image -width [env_or PICTURE_WIDTH 1000] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
