# 160 MHz grade
# the same constraints at the grade's period, with the port budgets at the same shares of it (65% for the pixel
# inputs, 45% for the event link and the memory test outputs) and 3% of it as setup uncertainty. The crossings
# are bounded to 6.25 ns here, so the outcomes of a fabric reset during an open handshake hold while the pix_clk
# period is at most the hclk period less 6.25 ns. The layout is closed at this grade.
set pixel_period 6.25
set pixel_uncertainty 0.1875
set pixel_input_budget 4.0625
set event_budget 2.8125

source [file join [file dirname [info script]] functional.sdc]
