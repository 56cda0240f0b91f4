# Bleak-RMT

Bleak-RMT is the road-model tracker of a lane-keeping camera ASIC. It takes 8-bit luma at one pixel per
clock, keeps two rows of each of six programmed bands in twelve 512x32 SRAMs, correlates ternary edge
templates around the predicted lane markings, and refines a clothoid road model (lateral offset, heading,
curvature, curvature rate) with a 24-bit fixed-point Kalman filter. Every frame ends in a record of eight
64-bit beats to the steering controller, sent exactly 640 cycles after the bottom band's last pixel. It is one
flat block in IHP SG13G2 at 118.8 MHz, about 32,000 standard cells, with the correlator width set to P = 10.
Two revisions are delivered: the base revision and the ECO revision, which adds a signed 6-bit row offset
(`ROW_OFFSET`) to every band's capture row, built by a script on the base revision's routed database.

![Routed base revision](runs/layout.png)

**Status.** Both revisions are signed off. `make signoff` on a clean checkout of commit db96217 gave
SIGNOFF PASS for the base revision (`rmt-base`) and for the ECO revision (`rmt-eco`), and the project's own checks
passed on both routed netlists (run `r12-signoff`). Sign-off with `--release` then passed on both with no item
pending: this is release 1.0, at commit db96217. The RTL was frozen at commit 442d375 with the outline below; two
changes followed, each with its reason from a report or a failing test (066ad12, 763956a).

## Targets and results

Figures are sign-off's, from `make signoff` on a clean checkout of commit db96217 (run `r12-signoff`). Setup is at the slow corner (1.08 V, 125 C), hold the worst of the slow and
fast corners, with 250 ps setup and 50 ps hold uncertainty and 5% derates.

| target | required | base revision | ECO revision |
| --- | --- | --- | --- |
| core clock 118.8 MHz, setup | slack >= 0 | +0.802 ns | +0.740 ns |
| hold, slow and fast corners | slack >= 0 | +0.298 ns slow, +0.080 ns fast | +0.298 ns slow, +0.080 ns fast |
| APB clock 50 MHz, scan shift 25 MHz | met | met; +22.65 ns setup in shift | met; +22.65 ns setup in shift |
| modes | functional and scan shift | both timed at both corners | both timed at both corners |
| full scan, clock gating | yes | 8 chains (7 x 1,035/1,036, 634); shift simulation passes on the routed netlist | 8 chains (1,035 to 1,039, 640); shift simulation passes |
| port budgets | pixel 3.4 ns, record 4.6 ns, APB 9.0 ns | met; port skew 0.083 ns | met; port skew 0.084 ns |
| record latency | exactly 640 cycles | 640 in every record of every run | 640 in every record, moved bottom band included |
| planned size | about 32,000 cells | 31,897 synthesized | 32,024 synthesized |
| outline | 2:1, long side east-west, fixed at freeze | 2,358.72 x 1,179.36 um (2,781,780 um2) | the same, frozen |
| starting utilization | 52% | 52.1% of core less macros and halos | unchanged |
| signal layers | Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 to the chip | met | met |
| static IR drop | 3% per rail | 0.132% (1.58 mV) in the busiest 26.9 us at 24.3 mW; 0.117% over the whole workload at 18.5 mW | 0.132% (1.58 mV) in the busiest stretch at 24.3 mW; 0.117% at 18.5 mW over the whole workload |
| SRAM pin edges | zero DRC, no unconnected pin | 0 DRC, LVS clean, no open | 0 DRC, LVS clean, no open |
| ECO: macros, pins, grid, clock tree frozen | unchanged | n/a | frozen check passes (new sinks on the kept leaves) |
| ECO: cells added or moved | at most 200 | n/a | 179 (179 added, 0 moved) |
| ECO: new flops on existing leaves and chains | yes | n/a | 12 flops, leaves of 8 sinks at most, chains grown by 12 |
| ECO: equivalence | proved against the changed RTL; repair against the post-ECO netlist | n/a | both proved (`make equiv-eco equiv-eco-repair`); no repair was needed |
| equivalence, routed netlist to RTL | proved | proved (scan enable held at 0) | proved |
| sign-off | SIGNOFF PASS, both revisions | SIGNOFF PASS | SIGNOFF PASS |
| release | --release passes on both | passes (`--release`, 30 checks) | passes (`--release`, 31 checks) |

Coverage is 98.7% of lines and 97.5% of branches (base) and 98.7% and 97.6% (ECO); sign-off catches 90% of
its mutants over all modules and 95% in control logic in both. The scan shift simulation, the four-state reset check on the RTL and on each
routed netlist, the floorplan and scan target check and the hand-off model check passed on both revisions in
the same run.

## Open items

- The ECO revision's bench does not play a `ROW_OFFSET` write that meets a transfer or falls in the cycle of
  a `pix_tuser` beat, an APB reset during a transfer that carries a new offset, a `ROW_OFFSET` write during a
  core reset, or moved rows of 0 and 1 (and -1 for bands other than band 1). The verification notes list them.
- Three mutants survive in both revisions; the verification notes argue each as equivalent.
- The hand-off views were not read into a chip-level floorplan; the timing models cannot carry the reset
  inputs' bound, whose setup the model check leaves out (integration notes).
- The whole-workload drop is 0.117% at 18.5 mW, where `r07-signoff` read 0.065% at the same power on the
  layout before the merge registers moved; the cause was not looked into. Both are far under the 3% limit.
- The worst setup path of both revisions is the core reset's recovery into the filter's multiplier, through a
  chain of about 40 repair buffers; it meets with 0.74 ns to spare and was left as it is.
- The filter's write-back stage has about 6 ns of logic, above the plan's 5.5 ns a stage; it meets timing after
  layout.
- The open tool's congestion map does not show the drop in gap usage that the router's own guides show
  (`r08-congestion`).

## Using the repository

| command | what it does |
| --- | --- |
| `make check` | the landing test: sign-off's lock, design, bench and mutant checks, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan target check, the scan shift simulation and the four-state reset check |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish`, `make gds` | the base revision's layout stages, each with a checkpoint in `build/layout/` |
| `make eco`, `make eco-gds` | the ECO revision from the base's routed database, in `build/eco/` |
| `make signoff` | rebuilds both revisions to GDS, runs the full sign-off of each and the project's own checks on each routed netlist |
| `make handoff`, `make handoff-eco` | the hand-off views of each revision: GDS, LEF, netlist, SDC by mode, Liberty and SPEF by corner |
| `make handoff-check`, `make handoff-check-eco` | each corner's timing model against the block |
| `make congestion-map`, `make gap-usage`, `make cell-growth` | the route congestion map, the routes through the macro gaps, the cells added by stage |

`make check` is the test command that CI runs. Stages are redone when the content of their inputs changes.
`build/` may be a link to a folder elsewhere.

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, and which of them
runs each step, are listed in [tools/README.rst](tools/README.rst). The kit is IHP SG13G2 as installed under
`$PDK_ROOT`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan and the specification, with the ECO revision's
  row offset in its last section.
- [doc/interface.rst](doc/interface.rst): ports, registers, the record, resets and where requests meet.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, power grid, clock tree, routing and the ECO stage.
- [doc/verification.rst](doc/verification.rst): the test plan, the cases, the ECO revision's bench and what
  was seen to fail.
- [doc/design_review.rst](doc/design_review.rst): the review findings, the ECO section's review, and what
  covers each.
- [doc/integration.rst](doc/integration.rst): outline, pins, feed points, clocks, both revisions and the
  hand-off views.
- [runs/README.rst](runs/README.rst): the run table and a record of each run that decided something.
