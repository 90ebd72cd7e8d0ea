# ============================================================================
# synth.tcl : Yosys synthesis of one level, flat
# ============================================================================

yosys -import
source flow/settings.tcl
source flow/$level.tcl

file mkdir $report_dir
set netlist $build_dir/1_synth.v

# ============================================================================
# Read
# ============================================================================

# Cells, SRAMs and hardened partitions stay black boxes
foreach lib $cell_libs(slow) {
    read_liberty -lib $lib
}
foreach master $kit_srams {
    read_liberty -lib $lib_dir/$master.lib
}

# Partitions are read from their RTL as black boxes, so that the netlist is
# the same whether or not their views exist yet
set slang_args {}
foreach partition $partitions {
    lappend slang_args --blackboxed-module $partition {*}[glob $partition_rtl($partition)]
}

read_slang -D SYNTHESIS --top $design_top {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# ============================================================================
# Generic synthesis
# ============================================================================

# Adders get a Kogge-Stone carry tree instead of the stock ripple chain,
# which ABC does not restructure: the lane's 33-bit product sum gained about
# 95 ps at the slow corner.
synth -top $design_top -flatten -noabc -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design_top -flatten -noabc -run fine:
opt -purge

# Registers are renamed after their output wires so that equivalence and
# timing reports keep the RTL's register names.
splitnets
yosys rename -wire {t:$_*DFF*}

# ============================================================================
# Mapping
# ============================================================================

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

set liberty_args {}
foreach lib $cell_libs(slow) {
    lappend liberty_args -liberty $lib
}

# No adder map: ABC builds the adders and multipliers for delay
abc -D $clock_period {*}$liberty_args {*}$dont_use_args -constr $constraint_file

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# ============================================================================
# Checks and reports
# ============================================================================

tee -o $report_dir/synth_check.txt check -assert -mapped
foreach master $sram_masters {
    lappend liberty_args -liberty $lib_dir/$master.lib
}
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

# A black box keeps the parameters of its RTL, which the timers can not
# read on a cell: drop every parameter that the partition's file declares.
foreach partition $partitions {
    set handle [open [lindex [glob rtl/*/$partition.sv] 0]]
    set source [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {(?:local)?param(?:eter)?\s+int\s+(\w+)} $source] {
        setparam -unset $name t:$partition
    }
}

write_verilog -noattr -noexpr -nohex -nodec $netlist
