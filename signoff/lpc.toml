include = "signoff/lpc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lpc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpc_func.sdc"]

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
names = [
  "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
  "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]",
]
reason = "no register has a writable field above bit 6, so writes ignore these bits"

[[allow]]
what = "unread_input"
names = ["sch_rd_flag[4]", "sch_rd_flag[5]", "sch_rd_flag[6]", "sch_rd_flag[7]"]
reason = "the read path takes the encoding from flag bits 3:0 alone, and the interface keeps bits 7:4 at 0"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# POWER
# The chip's bumps, each as points along the M9 straps under its 16 um pad, on a 50 um grid for each supply with
# VSS offset by 25 um from VDD. The points come from scripts/bump_sources.py on the floorplan's DEF, and must be
# written again whenever the outline or the grid moves.
[power]
mode = "func"
workload = "test=workload,seed=1"
sources.VDD = [
  ["M9", 32.252, 17.000], ["M9", 32.252, 21.000], ["M9", 32.252, 25.000], ["M9", 32.252, 29.000], ["M9", 32.252, 33.000], ["M9", 19.752, 17.000], ["M9", 19.752, 21.000], ["M9", 19.752, 25.000], ["M9", 19.752, 29.000], ["M9", 19.752, 33.000],
  ["M9", 82.252, 17.000], ["M9", 82.252, 21.000], ["M9", 82.252, 25.000], ["M9", 82.252, 29.000], ["M9", 82.252, 33.000], ["M9", 69.752, 17.000], ["M9", 69.752, 21.000], ["M9", 69.752, 25.000], ["M9", 69.752, 29.000], ["M9", 69.752, 33.000],
  ["M9", 132.252, 17.000], ["M9", 132.252, 21.000], ["M9", 132.252, 25.000], ["M9", 132.252, 29.000], ["M9", 132.252, 33.000], ["M9", 119.752, 17.000], ["M9", 119.752, 21.000], ["M9", 119.752, 25.000], ["M9", 119.752, 29.000], ["M9", 119.752, 33.000],
  ["M9", 182.252, 17.000], ["M9", 182.252, 21.000], ["M9", 182.252, 25.000], ["M9", 182.252, 29.000], ["M9", 182.252, 33.000], ["M9", 169.752, 17.000], ["M9", 169.752, 21.000], ["M9", 169.752, 25.000], ["M9", 169.752, 29.000], ["M9", 169.752, 33.000],
  ["M9", 232.252, 17.000], ["M9", 232.252, 21.000], ["M9", 232.252, 25.000], ["M9", 232.252, 29.000], ["M9", 232.252, 33.000], ["M9", 219.752, 17.000], ["M9", 219.752, 21.000], ["M9", 219.752, 25.000], ["M9", 219.752, 29.000], ["M9", 219.752, 33.000],
  ["M9", 282.252, 17.000], ["M9", 282.252, 21.000], ["M9", 282.252, 25.000], ["M9", 282.252, 29.000], ["M9", 282.252, 33.000], ["M9", 269.752, 17.000], ["M9", 269.752, 21.000], ["M9", 269.752, 25.000], ["M9", 269.752, 29.000], ["M9", 269.752, 33.000],
  ["M9", 32.252, 67.000], ["M9", 32.252, 71.000], ["M9", 32.252, 75.000], ["M9", 32.252, 79.000], ["M9", 32.252, 83.000], ["M9", 19.752, 67.000], ["M9", 19.752, 71.000], ["M9", 19.752, 75.000], ["M9", 19.752, 79.000], ["M9", 19.752, 83.000],
  ["M9", 82.252, 67.000], ["M9", 82.252, 71.000], ["M9", 82.252, 75.000], ["M9", 82.252, 79.000], ["M9", 82.252, 83.000], ["M9", 69.752, 67.000], ["M9", 69.752, 71.000], ["M9", 69.752, 75.000], ["M9", 69.752, 79.000], ["M9", 69.752, 83.000],
  ["M9", 132.252, 67.000], ["M9", 132.252, 71.000], ["M9", 132.252, 75.000], ["M9", 132.252, 79.000], ["M9", 132.252, 83.000], ["M9", 119.752, 67.000], ["M9", 119.752, 71.000], ["M9", 119.752, 75.000], ["M9", 119.752, 79.000], ["M9", 119.752, 83.000],
  ["M9", 182.252, 67.000], ["M9", 182.252, 71.000], ["M9", 182.252, 75.000], ["M9", 182.252, 79.000], ["M9", 182.252, 83.000], ["M9", 169.752, 67.000], ["M9", 169.752, 71.000], ["M9", 169.752, 75.000], ["M9", 169.752, 79.000], ["M9", 169.752, 83.000],
  ["M9", 232.252, 67.000], ["M9", 232.252, 71.000], ["M9", 232.252, 75.000], ["M9", 232.252, 79.000], ["M9", 232.252, 83.000], ["M9", 219.752, 67.000], ["M9", 219.752, 71.000], ["M9", 219.752, 75.000], ["M9", 219.752, 79.000], ["M9", 219.752, 83.000],
  ["M9", 282.252, 67.000], ["M9", 282.252, 71.000], ["M9", 282.252, 75.000], ["M9", 282.252, 79.000], ["M9", 282.252, 83.000], ["M9", 269.752, 67.000], ["M9", 269.752, 71.000], ["M9", 269.752, 75.000], ["M9", 269.752, 79.000], ["M9", 269.752, 83.000],
  ["M9", 32.252, 117.000], ["M9", 32.252, 121.000], ["M9", 32.252, 125.000], ["M9", 32.252, 129.000], ["M9", 32.252, 133.000], ["M9", 19.752, 117.000], ["M9", 19.752, 121.000], ["M9", 19.752, 125.000], ["M9", 19.752, 129.000], ["M9", 19.752, 133.000],
  ["M9", 82.252, 117.000], ["M9", 82.252, 121.000], ["M9", 82.252, 125.000], ["M9", 82.252, 129.000], ["M9", 82.252, 133.000], ["M9", 69.752, 117.000], ["M9", 69.752, 121.000], ["M9", 69.752, 125.000], ["M9", 69.752, 129.000], ["M9", 69.752, 133.000],
  ["M9", 132.252, 117.000], ["M9", 132.252, 121.000], ["M9", 132.252, 125.000], ["M9", 132.252, 129.000], ["M9", 132.252, 133.000], ["M9", 119.752, 117.000], ["M9", 119.752, 121.000], ["M9", 119.752, 125.000], ["M9", 119.752, 129.000], ["M9", 119.752, 133.000],
  ["M9", 182.252, 117.000], ["M9", 182.252, 121.000], ["M9", 182.252, 125.000], ["M9", 182.252, 129.000], ["M9", 182.252, 133.000], ["M9", 169.752, 117.000], ["M9", 169.752, 121.000], ["M9", 169.752, 125.000], ["M9", 169.752, 129.000], ["M9", 169.752, 133.000],
  ["M9", 232.252, 117.000], ["M9", 232.252, 121.000], ["M9", 232.252, 125.000], ["M9", 232.252, 129.000], ["M9", 232.252, 133.000], ["M9", 219.752, 117.000], ["M9", 219.752, 121.000], ["M9", 219.752, 125.000], ["M9", 219.752, 129.000], ["M9", 219.752, 133.000],
  ["M9", 282.252, 117.000], ["M9", 282.252, 121.000], ["M9", 282.252, 125.000], ["M9", 282.252, 129.000], ["M9", 282.252, 133.000], ["M9", 269.752, 117.000], ["M9", 269.752, 121.000], ["M9", 269.752, 125.000], ["M9", 269.752, 129.000], ["M9", 269.752, 133.000],
  ["M9", 32.252, 167.000], ["M9", 32.252, 171.000], ["M9", 32.252, 175.000], ["M9", 32.252, 179.000], ["M9", 32.252, 183.000], ["M9", 19.752, 167.000], ["M9", 19.752, 171.000], ["M9", 19.752, 175.000], ["M9", 19.752, 179.000], ["M9", 19.752, 183.000],
  ["M9", 82.252, 167.000], ["M9", 82.252, 171.000], ["M9", 82.252, 175.000], ["M9", 82.252, 179.000], ["M9", 82.252, 183.000], ["M9", 69.752, 167.000], ["M9", 69.752, 171.000], ["M9", 69.752, 175.000], ["M9", 69.752, 179.000], ["M9", 69.752, 183.000],
  ["M9", 132.252, 167.000], ["M9", 132.252, 171.000], ["M9", 132.252, 175.000], ["M9", 132.252, 179.000], ["M9", 132.252, 183.000], ["M9", 119.752, 167.000], ["M9", 119.752, 171.000], ["M9", 119.752, 175.000], ["M9", 119.752, 179.000], ["M9", 119.752, 183.000],
  ["M9", 32.252, 217.000], ["M9", 32.252, 221.000], ["M9", 32.252, 225.000], ["M9", 32.252, 229.000], ["M9", 32.252, 233.000], ["M9", 19.752, 217.000], ["M9", 19.752, 221.000], ["M9", 19.752, 225.000], ["M9", 19.752, 229.000], ["M9", 19.752, 233.000],
  ["M9", 82.252, 217.000], ["M9", 82.252, 221.000], ["M9", 82.252, 225.000], ["M9", 82.252, 229.000], ["M9", 82.252, 233.000], ["M9", 69.752, 217.000], ["M9", 69.752, 221.000], ["M9", 69.752, 225.000], ["M9", 69.752, 229.000], ["M9", 69.752, 233.000],
  ["M9", 132.252, 217.000], ["M9", 132.252, 221.000], ["M9", 132.252, 225.000], ["M9", 132.252, 229.000], ["M9", 132.252, 233.000], ["M9", 119.752, 217.000], ["M9", 119.752, 221.000], ["M9", 119.752, 225.000], ["M9", 119.752, 229.000], ["M9", 119.752, 233.000],
  ["M9", 32.252, 267.000], ["M9", 32.252, 271.000], ["M9", 32.252, 275.000], ["M9", 32.252, 279.000], ["M9", 32.252, 283.000], ["M9", 19.752, 267.000], ["M9", 19.752, 271.000], ["M9", 19.752, 275.000], ["M9", 19.752, 279.000], ["M9", 19.752, 283.000],
  ["M9", 82.252, 267.000], ["M9", 82.252, 271.000], ["M9", 82.252, 275.000], ["M9", 82.252, 279.000], ["M9", 82.252, 283.000], ["M9", 69.752, 267.000], ["M9", 69.752, 271.000], ["M9", 69.752, 275.000], ["M9", 69.752, 279.000], ["M9", 69.752, 283.000],
  ["M9", 132.252, 267.000], ["M9", 132.252, 271.000], ["M9", 132.252, 275.000], ["M9", 132.252, 279.000], ["M9", 132.252, 283.000], ["M9", 119.752, 267.000], ["M9", 119.752, 271.000], ["M9", 119.752, 275.000], ["M9", 119.752, 279.000], ["M9", 119.752, 283.000],
]
sources.VSS = [
  ["M9", 54.052, 42.000], ["M9", 54.052, 46.000], ["M9", 54.052, 50.000], ["M9", 54.052, 54.000], ["M9", 54.052, 58.000],
  ["M9", 104.052, 42.000], ["M9", 104.052, 46.000], ["M9", 104.052, 50.000], ["M9", 104.052, 54.000], ["M9", 104.052, 58.000],
  ["M9", 154.052, 42.000], ["M9", 154.052, 46.000], ["M9", 154.052, 50.000], ["M9", 154.052, 54.000], ["M9", 154.052, 58.000],
  ["M9", 204.052, 42.000], ["M9", 204.052, 46.000], ["M9", 204.052, 50.000], ["M9", 204.052, 54.000], ["M9", 204.052, 58.000],
  ["M9", 254.052, 42.000], ["M9", 254.052, 46.000], ["M9", 254.052, 50.000], ["M9", 254.052, 54.000], ["M9", 254.052, 58.000],
  ["M9", 304.052, 42.000], ["M9", 304.052, 46.000], ["M9", 304.052, 50.000], ["M9", 304.052, 54.000], ["M9", 304.052, 58.000],
  ["M9", 54.052, 92.000], ["M9", 54.052, 96.000], ["M9", 54.052, 100.000], ["M9", 54.052, 104.000], ["M9", 54.052, 108.000],
  ["M9", 104.052, 92.000], ["M9", 104.052, 96.000], ["M9", 104.052, 100.000], ["M9", 104.052, 104.000], ["M9", 104.052, 108.000],
  ["M9", 154.052, 92.000], ["M9", 154.052, 96.000], ["M9", 154.052, 100.000], ["M9", 154.052, 104.000], ["M9", 154.052, 108.000],
  ["M9", 204.052, 92.000], ["M9", 204.052, 96.000], ["M9", 204.052, 100.000], ["M9", 204.052, 104.000], ["M9", 204.052, 108.000],
  ["M9", 254.052, 92.000], ["M9", 254.052, 96.000], ["M9", 254.052, 100.000], ["M9", 254.052, 104.000], ["M9", 254.052, 108.000],
  ["M9", 304.052, 92.000], ["M9", 304.052, 96.000], ["M9", 304.052, 100.000], ["M9", 304.052, 104.000], ["M9", 304.052, 108.000],
  ["M9", 54.052, 142.000], ["M9", 54.052, 146.000], ["M9", 54.052, 150.000], ["M9", 54.052, 154.000], ["M9", 54.052, 158.000],
  ["M9", 104.052, 142.000], ["M9", 104.052, 146.000], ["M9", 104.052, 150.000], ["M9", 104.052, 154.000], ["M9", 104.052, 158.000],
  ["M9", 54.052, 192.000], ["M9", 54.052, 196.000], ["M9", 54.052, 200.000], ["M9", 54.052, 204.000], ["M9", 54.052, 208.000],
  ["M9", 104.052, 192.000], ["M9", 104.052, 196.000], ["M9", 104.052, 200.000], ["M9", 104.052, 204.000], ["M9", 104.052, 208.000],
  ["M9", 54.052, 242.000], ["M9", 54.052, 246.000], ["M9", 54.052, 250.000], ["M9", 54.052, 254.000], ["M9", 54.052, 258.000],
  ["M9", 104.052, 242.000], ["M9", 104.052, 246.000], ["M9", 104.052, 250.000], ["M9", 104.052, 254.000], ["M9", 104.052, 258.000],
]
