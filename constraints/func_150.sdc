# 150 MHz grade
# the same constraints at the grade's period, with the port budgets at the same shares of it (65% for the pixel
# inputs, 45% for the event link and the memory test outputs) and 3% of it as setup uncertainty
set pixel_period 6.667
set pixel_uncertainty 0.2
set pixel_input_budget 4.333
set event_budget 3.0

source [file join [file dirname [info script]] functional.sdc]
