# ============================================================================
# clock_gates.tcl : the clock gate that feeds each clock pin of a block
# ============================================================================

# Sourced by the clock tree stage and by scripts/check_clock_gates.tcl.
# Reads the database only (no timing), so that two databases can be
# compared in one session.
#
# From each clock port the clock is followed forward through buffers,
# delay cells and inverters. Every other pin that it reaches is a clock
# sink: a register or SRAM clock pin, a partition's clock pin, or a clock
# gate's CLK pin, whose GCLK output is then followed in its turn. Each sink
# maps to its gate: the nearest clock gate above it or the port, with ~
# after it when an odd count of inverters lies between. The tree's
# buffers, and any buffer added later, leave the map as it was; a pin moved
# from one gate's clock onto another's, or off its gate, changes it.

# Clock ports of a level: the ports that its function-mode SDC clocks
proc clock_gate_ports {level} {
    set handle [open constraints/$level.func.sdc]
    set sdc [read $handle]
    close $handle
    set ports [lsort -unique [lmap {all port} [regexp -all -inline {create_clock[^\n]*\[get_ports\s+([A-Za-z_0-9]+)\]} $sdc] {set port}]]
    if {![llength $ports]} {
        error "clock_gates: constraints/$level.func.sdc clocks no port"
    }
    return $ports
}

proc clock_gate_pass {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc clock_gate_follow {net gate map_name visited_name} {
    upvar 1 $map_name map
    upvar 1 $visited_name visited
    if {$net eq "NULL" || $net eq ""} return
    if {[info exists visited([$net getId])]} {
        error "clock_gates: the clock reaches net [$net getName] twice"
    }
    set visited([$net getId]) $net
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [$inst getName]/[$mterm getName]
        if {[clock_gate_pass $master]} {
            set next $gate
            if {[regexp {^(INV|CKINV)} [$master getName]]} {
                set next [expr {[string index $gate end] eq "~" ? [string range $gate 0 end-1] : "$gate~"}]
            }
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] ne "OUTPUT"} continue
                clock_gate_follow [$output getNet] $next map visited
            }
        } elseif {[string match ICG* [$master getName]] && [$mterm getName] eq "CLK"} {
            dict set map $pin $gate
            clock_gate_follow [[$inst findITerm GCLK] getNet] [$inst getName] map visited
        } else {
            dict set map $pin $gate
        }
    }
}

# Dict of clock sink pin to its gate, for the block and ports given
proc clock_gate_map {block ports} {
    set map [dict create]
    array set visited {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "clock_gates: the block has no port $port"
        }
        clock_gate_follow [$bterm getNet] port:$port map visited
    }
    if {![dict size $map]} {
        error "clock_gates: no clock sink below \[$ports\]"
    }
    return $map
}

# Nets of the clock trees below the ports given, clock gates' outputs
# included
proc clock_gate_nets {block ports} {
    set map [dict create]
    array set visited {}
    foreach port $ports {
        clock_gate_follow [[$block findBTerm $port] getNet] port:$port map visited
    }
    return [lmap id [lsort -integer [array names visited]] {set visited($id)}]
}

# Differences between a reference map and a later one, as lines
proc clock_gate_differences {before after} {
    set lines {}
    dict for {pin gate} $before {
        if {![dict exists $after $pin]} {
            lappend lines "$pin: gate $gate, now reached by no clock"
        } elseif {[dict get $after $pin] ne $gate} {
            lappend lines "$pin: gate $gate, now [dict get $after $pin]"
        }
    }
    dict for {pin gate} $after {
        if {![dict exists $before $pin]} {
            lappend lines "$pin: no clock before, now gate $gate"
        }
    }
    return $lines
}
