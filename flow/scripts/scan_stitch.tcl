# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/scan_check.tcl
open_stage 5_place

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Scan flops by clock domain
# ============================================================================

set unscanned [scan_unscanned_flops]
set domains   [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $unscanned} continue
    set domain [scan_flop_domain $inst]
    if {$domain eq ""} {
        error "scan flop [$inst getName] has no clock from a port"
    }
    dict lappend domains $domain $inst
}
if {[dict size $domains] == 0} {
    error "no scan flops"
}

set scan_inputs  [scan_own_ports scan_in]
set scan_outputs [scan_own_ports scan_out]
set chain_count  [llength $scan_inputs]
if {[llength $scan_outputs] != $chain_count} {
    error "$chain_count own scan_in ports against [llength $scan_outputs] scan_out ports"
}
if {$chain_count < [dict size $domains]} {
    error "[dict size $domains] clock domains need as many chains, but only $chain_count scan ports are free,\
           so a chain would mix clock domains"
}

# ============================================================================
# Chains per domain
# ============================================================================

# Each domain starts with one chain, and every further chain goes to the
# domain whose chains are longest, which keeps the longest chain shortest.
set chains_of [dict create]
dict for {domain flops} $domains {
    dict set chains_of $domain 1
}
for {set k [dict size $domains]} {$k < $chain_count} {incr k} {
    set longest_domain ""
    set longest 0
    dict for {domain flops} $domains {
        set length [expr {([llength $flops] + [dict get $chains_of $domain] - 1) / [dict get $chains_of $domain]}]
        if {$length > $longest} {
            set longest $length
            set longest_domain $domain
        }
    }
    dict incr chains_of $longest_domain
}
dict for {domain flops} $domains {
    set length [expr {([llength $flops] + [dict get $chains_of $domain] - 1) / [dict get $chains_of $domain]}]
    if {$length > $max_chain_length} {
        error "$domain: [llength $flops] scan flops in [dict get $chains_of $domain] chains make chains of $length,\
               over $max_chain_length"
    }
}

# ============================================================================
# Port edge
# ============================================================================

# Locations are taken as along, the position on the edge that holds the
# scan ports, and depth, the distance from that edge
proc side_of_port {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    return east
}

set sides [dict create]
foreach bterm [concat $scan_inputs $scan_outputs] {
    dict incr sides [side_of_port $bterm]
}
set port_side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]

proc along_depth {x y} {
    global port_side die
    switch $port_side {
        north { return [list $x [expr {[$die yMax] - $y}]] }
        south { return [list $x [expr {$y - [$die yMin]}]] }
        west  { return [list $y [expr {$x - [$die xMin]}]] }
        east  { return [list $y [expr {[$die xMax] - $x}]] }
    }
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_along {bterm} {
    return [lindex [along_depth {*}[centre [$bterm getBBox]]] 0]
}

# ============================================================================
# Order by location
# ============================================================================

# A domain's flops are halved across the longer side of their box, again and
# again, into one compact group a chain, with group sizes that differ by at
# most one. The long way from a group to the die edge is then taken by the
# scan_in port and the scan_out buffer, so no functional output drives a
# long scan wire.
proc split_groups {points sizes} {
    if {[llength $sizes] == 1} {
        return [list $points]
    }
    set half   [expr {[llength $sizes] / 2}]
    set first  [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
    set alongs [lmap point $points {lindex $point 1}]
    set depths [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs]}]
    set height [expr {[tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths]}]
    set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    return [concat [split_groups [lrange $points 0 $first-1] [lrange $sizes 0 $half-1]] \
                   [split_groups [lrange $points $first end] [lrange $sizes $half end]]]
}

# A step between flops on different clock nets (another clock gate, or none)
# costs extra where the level asks for it. After the tree such flops are
# clocked tens of picoseconds apart, and every such step of a shift path
# needs hold buffers; the packetizer's first tree took 2,095 of them on SI
# pins alone.
set clock_step_cost 0
if {[info exists scan_clock_step_um]} {
    set clock_step_cost [expr {round($scan_clock_step_um * $dbu)}]
}

