# Hold repair at the fast corner
# The SRAMs' data and mask inputs get 0.1 ns more hold margin than the registers, because their hold windows move
# with the macro's own clock tree. It is set as hold uncertainty on the SRAM clock pins while hold is repaired;
# a pin's uncertainty replaces the clock's 0.05 ns, so that value is counted in.

set macro_clock_pins [get_pins {*u_macro/*CLK}]
set_clock_uncertainty -hold [expr {0.05 + $::env(MACRO_HOLD_SLACK_MARGIN) - $::env(HOLD_SLACK_MARGIN)}] $macro_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_clock_uncertainty -hold $macro_clock_pins
