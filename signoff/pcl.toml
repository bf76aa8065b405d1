include = "signoff/pcl.limits.toml"
design = "design.json"

[files]
synth = "build/pcl/synth/pcl_top.v"
def = "build/pcl/final.def"
gds = "build/pcl/final.gds"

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
sources.VDD = [["TopMetal2", 557.52, 2048.76], ["TopMetal2", 1672.56, 2048.76], ["TopMetal2", 2787.60, 2048.76], ["TopMetal2", 1115.04, 11.34], ["TopMetal2", 2230.08, 11.34]]
sources.VSS = [["TopMetal2", 557.52, 2068.76], ["TopMetal2", 1672.56, 2068.76], ["TopMetal2", 2787.60, 2068.76], ["TopMetal2", 1115.04, 31.34], ["TopMetal2", 2230.08, 31.34]]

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
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench:run/test=bist"