proc step_cost {from to} {
    global clock_step_cost
    set cost [expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
    if {[lindex $from 3] ne [lindex $to 3]} {
        incr cost $clock_step_cost
    }
    return $cost
}

# Inside a group the chain starts at the flop nearest the port edge and
# steps to the nearest flop not yet taken
proc nearest_walk {points} {
    set remaining [lsort -real -index 2 $points]
    set walk [list [lindex $remaining 0]]
    set remaining [lrange $remaining 1 end]
    while {[llength $remaining]} {
        set last [lindex $walk end]
        set best 0
        set best_distance Inf
        set k 0
        foreach point $remaining {
            set distance [step_cost $last $point]
            if {$distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
            incr k
        }
        lappend walk [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
    }
    return $walk
}

# The nearest-flop walk leaves a few long returns and crossings. Reversing
# any stretch that shortens the walk (2-opt, both ends kept) removes them.
proc shorten_walk {walk} {
    global clock_step_cost
    set count [llength $walk]
    set along [lmap point $walk {lindex $point 1}]
    set depth [lmap point $walk {lindex $point 2}]
    set clock [lmap point $walk {lindex $point 3}]
    set extra $clock_step_cost
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 3} {incr i} {
            set ax [lindex $along $i]
            set ay [lindex $depth $i]
            set ak [lindex $clock $i]
            set bx [lindex $along $i+1]
            set by [lindex $depth $i+1]
            set bk [lindex $clock $i+1]
            set ab [expr {abs($ax - $bx) + abs($ay - $by) + ($ak ne $bk ? $extra : 0)}]
            for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
                set cx [lindex $along $j]
                set cy [lindex $depth $j]
                set ck [lindex $clock $j]
                set dx [lindex $along $j+1]
                set dy [lindex $depth $j+1]
                set dk [lindex $clock $j+1]
                set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) + ($ck ne $dk ? $extra : 0) -
                                abs($ax - $cx) - abs($ay - $cy) - ($ak ne $ck ? $extra : 0) -
                                abs($bx - $dx) - abs($by - $dy) - ($bk ne $dk ? $extra : 0)}]
                if {$gain > 0} {
                    set first [expr {$i + 1}]
                    set walk  [lreplace $walk $first $j {*}[lreverse [lrange $walk $first $j]]]
                    set along [lreplace $along $first $j {*}[lreverse [lrange $along $first $j]]]
                    set depth [lreplace $depth $first $j {*}[lreverse [lrange $depth $first $j]]]
                    set clock [lreplace $clock $first $j {*}[lreverse [lrange $clock $first $j]]]
                    set bx [lindex $along $i+1]
                    set by [lindex $depth $i+1]
                    set bk [lindex $clock $i+1]
                    set ab [expr {abs($ax - $bx) + abs($ay - $by) + ($ak ne $bk ? $extra : 0)}]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $walk
}

set planned {}
dict for {domain flops} $domains {
    set points {}
    foreach inst $flops {
        set clock_net [[$inst findITerm CLK] getNet]
        lappend points [list $inst {*}[along_depth {*}[centre [$inst getBBox]]] \
            [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]]
    }
    set count [dict get $chains_of $domain]
    set total [llength $points]
    set sizes {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend sizes [expr {$total / $count + ($chain < $total % $count)}]
    }

    foreach group [split_groups $points $sizes] {
        set order [lmap point [shorten_walk [nearest_walk $group]] {lindex $point 0}]

        # A chain must not end on a synchronizer's first stage, which would
        # put a metastable value on scan_out: the last other flop moves to
        # the end.
        if {[string match *meta* [[lindex $order end] getName]]} {
            for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
                if {![string match *meta* [[lindex $order $k] getName]]} break
            }
            if {$k < 0} {
                error "$domain: a chain of synchronizer first stages only"
            }
            set last_flop [lindex $order $k]
            set order [lreplace $order $k $k]
            lappend order $last_flop
        }
        lappend planned [list $domain $order]
    }
}

# ============================================================================
# Port assignment
# ============================================================================

