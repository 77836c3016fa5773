source flow/kit.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_verilog build/flow/synth/pyr_chip.v
link_design pyr_chip

# DIE AND CORE
# The core is 7819 sites by 926 rows, and its lower left corner lies on the routing grid and on a row boundary.
initialize_floorplan -site CoreSite -die_area {0 0 4505 4250} -core_area {374.88 378.0 4128.0 3878.28}

# TRACKS
# Metal1 to Metal5 get one grid that matches the cell pins, which the kit's default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD ROWS
# The pad rows start 140 um inside the die, which leaves room for the bond pads and the seal ring.
make_fake_io_site -name pad_corner_site -width 180 -height 180
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site pad_corner_site -offset 140

# PADS
set pad_table [open flow/pads.tsv]
gets $pad_table
set pads_by_side {}
while {[gets $pad_table line] >= 0} {
    lassign [split $line \t] side position instance
    dict lappend pads_by_side $side [list $position $instance]
}
close $pad_table

dict for {side pads} $pads_by_side {
    set ordered [lmap entry [lsort -integer -index 0 $pads] {lindex $entry 1}]
    place_pads -row IO_[string toupper $side] {*}$ordered
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# BOND PADS
set pad_cells [get_cells u_pad_*]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells
remove_io_rows

# PAD TERMINALS
# Each port gets one pin, on Metal5 over its bond pad. The bond pad placement leaves a terminal on TopMetal2, above
# the signal layers, and a second one would make two pins for one port, which the router's checker refuses.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set terminals 0
foreach bond [$block getInsts] {
    if {[[$bond getMaster] getName] ne "bondpad_70x70"} {
        continue
    }
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach old_pin [$bterm getBPins] {
            odb::dbBPin_destroy $old_pin
        }
        set pin [odb::dbBPin_create $bterm]
        set box [$bond getBBox]
        odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr terminals
    }
}
if {$terminals != 44} {
    stop_flow "made $terminals pad terminals, expected 44"
}

write_db $build/floorplan.odb
