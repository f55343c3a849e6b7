# ---------------------------------------------------------------------------
# spare_cells.tcl  Spare modules on a grid, tied off and fixed
# ---------------------------------------------------------------------------

# The flow sources hooks inside a procedure, so the procedures below share these by name.
global block db micron core prefix pitch dense_pitch tied_high fanout layout cluster_rows cluster_width \
    rows row_ys row_height site bucket keep_out offsets step_x tile_cells tile_dense samples full_tile modules reach

set block   [ord::get_db_block]
set db      [ord::get_db]
set micron  [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set prefix  $::env(SPARE_PREFIX)
set pitch   [expr {round($::env(SPARE_PITCH) * $micron)}]
set dense_pitch [expr {round($::env(SPARE_DENSE_PITCH) * $micron)}]

foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
        utl::error FLW 940 "spare cell [$inst getName] exists before the insertion"
    }
}

# ---------------------------------------------------------------------------
# Module content
# ---------------------------------------------------------------------------

# Each input sits at the value that turns off its cell's series stack: high
# on the OR-type cells, whose pull-up is in series, low elsewhere.
set tied_high {NOR2x1 OR2x2 OAI22x1 OA22x2}
set fanout    $::env(SPARE_TIE_FANOUT)

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# {kind base count} in the order the cluster's rows are filled
set content {}
foreach {base count} [concat $::env(SPARE_FLOPS) $::env(SPARE_LOGIC)] {
    lappend content [list [string tolower $base] $base $count]
}
set high_loads 0
set low_loads 0
foreach entry $content {
    lassign $entry kind base count
    set loads [expr {$count * [llength [input_pins [$db findMaster ${base}_ASAP7_75t_L]]]}]
    if {$base in $tied_high} {
        incr high_loads $loads
    } else {
        incr low_loads $loads
    }
}
set high_ties [expr {($high_loads + $fanout - 1) / $fanout}]
set low_ties  [expr {($low_loads + $fanout - 1) / $fanout}]
lappend content [list tiehix1 TIEHIx1 $high_ties] [list tielox1 TIELOx1 $low_ties]

# Cells of a module in four rows of about equal width, flops first
set cells {}
foreach entry $content {
    lassign $entry kind base count
    for {set index 0} {$index < $count} {incr index} {
        set width [[$db findMaster ${base}_ASAP7_75t_L] getWidth]
        lappend cells [list ${kind}_$index $base $width]
    }
}
set total_width 0
foreach cell $cells {
    incr total_width [lindex $cell 2]
}
set cluster_rows 4
set row_target [expr {$total_width / double($cluster_rows)}]
set layout {}
set row 0
set row_width 0
foreach cell $cells {
    if {$row_width > 0 && $row_width + [lindex $cell 2] / 2.0 > $row_target && $row < $cluster_rows - 1} {
        incr row
        set row_width 0
    }
    lappend layout [list {*}$cell $row $row_width]
    incr row_width [lindex $cell 2]
}
set cluster_width 0
foreach cell $layout {
    set cluster_width [expr {max($cluster_width, [lindex $cell 4] + [lindex $cell 2])}]
}
puts [format "Spare module: %d cells, %d high and %d low loads, %.3f x %.3f um" [llength $layout] \
    $high_loads $low_loads [expr {double($cluster_width) / $micron}] [expr {$cluster_rows * 0.27}]]

# ---------------------------------------------------------------------------
# Rows and keep-outs
# ---------------------------------------------------------------------------

