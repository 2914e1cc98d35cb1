# ---------------------------------------------------------------------------
# spares.tcl : clusters of spare cells for metal-only changes
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc units {value} {
    expr {round($value * $::dbu)}
}

# ===========================================================================
# Cluster
# ===========================================================================
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
    error "no tie cell $::env(SPARE_TIE)"
}
set cluster {}
set cells_in_order [list [list tielo $tie_master]]
foreach entry $::env(SPARE_CLUSTER) {
    lassign [split $entry :] kind name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no spare cell $name"
    }
    lappend cluster [list $kind $master $count]
    for {set item 0} {$item < $count} {incr item} {
        lappend cells_in_order [list ${kind}_$item $master]
    }
}
set cluster_cells [llength $cells_in_order]

# A cluster takes two rows. Cells fill the lower row to half the width of
# all, then the upper one.
set total_width [tcl::mathop::+ {*}[lmap cell $cells_in_order {[lindex $cell 1] getWidth}]]
set layout {}
set offset 0
set line 0
foreach cell $cells_in_order {
    set width [[lindex $cell 1] getWidth]
    if {$line == 0 && 2 * ($offset + $width) > $total_width + $width} {
        set line 1
        set lower_width $offset
        set offset 0
    }
    lappend layout [list {*}$cell $line $offset]
    incr offset $width
}
set cluster_width [expr {max($lower_width, $offset)}]

# ===========================================================================
# Regions
# ===========================================================================
# The west end lies west of the first bank and the scan strip east of the
# last. The bands free of banks in y are the central channel between two
# bank rows, or the strips north and south of a single row.
set core      [$block getCoreArea]
set west_end  [$core xMax]
set east_end  [$core xMin]
set row_bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set west_end [expr {min($west_end, [$box xMin] - [$halo xMin])}]
    set east_end [expr {max($east_end, [$box xMax] + [$halo xMax])}]
    set band [list [expr {[$box yMin] - [$halo yMin]}] [expr {[$box yMax] + [$halo yMax]}]]
    if {$band ni $row_bands} {
        lappend row_bands $band
    }
}
set channel_lines {}
set free_low [$core yMin]
foreach band [concat [lsort -integer -index 0 $row_bands] [list [list [$core yMax] [$core yMax]]]] {
    lassign $band band_low band_high
    if {$band_low - $free_low > [units $::env(SPARE_BIN)]} {
        lappend channel_lines [expr {($free_low + $band_low) / 2}]
        puts "FLOW: spare regions: band free of banks [format %.2f [microns $free_low]] to\
            [format %.2f [microns $band_low]]"
    }
    set free_low [expr {max($free_low, $band_high)}]
}
if {$west_end >= $east_end || [llength $channel_lines] == 0} {
    error "no bank rows found"
}
puts "FLOW: spare regions: west end to [format %.2f [microns $west_end]], scan strip from\
    [format %.2f [microns $east_end]]"

# ===========================================================================
# Free row segments
# ===========================================================================
# Fixed cells, macros with their halos, hard and soft blockages and the
# scan strip keep spares out. The pin channels' density caps do not.
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blocked
}
lappend obstacles [list $east_end [$core yMin] [$core xMax] [$core yMax]]
puts "FLOW: [llength $obstacles] keep-outs for spares, $blocked of them blockages"

# Each row segment with the spans already taken in it
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach obstacle $obstacles {
        lassign $obstacle x1 y1 x2 y2
        if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
            lappend taken [list $x1 $x2]
        }
    }
    lappend segments [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $taken]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The segments directly above each one that share some of its span
set above {}
set by_bottom {}
set index 0
foreach segment $segments {
    dict lappend by_bottom [lindex $segment 2] $index
    incr index
}
set index 0
foreach segment $segments {
    lassign $segment row x_low y_low x_high y_high
    set found {}
    if {[dict exists $by_bottom $y_high]} {
        foreach other [dict get $by_bottom $y_high] {
            lassign [lindex $segments $other] other_row other_low other_bottom other_high
            if {$other_low < $x_high && $other_high > $x_low} {
                lappend found $other
            }
        }
    }
    dict set above $index $found
    incr index
}

