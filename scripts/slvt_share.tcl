# ============================================================================
# slvt_share.tcl : SLVT share of placed standard cells
# ============================================================================

source scripts/level_databases.tcl

set limit_pct 35.0

# ============================================================================
# Count each level
# ============================================================================

set levels [dict keys $level_prefixes]
set flavors {L R SL other}
foreach level $levels {
    lassign [open_level $level] path($level) block
    foreach flavor $flavors {
        set count($level,$flavor) 0
    }
    set count($level,all)  0
    set count($level,ties) 0
    foreach instance [standard_cells $level $block] {
        set master [$instance getMaster]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
            set flavor other
        }
        incr count($level,$flavor)
        incr count($level,all)
        if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            incr count($level,ties)
        }
    }
    if {$level eq "vcp_top"} {
        set copies [level_copies $block]
    }
}

# ============================================================================
# Assembly
# ============================================================================

foreach flavor [concat $flavors all ties] {
    set count(assembly,$flavor) 0
    foreach level $levels {
        incr count(assembly,$flavor) [expr {[dict get $copies $level] * $count($level,$flavor)}]
    }
}

# ============================================================================
# Report
# ============================================================================

set report [open $report_dir/slvt_share.rpt w]
puts $report "SLVT cells (masters ending in _SL) against placed standard cells, fill, decap and taps excluded"
puts $report ""
foreach level $levels {
    puts $report [format "%-16s %s" $level $path($level)]
}
puts $report ""
puts $report [format "%-16s %7s %9s %9s %9s %9s %7s %7s %8s %8s" \
    level copies cells LVT RVT SLVT other ties share_% limit_%]

set failures {}
foreach level [concat $levels assembly] {
    set share [expr {100.0 * $count($level,SL) / $count($level,all)}]
    set copies_text [expr {$level eq "assembly" ? "" : [dict get $copies $level]}]
    puts $report [format "%-16s %7s %9d %9d %9d %9d %7d %7d %8.2f %8.1f" \
        $level $copies_text $count($level,all) $count($level,L) $count($level,R) \
        $count($level,SL) $count($level,other) $count($level,ties) $share $limit_pct]
    set figure($level) $share
    if {$share > $limit_pct} {
        lappend failures [format "%s %.2f%%" $level $share]
    }
}

# Tie cells count as cells, as in sign-off's cell count. Where they are
# many, the share without them is given too, since they dilute it.
puts $report ""
foreach level [concat $levels assembly] {
    set logic [expr {$count($level,all) - $count($level,ties)}]
    puts $report [format "%-16s SLVT share without tie cells %.2f%%" $level [expr {100.0 * $count($level,SL) / $logic}]]
}
close $report

set figures [join [lmap level [concat $levels assembly] {format "%s %.2f%%" $level $figure($level)}] ", "]
puts "slvt-share: $figures of cells, limit $limit_pct%"
if {[llength $failures]} {
    error "SLVT over $limit_pct% of cells: [join $failures {, }] (report $report_dir/slvt_share.rpt)"
}
