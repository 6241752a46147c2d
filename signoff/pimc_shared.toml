# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The kit ships no model for fakeram7_64x256 and regfile models whose ports do not match their LEF, so these
# four use our own models beside the kit's LEF and typical-only Liberty.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.sv"]

# POWER
# Feed points on the M9 straps under each 16 um bump of the 50 um array, VDD and VSS alternating, one line a
# bump. They follow the die and the strap pitch of the floorplan.
[power]
mode = "func"

# The specification takes 2.5 mW for each 256x128 or 64x256 macro and 1.5 mW for each smaller one. Each master
# adds that figure less its lowest Liberty power per instance in the workload run of revision C's first full
# layout, rounded up to 10 uW so that a later layout's few microwatts of pin switching leave no macro below its
# figure (fakeram_256x128 2.5 - 0.342119 = 2.16, fakeram7_64x256 2.5 - 0.827637 = 1.68, fakeram_256x64
# 1.5 - 0.547216 = 0.96). The three register files draw 2.83 to 3.16 mW each in Liberty with their clock
# windows, above 1.5, so they add nothing. In all 15.60 mW is added.
macro_mw.fakeram_256x128 = 2.16
macro_mw.fakeram7_64x256 = 1.68
macro_mw.fakeram_256x64 = 0.96
sources.VDD = [
  ["M9", 32.760, 19.000], ["M9", 32.760, 25.000], ["M9", 32.760, 31.000], ["M9", 27.560, 19.000], ["M9", 27.560, 25.000], ["M9", 27.560, 31.000], ["M9", 22.360, 19.000], ["M9", 22.360, 25.000], ["M9", 22.360, 31.000], ["M9", 17.160, 19.000], ["M9", 17.160, 25.000], ["M9", 17.160, 31.000],
  ["M9", 32.760, 119.000], ["M9", 32.760, 125.000], ["M9", 32.760, 131.000], ["M9", 27.560, 119.000], ["M9", 27.560, 125.000], ["M9", 27.560, 131.000], ["M9", 22.360, 119.000], ["M9", 22.360, 125.000], ["M9", 22.360, 131.000], ["M9", 17.160, 119.000], ["M9", 17.160, 125.000], ["M9", 17.160, 131.000],
  ["M9", 79.560, 69.000], ["M9", 79.560, 75.000], ["M9", 79.560, 81.000], ["M9", 74.360, 69.000], ["M9", 74.360, 75.000], ["M9", 74.360, 81.000], ["M9", 69.160, 69.000], ["M9", 69.160, 75.000], ["M9", 69.160, 81.000],
  ["M9", 131.560, 19.000], ["M9", 131.560, 25.000], ["M9", 131.560, 31.000], ["M9", 126.360, 19.000], ["M9", 126.360, 25.000], ["M9", 126.360, 31.000], ["M9", 121.160, 19.000], ["M9", 121.160, 25.000], ["M9", 121.160, 31.000],
  ["M9", 131.560, 119.000], ["M9", 131.560, 125.000], ["M9", 131.560, 131.000], ["M9", 126.360, 119.000], ["M9", 126.360, 125.000], ["M9", 126.360, 131.000], ["M9", 121.160, 119.000], ["M9", 121.160, 125.000], ["M9", 121.160, 131.000],
  ["M9", 178.360, 69.000], ["M9", 178.360, 75.000], ["M9", 178.360, 81.000], ["M9", 173.160, 69.000], ["M9", 173.160, 75.000], ["M9", 173.160, 81.000], ["M9", 167.960, 69.000], ["M9", 167.960, 75.000], ["M9", 167.960, 81.000],
  ["M9", 230.360, 19.000], ["M9", 230.360, 25.000], ["M9", 230.360, 31.000], ["M9", 225.160, 19.000], ["M9", 225.160, 25.000], ["M9", 225.160, 31.000], ["M9", 219.960, 19.000], ["M9", 219.960, 25.000], ["M9", 219.960, 31.000],
  ["M9", 230.360, 119.000], ["M9", 230.360, 125.000], ["M9", 230.360, 131.000], ["M9", 225.160, 119.000], ["M9", 225.160, 125.000], ["M9", 225.160, 131.000], ["M9", 219.960, 119.000], ["M9", 219.960, 125.000], ["M9", 219.960, 131.000],
]
sources.VSS = [
  ["M9", 30.160, 69.000], ["M9", 30.160, 75.000], ["M9", 30.160, 81.000], ["M9", 24.960, 69.000], ["M9", 24.960, 75.000], ["M9", 24.960, 81.000], ["M9", 19.760, 69.000], ["M9", 19.760, 75.000], ["M9", 19.760, 81.000],
  ["M9", 82.160, 19.000], ["M9", 82.160, 25.000], ["M9", 82.160, 31.000], ["M9", 76.960, 19.000], ["M9", 76.960, 25.000], ["M9", 76.960, 31.000], ["M9", 71.760, 19.000], ["M9", 71.760, 25.000], ["M9", 71.760, 31.000],
  ["M9", 82.160, 119.000], ["M9", 82.160, 125.000], ["M9", 82.160, 131.000], ["M9", 76.960, 119.000], ["M9", 76.960, 125.000], ["M9", 76.960, 131.000], ["M9", 71.760, 119.000], ["M9", 71.760, 125.000], ["M9", 71.760, 131.000],
  ["M9", 128.960, 69.000], ["M9", 128.960, 75.000], ["M9", 128.960, 81.000], ["M9", 123.760, 69.000], ["M9", 123.760, 75.000], ["M9", 123.760, 81.000], ["M9", 118.560, 69.000], ["M9", 118.560, 75.000], ["M9", 118.560, 81.000],
  ["M9", 180.960, 19.000], ["M9", 180.960, 25.000], ["M9", 180.960, 31.000], ["M9", 175.760, 19.000], ["M9", 175.760, 25.000], ["M9", 175.760, 31.000], ["M9", 170.560, 19.000], ["M9", 170.560, 25.000], ["M9", 170.560, 31.000],
  ["M9", 180.960, 119.000], ["M9", 180.960, 125.000], ["M9", 180.960, 131.000], ["M9", 175.760, 119.000], ["M9", 175.760, 125.000], ["M9", 175.760, 131.000], ["M9", 170.560, 119.000], ["M9", 170.560, 125.000], ["M9", 170.560, 131.000],
  ["M9", 232.960, 69.000], ["M9", 232.960, 75.000], ["M9", 232.960, 81.000], ["M9", 227.760, 69.000], ["M9", 227.760, 75.000], ["M9", 227.760, 81.000], ["M9", 222.560, 69.000], ["M9", 222.560, 75.000], ["M9", 222.560, 81.000], ["M9", 217.360, 69.000], ["M9", 217.360, 75.000], ["M9", 217.360, 81.000],
]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and tck trees; transparent only in shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q*"]
reason = "MBIST start level from the TAP into clk; it rises at an Update-DR and may fall at any time (Test-Logic-Reset, a write of 0, or trst_n at once), and the core acts only on a rise"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q*"]
reason = "MBIST done into tck, held until the next rst_n"