# Free spans of a row segment, as {low high} pairs
proc free_spans {segment} {
    lassign $segment row x_low y_low x_high y_high taken
    set spans {}
    set from $x_low
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $x_high $x_high]]] {
        lassign $span span_low span_high
        set to [expr {min($span_low, $x_high)}]
        if {$to > $from} {
            lappend spans [list $from $to]
        }
        set from [expr {max($from, $span_high)}]
    }
    return $spans
}

# The free place nearest to (x, y) for a cluster on a segment and the one
# above it, as {lower upper x cost}, or {} within the search distance
proc free_place {x y width search} {
    global segments site_width above
    set best {}
    set index -1
    foreach segment $segments {
        incr index
        lassign $segment row x_low y_low x_high y_high taken
        set dy [expr {abs($y_high - $y)}]
        if {$dy > $search || ($best ne {} && $dy >= [lindex $best 3])} {
            continue
        }
        set wanted [expr {$x - $width / 2}]
        foreach upper [dict get $above $index] {
            foreach low_span [free_spans $segment] {
                foreach high_span [free_spans [lindex $segments $upper]] {
                    set from [expr {max([lindex $low_span 0], [lindex $high_span 0])}]
                    set to   [expr {min([lindex $low_span 1], [lindex $high_span 1])}]
                    set first [expr {$x_low + (($from - $x_low + $site_width - 1) / $site_width) * $site_width}]
                    set last  [expr {$x_low + (($to - $width - $x_low) / $site_width) * $site_width}]
                    if {$first > $last} {
                        continue
                    }
                    set snapped [expr {$x_low + round(($wanted - $x_low) / double($site_width)) * $site_width}]
                    set candidate [expr {min(max($snapped, $first), $last)}]
                    set cost [expr {$dy + abs($candidate + $width / 2 - $x)}]
                    if {$cost <= $search && ($best eq {} || $cost < [lindex $best 3])} {
                        set best [list $index $upper $candidate $cost]
                    }
                }
            }
        }
    }
    return $best
}

# ===========================================================================
# Cluster cells
# ===========================================================================
# Every input of a combinational spare, and the D pin of a spare flop, is
# on the cluster's tie-low net. Spare flops are clocked from the clock net
# and enabled from scan_en like every flop, and the stitch that follows
# takes them into the chains by location. The stitch, the tree builder and
# hold repair on the shift paths must connect pins of the spare flops,
# which no tool can do on a dont_touch cell (ODB-0369 in the stitch of the
# first trial), so only the combinational spares and the ties are
# dont_touch. Every stage checks that each spare keeps its master and place.
set clock_net [$block findNet clk]
set enable_net [$block findNet scan_en]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "no clk or scan_en net"
}

