# ============================================================================
# liberty_input_slew.tcl : the kit's slew limit on a timing model's inputs
# ============================================================================

# write_timing_model gives a model's input pins no max_transition, so a
# level above would time any slew into them unchecked. Every data input
# (not a clock) takes the limit that the kit's cells carry and sign-off
# holds every other pin to. abstract.tcl does the same to the partitions'
# views for the top's build; this file serves the hand-off models.
proc limit_input_slew {lib_file limit_ps} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "limit_input_slew: $lib_file is not in ps"
    }
    set inputs [regexp -all {\n\s*direction : input;\n} $text]
    set clocks [regexp -all {\n\s*direction : input;\n\s*clock : true;} $text]
    set limited [regsub -all {(\n(\s*)direction : input;\n)(?!\s*clock : true;)} $text \
                     "\\1\\2max_transition : $limit_ps;\n" text]
    if {$limited == 0 || $limited != $inputs - $clocks} {
        error "limit_input_slew: $limited of $inputs inputs ($clocks clocks) of $lib_file took the limit"
    }
    set handle [open $lib_file w]
    puts -nonewline $handle $text
    close $handle
    puts "handoff: slew limit $limit_ps ps on $limited inputs of $lib_file"
}