# Domains take the own port pairs in index order, the one with most flops
# first, so that the top's fabric chain holds the last pair, which is where
# its constraints time it. Each chain gets scan_in and scan_out of one
# index, since integration and test expect chain k from scan_in[k] to
# scan_out[k]. Within a domain, chains and port pairs are matched in their
# order along the edge, a chain by the middle of its two ends.
proc port_bit {bterm} {
    return [regsub {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] {\2}]
}
set input_bits  [lmap bterm $scan_inputs {port_bit $bterm}]
set output_bits [lmap bterm $scan_outputs {port_bit $bterm}]
if {$input_bits ne $output_bits} {
    error "own scan_in ports \[$input_bits\] and scan_out ports \[$output_bits\] differ in index"
}

proc end_along {inst} {
    return [lindex [along_depth {*}[centre [$inst getBBox]]] 0]
}
set sizes {}
dict for {domain flops} $domains {
    lappend sizes [list $domain [llength $flops]]
}
set taken 0
set port_ranges {}
foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $sizes]] {
    set domain [lindex $entry 0]
    set count  [dict get $chains_of $domain]
    set last_port [expr {$taken + $count - 1}]
    set pairs {}
    foreach input [lrange $scan_inputs $taken $last_port] output [lrange $scan_outputs $taken $last_port] {
        lappend pairs [list $input $output [expr {([port_along $input] + [port_along $output]) / 2.0}]]
    }
    lappend port_ranges $domain [lrange $input_bits $taken $last_port]
    incr taken $count

    set middles {}
    for {set k 0} {$k < [llength $planned]} {incr k} {
        if {[lindex $planned $k 0] ne $domain} continue
        set order [lindex $planned $k 1]
        lappend middles [list $k [expr {([end_along [lindex $order 0]] + [end_along [lindex $order end]]) / 2.0}]]
    }
    foreach middle [lsort -real -index 1 $middles] pair [lsort -real -index 2 $pairs] {
        set in_port([lindex $middle 0])  [lindex $pair 0]
        set out_port([lindex $middle 0]) [lindex $pair 1]
    }
}

# ============================================================================
# Stitch
# ============================================================================

set released      {}
set added         {}
set port_buffers  {}
set new_nets      0
set buffer_master [[ord::get_db] findMaster [lindex $pass_buffer 0]]

proc output_net {inst} {
    global block new_nets
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_$new_nets]
        incr new_nets
        $iterm connect $net
    }
    return $net
}