# One cluster at the free place nearest to (x, y). Its span is taken in
# its rows and in the rows above and below, so that clusters never touch.
set clusters {}
proc add_cluster {x y search} {
    global block segments layout cluster_width clock_net enable_net clusters
    set place [free_place $x $y $cluster_width $search]
    if {$place eq {}} {
        return 0
    }
    lassign $place lower upper cluster_x cost
    set lower_row [lindex $segments $lower 0]
    set upper_row [lindex $segments $upper 0]
    set bottom [lindex $segments $lower 2]
    set middle [lindex $segments $lower 4]
    set top    [lindex $segments $upper 4]

    # Spans taken, with a gap, from the row below to the row above
    set gap [units $::env(SPARE_GAP)]
    set span [list [expr {$cluster_x - $gap}] [expr {$cluster_x + $cluster_width + $gap}]]
    set height [expr {$middle - $bottom}]
    set index 0
    foreach segment $segments {
        lassign $segment row low segment_bottom high segment_top spans
        if {$segment_bottom < $top + $height && $segment_top > $bottom - $height \
                && $low < [lindex $span 1] && $high > [lindex $span 0]} {
            lappend spans $span
            lset segments $index 5 $spans
        }
        incr index
    }

    set prefix spare_[llength $clusters]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set centres {}
    foreach cell $layout {
        lassign $cell name master line offset
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        set row [expr {$line ? $upper_row : $lower_row}]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$cluster_x + $offset}] [expr {$line ? $middle : $bottom}]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$name eq "tielo"} {
                    $term connect $tie_net
                }
                continue
            }
            switch [$mterm getName] {
                CLK     { $term connect $clock_net }
                SE      { $term connect $enable_net }
                SI      { }
                default { $term connect $tie_net }
            }
        }
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    set xs [lmap centre $centres {lindex $centre 0}]
    set ys [lmap centre $centres {lindex $centre 1}]
    lappend clusters [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    if {[info exists ::density]} {
        add_density [lindex $span 0] [expr {$bottom - $height}] [lindex $span 1] [expr {$top + $height}]
    }
    return 1
}

# ===========================================================================
# Need and reach
# ===========================================================================
# The census of the one late change gives the spares of each kind that
# must lie within reach of a control unit, and a quarter of them of any
# other unit. A unit needs as many clusters in reach as its scarcest kind.
set need {}
foreach path $::env(SPARE_CENSUS) {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^need\s+(\S+)\s+([0-9]+)$} $line -> kind count]} {
            if {![dict exists $need $kind] || [dict get $need $kind] < $count} {
                dict set need $kind $count
            }
        }
    }
    close $file
}
set control_need 0
set other_need 0
foreach entry $cluster {
    lassign $entry kind master count
    if {![dict exists $need $kind]} {
        error "the census has no need for $kind"
    }
    set whole [dict get $need $kind]
    set quarter [expr {($whole + 3) / 4}]
    set control_need [expr {max($control_need, ($whole + $count - 1) / $count)}]
    set other_need [expr {max($other_need, ($quarter + $count - 1) / $count)}]
}
if {[dict size $need] != [llength $cluster] + 0} {
    error "the census lists [dict size $need] kinds, the cluster [llength $cluster]"
}

# Legalization moves the unit's cells a little, so the clusters are placed
# within a margin of the reach.
set reach [units [expr {$::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)}]]
puts "FLOW: spares within [microns $reach] um: $control_need clusters for a control unit, $other_need for any other"

