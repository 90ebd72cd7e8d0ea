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

# Pin at the far end of a buffered path: the one load that a net reaches
# through buffers and inverters, or the driver behind them. Each returns
# the pin and the inversions on the way, or no pin where the path fans out
# or is open.
proc scan_path_load {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        set kind [scan_buffer_kind [[[$load getInst] getMaster] getName]]
        if {$kind eq ""} {
            return [list $load $inversions]
        }
        incr inversions [expr {$kind eq "inverter"}]
        set net [[[$load getInst] findITerm Y] getNet]
    }
    return [list "" 0]
}

proc scan_path_driver {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set kind [scan_buffer_kind [[[$driver getInst] getMaster] getName]]
        if {$kind eq ""} {
            return [list $driver $inversions]
        }
        incr inversions [expr {$kind eq "inverter"}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list "" 0]
}

proc scan_is_partition_pin {iterm} {
    return [expr {$iterm ne "" && [[[$iterm getInst] getMaster] isBlock] &&
                  [string match scan_* [[$iterm getMTerm] getName]]}]
}

# Partition scan_out pin that a scan-out retiming flop of the top takes on
# SI, through repeaters, else ""
proc scan_retiming_source {inst} {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        return ""
    }
    set source [lindex [scan_path_driver [[$inst findITerm SI] getNet]] 0]
    if {[scan_is_partition_pin $source] && [string match scan_out* [[$source getMTerm] getName]]} {
        return $source
    }
    return ""
}

# Partition pin that a top scan port reaches through its port buffer and
# repeaters, and a scan_out port also through its retiming flop, else ""
proc scan_partition_pin {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set iterm [lindex [scan_path_load $net] 0]
    } else {
        set iterm [lindex [scan_path_driver $net] 0]
        set source [expr {$iterm eq "" ? "" : [scan_retiming_source [$iterm getInst]]}]
        if {$source ne ""} {
            set iterm $source
        }
    }
    if {[scan_is_partition_pin $iterm]} {
        return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return ""
}

# Scan ports of the given direction in index order, all of them or those
# of the level's own chains, which no partition pin takes
proc scan_ports {prefix} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp "^${prefix}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} continue
        lappend ports [list $index $bterm]
    }
    return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

proc scan_own_ports {prefix} {
    set ports {}
    foreach bterm [scan_ports $prefix] {
        if {[scan_partition_pin $bterm] eq ""} {
            lappend ports $bterm
        }
    }
    return $ports
}

# Chains of a partition as its own scan stage listed them, keyed by scan_in
# pin. The dict is empty where the list is missing.
proc scan_partition_chains {master} {
    global scan_partition_chain_cache
    if {[info exists scan_partition_chain_cache($master)]} {
        return $scan_partition_chain_cache($master)
    }
    set chains     [dict create]
    set chain_list build/$master/6_scan_chains.txt
    if {[file exists $chain_list]} {
        set handle [open $chain_list]
        foreach line [split [read $handle] \n] {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] < 6} continue
            lassign $fields index domain scan_in scan_out length inversions
            dict set chains $scan_in [dict create domain $domain scan_out $scan_out length $length \
                inversions $inversions flops [lrange $fields 6 end]]
        }
        close $handle
    }
    set scan_partition_chain_cache($master) $chains
    return $chains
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

# A chain through a partition at the top: the partition's own chain from
# the pin that the scan_in port reaches, as the partition's chain list gives
# it, then the retiming flop on the chain's scan_out pin and the port that
# the flop drives. Failures are added to the caller's list.
proc scan_trace_partition {index port pin inversions failures_name visited_name reached_name} {
    upvar $failures_name failures $visited_name visited $reached_name reached
    set inst     [$pin getInst]
    set master   [[$inst getMaster] getName]
    set in_name  [[$pin getMTerm] getName]
    set from     "chain $index from $port"
    set chain    [dict create index $index domain "" scan_in $port scan_out "" flops {} \
                      partition [$inst getName] partition_pins {} partition_flops {} inversions $inversions]
    set chain_list build/$master/6_scan_chains.txt
    set entries    [scan_partition_chains $master]
    if {![file exists $chain_list]} {
        lappend failures "$from: no chain list $chain_list for [$inst getName]"
        return $chain
    }
    if {![dict exists $entries $in_name]} {
        lappend failures "$from: [$inst getName]/$in_name starts no chain in $chain_list"
        return $chain
    }
    set entry    [dict get $entries $in_name]
    set out_name [dict get $entry scan_out]
    set flops    [dict get $entry flops]
    if {[llength $flops] != [dict get $entry length]} {
        lappend failures "$from: $chain_list lists [llength $flops] flops for a chain of [dict get $entry length]"
    }
    dict set chain partition_flops [lmap flop $flops {string cat [$inst getName] / $flop}]
    dict set chain partition_pins [list $pin [$inst findITerm $out_name]]
    set clock_pin [$inst findITerm [dict get $entry domain]]
    set partition_domain [expr {$clock_pin eq "NULL" ? "" : [scan_clock_port [$clock_pin getNet]]}]
    dict set chain domain $partition_domain
    incr inversions [dict get $entry inversions]

    # Partition scan_out pin to its retiming flop
    set out_pin [$inst findITerm $out_name]
    set net     [expr {$out_pin eq "NULL" ? "NULL" : [$out_pin getNet]}]
    if {$net eq "NULL"} {
        lappend failures "$from: [$inst getName]/$out_name is unconnected"
        return $chain
    }
    lassign [scan_next_stop $net] kind flop inverted
    if {$kind eq "port"} {
        lappend failures "$from: [$inst getName]/$out_name reaches [$flop getName] without a retiming flop"
        return $chain
    }
    if {$kind ne "flop"} {
        lappend failures "$from: [$inst getName]/$out_name reaches no retiming flop"
        return $chain
    }
    if {[dict exists $visited $flop]} {
        lappend failures "$from: [$flop getName] is on a chain already"
        return $chain
    }
    dict set visited $flop $index
    dict set chain flops [list $flop]
    incr inversions [expr {$inverted + 1}]
    if {[[$flop findITerm D] getNet] ne [[$flop findITerm SI] getNet]} {
        lappend failures "$from: retiming flop [$flop getName] takes D from another net than SI"
    }
    dict set chain domain [join [lsort -unique [list $partition_domain [scan_flop_domain $flop]]] ,]

    # Retiming flop to the port
    set net [[$flop findITerm QN] getNet]
    set kind none
    if {$net ne "NULL"} {
        lassign [scan_next_stop $net] kind object inverted
    }
    if {$kind ne "port"} {
        lappend failures "$from: retiming flop [$flop getName] drives no scan_out port"
        dict set chain inversions $inversions
        return $chain
    }
    incr inversions $inverted
    set end [$object getName]
    if {[dict exists $reached $end]} {
        lappend failures "scan port $end is reached by two chains"
    }
    dict set reached $end $index
    dict set chain scan_out $end
    dict set chain inversions $inversions
    return $chain
}

