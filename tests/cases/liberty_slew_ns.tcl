# Bad input for liberty_input_slew.tcl: a model in ns, whose limit in ps
# would be read a thousand times too loose
source flow/scripts/liberty_input_slew.tcl
file mkdir build/tests
set lib build/tests/liberty_slew_ns.lib
set handle [open $lib w]
puts $handle {library (bad_ns) {
  time_unit : "1ns";
  cell (bad) {
    pin("a") {
      direction : input;
      capacitance : 1.0;
    }
  }
}}
close $handle
limit_input_slew $lib 320
