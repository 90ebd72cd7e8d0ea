# ============================================================================
# clock_gate_moved_pin.tcl : the top after its clock tree stage, with one
# register clock pin taken off its gate's tree onto the clock port's net
# ============================================================================

source flow/settings.tcl
source flow/$level.tcl
source flow/scripts/clock_gates.tcl
read_db $build_dir/7_cts.odb

set block [ord::get_db_block]
set port  [lindex [clock_gate_ports $level] 0]
set moved ""
dict for {pin gate} [clock_gate_map $block [list $port]] {
    if {[string match port:* $gate] || ![string match */CLK $pin]} continue
    set inst [$block findInst [file dirname $pin]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set moved [$inst findITerm CLK]
    break
}
if {$moved eq ""} {
    error "no gated register clock pin in $build_dir/7_cts.odb"
}
$moved disconnect
$moved connect [[$block findBTerm $port] getNet]
puts "clock_gate_moved_pin: [[$moved getInst] getName]/CLK moved onto the $port port's net"

file mkdir build/tests
write_db build/tests/clock_gate_moved_pin.odb
