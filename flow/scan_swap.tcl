# Scan flop swap, ahead of the power grid and placement

# The scan twin has two pins more, which the database refuses to swap in
# place, so each flop is made again under its own name with its nets.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_swap $master_name]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable

    # Until the chains are stitched each flop shifts its own output, so no
    # scan input is left open and the netlist stays comparable with the RTL
    if {[dict exists $nets Q]} {
        [$flop findITerm SCD] connect [dict get $nets Q]
    }
    incr swapped
}
puts "scan_swap: $swapped flops now scan flops, SCE on scan_en, SCD on the flop's own Q until stitching"

# Clock gates that synthesis adds on register enables come with their test
# enable tied low, which stops their registers in shift. They take scan_en
# too, and tie cells left without a load go.
set regated 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr regated
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {!$loads} { odb::dbNet_destroy $net }
        }
    }
    if {!$loads} { odb::dbInst_destroy $inst }
}
puts "scan_swap: $regated clock gates now take scan_en"
