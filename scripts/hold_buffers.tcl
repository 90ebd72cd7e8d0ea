# ============================================================================
# hold_buffers.tcl : hold buffer share of cell area
# ============================================================================

source scripts/level_databases.tcl

set limit_pct 10.0

# repair_timing -hold names every buffer that it inserts hold<N>, and the
# top's eco stage names its delay cells eco_hold<N>. The kit's other delay
# cells (HB*) are listed apart, since repair_design also takes them for
# long wires.
proc is_hold_buffer {instance} {
    return [regexp {^(eco_)?hold\d+$} [$instance getName]]
}

# ============================================================================
# Count each level
# ============================================================================

set levels [dict keys $level_prefixes]
foreach level $levels {
    lassign [open_level $level] path($level) block
    set dbu [$block getDbUnitsPerMicron]
    set cell_area($level)    0.0
    set hold_area($level)    0.0
    set hold_count($level)   0
    set hold_masters($level) {}
    set delay_cells($level)  0
    foreach instance [standard_cells $level $block] {
        set master [$instance getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area($level) [expr {$cell_area($level) + $area}]
        if {[is_hold_buffer $instance]} {
            set hold_area($level) [expr {$hold_area($level) + $area}]
            incr hold_count($level)
            dict incr hold_masters($level) [$master getName]
        } elseif {[string match HB* [$master getName]]} {
            incr delay_cells($level)
        }
    }
    if {$level eq "vcp_top"} {
        set copies [level_copies $block]
    }
}

# ============================================================================
# Assembly
# ============================================================================

set cell_area(assembly)  0.0
set hold_area(assembly)  0.0
set hold_count(assembly) 0
foreach level $levels {
    set number [dict get $copies $level]
    set cell_area(assembly)  [expr {$cell_area(assembly) + $number * $cell_area($level)}]
    set hold_area(assembly)  [expr {$hold_area(assembly) + $number * $hold_area($level)}]
    set hold_count(assembly) [expr {$hold_count(assembly) + $number * $hold_count($level)}]
}

# ============================================================================
# Report
# ============================================================================

set report [open $report_dir/hold_buffers.rpt w]
puts $report "Hold buffers against standard-cell area, macros, fill, decap and taps excluded"
puts $report ""
foreach level $levels {
    puts $report [format "%-16s %s" $level $path($level)]
}
puts $report ""
puts $report [format "%-16s %7s %12s %8s %12s %8s %8s" \
    level copies cell_um2 buffers buffer_um2 share_% limit_%]

set failures {}
foreach level [concat $levels assembly] {
    set share [expr {100.0 * $hold_area($level) / $cell_area($level)}]
    set copies_text [expr {$level eq "assembly" ? "" : [dict get $copies $level]}]
    puts $report [format "%-16s %7s %12.1f %8d %12.1f %8.2f %8.1f" \
        $level $copies_text $cell_area($level) $hold_count($level) $hold_area($level) $share $limit_pct]
    set figure($level) $share
    if {$share >= $limit_pct} {
        lappend failures [format "%s %.2f%%" $level $share]
    }
}

puts $report ""
foreach level $levels {
    set masters [expr {[dict size $hold_masters($level)] ? $hold_masters($level) : "none"}]
    puts $report [format "%-16s hold buffer masters: %s; other delay cells: %d" $level $masters $delay_cells($level)]
}
close $report

set figures [join [lmap level [concat $levels assembly] {format "%s %.2f%%" $level $figure($level)}] ", "]
puts "hold-buffers: $figures of cell area, limit under $limit_pct%"
if {[llength $failures]} {
    error "hold buffers at or over $limit_pct% of cell area: [join $failures {, }] (report $report_dir/hold_buffers.rpt)"
}
