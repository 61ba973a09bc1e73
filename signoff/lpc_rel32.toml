# Release 3.2: release 3.1 with the divider's direct load taken only while the clk_cfg domain is held in reset
# (make rel32-src), laid out again in 3.0's 270 um L. Its limits are 3.0's, and [frozen] holds the ports and
# pin order of release 1.0's final layout.
include = "signoff/lpc_compact.limits.toml"
name = "lpc-rel32"
design = "grade/3.2/design.json"

[files]
synth = "build/lpc_rel32/synth/lpc.v"
def = "build/lpc_rel32/flow/final.def"
gds = "build/lpc_rel32/flow/final.gds"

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
# VSS offset by 25 um from VDD. The points come from scripts/bump_sources.py on 3.0's floorplan DEF (270 um L, M9
# pitch 6.4 um), the same as 3.1's and 3.2's, and must be written again whenever the outline or the grid moves.
[power]
sources.VDD = [
  ["M9", 32.852, 17.000], ["M9", 32.852, 21.000], ["M9", 32.852, 25.000], ["M9", 32.852, 29.000], ["M9", 32.852, 33.000], ["M9", 26.452, 17.000], ["M9", 26.452, 21.000], ["M9", 26.452, 25.000], ["M9", 26.452, 29.000], ["M9", 26.452, 33.000], ["M9", 20.052, 17.000], ["M9", 20.052, 21.000], ["M9", 20.052, 25.000], ["M9", 20.052, 29.000], ["M9", 20.052, 33.000],
  ["M9", 77.652, 17.000], ["M9", 77.652, 21.000], ["M9", 77.652, 25.000], ["M9", 77.652, 29.000], ["M9", 77.652, 33.000], ["M9", 71.252, 17.000], ["M9", 71.252, 21.000], ["M9", 71.252, 25.000], ["M9", 71.252, 29.000], ["M9", 71.252, 33.000],
  ["M9", 128.852, 17.000], ["M9", 128.852, 21.000], ["M9", 128.852, 25.000], ["M9", 128.852, 29.000], ["M9", 128.852, 33.000], ["M9", 122.452, 17.000], ["M9", 122.452, 21.000], ["M9", 122.452, 25.000], ["M9", 122.452, 29.000], ["M9", 122.452, 33.000],
  ["M9", 180.052, 17.000], ["M9", 180.052, 21.000], ["M9", 180.052, 25.000], ["M9", 180.052, 29.000], ["M9", 180.052, 33.000], ["M9", 173.652, 17.000], ["M9", 173.652, 21.000], ["M9", 173.652, 25.000], ["M9", 173.652, 29.000], ["M9", 173.652, 33.000], ["M9", 167.252, 17.000], ["M9", 167.252, 21.000], ["M9", 167.252, 25.000], ["M9", 167.252, 29.000], ["M9", 167.252, 33.000],
  ["M9", 231.252, 17.000], ["M9", 231.252, 21.000], ["M9", 231.252, 25.000], ["M9", 231.252, 29.000], ["M9", 231.252, 33.000], ["M9", 224.852, 17.000], ["M9", 224.852, 21.000], ["M9", 224.852, 25.000], ["M9", 224.852, 29.000], ["M9", 224.852, 33.000], ["M9", 218.452, 17.000], ["M9", 218.452, 21.000], ["M9", 218.452, 25.000], ["M9", 218.452, 29.000], ["M9", 218.452, 33.000],
  ["M9", 32.852, 67.000], ["M9", 32.852, 71.000], ["M9", 32.852, 75.000], ["M9", 32.852, 79.000], ["M9", 32.852, 83.000], ["M9", 26.452, 67.000], ["M9", 26.452, 71.000], ["M9", 26.452, 75.000], ["M9", 26.452, 79.000], ["M9", 26.452, 83.000], ["M9", 20.052, 67.000], ["M9", 20.052, 71.000], ["M9", 20.052, 75.000], ["M9", 20.052, 79.000], ["M9", 20.052, 83.000],
  ["M9", 77.652, 67.000], ["M9", 77.652, 71.000], ["M9", 77.652, 75.000], ["M9", 77.652, 79.000], ["M9", 77.652, 83.000], ["M9", 71.252, 67.000], ["M9", 71.252, 71.000], ["M9", 71.252, 75.000], ["M9", 71.252, 79.000], ["M9", 71.252, 83.000],
  ["M9", 128.852, 67.000], ["M9", 128.852, 71.000], ["M9", 128.852, 75.000], ["M9", 128.852, 79.000], ["M9", 128.852, 83.000], ["M9", 122.452, 67.000], ["M9", 122.452, 71.000], ["M9", 122.452, 75.000], ["M9", 122.452, 79.000], ["M9", 122.452, 83.000],
  ["M9", 180.052, 67.000], ["M9", 180.052, 71.000], ["M9", 180.052, 75.000], ["M9", 180.052, 79.000], ["M9", 180.052, 83.000], ["M9", 173.652, 67.000], ["M9", 173.652, 71.000], ["M9", 173.652, 75.000], ["M9", 173.652, 79.000], ["M9", 173.652, 83.000], ["M9", 167.252, 67.000], ["M9", 167.252, 71.000], ["M9", 167.252, 75.000], ["M9", 167.252, 79.000], ["M9", 167.252, 83.000],
  ["M9", 231.252, 67.000], ["M9", 231.252, 71.000], ["M9", 231.252, 75.000], ["M9", 231.252, 79.000], ["M9", 231.252, 83.000], ["M9", 224.852, 67.000], ["M9", 224.852, 71.000], ["M9", 224.852, 75.000], ["M9", 224.852, 79.000], ["M9", 224.852, 83.000], ["M9", 218.452, 67.000], ["M9", 218.452, 71.000], ["M9", 218.452, 75.000], ["M9", 218.452, 79.000], ["M9", 218.452, 83.000],
  ["M9", 32.852, 117.000], ["M9", 32.852, 121.000], ["M9", 32.852, 125.000], ["M9", 32.852, 129.000], ["M9", 32.852, 133.000], ["M9", 26.452, 117.000], ["M9", 26.452, 121.000], ["M9", 26.452, 125.000], ["M9", 26.452, 129.000], ["M9", 26.452, 133.000], ["M9", 20.052, 117.000], ["M9", 20.052, 121.000], ["M9", 20.052, 125.000], ["M9", 20.052, 129.000], ["M9", 20.052, 133.000],
  ["M9", 77.652, 117.000], ["M9", 77.652, 121.000], ["M9", 77.652, 125.000], ["M9", 77.652, 129.000], ["M9", 77.652, 133.000], ["M9", 71.252, 117.000], ["M9", 71.252, 121.000], ["M9", 71.252, 125.000], ["M9", 71.252, 129.000], ["M9", 71.252, 133.000],
  ["M9", 128.852, 117.000], ["M9", 128.852, 121.000], ["M9", 128.852, 125.000], ["M9", 128.852, 129.000], ["M9", 128.852, 133.000], ["M9", 122.452, 117.000], ["M9", 122.452, 121.000], ["M9", 122.452, 125.000], ["M9", 122.452, 129.000], ["M9", 122.452, 133.000],
  ["M9", 180.052, 117.000], ["M9", 180.052, 121.000], ["M9", 180.052, 125.000], ["M9", 180.052, 129.000], ["M9", 180.052, 133.000], ["M9", 173.652, 117.000], ["M9", 173.652, 121.000], ["M9", 173.652, 125.000], ["M9", 173.652, 129.000], ["M9", 173.652, 133.000], ["M9", 167.252, 117.000], ["M9", 167.252, 121.000], ["M9", 167.252, 125.000], ["M9", 167.252, 129.000], ["M9", 167.252, 133.000],
  ["M9", 231.252, 117.000], ["M9", 231.252, 121.000], ["M9", 231.252, 125.000], ["M9", 231.252, 129.000], ["M9", 231.252, 133.000], ["M9", 224.852, 117.000], ["M9", 224.852, 121.000], ["M9", 224.852, 125.000], ["M9", 224.852, 129.000], ["M9", 224.852, 133.000], ["M9", 218.452, 117.000], ["M9", 218.452, 121.000], ["M9", 218.452, 125.000], ["M9", 218.452, 129.000], ["M9", 218.452, 133.000],
  ["M9", 32.852, 167.000], ["M9", 32.852, 171.000], ["M9", 32.852, 175.000], ["M9", 32.852, 179.000], ["M9", 32.852, 183.000], ["M9", 26.452, 167.000], ["M9", 26.452, 171.000], ["M9", 26.452, 175.000], ["M9", 26.452, 179.000], ["M9", 26.452, 183.000], ["M9", 20.052, 167.000], ["M9", 20.052, 171.000], ["M9", 20.052, 175.000], ["M9", 20.052, 179.000], ["M9", 20.052, 183.000],
  ["M9", 77.652, 167.000], ["M9", 77.652, 171.000], ["M9", 77.652, 175.000], ["M9", 77.652, 179.000], ["M9", 77.652, 183.000], ["M9", 71.252, 167.000], ["M9", 71.252, 171.000], ["M9", 71.252, 175.000], ["M9", 71.252, 179.000], ["M9", 71.252, 183.000],
  ["M9", 128.852, 167.000], ["M9", 128.852, 171.000], ["M9", 128.852, 175.000], ["M9", 128.852, 179.000], ["M9", 128.852, 183.000], ["M9", 122.452, 167.000], ["M9", 122.452, 171.000], ["M9", 122.452, 175.000], ["M9", 122.452, 179.000], ["M9", 122.452, 183.000],
  ["M9", 32.852, 217.000], ["M9", 32.852, 221.000], ["M9", 32.852, 225.000], ["M9", 32.852, 229.000], ["M9", 32.852, 233.000], ["M9", 26.452, 217.000], ["M9", 26.452, 221.000], ["M9", 26.452, 225.000], ["M9", 26.452, 229.000], ["M9", 26.452, 233.000], ["M9", 20.052, 217.000], ["M9", 20.052, 221.000], ["M9", 20.052, 225.000], ["M9", 20.052, 229.000], ["M9", 20.052, 233.000],
  ["M9", 77.652, 217.000], ["M9", 77.652, 221.000], ["M9", 77.652, 225.000], ["M9", 77.652, 229.000], ["M9", 77.652, 233.000], ["M9", 71.252, 217.000], ["M9", 71.252, 221.000], ["M9", 71.252, 225.000], ["M9", 71.252, 229.000], ["M9", 71.252, 233.000],
  ["M9", 128.852, 217.000], ["M9", 128.852, 221.000], ["M9", 128.852, 225.000], ["M9", 128.852, 229.000], ["M9", 128.852, 233.000], ["M9", 122.452, 217.000], ["M9", 122.452, 221.000], ["M9", 122.452, 225.000], ["M9", 122.452, 229.000], ["M9", 122.452, 233.000],
]
sources.VSS = [
  ["M9", 55.252, 42.000], ["M9", 55.252, 46.000], ["M9", 55.252, 50.000], ["M9", 55.252, 54.000], ["M9", 55.252, 58.000], ["M9", 48.852, 42.000], ["M9", 48.852, 46.000], ["M9", 48.852, 50.000], ["M9", 48.852, 54.000], ["M9", 48.852, 58.000], ["M9", 42.452, 42.000], ["M9", 42.452, 46.000], ["M9", 42.452, 50.000], ["M9", 42.452, 54.000], ["M9", 42.452, 58.000],
  ["M9", 106.452, 42.000], ["M9", 106.452, 46.000], ["M9", 106.452, 50.000], ["M9", 106.452, 54.000], ["M9", 106.452, 58.000], ["M9", 100.052, 42.000], ["M9", 100.052, 46.000], ["M9", 100.052, 50.000], ["M9", 100.052, 54.000], ["M9", 100.052, 58.000], ["M9", 93.652, 42.000], ["M9", 93.652, 46.000], ["M9", 93.652, 50.000], ["M9", 93.652, 54.000], ["M9", 93.652, 58.000],
  ["M9", 157.652, 42.000], ["M9", 157.652, 46.000], ["M9", 157.652, 50.000], ["M9", 157.652, 54.000], ["M9", 157.652, 58.000], ["M9", 151.252, 42.000], ["M9", 151.252, 46.000], ["M9", 151.252, 50.000], ["M9", 151.252, 54.000], ["M9", 151.252, 58.000], ["M9", 144.852, 42.000], ["M9", 144.852, 46.000], ["M9", 144.852, 50.000], ["M9", 144.852, 54.000], ["M9", 144.852, 58.000],
  ["M9", 202.452, 42.000], ["M9", 202.452, 46.000], ["M9", 202.452, 50.000], ["M9", 202.452, 54.000], ["M9", 202.452, 58.000], ["M9", 196.052, 42.000], ["M9", 196.052, 46.000], ["M9", 196.052, 50.000], ["M9", 196.052, 54.000], ["M9", 196.052, 58.000],
  ["M9", 253.652, 42.000], ["M9", 253.652, 46.000], ["M9", 253.652, 50.000], ["M9", 253.652, 54.000], ["M9", 253.652, 58.000], ["M9", 247.252, 42.000], ["M9", 247.252, 46.000], ["M9", 247.252, 50.000], ["M9", 247.252, 54.000], ["M9", 247.252, 58.000],
  ["M9", 55.252, 92.000], ["M9", 55.252, 96.000], ["M9", 55.252, 100.000], ["M9", 55.252, 104.000], ["M9", 55.252, 108.000], ["M9", 48.852, 92.000], ["M9", 48.852, 96.000], ["M9", 48.852, 100.000], ["M9", 48.852, 104.000], ["M9", 48.852, 108.000], ["M9", 42.452, 92.000], ["M9", 42.452, 96.000], ["M9", 42.452, 100.000], ["M9", 42.452, 104.000], ["M9", 42.452, 108.000],
  ["M9", 106.452, 92.000], ["M9", 106.452, 96.000], ["M9", 106.452, 100.000], ["M9", 106.452, 104.000], ["M9", 106.452, 108.000], ["M9", 100.052, 92.000], ["M9", 100.052, 96.000], ["M9", 100.052, 100.000], ["M9", 100.052, 104.000], ["M9", 100.052, 108.000], ["M9", 93.652, 92.000], ["M9", 93.652, 96.000], ["M9", 93.652, 100.000], ["M9", 93.652, 104.000], ["M9", 93.652, 108.000],
  ["M9", 157.652, 92.000], ["M9", 157.652, 96.000], ["M9", 157.652, 100.000], ["M9", 157.652, 104.000], ["M9", 157.652, 108.000], ["M9", 151.252, 92.000], ["M9", 151.252, 96.000], ["M9", 151.252, 100.000], ["M9", 151.252, 104.000], ["M9", 151.252, 108.000], ["M9", 144.852, 92.000], ["M9", 144.852, 96.000], ["M9", 144.852, 100.000], ["M9", 144.852, 104.000], ["M9", 144.852, 108.000],
  ["M9", 202.452, 92.000], ["M9", 202.452, 96.000], ["M9", 202.452, 100.000], ["M9", 202.452, 104.000], ["M9", 202.452, 108.000], ["M9", 196.052, 92.000], ["M9", 196.052, 96.000], ["M9", 196.052, 100.000], ["M9", 196.052, 104.000], ["M9", 196.052, 108.000],
  ["M9", 253.652, 92.000], ["M9", 253.652, 96.000], ["M9", 253.652, 100.000], ["M9", 253.652, 104.000], ["M9", 253.652, 108.000], ["M9", 247.252, 92.000], ["M9", 247.252, 96.000], ["M9", 247.252, 100.000], ["M9", 247.252, 104.000], ["M9", 247.252, 108.000],
  ["M9", 55.252, 142.000], ["M9", 55.252, 146.000], ["M9", 55.252, 150.000], ["M9", 55.252, 154.000], ["M9", 55.252, 158.000], ["M9", 48.852, 142.000], ["M9", 48.852, 146.000], ["M9", 48.852, 150.000], ["M9", 48.852, 154.000], ["M9", 48.852, 158.000], ["M9", 42.452, 142.000], ["M9", 42.452, 146.000], ["M9", 42.452, 150.000], ["M9", 42.452, 154.000], ["M9", 42.452, 158.000],
  ["M9", 106.452, 142.000], ["M9", 106.452, 146.000], ["M9", 106.452, 150.000], ["M9", 106.452, 154.000], ["M9", 106.452, 158.000], ["M9", 100.052, 142.000], ["M9", 100.052, 146.000], ["M9", 100.052, 150.000], ["M9", 100.052, 154.000], ["M9", 100.052, 158.000], ["M9", 93.652, 142.000], ["M9", 93.652, 146.000], ["M9", 93.652, 150.000], ["M9", 93.652, 154.000], ["M9", 93.652, 158.000],
  ["M9", 55.252, 192.000], ["M9", 55.252, 196.000], ["M9", 55.252, 200.000], ["M9", 55.252, 204.000], ["M9", 55.252, 208.000], ["M9", 48.852, 192.000], ["M9", 48.852, 196.000], ["M9", 48.852, 200.000], ["M9", 48.852, 204.000], ["M9", 48.852, 208.000], ["M9", 42.452, 192.000], ["M9", 42.452, 196.000], ["M9", 42.452, 200.000], ["M9", 42.452, 204.000], ["M9", 42.452, 208.000],
  ["M9", 106.452, 192.000], ["M9", 106.452, 196.000], ["M9", 106.452, 200.000], ["M9", 106.452, 204.000], ["M9", 106.452, 208.000], ["M9", 100.052, 192.000], ["M9", 100.052, 196.000], ["M9", 100.052, 200.000], ["M9", 100.052, 204.000], ["M9", 100.052, 208.000], ["M9", 93.652, 192.000], ["M9", 93.652, 196.000], ["M9", 93.652, 200.000], ["M9", 93.652, 204.000], ["M9", 93.652, 208.000],
  ["M9", 55.252, 242.000], ["M9", 55.252, 246.000], ["M9", 55.252, 250.000], ["M9", 55.252, 254.000], ["M9", 55.252, 258.000], ["M9", 48.852, 242.000], ["M9", 48.852, 246.000], ["M9", 48.852, 250.000], ["M9", 48.852, 254.000], ["M9", 48.852, 258.000], ["M9", 42.452, 242.000], ["M9", 42.452, 246.000], ["M9", 42.452, 250.000], ["M9", 42.452, 254.000], ["M9", 42.452, 258.000],
  ["M9", 106.452, 242.000], ["M9", 106.452, 246.000], ["M9", 106.452, 250.000], ["M9", 106.452, 254.000], ["M9", 106.452, 258.000], ["M9", 100.052, 242.000], ["M9", 100.052, 246.000], ["M9", 100.052, 250.000], ["M9", 100.052, 254.000], ["M9", 100.052, 258.000], ["M9", 93.652, 242.000], ["M9", 93.652, 246.000], ["M9", 93.652, 250.000], ["M9", 93.652, 254.000], ["M9", 93.652, 258.000],
]

# FROZEN AGAINST RELEASE 1.0
# 3.2 keeps the ports of release 1.0 and the order of the pins along each edge. Its outline and the pins' places are
# 3.0's, which the floorplan check and the committed LEF of views/3.2 hold.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pin_order"]
reason = "the cost-reduced die wires to the same ports in the same order along each edge of a smaller L"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/3.2/lpc.lef"
built = "build/lpc_rel32/views/lpc.lef"

[[rebuilt]]
committed = "views/3.2/lpc_ss.lib"
built = "build/lpc_rel32/views/lpc_ss.lib"

[[rebuilt]]
committed = "views/3.2/lpc_ff.lib"
built = "build/lpc_rel32/views/lpc_ff.lib"

[[rebuilt]]
committed = "views/3.2/lpc.sdc"
built = "build/lpc_rel32/views/lpc.sdc"

[[rebuilt]]
committed = "views/3.2/lpc_shift.sdc"
built = "build/lpc_rel32/views/lpc_shift.sdc"
