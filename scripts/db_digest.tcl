# ============================================================================
# db_digest.tcl : sorted text digest of one database
# ============================================================================

# The database is written as DEF and every statement becomes one line per
# object: components with master, location, orientation and status, pins,
# nets with their sorted connections, one line per wire segment, and the
# rest as written. Lines are sorted, so objects and connections compare by
# content whatever their ids. The order file keeps components, pins and
# nets, with their connections, as the database holds them.
set database $::env(DIGEST_DB)
set output   $::env(DIGEST_OUT)

read_db $database
set def_file $output.def
write_def $def_file

# ============================================================================
# Statements
# ============================================================================

set sections {
    VIAS NONDEFAULTRULES REGIONS COMPONENTS PINS BLOCKAGES SPECIALNETS NETS
    GROUPS PROPERTYDEFINITIONS COMPONENTMASKSHIFT FILLS STYLES SCANCHAINS
    PINPROPERTIES SLOTS
}
set header_keywords {
    VERSION DIVIDERCHAR BUSBITCHARS DESIGN UNITS DIEAREA ROW TRACKS GCELLGRID
    TECHNOLOGY HISTORY
}

set lines   {}
set order   {}
set counts  [dict create]
set wires   0

proc unparsed {number text} {
    error "db_digest: unparsed line $number of $::def_file: $text"
}

# One net of NETS or SPECIALNETS, its lines as written
proc net_lines {kind statement} {
    global lines order wires
    set name ""
    set connections {}
    set routing ""
    foreach {number text} $statement {
        set text [string trim [regsub {\s*;$} $text ""]]
        if {$text eq ""} continue
        if {$name eq ""} {
            if {![regexp {^- (\S+)\s*(.*)$} $text -> name text]} {
                unparsed $number $text
            }
        }
        if {[regexp {^\+ (ROUTED|FIXED|COVER|NOSHIELD)\s+(.*)$} $text -> routing segment] ||
            [regexp {^NEW\s+(.*)$} $text -> segment]} {
            if {$routing eq ""} {
                unparsed $number $text
            }
            lappend lines "$kind $name wire $routing [regsub -all {\s+} $segment { }]"
            incr wires
            continue
        }
        foreach {-> instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $text] {
            lappend connections $instance/$pin
        }
        set rest [string trim [regsub -all {\(\s*\S+\s+\S+\s*\)} $text ""]]
        if {$rest eq ""} continue
        if {![string match "+ *" $rest]} {
            unparsed $number $text
        }
        lappend lines "$kind $name attribute [regsub -all {\s+} $rest { }]"
    }
    lappend lines "$kind $name connections [join [lsort $connections] { }]"
    lappend order "$kind $name [join $connections { }]"
}

# A statement of any other section, on one line
proc item_lines {kind statement} {
    global lines order
    set text [join [lmap {number line} $statement {string trim $line}] " "]
    set text [regsub -all {\s+} [regsub {\s*;$} $text ""] { }]
    if {![regexp {^- (\S+)\s*(.*)$} $text -> name rest]} {
        unparsed [lindex $statement 0] $text
    }
    lappend lines "$kind $name $rest"
    if {$kind in {component pin}} {
        lappend order "$kind $name"
    }
}

# ============================================================================
# DEF
# ============================================================================

set handle [open $def_file]
set section   ""
set statement {}
set number    0
while {[gets $handle text] >= 0} {
    incr number
    set trimmed [string trim $text]
    if {$trimmed eq ""} continue

    if {$section eq ""} {
        set keyword [lindex [split $trimmed] 0]
        if {$keyword eq "END" && $trimmed eq "END DESIGN"} {
            set ended 1
        } elseif {$keyword in $sections} {
            set section $keyword
        } elseif {$keyword in $header_keywords} {
            lappend lines "[string tolower $keyword] [regsub -all {\s+} [regsub {\s*;$} $trimmed ""] { }]"
            dict incr counts [string tolower $keyword]
        } else {
            unparsed $number $trimmed
        }
        continue
    }

    if {$trimmed eq "END $section"} {
        if {[llength $statement]} {
            unparsed [lindex $statement 0] "$section statement without its ';'"
        }
        set section ""
        continue
    }
    if {[llength $statement] == 0 && ![string match "- *" $trimmed]} {
        unparsed $number $trimmed
    }
    lappend statement $number $trimmed
    if {![regexp {;$} $trimmed]} continue

    set kind [string tolower [string trimright $section S]]
    switch $section {
        NETS        { net_lines net $statement }
        SPECIALNETS { net_lines specialnet $statement }
        default     { item_lines $kind $statement }
    }
    dict incr counts $kind
    set statement {}
}
close $handle
file delete $def_file

if {![info exists ended]} {
    error "db_digest: $def_file has no END DESIGN"
}
if {![dict exists $counts component] || ![dict exists $counts net]} {
    error "db_digest: $database has no components or no nets"
}

# ============================================================================
# Output
# ============================================================================

set handle [open $output.txt w]
puts $handle [join [lsort $lines] \n]
close $handle
set handle [open $output.order w]
puts $handle [join $order \n]
close $handle

puts [format "db_digest: %d components, %d pins, %d nets, %d special nets, %d wire segments, %d lines" \
    [dict get $counts component] [expr {[dict exists $counts pin] ? [dict get $counts pin] : 0}] \
    [dict get $counts net] [expr {[dict exists $counts specialnet] ? [dict get $counts specialnet] : 0}] \
    $wires [llength $lines]]
