# ============================================================================
# scan_swap.tcl : swap every plain flop for its scan twin
# ============================================================================

# scan_replace does not work on ASAP7, so each DFFHQN is rebuilt as the
# SDFH of the same drive and threshold, keeping its name and nets. SE goes
# to scan_en and SI to a tie-low net until the chains are stitched.
set block    [ord::get_db_block]
set database [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
set tie_master      [$database findMaster [lindex $tie_low 0]]
set scan_input_net  [odb::dbNet_create $block scan_input_tie]
set tie_inst        [odb::dbInst_create $block $tie_master scan_input_tie_cell]
[$tie_inst findITerm [lindex $tie_low 1]] connect $scan_input_net

# The reset synchronizers stay plain flops, off every chain
set plain_flops {}
set kept_plain  {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set keep 0
    foreach pattern $unscanned_flops {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        lappend kept_plain $name
    } else {
        lappend plain_flops $inst
    }
}

set swapped 0
foreach inst $plain_flops {
    regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain vt
    if {![dict exists $scan_twins $plain]} {
        error "no scan twin for [[$inst getMaster] getName] at [$inst getName]"
    }
    set twin [$database findMaster [dict get $scan_twins $plain]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    [$scan_flop findITerm SI] connect $scan_input_net
    incr swapped
}

set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && [$inst getName] ni $kept_plain} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
    if {[regexp {^SDFH} $master]} {
        incr flop_count
    }
}
puts "scan_swap: $swapped flops swapped, $flop_count scan flops in all,\
      [llength $kept_plain] reset synchronizer flops left plain"
