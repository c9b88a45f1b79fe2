# 150 MHz grade
# the same constraints at the grade's period, with the port budgets at the same shares of it (65% for the pixel
# inputs, 45% for the event link and the memory test outputs) and 3% of it as setup uncertainty. The crossings
# are bounded to 6.667 ns here, so the outcomes of a fabric reset during an open handshake hold while the pix_clk
# period is at most the hclk period less 6.667 ns.
set pixel_period 6.667
set pixel_uncertainty 0.2
set pixel_input_budget 4.333
set event_budget 3.0

source [file join [file dirname [info script]] functional.sdc]
