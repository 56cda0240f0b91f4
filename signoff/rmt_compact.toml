include = ["signoff/rmt_compact.limits.toml", "signoff/feed_points_compact.toml", "signoff/rmt_common.toml"]
name = "rmt-compact"
design = "signoff/compact.json"

[vars]
window = "busy"
power_bound_mw = "21.0"               # 15.0 with window = "run"
power_workload = "test=workload"      # +test=workload_p8 for the stand-in figure

[files]
synth = "build/compact/synth/rmt_top.v"
def = "build/compact/layout/6_final.def"
gds = "build/compact/layout/6_final.gds"

# POWER WINDOW
# Power and drop are taken over the busiest stretch of the workload, a band's correlation while ingest
# writes capture rows and a filter update runs, which the workload run prints as figures. The whole run
# is "run" (-D window=run).
# The locked workload fails the bench's band-work bound at P = 8, so the derivative's power cannot be signed
# off on it. -D power_workload=+test=workload_p8 plays the same traffic and marks without the timed poll, for a
# stand-in figure only. The value is a run of the bench or plusargs, and workload_p8 is not a run.
[power]
workload = "${power_workload}"
from_ns = "${window}_from_ns"
to_ns = "${window}_to_ns"

# AREA AND POWER
# The derivative's bounds.
[[goal]]
figure = "placed_cells"
max = 37500

[[goal]]
figure = "cell_area_um2"
max = 790000

[[goal]]
figure = "power_over_bound_mw"
value = "power_mw - ${power_bound_mw}"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.417" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The stuck-at capture between shifts, which times the scan enable's switching; the specification's modes
# are func and shift.
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