# The level's own chain from a scan_in port through SI and QN to a scan_out
# port. Failures are added to the caller's list.
proc scan_trace_own {index bterm failures_name visited_name reached_name} {
    upvar $failures_name failures $visited_name visited $reached_name reached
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
    return [dict create index $index domain [join $domains ,] scan_in $port scan_out $end flops $flops \
        partition "" partition_pins {} partition_flops {} inversions $inversions]
}

# Trace every chain from its scan_in port to a scan_out port, and check the
# whole level. Each failure is printed; any failure stops the caller.
# Returns one dict a chain.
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

    # scan_en reaches the SE pins through its port buffer and the repair
    # tree, buffers only, so every net of that tree counts
    set enable_nets [dict create]
    if {$enable_net ne "NULL"} {
        set pending [list $enable_net]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $enable_nets $net]} continue
            dict set enable_nets $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[scan_buffer_kind [[$inst getMaster] getName]] ne "buffer"} continue
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }

    foreach bterm [$block getBTerms] {
        if {![string match scan_* [$bterm getName]] || [$bterm getName] eq "scan_en"} continue
        if {[$bterm getNet] eq "NULL"} {
            lappend failures "scan port [$bterm getName] is unconnected"
        }
    }

    # A scan_in port that reaches a partition pin starts a chain through
    # that partition
    set visited [dict create]
    set reached [dict create]
    set index 0
    foreach bterm [scan_ports scan_in] {
        lassign [scan_path_load [$bterm getNet]] pin pin_inversions
        if {$pin ne "" && [[[$pin getInst] getMaster] isBlock]} {
            set chain [scan_trace_partition $index [$bterm getName] $pin $pin_inversions failures visited reached]
        } else {
            set chain [scan_trace_own $index $bterm failures visited reached]
        }

        set port    [$bterm getName]
        set flops   [dict get $chain flops]
        set domains [split [dict get $chain domain] ,]
        set length  [expr {[llength [dict get $chain partition_flops]] + [llength $flops]}]
        if {$length > $max_chain_length} {
            lappend failures "chain $index from $port holds $length flops, over $max_chain_length"
        }

        # Chain k runs from scan_in[k] to scan_out[k]
        set bit [regsub {^scan_in\[([0-9]+)\]$} $port {\1}]
        set end [dict get $chain scan_out]
        if {$bit != $index} {
            lappend failures "chain $index starts at $port, not scan_in\[$index\]"
        }
        if {$end ne "" && $end ne "scan_out\[$bit\]"} {
            lappend failures "chain $index from $port ends at $end, not scan_out\[$bit\]"
        }
        if {[llength $domains] > 1} {
            lappend failures "chain $index from $port mixes clock domains [join $domains {, }]"
        }
        if {"" in $domains} {
            lappend failures "chain $index from $port holds a flop without a clock port"
        }
        if {[llength $flops] && [string match *meta* [[lindex $flops end] getName]]} {
            lappend failures "chain $index from $port ends on the synchronizer first stage [[lindex $flops end] getName]"
        }
        lappend chains $chain
        incr index
    }

    # The level's own chains of one domain differ by one flop at most
    set lengths [dict create]
    foreach chain $chains {
        if {[dict get $chain partition] ne ""} continue
        dict lappend lengths [dict get $chain domain] [llength [dict get $chain flops]]
    }
    dict for {domain counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        if {$spread > 1} {
            lappend failures "chains of $domain differ by $spread flops"
        }
    }

    foreach bterm [scan_ports scan_out] {
        if {![dict exists $reached [$bterm getName]]} {
            lappend failures "scan port [$bterm getName] is unconnected: no chain reaches it"
        }
    }
    foreach inst $scan_flops {
        if {![dict exists $visited $inst]} {
            lappend failures "scan flop [$inst getName] is on no chain"
        }
        if {$enable_net ne "NULL" && ![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
            lappend failures "scan flop [$inst getName] has SE off scan_en"
        }
    }

    # The corridor repeaters on the wire from a top chain's last flop to its
    # port (flow/scripts/scan_stitch.tcl) carry the chain alone: logic on
    # their outputs would take the wire to the port and back
    foreach inst [$block getInsts] {
        if {![string match scan_out_corridor_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net    [$output getNet]
        set loads  {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
            }
        }
        if {[llength $loads] != 1} {
            lappend failures "scan-out repeater [$inst getName] drives [llength $loads] loads, not 1: [join [lrange $loads 0 3] {, }]"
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
