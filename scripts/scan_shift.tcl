read_db $::env(SCAN_SHIFT_DB)

# Physical-only cells carry no logic and have no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[string match *_fill_* $name] || [string match *_decap_* $name] || [string match *_filler* $name]} {
            lappend physical $name
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
