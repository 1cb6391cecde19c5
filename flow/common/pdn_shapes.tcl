# Supply shapes drawn after the grid generator, for rules that it does not follow

# The special wiring of a net on one layer, vias' metal included, as rectangles in database units
proc supply_rects {net layer_name} {
    set rects {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getName] eq $layer_name} {
                        lappend rects [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq $layer_name} {
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $rects
}

# Pads of the stacks from the M2 rails to the M5 straps
# Each stack leaves on M3 a pad as wide as its cuts and 34 nm tall, the M3 part of VIA34, so its
# two vertical edges are short edges in the sense of the design rule manual (Table 3.12.1): an M3
# wire beside one needs 25 nm (rule M3.S.2), where the router, by the technology LEF, keeps 18 nm
# from any edge of 25 nm or more. Each pad of 36 nm or less is drawn $height_um tall about its centre, so that all its
# edges are over 36 nm and the side-to-side spacing of rule M3.S.1 holds beside it.
# A wire's tip that faces the pad's top or bottom edge needs 25 nm as well (M3.S.2), but the
# technology LEF's end-of-line rule for M3 asks only 18 nm of a tip that faces a side (31 nm
# of one that faces another tip). So a routing obstruction as wide as
# the pad and 7 nm deep lies along each of those edges while the router works, and keeps tips
# 18 + 7 nm from the pad. The finish stage removes them (remove_pad_keepouts).
set pad_keepout_um 0.007

proc grow_short_supply_pads {layer_name height_um} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set layer [$tech findLayer $layer_name]
    set short [expr {round(0.036 * $dbu)}]
    set height [expr {round($height_um * $dbu)}]
    set grown 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set rects [supply_rects $net $layer_name]
        if {$rects eq {}} continue
        set wire [lindex [$net getSWires] 0]
        set shapes [odb::orSets [lmap rect $rects { odb::newSetFromRect {*}$rect }]]
        foreach polygon [odb::getPolygons $shapes] {
            set xs {}
            set ys {}
            foreach point [odb::getPoints $polygon] {
                lappend xs [$point getX]
                lappend ys [$point getY]
            }
            set y0 [tcl::mathfunc::min {*}$ys]
            set y1 [tcl::mathfunc::max {*}$ys]
            if {$y1 - $y0 > $short} continue
            set bottom [expr {($y0 + $y1 - $height) / 2}]
            set top [expr {$bottom + $height}]
            set left [tcl::mathfunc::min {*}$xs]
            set right [tcl::mathfunc::max {*}$xs]
            odb::dbSBox_create $wire $layer $left $bottom $right $top DRCFILL
            set keepout [expr {round($::pad_keepout_um * $dbu)}]
            odb::dbObstruction_create $block $layer $left [expr {$bottom - $keepout}] $right $bottom
            odb::dbObstruction_create $block $layer $left $top $right [expr {$top + $keepout}]
            incr grown
        }
    }
    puts "pdn: $grown supply pads on $layer_name drawn [expr {$height_um * 1000}] nm tall, with keep-outs for tips"
    return $grown
}

# The pads' keep-outs: the obstructions on the layer exactly as deep as a keep-out
proc remove_pad_keepouts {layer_name} {
    set block [ord::get_db_block]
    set depth [expr {round($::pad_keepout_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
        if {[$box yMax] - [$box yMin] != $depth} continue
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
    if {$removed == 0 || $removed % 2} {
        error "finish: $removed keep-outs of supply pads on $layer_name, where each pad has two"
    }
    puts "finish: $removed keep-outs of supply pads on $layer_name removed"
    return $removed
}

# Enclosure of the supply vias' cuts at strap ends
# Where a strap is cut short by a macro or a keep-out, the grid generator trims it back to its
# last via, and its end can then stop flush with that via's cut. The design rule manual asks each
# cut of V3 to V8 to be enclosed on at least two opposite sides by both its metals (rules
# V3.M3.EN.1, V3.M4.EN.2, V4.M4.EN.1, V4.M5.EN.2, V5.M5.EN.1 and on up, and V8.M8.EN.1 and
# V8.M9.EN.2). Where neither pair of sides is, the metal is drawn that far past the cut along the
# layer's direction, as wide as the cut.
set supply_cut_enclosures {
    V3 {M3 0.005 M4 0.011} V4 {M4 0.011 M5 0.011} V5 {M5 0.011 M6 0.011}
    V6 {M6 0.011 M7 0.011} V7 {M7 0.011 M8 0.011} V8 {M8 0.020 M9 0.020}
}

proc rect_covered {rect rects} {
    set rest [odb::subtractSet [odb::newSetFromRect {*}$rect] [odb::orSets [lmap r $rects { odb::newSetFromRect {*}$r }]]]
    return [expr {[llength [odb::getRectangles $rest]] == 0}]
}

proc enclose_supply_cuts {{fix 1}} {
    set drawn [enclose_supply_cuts_once $fix]
    if {$fix && [enclose_supply_cuts_once 0] > 0} {
        error "pdn: supply cuts remain short of their enclosure"
    }
    return $drawn
}

proc enclose_supply_cuts_once {fix} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set bucket [expr {5 * $dbu}]
    set drawn 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set wire [lindex [$net getSWires] 0]
        # metal of the net by layer, in buckets of 5 um
        set metal [dict create]
        set cuts {}
        foreach {cut_layer rules} $::supply_cut_enclosures {
            foreach rect [supply_rects $net $cut_layer] {
                lappend cuts [list $cut_layer $rect]
            }
            foreach {layer_name enclosure} $rules {
                if {[dict exists $metal $layer_name]} continue
                set buckets [dict create]
                foreach rect [supply_rects $net $layer_name] {
                    lassign $rect x0 y0 x1 y1
                    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
                        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
                            dict lappend buckets $i,$j $rect
                        }
                    }
                }
                dict set metal $layer_name $buckets
            }
        }
        foreach cut $cuts {
            lassign $cut cut_layer rect
            lassign $rect x0 y0 x1 y1
            foreach {layer_name enclosure} [dict get $::supply_cut_enclosures $cut_layer] {
                set e [expr {round($enclosure * $dbu)}]
                set near {}
                for {set i [expr {($x0 - $e) / $bucket}]} {$i <= ($x1 + $e) / $bucket} {incr i} {
                    for {set j [expr {($y0 - $e) / $bucket}]} {$j <= ($y1 + $e) / $bucket} {incr j} {
                        if {[dict exists $metal $layer_name $i,$j]} {
                            lappend near {*}[dict get $metal $layer_name $i,$j]
                        }
                    }
                }
                set across [list [expr {$x0 - $e}] $y0 [expr {$x1 + $e}] $y1]
                set along [list $x0 [expr {$y0 - $e}] $x1 [expr {$y1 + $e}]]
                if {[rect_covered $across $near] || [rect_covered $along $near]} continue
                set layer [$tech findLayer $layer_name]
                set sides [expr {[$layer getDirection] eq "VERTICAL" ? $along : $across}]
                puts "pdn: [$net getName] $cut_layer cut at ([expr {($x0 + $x1) / 2.0 / $dbu}], [expr {($y0 + $y1) / 2.0 / $dbu}]) not enclosed by $layer_name on two opposite sides"
                if {$fix} {
                    odb::dbSBox_create $wire $layer {*}$sides STRIPE
                }
                incr drawn
            }
        }
    }
    puts "pdn: $drawn enclosures of supply cuts [expr {$fix ? {drawn} : {short}}]"
    return $drawn
}
