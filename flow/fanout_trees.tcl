# Balanced buffer trees for the scan-enable and reset nets
#
# Left to repair_design, scan_en (38,478 SCE pins) and the reset nets behind
# the synchronisers' test bypass (up to 1,891 RESET_B pins each) became
# chains: 52 buffers on scan_en and 27 on the write banks' reset in run 015,
# which led the placed slack (-1.900 and -0.457 ns). Here each such net gets a
# tree built by recursive bisection of its pins: clusters of at most
# $fanout_tree_cluster pins, nearest first, each driven by a buffer at its
# centre, and the same again for the buffers, level by level, until the
# driver has at most that many loads. The fanout limit of 8 holds at every
# level, and every pin sees the same number of buffers.

# Nets with more than $fanout_tree_min_loads loads, nearly all of them reset
# or scan-enable pins, and not driven by a tie cell (repair_tie_fanout serves
# those)
proc fanout_tree_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads 0
        set control 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {[[$iterm getMTerm] getName] in {RESET_B SCE}} { incr control }
        }
        if {$loads <= $::fanout_tree_min_loads || $control < 0.95 * $loads} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        lappend nets $net
    }
    return $nets
}

# Centre of an instance, in database units
proc fanout_tree_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits {item x y} entries into clusters of at most $size, halving along the
# longer side of their bounding box, with whole clusters on the first side
proc fanout_tree_bisect {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set clusters [expr {($count + $size - 1) / $size}]
    set first [expr {($clusters / 2) * $size}]
    concat [fanout_tree_bisect [lrange $sorted 0 $first-1] $size] \
        [fanout_tree_bisect [lrange $sorted $first end] $size]
}

# Builds the tree of one net; returns the number of buffers added
proc fanout_tree_build {block net tag} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend items [list $iterm {*}[fanout_tree_centre [$iterm getInst]]]
    }
    set level 0
    set added 0
    while {[llength $items] > $::fanout_tree_cluster} {
        set master_name [lindex $::fanout_tree_buffers [expr {min($level, [llength $::fanout_tree_buffers] - 1)}]]
        set master [[ord::get_db] findMaster $master_name]
        set next {}
        set index 0
        foreach cluster [fanout_tree_bisect $items $::fanout_tree_cluster] {
            set name "${tag}_l${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $output
            [$buffer findITerm A] connect $net
            set xsum 0
            set ysum 0
            foreach item $cluster {
                lassign $item iterm x y
                $iterm disconnect
                $iterm connect $output
                incr xsum $x
                incr ysum $y
            }
            set x [expr {$xsum / [llength $cluster] - [$master getWidth] / 2}]
            set y [expr {$ysum / [llength $cluster] - [$master getHeight] / 2}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] {*}[fanout_tree_centre $buffer]]
            incr index
            incr added
        }
        set items $next
        incr level
    }
    puts "fanout tree: [$net getName] ($tag), $added buffers in $level levels"
    return $added
}

proc fanout_trees {} {
    set block [ord::get_db_block]
    set total 0
    set index 0
    foreach net [fanout_tree_nets $block] {
        incr total [fanout_tree_build $block $net "fotree$index"]
        incr index
    }
    puts "fanout trees: $index nets, $total buffers"
}
