include = ["signoff/rmt_fast.limits.toml", "signoff/feed_points.toml", "signoff/rmt_common.toml"]
name = "rmt-$rev"
design = "design.json"

[vars]
rev = "base"
window = "busy"
power_bound_mw = "21.0"               # 15.0 with window = "run"

[files]
synth = "build/synth/rmt_top.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# POWER WINDOW
# Power and drop are taken over the busiest stretch of the workload, a band's correlation while ingest
# writes capture rows and a filter update runs, which the workload run prints as figures. The whole run
# is "run" (-D window=run).
[power]
from_ns = "${window}_from_ns"
to_ns = "${window}_to_ns"

# AREA AND POWER
# The speed grade's bounds on the base revision. The power bound follows the window: 21.0 mW over the
# busiest stretch and 15.0 mW over the whole workload, which the whole-run sign-off passes as
# -D power_bound_mw=15.0.
[[goal]]
figure = "placed_cells"
max = 40000

[[goal]]
figure = "cell_area_um2"
max = 840000

[[goal]]
figure = "power_over_bound_mw"
value = "power_mw - ${power_bound_mw}"
max = 0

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

