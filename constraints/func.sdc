# 120 MHz grade
# the pixel period and the budgets that scale with it; the rest is common to both grades
set pixel_period 8.333
set pixel_uncertainty 0.25
set pixel_input_budget 5.417
set event_budget 3.75

source [file join [file dirname [info script]] functional.sdc]
