# Scan chains stitched by location on the placed design

source [file join [file dirname [info script]] setup.tcl]

read_db $env(PREVIOUS_DIR)/3_place.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_swap]

# Clock of each scan flop
# The clock pin is followed back through clock gates and buffers to a port.
# Before the tree every gate hangs on the port's net, so this is short.
proc clock_port {net} {
    set start $net
    while {[$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "stitch: clock net [$start getName] has no driver" }
        set inst [$driver getInst]
        set input NULL
        foreach name {CLK A} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} { set input $iterm }
        }
        if {$input eq "NULL"} { error "stitch: clock net [$start getName] comes from [$inst getName], no gate or buffer" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set flops {vclk {} pclk {}}
set port_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $port_of $key]} { dict set port_of $key [clock_port $clock_net] }
    lassign [$inst getLocation] x y
    dict lappend flops [dict get $port_of $key] [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "stitch: [llength [dict get $flops vclk]] vclk and [llength [dict get $flops pclk]] pclk scan flops"

# Order by location
# A set of flops is cut into strips of equal count by x, and the chain runs up
# the first strip, down the next and so on. With an even strip count it starts
# and ends on the south side, where the scan pins are.
proc snake {flops strips} {
    set sorted [lsort -real -index 1 $flops]
    set size [expr {int(ceil([llength $sorted] / double($strips)))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $sorted [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real $direction -index 2 $part]
    }
    return $order
}

# Cut a list into count parts whose lengths differ by one at most
proc split_even {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

# Chains 0 to 14 take vclk in vertical bands of equal count, west to east,
# and chain 15 takes the whole pclk domain.
set vclk_chains 15
set strips_per_chain 8
set chains {}
foreach band [split_even [lsort -real -index 1 [dict get $flops vclk]] $vclk_chains] {
    lappend chains [lmap flop [snake $band $strips_per_chain] { lindex $flop 0 }]
}
lappend chains [lmap flop [snake [dict get $flops pclk] 2] { lindex $flop 0 }]

# A synchroniser's first stage may go metastable, so it never ends a chain
foreach index [lsearch -all [lmap chain $chains { string match *sync_q1* [[lindex $chain end] getName] }] 1] {
    set chain [lindex $chains $index]
    lset chains $index [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
}

# Output net of a flop, made if the flop drives nothing
proc output_net {flop} {
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$flop getId]"]
        $iterm connect $net
    }
    return $net
}

# Stitch
# Each scan input gets a buffer at its pin. Each scan output is driven by a
# buffer that the RTL's constant reaches, so that buffer is moved over to
# the chain's last flop, and a tie cell left without loads is removed.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set chain 0
foreach flops_of_chain $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$in_port getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous
    set pin [$in_port getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] + 20 * $dbu}]
    $buffer setPlacementStatus PLACED

    foreach flop $flops_of_chain {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $flop]
    }

    set driver [[[$out_port getNet] getFirstOutput] getInst]
    set driver_input [$driver findITerm A]
    set constant [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $previous
    if {[$constant getITermCount] == 1} {
        set tie [[$constant getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $constant
    }

    puts "stitch: chain $chain has [llength $flops_of_chain] flops, [[lindex $flops_of_chain 0] getName] to [[lindex $flops_of_chain end] getName]"
    incr chain
}

# Wires to and from the pins, and the new loads on flop outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $results/4_stitch.odb
write_def $results/4_stitch.def
write_verilog $results/4_stitch.v