# Lower left corner of a cell at a port's pin, kept inside the core
proc place_at_pin {inst bterm} {
    global block
    set master  [$inst getMaster]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core    [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc attach {iterm net} {
    global released
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend released $old
        $iterm disconnect
    }
    $iterm connect $net
}

for {set k 0} {$k < [llength $planned]} {incr k} {
    set order [lindex $planned $k 1]

    # scan_in port to the first SI, through the port's input buffer, or
    # through a new one beside the pin where the port has none
    set bterm $in_port($k)
    set net   [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set input_buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$input_buffer ne "" && [scan_buffer_kind [[$input_buffer getMaster] getName]] eq "buffer"} {
        set net [[$input_buffer findITerm Y] getNet]
    } elseif {[llength $loads]} {
        error "[$bterm getName] already drives [llength $loads] pins"
    } else {
        set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
        [$input_buffer findITerm [lindex $pass_buffer 1]] connect $net
        set net [odb::dbNet_create $block scan_in_link_$k]
        [$input_buffer findITerm [lindex $pass_buffer 2]] connect $net
        place_at_pin $input_buffer $bterm
        lappend added $input_buffer
        lappend port_buffers $input_buffer
    }
    attach [[lindex $order 0] findITerm SI] $net

    # QN to SI along the chain
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        attach [$next findITerm SI] [output_net $previous]
    }

    # Last QN to the scan_out port through a buffer beside the last flop, so
    # that the wire to the pin loads no functional net. The port's own buffer
    # is moved there, or a new one is added where the port has none.
    set bterm  $out_port($k)
    set net    [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set last   [lindex $order end]
    set buffer [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$buffer ne "" && [scan_buffer_kind [[$buffer getMaster] getName]] eq "buffer" &&
        [llength [$net getITerms]] == 1} {
        attach [$buffer findITerm A] [output_net $last]
    } else {
        if {$driver ne ""} {
            lappend released $net
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_[llength $added]]
        [$buffer findITerm [lindex $pass_buffer 2]] connect $net
        [$buffer findITerm [lindex $pass_buffer 1]] connect [output_net $last]
        lappend added $buffer
    }
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
}

# ============================================================================
# Scan-out retiming flops
# ============================================================================

# At the top, a partition's chain would drive its scan_out pin straight
# across the die, against a port budget of a quarter period in every mode.
# A flop of the top takes the partition's scan_out on both D and SI, so the
# wire across the die gets a whole cycle, and the chain one more flop and
# one more inversion. The flop joins the top's clock net of the chain's
# domain before the tree is built.
#
# The scan_out pins lie on the west edge below the corridor, where no top
# wire can pass a partition east-west (it takes M1 to M6, and the top's M7
# runs north-south). The flop therefore stands in the corridor above its
# pin, where the partition's wire reaches it along the corridor, and the
# port buffer at the pin, so the port is driven from beside it. On the top
# of 7e11bd2 scan_out[88] was driven from beside its chain's last flop in
# the gain strip, and the route stage drew the port net across u_lane0 and
# u_lane1 near y = 68 um.
set retiming_flops {}
set retime_stripped 0
if {$level_kind eq "top"} {
    set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$primary_vt]
    set enable_net  [[$block findBTerm scan_en] getNet]

    source flow/scripts/corridor.tcl

    proc place_in_corridor {inst bterm} {
        global block corridor_y
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set core    [$block getCoreArea]
        set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        $inst setLocation $x [expr {max($corridor_y, [$pin_box yMin])}]
        $inst setPlacementStatus PLACED
    }

    # Gap between partitions below the corridor that holds (x, y), or -1
    # in the corridor
    proc corridor_gap {x y} {
        global partition_easts corridor_floor
        if {$y >= $corridor_floor} {
            return -1
        }
        set gap 0
        foreach east $partition_easts {
            if {$east <= $x} {
                incr gap
            }
        }
        return $gap
    }

    # A repeater in the corridor at x on net, taking the given loads
    set corridor_repeaters {}
    proc corridor_repeater {net loads x} {
        global block buffer_master pass_buffer corridor_y corridor_repeaters
        set serial [llength $corridor_repeaters]
        set inst [odb::dbInst_create $block $buffer_master scan_out_corridor_$serial]
        set output [odb::dbNet_create $block scan_out_corridor_link_$serial]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm [lindex $pass_buffer 1]] connect $net
        [$inst findITerm [lindex $pass_buffer 2]] connect $output
        $inst setLocation $x $corridor_y
        $inst setPlacementStatus PLACED
        lappend corridor_repeaters $inst
        return $output
    }

    # The top's own chains: the port buffer that the stitch put beside the
    # last flop goes to the pin, and where the last flop lies below the
    # corridor across a partition from the pin, its wire takes a repeater
    # in the corridor above the flop and one above the pin. The repeaters
    # carry the port buffer's input alone: the logic that the last flop
    # also drives stays on the flop's own net.
    set corridor_pairs 0
    foreach bterm [scan_ports scan_out] {
        set port_net [$bterm getNet]
        set source   [lindex [scan_path_driver $port_net] 0]
        if {[scan_is_partition_pin $source]} continue
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [scan_buffer_kind [[$driver getMaster] getName]] ne "buffer"} continue
        place_at_pin $driver $bterm
        set net  [[$driver findITerm [lindex $pass_buffer 1]] getNet]
        set last ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set last [$iterm getInst]
            }
        }
        if {$last eq ""} continue
        lassign [centre [$last getBBox]] last_x last_y
        lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
        set last_gap [corridor_gap $last_x $last_y]
        if {$last_gap < 0 || $last_gap == [corridor_gap $pin_x $pin_y]} continue
        set port_input [$driver findITerm [lindex $pass_buffer 1]]
        set net [corridor_repeater $net [list $port_input] $last_x]
        corridor_repeater $net [list $port_input] [[$driver getBBox] xMin]
        incr corridor_pairs
    }

    foreach bterm [scan_ports scan_out] {
        set port_net [$bterm getNet]
        set source   [lindex [scan_path_driver $port_net] 0]
        if {![scan_is_partition_pin $source]} continue
        set partition [$source getInst]
        set bit       [regsub {^scan_out\[([0-9]+)\]$} [$bterm getName] {\1}]

        set domain ""
        dict for {chain_in entry} [scan_partition_chains [[$partition getMaster] getName]] {
            if {[dict get $entry scan_out] eq [[$source getMTerm] getName]} {
                set domain [dict get $entry domain]
            }
        }
        if {$domain eq ""} {
            error "[$bterm getName]: [$partition getName]/[[$source getMTerm] getName] ends no chain of\
                   build/[[$partition getMaster] getName]/6_scan_chains.txt"
        }
        set clock_port [$block findBTerm [scan_clock_port [[$partition findITerm $domain] getNet]]]
        if {$clock_port eq "NULL"} {
            error "[$bterm getName]: no clock port reaches [$partition getName]/$domain"
        }
        set clock_net [$clock_port getNet]

        # The port keeps its buffer, or gets one where the partition pin
        # drives it directly; the wire from the partition then ends on the
        # flop.
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq $source} {
            set input_net [odb::dbNet_create $block scan_out_retime_input_$bit]
            $source disconnect
            $source connect $input_net
            set buffer [odb::dbInst_create $block $buffer_master scan_out_retime_buffer_$bit]
            [$buffer findITerm [lindex $pass_buffer 2]] connect $port_net
            set buffer_input [$buffer findITerm [lindex $pass_buffer 1]]
            lappend added $buffer
        } elseif {[scan_buffer_kind [[[$driver getInst] getMaster] getName]] eq "buffer" &&
                  [llength [$port_net getITerms]] == 1} {
            set buffer       [$driver getInst]
            set buffer_input [$buffer findITerm A]
            set input_net    [$buffer_input getNet]
            $buffer_input disconnect

            # The place stage's repair buffered the wire from the partition
            # pin to the port as it ran then, bent below the corridor, and
            # the corridor split joined those buffers by corridor pairs: on
            # the 7e11bd2 partitions' views the eco stage moved 84 of them
            # on 11 such wires (594 to 880 um cell to cell, against 289 to
            # 460 um by the corridor). The flop stands in the corridor, so
            # the buffers between the partition pin and the port buffer go,
            # and this stage's repair buffers the wire along the corridor.
            while {[llength [$input_net getITerms]] == 1 && ![llength [$input_net getBTerms]]} {
                set chain_driver [lindex [$input_net getITerms] 0]
                set chain_buffer [$chain_driver getInst]
                if {![$chain_driver isOutputSignal] || [[$chain_buffer getMaster] isBlock] ||
                    [scan_buffer_kind [[$chain_buffer getMaster] getName]] ne "buffer"} break
                set feed [[$chain_buffer findITerm A] getNet]
                if {$feed eq "NULL"} break
                odb::dbInst_destroy $chain_buffer
                odb::dbNet_destroy $input_net
                set input_net $feed
                incr retime_stripped
            }
        } else {
            error "[$bterm getName]: driven by [[$driver getInst] getName], which is no port buffer"
        }

        set flop [odb::dbInst_create $block $flop_master scan_out_retime_$bit]
        [$flop findITerm D]   connect $input_net
        [$flop findITerm SI]  connect $input_net
        [$flop findITerm SE]  connect $enable_net
        [$flop findITerm CLK] connect $clock_net
        set output_net [odb::dbNet_create $block scan_out_retime_link_$bit]
        [$flop findITerm QN] connect $output_net
        $buffer_input connect $output_net

        place_in_corridor $flop $bterm
        place_at_pin $buffer $bterm
        lappend retiming_flops $flop
        lappend port_buffers $buffer
    }
    puts "6_scan: $corridor_pairs scan_out wires of the top's own chains through corridor repeater pairs"
    puts "6_scan: $retime_stripped buffers taken off the wires from partition scan outputs to their retiming flops"
}

