source flow/kit.tcl
read_db $build/macros.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
    stop_flow "the scan enable pad drives no net"
}

# SWAP
# The scan flop is made beside the plain one, takes over its nets and then its name. The scan input stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# LEFTOVER REGISTERS
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dl|sdfbb)} $master_name]} {
        stop_flow "[$inst getName] ($master_name) has no scan twin"
    }
}
puts "scan swap: $swapped flops"

write_db $build/scan.odb
