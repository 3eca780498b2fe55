#==============================================================================
# netlist.tcl  Verilog netlist of a stage's checkpoint
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env NETLIST_STAGE place]

read_db $build_dir/$stage.odb

# Physical-only cells
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        set name [$cell getName]
        if {[string match bondpad* $name] || [string match sg13g2_Corner $name]
            || [string match sg13g2_Filler* $name] || [string match sg13g2_fill_* $name]
            || [string match sg13g2_decap_* $name]} {
            lappend physical $name
        }
    }
}

write_verilog -remove_cells $physical $build_dir/$stage.v