# ============================================================================
# Unused ties
# ============================================================================

# The SI pins and scan outputs were held low by tie cells, which now drive
# nothing and go with their nets.
#
# They go in net name order. A handle sorts by its address, which moves
# from run to run, and the order of removal sets the database's free list,
# and with it the ids of every cell and net that repair adds below.
set removed_ties 0
foreach name [lsort -unique [lmap net $released {$net getName}]] {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > 1} continue
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        odb::dbInst_destroy $inst
        incr removed_ties
    }
    odb::dbNet_destroy $net
}

# ============================================================================
# Repair and legal placement
# ============================================================================

# The wires between a group and its ports can run a few hundred microns at
# the top, so they get repeaters; nets that place already repaired stay as
# they are.
set_routing_layers -signal $signal_layers -clock $clock_layers
set cells_before [llength [$block getInsts]]

# At the top the chains, scan_en and the port wires reach across the
# columns and the gain strip, so they are split at the corridor before
# repair (flow/scripts/corridor.tcl); on early views of 7e11bd2 repair put
# repeaters on ten scan wires from the west column to the gain strip
# across u_lane0 and u_lane1 instead. A second pass takes any crossing
# that the repair adds.
if {$level_kind eq "top"} {
    corridor_step 6_scan before_repair
}
estimate_parasitics -placement

