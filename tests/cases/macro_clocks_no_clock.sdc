# No clock is defined, so no macro clock pin has an arrival and the report must stop.
set_load 1.0 [all_outputs]