# ===========================================================================
# Units
# ===========================================================================
# A unit's cells are the instances named under it: its registers and
# macros. Control units come first, and the smallest of each class first,
# so that the clusters placed for a small unit serve the larger ones
# around it.
set units {}
foreach inst [$block getInsts] {
    if {![regexp {^((?:[a-z]+\\?\[[0-9]+\\?\]\.)?u_[a-z_]+)\.} [$inst getName] -> unit]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend units $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach unit $::env(SPARE_CONTROL_UNITS) {
    if {![dict exists $units $unit]} {
        error "no cells of control unit $unit"
    }
}
proc by_size {names} {
    global units
    lmap entry [lsort -integer -index 0 [lmap unit $names {list [llength [dict get $units $unit]] $unit}]] {
        lindex $entry 1
    }
}
set others [lmap unit [dict keys $units] {expr {$unit in $::env(SPARE_CONTROL_UNITS) ? [continue] : $unit}}]
set order [concat [by_size $::env(SPARE_CONTROL_UNITS)] [by_size [lsort $others]]]

# The unit's cell nearest to the middle of the square of half the reach
# that holds most of its cells
proc densest {points} {
    global reach
    set side [expr {max(1, $reach / 2)}]
    set bins {}
    foreach point $points {
        dict lappend bins [list [expr {[lindex $point 0] / $side}] [expr {[lindex $point 1] / $side}]] $point
    }
    set best {}
    dict for {bin members} $bins {
        if {$best eq {} || [llength $members] > [llength [lindex $best 1]]} {
            set best [list $bin $members]
        }
    }
    lassign [lindex $best 0] column line
    set middle_x [expr {($column + 0.5) * $side}]
    set middle_y [expr {($line + 0.5) * $side}]
    set nearest [lindex [lsort -real -index 0 [lmap point [lindex $best 1] {
        list [expr {abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y)}] {*}$point}]] 0]
    lrange $nearest 1 2
}

# A cluster counts for a unit only when the centre of each of its cells is
# in reach of one cell of the unit. The reach check judges every spare on
# its own, and the cells at the ends of a cluster lie up to half its width
# beyond its centre.
proc in_reach {points} {
    global clusters reach
    set count 0
    foreach box $clusters {
        lassign $box x_low y_low x_high y_high
        foreach point $points {
            lassign $point x y
            if {max(abs($x - $x_low), abs($x - $x_high)) + max(abs($y - $y_low), abs($y - $y_high)) <= $reach} {
                incr count
                break
            }
        }
    }
    return $count
}

# ===========================================================================
# Cell density
# ===========================================================================
# Clusters go where global placement left the most room, so that the
# legalizer moves few cells of the design for them. The density of a bin
# is the share of its area that cells and macros take.
set bin [units $::env(SPARE_BIN)]
set density {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x_low [$box xMin]
    set y_low [$box yMin]
    set x_high [$box xMax]
    set y_high [$box yMax]
    for {set column [expr {$x_low / $bin}]} {$column * $bin < $x_high} {incr column} {
        for {set line [expr {$y_low / $bin}]} {$line * $bin < $y_high} {incr line} {
            set width [expr {min($x_high, ($column + 1) * $bin) - max($x_low, $column * $bin)}]
            set height [expr {min($y_high, ($line + 1) * $bin) - max($y_low, $line * $bin)}]
            dict set density "$column $line" [expr {([dict exists $density "$column $line"] ? \
                [dict get $density "$column $line"] : 0.0) + double($width) * $height / ($bin * $bin)}]
        }
    }
}

proc bin_density {column line} {
    global density
    expr {[dict exists $density "$column $line"] ? [dict get $density "$column $line"] : 0.0}
}

# Shares within a tenth count as equal, so that distance decides between them
proc share {column line} {
    expr {round([bin_density $column $line] * 10) / 10.0}
}

# A cluster in the least dense bin whose centre lies within the radius of
# (x, y), the nearer of two equal bins first. Its cells count in its bin.
proc add_cluster_near {x y radius} {
    global bin core cluster_width density
    set candidates {}
    set reach_bins [expr {$radius / $bin + 1}]
    for {set column [expr {$x / $bin - $reach_bins}]} {$column <= $x / $bin + $reach_bins} {incr column} {
        for {set line [expr {$y / $bin - $reach_bins}]} {$line <= $y / $bin + $reach_bins} {incr line} {
            set centre_x [expr {$column * $bin + $bin / 2}]
            set centre_y [expr {$line * $bin + $bin / 2}]
            set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
            if {$distance > $radius || $centre_x < [$core xMin] || $centre_x > [$core xMax]
                    || $centre_y < [$core yMin] || $centre_y > [$core yMax]} {
                continue
            }
            lappend candidates [list [share $column $line] $distance $column $line]
        }
    }
    try_candidates $candidates
}

# The candidates as {share distance column line}, the least dense first and
# the nearer of two equal shares first
proc try_candidates {candidates} {
    global bin
    foreach candidate [lsort -real -index 1 [lsort -real -index 0 $candidates]] {
        lassign $candidate share distance column line
        if {[add_cluster [expr {$column * $bin + $bin / 2}] [expr {$line * $bin + $bin / 2}] $bin]} {
            return 1
        }
    }
    return 0
}

# The cluster, its gaps and the rows above and below it count in the
# density of every bin they cover, so that the next cluster goes elsewhere.
proc add_density {x_low y_low x_high y_high} {
    global bin density
    for {set column [expr {$x_low / $bin}]} {$column * $bin < $x_high} {incr column} {
        for {set line [expr {$y_low / $bin}]} {$line * $bin < $y_high} {incr line} {
            set width [expr {min($x_high, ($column + 1) * $bin) - max($x_low, $column * $bin)}]
            set height [expr {min($y_high, ($line + 1) * $bin) - max($y_low, $line * $bin)}]
            dict set density "$column $line" [expr {[bin_density $column $line] + double($width) * $height / ($bin * $bin)}]
        }
    }
}

# The bins of the core whose centre lies within the reach, less one bin,
# of the centre of a bin that holds cells of the unit. A cluster placed
# within a bin of such a centre is then in reach of those cells.
proc reach_area {points} {
    global bin reach core
    set occupied {}
    foreach point $points {
        dict set occupied [list [expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]] 1
    }
    set steps [expr {max(0, $reach / $bin - 1)}]
    set area {}
    foreach key [dict keys $occupied] {
        lassign $key column line
        for {set across -$steps} {$across <= $steps} {incr across} {
            set up [expr {$steps - abs($across)}]
            for {set along -$up} {$along <= $up} {incr along} {
                set x [expr {($column + $across) * $bin + $bin / 2}]
                set y [expr {($line + $along) * $bin + $bin / 2}]
                if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
                    dict set area [list [expr {$column + $across}] [expr {$line + $along}]] 1
                }
            }
        }
    }
    dict keys $area
}