# The functional SDC holds scan_en by case analysis, which hides the slew of
# its one port buffer driving every SE pin (87 ns in the lane's first
# sign-off). Repair sees the net with the case lifted and builds its tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
if {$level_kind eq "top"} {
    corridor_step 6_scan after_repair
}
set repeaters [expr {[llength [$block getInsts]] - $cells_before}]

global_connect
check_supply_pins
set legal_options {}
if {[info exists legal_displacement]} {
    lappend legal_options -max_displacement $legal_displacement
}
if {$level_kind eq "top"} {
    corridor_legalize 6_scan {*}$legal_options
} else {
    detailed_placement {*}$legal_options
}
check_placement -verbose -report_file_name $report_dir/6_scan_check.rpt

# ============================================================================
# Chain check and reports
# ============================================================================

set chains [check_scan_chains]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Instance names as the netlist and the timer write them
proc flop_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Chain elements from scan_in to scan_out as the netlist names them, a
# partition's flops under its instance name
proc chain_names {chain} {
    return [concat [dict get $chain partition_flops] [lmap inst [dict get $chain flops] {flop_name $inst}]]
}

# Manhattan wire estimate of one chain, ports included. A chain through a
# partition counts the top's wiring only.
proc chain_wire {chain} {
    global block
    set legs  {}
    set stops [list [centre [[$block findBTerm [dict get $chain scan_in]] getBBox]]]
    if {[dict get $chain partition] ne ""} {
        lassign [dict get $chain partition_pins] in_pin out_pin
        lappend legs [concat $stops [list [centre [$in_pin getBBox]]]]
        set stops [list [centre [$out_pin getBBox]]]
    }
    foreach inst [dict get $chain flops] {
        lappend stops [centre [$inst getBBox]]
    }
    lappend stops [centre [[$block findBTerm [dict get $chain scan_out]] getBBox]]
    lappend legs $stops
    set length 0
    foreach leg $legs {
        foreach from [lrange $leg 0 end-1] to [lrange $leg 1 end] {
            incr length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
        }
    }
    return [um $length]
}

