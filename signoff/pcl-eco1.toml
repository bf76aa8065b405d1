include = "signoff/pcl.limits.toml"
name = "pcl-eco1"

# pcl with YELLOW_COUNT (eco/yellow_count.patch), laid out in full with pcl's floorplan and settings. Its RTL and
# bench are the patched copy that make eco-src writes.
design = "build/eco1/src/design.json"

# Build folder of the layout; another one is judged with -D build=FOLDER
[vars]
build = "build/pcl-eco1"

[files]
synth = "$build/synth/pcl_top.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcl_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pcl_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcl_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Supply taps on the outermost TopMetal2 strap pairs: north at W/6, W/2, 5W/6 and south at W/3, 2W/3
[power]
mode = "func"
sources.VDD = [["TopMetal2", 498.80, 1825.74], ["TopMetal2", 1496.40, 1825.74], ["TopMetal2", 2494.00, 1825.74], ["TopMetal2", 997.60, 11.34], ["TopMetal2", 1995.20, 11.34]]
sources.VSS = [["TopMetal2", 498.80, 1845.74], ["TopMetal2", 1496.40, 1845.74], ["TopMetal2", 2494.00, 1845.74], ["TopMetal2", 997.60, 31.34], ["TopMetal2", 1995.20, 31.34]]

# Peak power: the workload's back-to-back phase, while every pipeline stage holds a header. It is taken at the
# typical corner: the IR and EM limits apply at 1.25 times it, which covers the top of the supply range, where
# switching power grows by (1.32 / 1.2)^2 = 1.21 (the fast corner's window reads 415.8 mW, 1.24 times typical,
# and leakage is 0.1 mW even at 125 C).
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# The lockup latch ahead of the fabric flops on the sixteenth chain
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the packet and fabric clocks on the sixteenth scan chain"

[[crossing]]
scheme = "reset"
from = ["pkt_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous pin, sampled by pcl_reset_sync"

[[crossing]]
scheme = "other"
from = ["pkt_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer during scan shift"

# A stuck bit in the single-port tables, which the memory BIST run must report
[[fault]]
patch = "tests/faults/sram_stuck_bit_eco1.patch"
fails = "bench:run/test=bist"

# Header bits that no key field needs at any L3 offset: byte 19 bits 1:0
# (ECN, or the identification or a skipped tag), byte 24 bits 7:6 (reserved
# and DF, or a checksum or length byte) and bytes 62 and 63 (the last port
# bytes start at byte 58, since L4 offsets are 2 modulo 4).
[[allow]]
what = "unread_input"
names = ["hdr_data[152]", "hdr_data[153]", "hdr_data[198]", "hdr_data[199]", "hdr_data[496]", "hdr_data[497]", "hdr_data[498]", "hdr_data[499]", "hdr_data[500]", "hdr_data[501]", "hdr_data[502]", "hdr_data[503]", "hdr_data[504]", "hdr_data[505]", "hdr_data[506]", "hdr_data[507]", "hdr_data[508]", "hdr_data[509]", "hdr_data[510]", "hdr_data[511]"]
reason = "no key field reads these header bits at any L3 offset"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] matters"

# Clock-domain crossings of the AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_regs.pkt_busy"]
reason = "four-phase request and acknowledge, each level through pcl_sync"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_regs.u_fab_reset_sync.first"]
reason = "the packet side sees the fabric reset through pcl_sync and clears the staged pieces"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.second"]
reason = "the packet-domain reset state reaches the fabric side through pcl_sync for STATUS and the ERROR answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.req_addr"]
to = ["u_regs.hand_write", "u_regs.hand_wdata", "u_regs.hand_addr"]
reason = "held by the fabric while req is high and sampled only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error", "u_regs.ack_rdata"]
to = ["u_ahb.hrdata", "u_ahb.state"]
reason = "held by the packet side while ack is high and used only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_ahb.req_addr"]
to = ["scan_out"]
reason = "the last flop of the sixteenth scan chain, a fabric register that the stitch by location picks (req_addr[7] in run19, command_addr[9] in run14), reaches scan_out, which carries data only in the shift mode, where both clocks are timed together"

# The kit's extra DRC rules are left out, as a release of over 10,000 cells leaves them out. Run on their own
# over run14 (runs/run11_closure.rst) they marked only Slt.c.TM2 on the 34.48 um north VDD tap strap; over run19,
# whose tap straps are 30 um at most, every deck ended with no marker in 42 minutes (runs/run15_grid.rst).
[decks]
extra_rules = false
