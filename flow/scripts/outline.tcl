# ---------------------------------------------------------------------------
# outline.tcl  Die and core from the synthesized area
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_flops.tcl]

set block       [ord::get_db_block]
set database    [ord::get_db]
set micron      [$block getDbUnitsPerMicron]
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect      $::env(OUTLINE_ASPECT)
set margin      $::env(OUTLINE_MARGIN)

# Areas with scan flops
proc master_area {master micron} {
    expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}
}

set flops [classify_flops $block $::env(SCAN_ASYNC_PORTS)]
set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $micron]}]
        continue
    }
    incr cell_count
    set area [master_area $master $micron]
    if {[dict exists $flops $inst] && [dict get $flops $inst twin] ne ""} {
        set twin [$database findMaster [dict get $flops $inst twin]]
        set scan_extra [expr {$scan_extra + [master_area $twin $micron] - $area}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Core on the site and row grid
foreach library [$database getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

set total_area [expr {$cell_area + $scan_extra + $macro_area}]
set core_area  [expr {$total_area / $utilization}]
set rows       [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites      [expr {round($core_area / ($rows * $row_height) / $site_width)}]

# The outline frozen with the RTL overrides the one computed from the netlist
if {[info exists ::env(OUTLINE_CORE)] && $::env(OUTLINE_CORE) ne ""} {
    lassign $::env(OUTLINE_CORE) frozen_width frozen_height
    set rows  [expr {round($frozen_height / $row_height)}]
    set sites [expr {round($frozen_width / $site_width)}]
}

set height     [expr {$rows * $row_height}]
set width      [expr {$sites * $site_width}]
set margin     [expr {round($margin / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts "Outline"
puts [format "  standard cells      %8d" $cell_count]
puts [format "  cell area           %10.1f um2" $cell_area]
puts [format "  scan flop increase  %10.1f um2" $scan_extra]
puts [format "  macro area          %10.1f um2" $macro_area]
puts [format "  utilization         %10.1f %%" [expr {100.0 * $total_area / ($width * $height)}]]
puts [format "  core                %10.3f x %.3f um (%d rows, aspect %.3f)" $width $height $rows [expr {$width / $height}]]
puts [format "  die                 %10.3f x %.3f um" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
