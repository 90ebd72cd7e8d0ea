# Bad input for liberty_input_slew.tcl: a model whose inputs it can't find
# (here written on one line), which must stop rather than pass unlimited
source flow/scripts/liberty_input_slew.tcl
file mkdir build/tests
set lib build/tests/liberty_slew_no_inputs.lib
set handle [open $lib w]
puts $handle {library (bad_inputs) {
  time_unit : "1ps";
  cell (bad) {
    pin("a") { direction : input; capacitance : 1.0; }
  }
}}
close $handle
limit_input_slew $lib 320
