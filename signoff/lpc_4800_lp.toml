# Release 2.1: the DDR5-4800 grade at lower power, built again from RTL to GDS with the power patches on top of the
# grade's (make lp-src). Its limits are the grade's, with power at TT under the workload as a goal, and [frozen]
# holds the outline and pins of release 1.0's final layout.
include = "signoff/lpc_4800_lp.limits.toml"
name = "lpc-4800-lp"
design = "grade/4800_lp/design.json"

[files]
synth = "build/lpc_4800_lp/synth/lpc.v"
def = "build/lpc_4800_lp/flow/final.def"
gds = "build/lpc_4800_lp/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpc_4800_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_shift.sdc"]

# PORTS THAT THE LIMITS LEAVE OUT
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift the tester drives and strobes every other pin against clk_scan with the scan ports' budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_mc_n", "rst_dfi_n", "rst_cfg_n"]
modes = ["func"]
stages = 3
reason = "each reset is asynchronous at its port and meets a three-stage synchronizer of its own domain"

# In test mode the resets bypass their synchronizers so that the tester controls them in capture.
[[crossing]]
scheme = "other"
from = ["rst_mc_n", "rst_dfi_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test mode takes each reset straight from its port, and the tester changes it only between shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where a scan chain changes clock domain"

# PORTS WITH NO FUNCTION
[[allow]]
what = "constant_output"
names = ["sch_wr_flag[4]", "sch_wr_flag[5]", "sch_wr_flag[6]", "sch_wr_flag[7]"]
reason = "the interface fixes flag bits 7:4 of every write access at 0"

[[allow]]
what = "unread_input"
names = ["sch_rd_flag[4]", "sch_rd_flag[5]", "sch_rd_flag[6]", "sch_rd_flag[7]"]
reason = "the read path takes the encoding from flag bits 3:0 alone, and the interface keeps bits 7:4 at 0"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"

# POWER
# The chip's bumps, each as points along the M9 straps under its 16 um pad, on a 50 um grid for each supply with
# VSS offset by 25 um from VDD. The points come from scripts/bump_sources.py on the floorplan's DEF, and must be
# written again whenever the outline or the grid moves.
[power]
sources.VDD = [
  ["M9", 32.052, 17.000], ["M9", 32.052, 21.000], ["M9", 32.052, 25.000], ["M9", 32.052, 29.000], ["M9", 32.052, 33.000], ["M9", 24.052, 17.000], ["M9", 24.052, 21.000], ["M9", 24.052, 25.000], ["M9", 24.052, 29.000], ["M9", 24.052, 33.000],
  ["M9", 80.052, 17.000], ["M9", 80.052, 21.000], ["M9", 80.052, 25.000], ["M9", 80.052, 29.000], ["M9", 80.052, 33.000], ["M9", 72.052, 17.000], ["M9", 72.052, 21.000], ["M9", 72.052, 25.000], ["M9", 72.052, 29.000], ["M9", 72.052, 33.000],
  ["M9", 128.052, 17.000], ["M9", 128.052, 21.000], ["M9", 128.052, 25.000], ["M9", 128.052, 29.000], ["M9", 128.052, 33.000], ["M9", 120.052, 17.000], ["M9", 120.052, 21.000], ["M9", 120.052, 25.000], ["M9", 120.052, 29.000], ["M9", 120.052, 33.000],
  ["M9", 176.052, 17.000], ["M9", 176.052, 21.000], ["M9", 176.052, 25.000], ["M9", 176.052, 29.000], ["M9", 176.052, 33.000], ["M9", 168.052, 17.000], ["M9", 168.052, 21.000], ["M9", 168.052, 25.000], ["M9", 168.052, 29.000], ["M9", 168.052, 33.000],
  ["M9", 232.052, 17.000], ["M9", 232.052, 21.000], ["M9", 232.052, 25.000], ["M9", 232.052, 29.000], ["M9", 232.052, 33.000], ["M9", 224.052, 17.000], ["M9", 224.052, 21.000], ["M9", 224.052, 25.000], ["M9", 224.052, 29.000], ["M9", 224.052, 33.000],
  ["M9", 280.052, 17.000], ["M9", 280.052, 21.000], ["M9", 280.052, 25.000], ["M9", 280.052, 29.000], ["M9", 280.052, 33.000], ["M9", 272.052, 17.000], ["M9", 272.052, 21.000], ["M9", 272.052, 25.000], ["M9", 272.052, 29.000], ["M9", 272.052, 33.000],
  ["M9", 32.052, 67.000], ["M9", 32.052, 71.000], ["M9", 32.052, 75.000], ["M9", 32.052, 79.000], ["M9", 32.052, 83.000], ["M9", 24.052, 67.000], ["M9", 24.052, 71.000], ["M9", 24.052, 75.000], ["M9", 24.052, 79.000], ["M9", 24.052, 83.000],
  ["M9", 80.052, 67.000], ["M9", 80.052, 71.000], ["M9", 80.052, 75.000], ["M9", 80.052, 79.000], ["M9", 80.052, 83.000], ["M9", 72.052, 67.000], ["M9", 72.052, 71.000], ["M9", 72.052, 75.000], ["M9", 72.052, 79.000], ["M9", 72.052, 83.000],
  ["M9", 128.052, 67.000], ["M9", 128.052, 71.000], ["M9", 128.052, 75.000], ["M9", 128.052, 79.000], ["M9", 128.052, 83.000], ["M9", 120.052, 67.000], ["M9", 120.052, 71.000], ["M9", 120.052, 75.000], ["M9", 120.052, 79.000], ["M9", 120.052, 83.000],
  ["M9", 176.052, 67.000], ["M9", 176.052, 71.000], ["M9", 176.052, 75.000], ["M9", 176.052, 79.000], ["M9", 176.052, 83.000], ["M9", 168.052, 67.000], ["M9", 168.052, 71.000], ["M9", 168.052, 75.000], ["M9", 168.052, 79.000], ["M9", 168.052, 83.000],
  ["M9", 232.052, 67.000], ["M9", 232.052, 71.000], ["M9", 232.052, 75.000], ["M9", 232.052, 79.000], ["M9", 232.052, 83.000], ["M9", 224.052, 67.000], ["M9", 224.052, 71.000], ["M9", 224.052, 75.000], ["M9", 224.052, 79.000], ["M9", 224.052, 83.000],
  ["M9", 280.052, 67.000], ["M9", 280.052, 71.000], ["M9", 280.052, 75.000], ["M9", 280.052, 79.000], ["M9", 280.052, 83.000], ["M9", 272.052, 67.000], ["M9", 272.052, 71.000], ["M9", 272.052, 75.000], ["M9", 272.052, 79.000], ["M9", 272.052, 83.000],
  ["M9", 32.052, 117.000], ["M9", 32.052, 121.000], ["M9", 32.052, 125.000], ["M9", 32.052, 129.000], ["M9", 32.052, 133.000], ["M9", 24.052, 117.000], ["M9", 24.052, 121.000], ["M9", 24.052, 125.000], ["M9", 24.052, 129.000], ["M9", 24.052, 133.000],
  ["M9", 80.052, 117.000], ["M9", 80.052, 121.000], ["M9", 80.052, 125.000], ["M9", 80.052, 129.000], ["M9", 80.052, 133.000], ["M9", 72.052, 117.000], ["M9", 72.052, 121.000], ["M9", 72.052, 125.000], ["M9", 72.052, 129.000], ["M9", 72.052, 133.000],
  ["M9", 128.052, 117.000], ["M9", 128.052, 121.000], ["M9", 128.052, 125.000], ["M9", 128.052, 129.000], ["M9", 128.052, 133.000], ["M9", 120.052, 117.000], ["M9", 120.052, 121.000], ["M9", 120.052, 125.000], ["M9", 120.052, 129.000], ["M9", 120.052, 133.000],
  ["M9", 176.052, 117.000], ["M9", 176.052, 121.000], ["M9", 176.052, 125.000], ["M9", 176.052, 129.000], ["M9", 176.052, 133.000], ["M9", 168.052, 117.000], ["M9", 168.052, 121.000], ["M9", 168.052, 125.000], ["M9", 168.052, 129.000], ["M9", 168.052, 133.000],
  ["M9", 232.052, 117.000], ["M9", 232.052, 121.000], ["M9", 232.052, 125.000], ["M9", 232.052, 129.000], ["M9", 232.052, 133.000], ["M9", 224.052, 117.000], ["M9", 224.052, 121.000], ["M9", 224.052, 125.000], ["M9", 224.052, 129.000], ["M9", 224.052, 133.000],
  ["M9", 280.052, 117.000], ["M9", 280.052, 121.000], ["M9", 280.052, 125.000], ["M9", 280.052, 129.000], ["M9", 280.052, 133.000], ["M9", 272.052, 117.000], ["M9", 272.052, 121.000], ["M9", 272.052, 125.000], ["M9", 272.052, 129.000], ["M9", 272.052, 133.000],
  ["M9", 32.052, 167.000], ["M9", 32.052, 171.000], ["M9", 32.052, 175.000], ["M9", 32.052, 179.000], ["M9", 32.052, 183.000], ["M9", 24.052, 167.000], ["M9", 24.052, 171.000], ["M9", 24.052, 175.000], ["M9", 24.052, 179.000], ["M9", 24.052, 183.000],
  ["M9", 80.052, 167.000], ["M9", 80.052, 171.000], ["M9", 80.052, 175.000], ["M9", 80.052, 179.000], ["M9", 80.052, 183.000], ["M9", 72.052, 167.000], ["M9", 72.052, 171.000], ["M9", 72.052, 175.000], ["M9", 72.052, 179.000], ["M9", 72.052, 183.000],
  ["M9", 128.052, 167.000], ["M9", 128.052, 171.000], ["M9", 128.052, 175.000], ["M9", 128.052, 179.000], ["M9", 128.052, 183.000], ["M9", 120.052, 167.000], ["M9", 120.052, 171.000], ["M9", 120.052, 175.000], ["M9", 120.052, 179.000], ["M9", 120.052, 183.000],
  ["M9", 32.052, 217.000], ["M9", 32.052, 221.000], ["M9", 32.052, 225.000], ["M9", 32.052, 229.000], ["M9", 32.052, 233.000], ["M9", 24.052, 217.000], ["M9", 24.052, 221.000], ["M9", 24.052, 225.000], ["M9", 24.052, 229.000], ["M9", 24.052, 233.000],
  ["M9", 80.052, 217.000], ["M9", 80.052, 221.000], ["M9", 80.052, 225.000], ["M9", 80.052, 229.000], ["M9", 80.052, 233.000], ["M9", 72.052, 217.000], ["M9", 72.052, 221.000], ["M9", 72.052, 225.000], ["M9", 72.052, 229.000], ["M9", 72.052, 233.000],
  ["M9", 128.052, 217.000], ["M9", 128.052, 221.000], ["M9", 128.052, 225.000], ["M9", 128.052, 229.000], ["M9", 128.052, 233.000], ["M9", 120.052, 217.000], ["M9", 120.052, 221.000], ["M9", 120.052, 225.000], ["M9", 120.052, 229.000], ["M9", 120.052, 233.000],
  ["M9", 32.052, 267.000], ["M9", 32.052, 271.000], ["M9", 32.052, 275.000], ["M9", 32.052, 279.000], ["M9", 32.052, 283.000], ["M9", 24.052, 267.000], ["M9", 24.052, 271.000], ["M9", 24.052, 275.000], ["M9", 24.052, 279.000], ["M9", 24.052, 283.000],
  ["M9", 80.052, 267.000], ["M9", 80.052, 271.000], ["M9", 80.052, 275.000], ["M9", 80.052, 279.000], ["M9", 80.052, 283.000], ["M9", 72.052, 267.000], ["M9", 72.052, 271.000], ["M9", 72.052, 275.000], ["M9", 72.052, 279.000], ["M9", 72.052, 283.000],
  ["M9", 128.052, 267.000], ["M9", 128.052, 271.000], ["M9", 128.052, 275.000], ["M9", 128.052, 279.000], ["M9", 128.052, 283.000], ["M9", 120.052, 267.000], ["M9", 120.052, 271.000], ["M9", 120.052, 275.000], ["M9", 120.052, 279.000], ["M9", 120.052, 283.000],
]
sources.VSS = [
  ["M9", 52.052, 42.000], ["M9", 52.052, 46.000], ["M9", 52.052, 50.000], ["M9", 52.052, 54.000], ["M9", 52.052, 58.000], ["M9", 44.052, 42.000], ["M9", 44.052, 46.000], ["M9", 44.052, 50.000], ["M9", 44.052, 54.000], ["M9", 44.052, 58.000],
  ["M9", 100.052, 42.000], ["M9", 100.052, 46.000], ["M9", 100.052, 50.000], ["M9", 100.052, 54.000], ["M9", 100.052, 58.000], ["M9", 92.052, 42.000], ["M9", 92.052, 46.000], ["M9", 92.052, 50.000], ["M9", 92.052, 54.000], ["M9", 92.052, 58.000],
  ["M9", 156.052, 42.000], ["M9", 156.052, 46.000], ["M9", 156.052, 50.000], ["M9", 156.052, 54.000], ["M9", 156.052, 58.000], ["M9", 148.052, 42.000], ["M9", 148.052, 46.000], ["M9", 148.052, 50.000], ["M9", 148.052, 54.000], ["M9", 148.052, 58.000],
  ["M9", 204.052, 42.000], ["M9", 204.052, 46.000], ["M9", 204.052, 50.000], ["M9", 204.052, 54.000], ["M9", 204.052, 58.000], ["M9", 196.052, 42.000], ["M9", 196.052, 46.000], ["M9", 196.052, 50.000], ["M9", 196.052, 54.000], ["M9", 196.052, 58.000],
  ["M9", 252.052, 42.000], ["M9", 252.052, 46.000], ["M9", 252.052, 50.000], ["M9", 252.052, 54.000], ["M9", 252.052, 58.000], ["M9", 244.052, 42.000], ["M9", 244.052, 46.000], ["M9", 244.052, 50.000], ["M9", 244.052, 54.000], ["M9", 244.052, 58.000],
  ["M9", 52.052, 92.000], ["M9", 52.052, 96.000], ["M9", 52.052, 100.000], ["M9", 52.052, 104.000], ["M9", 52.052, 108.000], ["M9", 44.052, 92.000], ["M9", 44.052, 96.000], ["M9", 44.052, 100.000], ["M9", 44.052, 104.000], ["M9", 44.052, 108.000],
  ["M9", 100.052, 92.000], ["M9", 100.052, 96.000], ["M9", 100.052, 100.000], ["M9", 100.052, 104.000], ["M9", 100.052, 108.000], ["M9", 92.052, 92.000], ["M9", 92.052, 96.000], ["M9", 92.052, 100.000], ["M9", 92.052, 104.000], ["M9", 92.052, 108.000],
  ["M9", 156.052, 92.000], ["M9", 156.052, 96.000], ["M9", 156.052, 100.000], ["M9", 156.052, 104.000], ["M9", 156.052, 108.000], ["M9", 148.052, 92.000], ["M9", 148.052, 96.000], ["M9", 148.052, 100.000], ["M9", 148.052, 104.000], ["M9", 148.052, 108.000],
  ["M9", 204.052, 92.000], ["M9", 204.052, 96.000], ["M9", 204.052, 100.000], ["M9", 204.052, 104.000], ["M9", 204.052, 108.000], ["M9", 196.052, 92.000], ["M9", 196.052, 96.000], ["M9", 196.052, 100.000], ["M9", 196.052, 104.000], ["M9", 196.052, 108.000],
  ["M9", 252.052, 92.000], ["M9", 252.052, 96.000], ["M9", 252.052, 100.000], ["M9", 252.052, 104.000], ["M9", 252.052, 108.000], ["M9", 244.052, 92.000], ["M9", 244.052, 96.000], ["M9", 244.052, 100.000], ["M9", 244.052, 104.000], ["M9", 244.052, 108.000],
  ["M9", 52.052, 142.000], ["M9", 52.052, 146.000], ["M9", 52.052, 150.000], ["M9", 52.052, 154.000], ["M9", 52.052, 158.000], ["M9", 44.052, 142.000], ["M9", 44.052, 146.000], ["M9", 44.052, 150.000], ["M9", 44.052, 154.000], ["M9", 44.052, 158.000],
  ["M9", 100.052, 142.000], ["M9", 100.052, 146.000], ["M9", 100.052, 150.000], ["M9", 100.052, 154.000], ["M9", 100.052, 158.000], ["M9", 92.052, 142.000], ["M9", 92.052, 146.000], ["M9", 92.052, 150.000], ["M9", 92.052, 154.000], ["M9", 92.052, 158.000],
  ["M9", 52.052, 192.000], ["M9", 52.052, 196.000], ["M9", 52.052, 200.000], ["M9", 52.052, 204.000], ["M9", 52.052, 208.000], ["M9", 44.052, 192.000], ["M9", 44.052, 196.000], ["M9", 44.052, 200.000], ["M9", 44.052, 204.000], ["M9", 44.052, 208.000],
  ["M9", 100.052, 192.000], ["M9", 100.052, 196.000], ["M9", 100.052, 200.000], ["M9", 100.052, 204.000], ["M9", 100.052, 208.000], ["M9", 92.052, 192.000], ["M9", 92.052, 196.000], ["M9", 92.052, 200.000], ["M9", 92.052, 204.000], ["M9", 92.052, 208.000],
  ["M9", 52.052, 242.000], ["M9", 52.052, 246.000], ["M9", 52.052, 250.000], ["M9", 52.052, 254.000], ["M9", 52.052, 258.000], ["M9", 44.052, 242.000], ["M9", 44.052, 246.000], ["M9", 44.052, 250.000], ["M9", 44.052, 254.000], ["M9", 44.052, 258.000],
  ["M9", 100.052, 242.000], ["M9", 100.052, 246.000], ["M9", 100.052, 250.000], ["M9", 100.052, 254.000], ["M9", 100.052, 258.000], ["M9", 92.052, 242.000], ["M9", 92.052, 246.000], ["M9", 92.052, 250.000], ["M9", 92.052, 254.000], ["M9", 92.052, 258.000],
]

# FROZEN AGAINST RELEASE 1.0
# The grade takes the slot of the 1.1 GHz block, so its outline, pins and pin order are those of release 1.0's final
# layout as make builds it from the same commit.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces the 1.1 GHz block in its slot on the die, so the chip's wiring to it must not change"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/2.1/lpc.lef"
built = "build/lpc_4800_lp/views/lpc.lef"

[[rebuilt]]
committed = "views/2.1/lpc_ss.lib"
built = "build/lpc_4800_lp/views/lpc_ss.lib"

[[rebuilt]]
committed = "views/2.1/lpc_ff.lib"
built = "build/lpc_4800_lp/views/lpc_ff.lib"

[[rebuilt]]
committed = "views/2.1/lpc.sdc"
built = "build/lpc_4800_lp/views/lpc.sdc"

[[rebuilt]]
committed = "views/2.1/lpc_shift.sdc"
built = "build/lpc_4800_lp/views/lpc_shift.sdc"