# ===========================================================================
# Placement
# ===========================================================================
# A line of clusters along each band free of banks first, where the
# forward and return paths of every bank pass. Then each unit short of clusters
# gets them in the least dense bins within reach of any of its cells,
# nearest its densest group of cells where shares are equal. Packed beside
# the densest group, they took 49 ps from the miss handler's worst path in
# the first trial and 60 ps in a later one.
set channel_step [units $::env(SPARE_CHANNEL_PITCH)]
set columns [expr {int(($east_end - $west_end) / $channel_step)}]
foreach channel_y $channel_lines {
    for {set column 0} {$column < $columns} {incr column} {
        add_cluster_near [expr {$west_end + $channel_step / 2 + $column * $channel_step}] $channel_y \
            [expr {$channel_step / 2}]
    }
}
set base [llength $clusters]

foreach unit $order {
    set points [dict get $units $unit]
    set wanted [expr {$unit in $::env(SPARE_CONTROL_UNITS) ? $control_need : $other_need}]
    set have [in_reach $points]
    if {$have >= $wanted} {
        continue
    }
    lassign [densest $points] anchor_x anchor_y
    set area [reach_area $points]
    set added 0
    while {$have < $wanted} {
        set candidates [lmap entry $area {
            lassign $entry column line
            set centre_x [expr {$column * $bin + $bin / 2}]
            set centre_y [expr {$line * $bin + $bin / 2}]
            list [share $column $line] [expr {abs($centre_x - $anchor_x) + abs($centre_y - $anchor_y)}] $column $line
        }]
        if {![try_candidates $candidates]} {
            error "no free place for a spare cluster within reach of $unit"
        }
        incr added
        set have [in_reach $points]
    }
    puts "FLOW: $unit: $added clusters added, $have in reach"
}

connect_supplies

set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr cells
    }
}
set number [llength $clusters]
set spares [expr {$number * $cluster_cells}]
puts "FLOW: $base channel clusters and [expr {$number - $base}] for units:"
puts "FLOW: $number spare clusters of $cluster_cells cells in two rows, [microns $cluster_width] um wide:\
    $spares spares, [format %.1f [expr {100.0 * $spares / $cells}]]% of $cells cells"

write_stage_output
