# 900 MHz grade
set core_period 1111
set bus_period 3333

source [file join [file dirname [info script]] sgu_func_body.sdc]
