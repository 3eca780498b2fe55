#==============================================================================
# picture.tcl  Small PNG of a layout stage
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage   [setting_from_env PICTURE_STAGE place]
set picture [setting_from_env PICTURE_FILE $report_dir/$stage.png]
set width   [setting_from_env PICTURE_WIDTH 1200]

read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
read_lef $bond_lef
read_lef $sram_lef
read_def $build_dir/$stage.def

# Supply nets hidden, so that cells, macros and pads show
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture
puts "Picture: $picture"
