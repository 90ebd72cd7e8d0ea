# ============================================================================
# level_databases.tcl : each level's database and its standard cells
# ============================================================================

# Each level's final database, or the stage that TARGET_STAGE names, unless
# the environment names another file (TOP_DB, LANE_DB, PACKETIZER_DB)
set stage [expr {[info exists ::env(TARGET_STAGE)] ? $::env(TARGET_STAGE) : "9_final"}]

set level_prefixes {
    vcp_top        TOP
    vcp_lane       LANE
    vcp_packetizer PACKETIZER
}

# Fill, decap and tap cells hold no logic, and their number follows the free
# area rather than the design, so no count here includes them. Sign-off's
# cell area leaves them out too.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*}

# Reports go to TARGET_REPORTS, build/targets unless set
set report_dir [expr {[info exists ::env(TARGET_REPORTS)] ? $::env(TARGET_REPORTS) : "build/targets"}]
file mkdir $report_dir

proc open_level {level} {
    global level_prefixes stage
    set variable [dict get $level_prefixes $level]_DB
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/$stage.odb"}]
    if {![file isfile $path]} {
        error "$level: $path is missing (build the level, or set $variable or TARGET_STAGE)"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    if {[$block getName] ne $level} {
        error "$path holds [$block getName], not $level"
    }
    return [list $path $block]
}

proc is_physical_only {master} {
    global physical_types
    foreach pattern $physical_types {
        if {[string match $pattern [$master getType]]} {
            return 1
        }
    }
    return 0
}

# Standard cells with logic; every one must be placed, since an unplaced
# database is no layout to judge.
proc standard_cells {level block} {
    set cells {}
    set unplaced {}
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[$master isBlock] || [is_physical_only $master]} continue
        if {![$instance isPlaced]} {
            lappend unplaced [$instance getName]
        }
        lappend cells $instance
    }
    if {![llength $cells]} {
        error "$level: the database holds no standard cell"
    }
    if {[llength $unplaced]} {
        error "$level: [llength $unplaced] standard cells are not placed, first: [lrange $unplaced 0 4]"
    }
    return $cells
}

# Copies of each level in the assembly, the partitions' read from the
# top's own database
proc level_copies {top_block} {
    global level_prefixes
    set copies {vcp_top 1}
    foreach instance [$top_block getInsts] {
        set master [[$instance getMaster] getName]
        if {$master ne "vcp_top" && [dict exists $level_prefixes $master]} {
            dict incr copies $master
        }
    }
    foreach level [dict keys $level_prefixes] {
        if {$level ne "vcp_top" && ![dict exists $copies $level]} {
            error "the top's database holds no instance of $level"
        }
    }
    return $copies
}
