# 120 MHz grade
# the pixel period and the budgets that scale with it. The outcomes of a fabric reset during an open handshake
# hold while the pix_clk period is at most the hclk period less the 8.333 ns crossing bound.
set pixel_period 8.333
set pixel_uncertainty 0.25
set pixel_input_budget 5.417
set event_budget 3.75

source [file join [file dirname [info script]] functional.sdc]