# Row pieces by height: {y} -> list of {x_low x_high orientation site_width}
set rows {}
foreach dbrow [$block getRows] {
    set box [$dbrow getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$dbrow getOrient] [[$dbrow getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site [lindex [dict get $rows [lindex $row_ys 0]] 0 3]

# Macros, fixed cells and every placement blockage, in 5 um buckets
set bucket [expr {5 * $micron}]
set keep_out {}
proc add_keep_out {x0 y0 x1 y1} {
    global keep_out bucket
    for {set i [expr {$x0 / $bucket}]} {$i <= ($x1 - 1) / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= ($y1 - 1) / $bucket} {incr j} {
            dict lappend keep_out "$i,$j" [list $x0 $y0 $x1 $y1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        add_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free {x0 y0 x1 y1} {
    global keep_out bucket
    for {set i [expr {$x0 / $bucket}]} {$i <= ($x1 - 1) / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= ($y1 - 1) / $bucket} {incr j} {
            if {![dict exists $keep_out "$i,$j"]} continue
            foreach box [dict get $keep_out "$i,$j"] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Row piece that holds x0 to x1 at height y, or ""
proc row_piece {y x0 x1} {
    global rows
    if {![dict exists $rows $y]} {
        return ""
    }
    foreach piece [dict get $rows $y] {
        if {$x0 >= [lindex $piece 0] && $x1 <= [lindex $piece 1]} {
            return $piece
        }
    }
    return ""
}

# A cluster whose lower left is at x on row index r, if every cell is on a row and free
proc cluster_fits {x r} {
    global row_ys cluster_rows layout row_height
    if {$r < 0 || $r + $cluster_rows > [llength $row_ys]} {
        return 0
    }
    foreach cell $layout {
        lassign $cell name base width row offset
        set y [lindex $row_ys [expr {$r + $row}]]
        set y1 [lindex $row_ys [expr {$r + $row + 1}]]
        if {$y1 eq ""} {
            set y1 [expr {$y + $row_height}]
        }
        set x0 [expr {$x + $offset}]
        if {[row_piece $y $x0 [expr {$x0 + $width}]] eq "" || ![free $x0 $y [expr {$x0 + $width}] $y1]} {
            return 0
        }
    }
    return 1
}

# Offsets in steps of four sites and one row, nearest first, out to 45 um
set step_x [expr {4 * $site}]
set reach_steps [expr {int(45.0 * $micron / $step_x)}]
set reach_rows  [expr {int(45.0 * $micron / $row_height)}]
set offsets {}
for {set i -$reach_steps} {$i <= $reach_steps} {incr i} {
    for {set j -$reach_rows} {$j <= $reach_rows} {incr j} {
        set distance [expr {abs($i) * $step_x + abs($j) * $row_height}]
        if {$distance <= 45 * $micron} {
            lappend offsets [list $distance $i $j]
        }
    }
}
set offsets [lsort -integer -index 0 $offsets]

# Lower left of the legal cluster nearest to a point, centred on it
proc nearest_place {px py} {
    global offsets step_x row_ys core cluster_width cluster_rows row_height
    set x_start [expr {$px - $cluster_width / 2}]
    set x_start [expr {[$core xMin] + (($x_start - [$core xMin]) / $step_x) * $step_x}]
    set r_start [expr {int(round(double($py - [lindex $row_ys 0]) / $row_height - $cluster_rows / 2.0))}]
    foreach offset $offsets {
        lassign $offset distance i j
        set x [expr {$x_start + $i * $step_x}]
        set r [expr {$r_start + $j}]
        if {[cluster_fits $x $r]} {
            return [list $x $r]
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Pools
# ---------------------------------------------------------------------------

# Function cells by 15 um tile: all of them, and those of the units where a fix is likeliest
set dense_units $::env(SPARE_DENSE_UNITS)
set tile_cells {}
set tile_dense {}
set samples {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
    set tile "[expr {$x / $dense_pitch}],[expr {$y / $dense_pitch}]"
    dict incr tile_cells $tile
    if {[lindex [split [$inst getName] ./] 0] in $dense_units} {
        dict incr tile_dense $tile
    }
    dict set samples "[expr {$x / (2 * $micron)}],[expr {$y / (2 * $micron)}]" 1
}

# A 15 um tile is dense when half its cells, and at least a tenth of a full
# tile's, belong to those units.
set full_tile 0
dict for {tile count} $tile_cells {
    set full_tile [expr {max($full_tile, $count)}]
}
proc dense_tile {tile} {
    global tile_cells tile_dense full_tile
    if {![dict exists $tile_dense $tile]} {
        return 0
    }
    set cells [dict get $tile_cells $tile]
    expr {[dict get $tile_dense $tile] * 2 >= $cells && $cells * 10 >= $full_tile}
}

# Grid points {x y pool flavour}: every dense 15 um tile, and the centre of
# each 30 um tile that has fewer than two dense quarters
set points {}
set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
set lines   [expr {([$core dy] + $pitch - 1) / $pitch}]
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set quarters 0
        foreach {di dj} {0 0 1 0 0 1 1 1} {
            set qi [expr {2 * $i + $di}]
            set qj [expr {2 * $j + $dj}]
            if {[dense_tile "$qi,$qj"]} {
                incr quarters
                set x [expr {min($qi * $dense_pitch + $dense_pitch / 2, [$core dx] - 1)}]
                set y [expr {min($qj * $dense_pitch + $dense_pitch / 2, [$core dy] - 1)}]
                lappend points [list $x $y dense [expr {($qi + $qj) % 2 ? "SL" : "L"}]]
            }
        }
        if {$quarters < 2} {
            set x0 [expr {$i * $pitch}]
            set y0 [expr {$j * $pitch}]
            set x1 [expr {min($x0 + $pitch, [$core dx])}]
            set y1 [expr {min($y0 + $pitch, [$core dy])}]
            lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] base L]
        }
    }
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------

set modules {}
proc insert_module {point} {
    global block db prefix layout tied_high fanout row_ys core modules micron cluster_width cluster_rows row_height
    lassign $point px py pool flavour
    set place [nearest_place [expr {$px + [$core xMin]}] [expr {$py + [$core yMin]}]]
    if {$place eq ""} {
        utl::error FLW 941 "no legal place for a spare module within 45 um of ([expr {double($px) / $micron}], [expr {double($py) / $micron}])"
    }
    lassign $place x r
    set module [format "%s%03d" $prefix [llength $modules]]

    set high_nets {}
    set low_nets {}
    set high_used 0
    set low_used 0
    foreach cell $layout {
        lassign $cell name base width row offset
        set y [lindex $row_ys [expr {$r + $row}]]
        set piece [row_piece $y [expr {$x + $offset}] [expr {$x + $offset + $width}]]
        set vt [expr {$base in {SDFHx1 TIEHIx1 TIELOx1} ? "L" : $flavour}]
        set master [$db findMaster ${base}_ASAP7_75t_$vt]
        set inst [odb::dbInst_create $block $master ${module}_$name]
        $inst setOrient [lindex $piece 2]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus FIRM
        if {$base in {TIEHIx1 TIELOx1}} {
            set net [odb::dbNet_create $block ${module}_[expr {$base eq "TIEHIx1" ? "hi" : "lo"}]_[lindex [split $name _] end]]
            [$inst findITerm [expr {$base eq "TIEHIx1" ? "H" : "L"}]] connect $net
            $inst setDoNotTouch 1
            if {$base eq "TIEHIx1"} {
                lappend high_nets $net
            } else {
                lappend low_nets $net
            }
        } else {
            lappend pending($module) [list $inst $base]
        }
    }

    foreach entry $pending($module) {
        lassign $entry inst base
        foreach pin [input_pins [$inst getMaster]] {
            if {$base in $tied_high} {
                set net [lindex $high_nets [expr {$high_used / $fanout}]]
                incr high_used
            } else {
                set net [lindex $low_nets [expr {$low_used / $fanout}]]
                incr low_used
            }
            [$inst findITerm $pin] connect $net
        }
        if {$base ne "SDFHx1"} {
            $inst setDoNotTouch 1
        }
    }
    unset pending($module)
    foreach net [concat $high_nets $low_nets] {
        $net setDoNotTouch 1
    }

    set centre_x [expr {$x + $cluster_width / 2}]
    set centre_y [expr {[lindex $row_ys $r] + $cluster_rows * $row_height / 2}]
    lappend modules [list $module $x [lindex $row_ys $r] $centre_x $centre_y $pool $flavour $px $py]
}

foreach point $points {
    insert_module $point
}

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------

# Modules go where cells lie farther than the reach from every module, less
# the cluster's own span and room for the later moves of cells.
set reach [expr {($::env(SPARE_REACH) - 6) * $micron}]
proc uncovered {} {
    global samples modules reach micron core
    set far {}
    foreach sample [dict keys $samples] {
        lassign [split $sample ,] i j
        set x [expr {$i * 2 * $micron + $micron + [$core xMin]}]
        set y [expr {$j * 2 * $micron + $micron + [$core yMin]}]
        set best inf
        foreach module $modules {
            set distance [expr {abs([lindex $module 3] - $x) + abs([lindex $module 4] - $y)}]
            if {$distance < $best} {
                set best $distance
                if {$best <= $reach} break
            }
        }
        if {$best > $reach} {
            lappend far [list $best [expr {$x - [$core xMin]}] [expr {$y - [$core yMin]}]]
        }
    }
    lsort -real -decreasing -index 0 $far
}

set added 0
for {set far [uncovered]} {[llength $far]} {set far [uncovered]} {
    if {$added == 40} {
        utl::error FLW 942 "[llength $far] places still farther than the reach after 40 added modules"
    }
    lassign [lindex $far 0] distance x y
    insert_module [list $x $y reach L]
    incr added
}

global_connect

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/3_3_spares.txt w]
puts $report "# module  x_um  y_um  pool  vt  grid_x_um  grid_y_um"
set counts {}
foreach module $modules {
    lassign $module name x y - - pool flavour px py
    dict incr counts $pool
    puts $report [format "%s %.3f %.3f %s %s %.3f %.3f" $name [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
        $pool $flavour [expr {double($px + [$core xMin]) / $micron}] [expr {double($py + [$core yMin]) / $micron}]]
}
close $report
puts "Spare modules: [llength $modules] ([join [lmap {pool count} $counts {string cat $count " " $pool}] {, }]),\
 [expr {[llength $modules] * [llength $layout]}] cells"
