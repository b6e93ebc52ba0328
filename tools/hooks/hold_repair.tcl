# ENDS THAT MEET THE MARGIN
# By default the hold repair keeps slack in hand at ends that already meet
# the margin, up to where most register hold slacks sit at FF (about 16 ps
# in release 1.4), which padded SRAM inputs that met hold.  Only ends under
# the margin are repaired.
set ::hold_repair_options {-hold_missed_only}
