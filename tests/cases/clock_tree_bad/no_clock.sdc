# Bad input for the clock tree check: constraints that create no clock. Written for the project.
set_load 0.01 [all_outputs]
