# Where the ports of pcl_eco1_yellow meet release 1.2's layout: a register pin's net, the net at an endpoint
# (load) or the endpoint itself (drive), or any net with the given function of frozen registers

set eco_scope u_regs
set taps [dict create clk clock rst_n reset]

dict set taps vd_valid {pin {u_verdict.vd_valid$_DFF_PP0_} Q}
foreach bit {0 1} {
    dict set taps "vd_color\[$bit\]" [list pin "u_verdict.vd_color\[$bit\]\$_DFF_PP0_" Q]
}
foreach bit {0 1 2 3 4} {
    dict set taps "offset\[$bit\]" [list pin "u_regs.hand_addr\[[expr {$bit + 2}]\]\$_DFFE_PP_" Q]
}

# DECODE is state 1
set state {}
foreach bit {0 1 2} { dict set state state$bit [list "u_regs.state\[$bit\]\$_DFFE_PP0P_" Q] }
dict set taps decode [list function {!$state2 && !$state1 && $state0} $state]

# in_registers is hand_addr[16:12] all ones and hand_addr[11:7] all zeros
set access [dict create write [list {u_regs.hand_write$_DFFE_PP_} Q]]
foreach bit {7 8 9 10 11 12 13 14 15 16} { dict set access addr$bit [list "u_regs.hand_addr\[$bit\]\$_DFFE_PP_" Q] }
dict set taps register_read_n [list function {!($addr16 && $addr15 && $addr14 && $addr13 && $addr12 && !$addr11 &&
    !$addr10 && !$addr9 && !$addr8 && !$addr7 && !$write)} $access]

for {set bit 0} {$bit < 32} {incr bit} {
    dict set taps "rdata_frozen\[$bit\]" [list load "u_regs.ack_rdata\[$bit\]\$_DFFE_PP_" D]
    dict set taps "rdata_next\[$bit\]" [list drive "u_regs.ack_rdata\[$bit\]\$_DFFE_PP_" D]
}
dict set taps error_frozen {load {u_regs.answer_error$_DFFE_PP_} D}
dict set taps error_next {drive {u_regs.answer_error$_DFFE_PP_} D}
