# ============================================================================
# repeat_unparsed_def.tcl : digest of a DEF with a stray statement
# ============================================================================

# The digest must stop on a line it cannot place rather than leave it out
rename write_def def_writer
proc write_def {file} {
    def_writer $file
    set handle [open $file a]
    puts $handle "FOREIGN vcp_lane 0 0 ;"
    close $handle
}

source scripts/db_digest.tcl
