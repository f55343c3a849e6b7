# ---------------------------------------------------------------------------
# macro_place.tcl  Macro bands, orientations, halos and channel mouths
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set core_width  [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]

set spacing        $::env(MACRO_SPACING)
set gram_channel   $::env(GRAM_CHANNEL)
set gram_centre    $::env(GRAM_CHANNEL_CENTRE)
set store_channel  $::env(STORE_CHANNEL)
set pin_halo       $::env(MACRO_PIN_HALO)
set mouth          $::env(CHANNEL_MOUTH)
set site_width     0.054
set row_height     0.270

# ---------------------------------------------------------------------------
# Macros by wrapper instance
# ---------------------------------------------------------------------------

set wrappers {
    u_gram_bank0 u_gram_bank1 u_llr_store u_mf_store u_prior_mean u_prior_prec
    u_post_mean u_post_var u_cavity_mean u_cavity_var
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found [lmap part [split [$inst getName] {./}] { expr {$part in $wrappers ? $part : [continue]} }]
    if {[llength $found] != 1} {
        utl::error FLW 910 "macro [$inst getName] is not inside exactly one known wrapper"
    }
    if {[dict exists $macros $found]} {
        utl::error FLW 911 "two macros in wrapper $found"
    }
    dict set macros $found $inst
}

proc macro_size {inst micron} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# The macros' M4 pins lie on the M4 track pitch from the macro's origin, so an
# origin off the M4 track grid leaves the router no way into them. Origins go
# down onto that grid, which is not a multiple of the macro heights.
set track_step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
proc on_tracks {y core_y micron step} {
    set absolute [expr {int(floor(($core_y + $y) * $micron + 0.5))}]
    expr {($absolute / $step) * $step / double($micron) - $core_y}
}

# ---------------------------------------------------------------------------
# Positions in core coordinates: {wrapper x y orientation}
# ---------------------------------------------------------------------------

lassign [macro_size [dict get $macros u_gram_bank0] $micron] bank_width bank_height
lassign [macro_size [dict get $macros u_post_mean] $micron] store_width -
lassign [macro_size [dict get $macros u_mf_store] $micron] mf_width mf_height

# East band: LLR store flush with the northeast corner, pins facing west
set llr_x [expr {$core_width - $bank_width}]
set llr_y [on_tracks [expr {$core_height - $bank_height}] $core_y $micron $track_step]
set plan [list [list u_llr_store $llr_x $llr_y R0]]

# East-middle band: two stacked columns whose pin edges face one channel
set east_column_x [snap [expr {$llr_x - $spacing - $store_width}] $site_width]
set west_column_x [snap [expr {$east_column_x - $store_channel - $store_width}] $site_width]

# Stacked macros keep a gap narrower than two row halos, which holds no row
# and so needs no tap, and gives the nets that cross a column horizontal
# tracks on M2 and M4 as well as M6. The west column's prior store turns its
# pins west, towards the lanes that read it, because its nets crossing the
# column overflowed M6 there.
set top $core_height
set stack_gap 0.0
foreach {west east} {u_cavity_mean u_cavity_var u_post_mean u_post_var u_prior_mean u_prior_prec} {
    set height [lindex [macro_size [dict get $macros $west] $micron] 1]
    set top [on_tracks [expr {$top - $height - $stack_gap}] $core_y $micron $track_step]
    set stack_gap $::env(STORE_STACK_GAP)
    set west_orientation [expr {$west in $::env(WEST_FACING_STORES) ? "R0" : "MY"}]
    lappend plan [list $west $west_column_x $top $west_orientation] [list $east $east_column_x $top R0]
}
set column_bottom $top

# Middle band: Gram banks at mid-height with pins facing across their channel,
# which keeps its share of the core width unless the store columns come closer
set bank_y      [snap [expr {($core_height - $bank_height) / 2.0}] $row_height]
set bank_y      [on_tracks $bank_y $core_y $micron $track_step]
set bank0_x     [expr {min($gram_centre * $core_width + $gram_channel / 2.0, $west_column_x - $spacing - $bank_width)}]
set bank0_x     [expr {floor($bank0_x / $site_width) * $site_width}]
set bank1_x     [snap [expr {$bank0_x - $gram_channel - $bank_width}] $site_width]
lappend plan [list u_gram_bank0 $bank0_x $bank_y R0] [list u_gram_bank1 $bank1_x $bank_y MY]

# West band: matched-filter store flush with the northwest corner, pins facing east
lappend plan [list u_mf_store 0.0 [on_tracks [expr {$core_height - $mf_height}] $core_y $micron $track_step] MY]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

if {[dict size $macros] != [llength $plan]} {
    utl::error FLW 912 "found [dict size $macros] macros, the plan has [llength $plan]"
}
puts "Macro placement"
foreach entry $plan {
    lassign $entry wrapper x y orientation
    set inst [dict get $macros $wrapper]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-14s %-20s %-2s  x %7.2f to %7.2f  y %7.2f to %7.2f" $wrapper [[$inst getMaster] getName] \
        $orientation [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] \
        [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------

proc blockage {block micron x1 y1 x2 y2 soft} {
    set made [odb::dbBlockage_create $block [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
        [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
    if {$soft} {
        $made setSoft
    }
}

# Hold buffer halos along each pin edge
foreach entry $plan {
    lassign $entry wrapper x y orientation
    set box [[dict get $macros $wrapper] getBBox]
    set left  [expr {[$box xMin] / double($micron)}]
    set right [expr {[$box xMax] / double($micron)}]
    set low   [expr {[$box yMin] / double($micron)}]
    set high  [expr {[$box yMax] / double($micron)}]
    if {$orientation eq "R0"} {
        blockage $block $micron [expr {$left - $pin_halo}] $low $left $high 1
    } else {
        blockage $block $micron $right $low [expr {$right + $pin_halo}] $high 1
    }
}

# Channel mouths: north and south of the Gram channel, south of the store channel
set gram_left   [expr {$core_x + $bank1_x + $bank_width + $pin_halo}]
set gram_right  [expr {$core_x + $bank0_x - $pin_halo}]
set bank_bottom [expr {$core_y + $bank_y}]
set bank_top    [expr {$bank_bottom + $bank_height}]
blockage $block $micron $gram_left [expr {$bank_bottom - $mouth}] $gram_right $bank_bottom 1
blockage $block $micron $gram_left $bank_top $gram_right [expr {$bank_top + $mouth}] 1

set store_left  [expr {$core_x + $west_column_x + $store_width + $pin_halo}]
set store_right [expr {$core_x + $east_column_x - $pin_halo}]
set store_bottom [expr {$core_y + $column_bottom}]
blockage $block $micron $store_left [expr {$store_bottom - $mouth}] $store_right $store_bottom 1

puts [format "  Gram channel %.1f um, store channel %.1f um, macro spacing %.1f um" \
    [expr {$bank0_x - $bank1_x - $bank_width}] [expr {$east_column_x - $west_column_x - $store_width}] $spacing]
