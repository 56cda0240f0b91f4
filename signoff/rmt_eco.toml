include = ["signoff/rmt_fast.limits.toml", "signoff/feed_points.toml", "signoff/rmt_eco_frozen.toml"]
name = "rmt-$rev"
design = "eco/design.json"

[vars]
rev = "eco"
window = "busy"

[files]
synth = "build/eco/synth/rmt_top.v"
def = "build/eco/layout/8_eco_repair.def"
gds = "build/eco/layout/8_eco_repair.gds"

# FROZEN
# The ECO is a script on the base revision's routed database. Its outline, pins and clock tree stay as
# they are, every base cell that it keeps stays in its place (the macros too), and TopMetal1 carries only
# the grid. The exceptions stand in signoff/rmt_eco_frozen.toml, which make writes from the ECO stage's
# reports. The grid's Metal1 rails and Metal5 stripes share their layers with rerouted signal wires, so
# make eco-grid-check compares them.
[frozen]
start = "build/layout/6_final.def"
keep = ["outline", "pins", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
reason = "the row offset registers are new sinks on leaves of the two clock gates kept for them, and the removed cells are base gates of the APB logic that the changed netlist no longer needs"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200

# POWER WINDOW
# Power and drop are taken over the busiest stretch of the workload, a band's correlation while ingest
# writes capture rows and a filter update runs, which the workload run prints as figures. The whole run
# is "run" (-D window=run).
[power]
from_ns = "${window}_from_ns"
to_ns = "${window}_to_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The stuck-at capture between shifts, which times the scan enable's switching; the specification's modes
# are func and shift.
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The capture mode runs both clocks at the shift period, with the specification's uncertainties.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS
# The functional budgets are the specification's. Scan ports, and in the test modes the resets and the scan
# enable, take a quarter of their clock's period, and in the test modes the functional ports keep their
# functional budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.68]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.68]
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers, and the tester drives the resets on the shift clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its domain's rst_sync"

# HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = [
  "u_apb.xfer_ack*",
  "u_apb.apb_live*",
  "u_apb.window_req*",
  "u_apb.u_cdc.xfer_req*",
  "u_apb.u_cdc.core_live*",
  "u_apb.u_cdc.stat_toggle*",
  "u_apb.u_cdc.window_ack*",
]
reason = "level handshakes of the configuration transfer, the status snapshot and the debug window, and each domain's liveness after its reset, each through a sync_2ff"

# HELD DATA
[[crossing]]
scheme = "qualified"
from = [
  "u_apb.reg_enable*",
  "u_apb.reg_width*",
  "u_apb.reg_height*",
  "u_apb.g_band*",
  "u_apb.g_param*",
  "u_apb.reg_score_min*",
  "u_apb.reg_margin_min*",
  "u_apb.xfer_update*",
  "u_apb.reg_dbg_macro*",
  "u_apb.reg_dbg_word*",
  "u_apb.reg_row_offset*",
]
reason = "configuration and debug address, held by the APB side while the synchronized xfer_ack or window_req stands"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.stat_held*", "u_apb.u_cdc.window_data*"]
reason = "status snapshot and debug read word, neither with a reset; the snapshot changes only at stat_valid, at least 16 core cycles apart, longer than the APB side takes to see the synchronized stat_toggle, and the word only on dbg_ack, held until the synchronized window_ack has been seen"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the byte address bits 1:0 are ignored, and no register has a field above bit 27"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
