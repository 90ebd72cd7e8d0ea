# ============================================================================
# scan_check.tcl : scan domains, ports and chain trace
# ============================================================================

# ============================================================================
# Clock domains
# ============================================================================

# Clock port behind a net, through buffers, inverters and clock gates.
# Results are kept per net, since thousands of flops share a few nets.
proc scan_clock_port {net} {
    global scan_clock_cache
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {[info exists scan_clock_cache($key)]} {
        return $scan_clock_cache($key)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set port [scan_clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[scan_buffer_kind $master] ne ""} {
                set port [scan_clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set scan_clock_cache($key) $port
    return $port
}

# buffer, inverter or "" for any other master
proc scan_buffer_kind {master} {
    if {[regexp {^(BUF|HB[0-9])} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    return ""
}

proc scan_flop_domain {inst} {
    return [scan_clock_port [[$inst findITerm CLK] getNet]]
}

# ============================================================================
# Unscanned flops
# ============================================================================

# The level lists its reset synchronizer flops by pattern. The second stage
# of a synchronizer takes its name from the parent's wire, so it is found as
# the flop that a listed first stage (*meta*) drives.
proc scan_unscanned_flops {} {
    global unscanned_flops
    set block  [ord::get_db_block]
    set listed {}
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDFH)} [[$inst getMaster] getName]]} continue
        foreach pattern $unscanned_flops {
            if {[string match $pattern [$inst getName]]} {
                lappend listed $inst
                break
            }
        }
    }

    set unscanned $listed
    foreach inst $listed {
        if {![string match *meta* [$inst getName]]} continue
        set nets [list [[$inst findITerm QN] getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load   [$iterm getInst]
                    set master [[$load getMaster] getName]
                    if {[regexp {^(DFF|SDFH)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                        if {$load ni $unscanned} {
                            lappend unscanned $load
                        }
                    } elseif {[scan_buffer_kind $master] ne ""} {
                        lappend next [[$load findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
    }
    return $unscanned
}

# ============================================================================
# Ports
# ============================================================================

# Partition pin that a top scan port reaches directly or through one port
# buffer, else ""
proc scan_partition_pin {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[scan_buffer_kind [$master getName]] eq "buffer"} {
            foreach pin {A Y} {
                set other [[[$iterm getInst] findITerm $pin] getNet]
                if {$other ne "NULL" && $other ne $net} {
                    lappend nets $other
                }
            }
        }
    }
    foreach candidate $nets {
        foreach iterm [$candidate getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] &&
                [string match scan_* [[$iterm getMTerm] getName]]} {
                return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return ""
}

# Scan ports of the level's own chains, in index order: those of the given
# direction that no partition pin takes
proc scan_own_ports {prefix} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp "^${prefix}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} continue
        if {[scan_partition_pin $bterm] ne ""} continue
        lappend ports [list $index $bterm]
    }
    return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

# ============================================================================
# Chain trace
# ============================================================================

# Next stop on a scan path from a net: a list of kind, object and inversions,
# where kind is flop, port, none or branch. One port buffer (or inverter)
# may stand between a flop and scan_out.
proc scan_next_stop {net} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend stops [list port $bterm 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend stops [list flop $inst 0]
            continue
        }
        set kind [scan_buffer_kind $master]
        if {$kind eq ""} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set stop [scan_next_stop $output]
        switch [lindex $stop 0] {
            none   {}
            branch { lappend stops {*}[lrepeat [lindex $stop 1] $stop] }
            default {
                lset stop 2 [expr {[lindex $stop 2] + ($kind eq "inverter")}]
                lappend stops $stop
            }
        }
    }
    if {[llength $stops] == 0} {
        return [list none "" 0]
    }
    if {[llength $stops] > 1} {
        return [list branch [llength $stops] 0]
    }
    return [lindex $stops 0]
}

# Trace every chain from its scan_in port through SI and QN to a scan_out
# port, and check the whole level. Each failure is printed; any failure
# stops the caller. Returns one dict a chain.
proc check_scan_chains {} {
    global max_chain_length
    set block    [ord::get_db_block]
    set failures {}
    set chains   {}

    set unscanned [scan_unscanned_flops]
    set scan_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && $inst ni $unscanned} {
            lappend scan_flops $inst
        } elseif {[string match DFF* $master] && $inst ni $unscanned} {
            lappend failures "flop [$inst getName] ($master) is neither a scan flop nor a listed synchronizer"
        }
    }

    set scan_enable [$block findBTerm scan_en]
    set enable_net  [expr {$scan_enable eq "NULL" ? "NULL" : [$scan_enable getNet]}]
    if {$enable_net eq "NULL"} {
        lappend failures "scan port scan_en is missing or unconnected"
    }

    # Partition chains at the top stop at the partition's pins
    foreach bterm [$block getBTerms] {
        if {![string match scan_* [$bterm getName]] || [$bterm getName] eq "scan_en"} continue
        if {[$bterm getNet] eq "NULL"} {
            lappend failures "scan port [$bterm getName] is unconnected"
        }
    }

    set visited [dict create]
    set reached [dict create]
    set index 0
    foreach bterm [scan_own_ports scan_in] {
        set port  [$bterm getName]
        set flops {}
        set inversions 0
        set net [$bterm getNet]
        set end ""
        while {1} {
            if {$net eq "NULL"} {
                lappend failures "chain $index from $port: open after [llength $flops] flops"
                break
            }
            lassign [scan_next_stop $net] kind object inverted
            incr inversions $inverted
            if {$kind eq "none"} {
                if {[llength $flops] == 0} {
                    lappend failures "scan port $port is unconnected: it drives no SI pin"
                } else {
                    lappend failures "chain $index from $port: [[lindex $flops end] getName] drives no SI pin and no scan_out port"
                }
                break
            }
            if {$kind eq "branch"} {
                lappend failures "chain $index from $port: net [$net getName] reaches $object SI pins or ports"
                break
            }
            if {$kind eq "port"} {
                set end [$object getName]
                if {[dict exists $reached $end]} {
                    lappend failures "scan port $end is reached by two chains"
                }
                dict set reached $end $index
                break
            }
            if {[dict exists $visited $object]} {
                lappend failures "chain $index from $port: [$object getName] is on a chain already"
                break
            }
            dict set visited $object $index
            lappend flops $object
            incr inversions
            set net [[$object findITerm QN] getNet]
        }

        set domains [lsort -unique [lmap flop $flops {scan_flop_domain $flop}]]
        set length  [llength $flops]
        if {$length > $max_chain_length} {
            lappend failures "chain $index from $port holds $length flops, over $max_chain_length"
        }
        if {[llength $domains] > 1} {
            lappend failures "chain $index from $port mixes clock domains [join $domains {, }]"
        }
        if {"" in $domains} {
            lappend failures "chain $index from $port holds a flop without a clock port"
        }
        if {$length && [string match *meta* [[lindex $flops end] getName]]} {
            lappend failures "chain $index from $port ends on the synchronizer first stage [[lindex $flops end] getName]"
        }
        lappend chains [dict create index $index domain [join $domains ,] scan_in $port scan_out $end \
            flops $flops inversions $inversions]
        incr index
    }

    # Chains of one domain differ by one flop at most
    set lengths [dict create]
    foreach chain $chains {
        dict lappend lengths [dict get $chain domain] [llength [dict get $chain flops]]
    }
    dict for {domain counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        if {$spread > 1} {
            lappend failures "chains of $domain differ by $spread flops"
        }
    }

    foreach bterm [scan_own_ports scan_out] {
        if {![dict exists $reached [$bterm getName]]} {
            lappend failures "scan port [$bterm getName] is unconnected: no chain reaches it"
        }
    }
    foreach inst $scan_flops {
        if {![dict exists $visited $inst]} {
            lappend failures "scan flop [$inst getName] is on no chain"
        }
        if {$enable_net ne "NULL" && [[$inst findITerm SE] getNet] ne $enable_net} {
            lappend failures "scan flop [$inst getName] has SE off scan_en"
        }
    }

    foreach failure [lrange $failures 0 19] {
        puts "FAIL $failure"
    }
    if {[llength $failures]} {
        error "scan check: [llength $failures] failures, first: [lindex $failures 0]"
    }
    return $chains
}