set lengths [lmap chain $chains {llength [chain_names $chain]}]
set through {}
foreach chain $chains {
    if {[dict get $chain partition] ne ""} {
        lappend through $chain
    }
}
set wire    0.0
set handle  [open $report_dir/6_scan_chains.rpt w]
puts $handle "Scan chains of $design_top, stitched by placed location"
puts $handle ""
puts $handle "Every link runs from QN to SI, so each flop inverts the shifted value. A chain"
puts $handle "with an odd inversion count shows its scan_in value inverted at scan_out."
if {[llength $through]} {
    puts $handle "A chain through a partition ends on a retiming flop of the top beside its"
    puts $handle "scan_out pin, one flop and one inversion more than the partition's own chain."
    puts $handle "Its wire counts the top's wiring only."
}
puts $handle ""
puts $handle [format "%-5s  %-8s  %5s  %10s  %8s  %-13s  %s" chain domain flops inversions wire_um scan_in scan_out]
foreach chain $chains length $lengths {
    set chain_um [chain_wire $chain]
    set wire [expr {$wire + $chain_um}]
    puts $handle [format "%-5d  %-8s  %5d  %10d  %8.1f  %-13s  %s" \
        [dict get $chain index] [dict get $chain domain] $length \
        [dict get $chain inversions] $chain_um [dict get $chain scan_in] [dict get $chain scan_out]]
}
puts $handle ""
puts $handle "Chain ends"
foreach chain $chains {
    set names [chain_names $chain]
    puts $handle [format "%-5d  first  %s" [dict get $chain index] [lindex $names 0]]
    puts $handle [format "%-5s  last   %s" "" [lindex $names end]]
}
puts $handle ""
dict for {domain flops} $domains {
    set count   [dict get $chains_of $domain]
    set indices [dict get $port_ranges $domain]
    puts $handle [format "%-8s  %5d flops in %2d %-6s  scan_in and scan_out %s to %s" $domain [llength $flops] \
        $count [expr {$count == 1 ? "chain" : "chains"}] [lindex $indices 0] [lindex $indices end]]
}
puts $handle [format "chains %d, flops %d, longest %d, shortest %d, wire %.0f um" \
    [llength $chains] [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [tcl::mathfunc::min {*}$lengths] $wire]
set port_summary [format "ties removed %d, port buffers moved %d, port buffers added %d, repeaters %d" \
    $removed_ties [expr {[llength $port_buffers] - [llength $added]}] [llength $added] $repeaters]
if {[llength $retiming_flops]} {
    append port_summary [format ", retiming flops %d" [llength $retiming_flops]]
}
puts $handle $port_summary
puts $handle ""
puts $handle "Unscanned flops"
foreach inst $unscanned {
    puts $handle [format "  %-40s  %-22s  reset synchronizer" [flop_name $inst] [[$inst getMaster] getName]]
}
if {[llength $unscanned] == 0} {
    puts $handle "  none"
}
if {[llength $through]} {
    puts $handle ""
    puts $handle "Chains through partitions, stitched inside each partition"
    puts $handle [format "%-5s  %-13s  %-26s  %-26s  %-20s  %s" \
        chain scan_in "partition in" "partition out" "retiming flop" scan_out]
    foreach chain $through {
        lassign [dict get $chain partition_pins] in_pin out_pin
        puts $handle [format "%-5d  %-13s  %-26s  %-26s  %-20s  %s" [dict get $chain index] \
            [dict get $chain scan_in] [dict get $chain partition]/[[$in_pin getMTerm] getName] \
            [dict get $chain partition]/[[$out_pin getMTerm] getName] \
            [flop_name [lindex [dict get $chain flops] end]] [dict get $chain scan_out]]
    }
}
close $handle

# One chain a line: index, domain, scan_in, scan_out, flops, inversions and
# the flops from scan_in to scan_out, named as in the netlist
set handle [open $build_dir/6_scan_chains.txt w]
foreach chain $chains length $lengths {
    puts $handle [join [list [dict get $chain index] [dict get $chain domain] [dict get $chain scan_in] \
        [dict get $chain scan_out] $length [dict get $chain inversions] {*}[chain_names $chain]] " "]
}
close $handle

set summary [format "6_scan: %d chains, %d flops, longest %d, shortest %d, %.0f um of scan wire, %d ties removed, %d port buffers moved, %d added, %d repeaters" \
    [llength $chains] [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [tcl::mathfunc::min {*}$lengths] $wire $removed_ties \
    [expr {[llength $port_buffers] - [llength $added]}] [llength $added] $repeaters]
if {[llength $retiming_flops]} {
    append summary [format ", %d retiming flops" [llength $retiming_flops]]
}
puts $summary

estimate_parasitics -placement
report_stage_timing 6_scan
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_scan_drv.rpt

save_stage 6_scan