[[crossing]]
scheme = "qualified"
from = ["*.bist_fail*"]
reason = "per-macro MBIST fail flags, stable once done is set and read by the TAP only behind the synchronised done"

[[crossing]]
scheme = "other"
from = ["u_tap.*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "the TAP's data registers end scan chain 8; scan_out is read by the tester in shift mode only, where both clocks are timed together"

[[crossing]]
scheme = "other"
from = ["u_tap.*"]
to = ["scan_out*"]
modes = ["shift"]
reason = "the TAP's data registers end scan chain 8; in shift the tester runs tck with the waveform of clk, so the path to scan_out[8] is timed as synchronous against clk with the south edge's budget"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_cancel.ul_out_tvalid_q*"]
modes = ["func"]
reason = "asynchronous clear of the uplink output's valid, so that no beat leaves while rst_n is low; it is released while the synchronised core reset still holds the flop's input at the cleared value, so the release cannot change the flop"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, which meets only the two-flop reset synchroniser and, under the entry above, the clear of the uplink output's valid"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives the core reset through the bypass, in step with clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous clear of the TAP controller, instruction register, tdo and MBIST start bit; TMS is held high while it is released, so the controller stays in Test-Logic-Reset, where each cleared register's next value is its reset value, whichever tck edge follows; the start bit's fall reaches clk only through the start synchroniser"

