# Bleak-RMT

Bleak-RMT is the road-model tracker of a lane-keeping camera ASIC. It takes 8-bit luma at one pixel per
clock, keeps two rows of each of six programmed bands in twelve 512x32 SRAMs, correlates ternary edge
templates around the predicted lane markings, and refines a clothoid road model (lateral offset, heading,
curvature, curvature rate) with a 24-bit fixed-point Kalman filter. Every frame ends in a record of eight
64-bit beats to the steering controller, sent exactly 640 cycles after the bottom band's last pixel. It is one
flat block in IHP SG13G2 at 118.8 MHz, about 32,000 standard cells, with the correlator width set to P = 10.

![Routed base revision](runs/layout.png)

**Status.** The base revision is signed off: `make signoff` from a clean checkout of commit df7d055 gave
SIGNOFF PASS and the project's own checks passed (run `r07-signoff`). The functional ECO revision has not been
started, so the block as a whole, which hands over both revisions, is not yet done. The RTL was frozen at commit
442d375 with the outline below; one change followed, with its reason from a sign-off report (066ad12).

## Targets and results

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at 1.08 V, 125 C | 8.417 ns, slack >= 0 | +1.105 ns | `r07-signoff`, df7d055 |
| hold, slow and fast corners | slack >= 0 | +0.121 ns fast, +0.402 ns slow | `r07-signoff`, df7d055 |
| APB clock, scan shift clock | 20 ns, 40 ns | met; +23.0 ns setup in shift | `r07-signoff`, df7d055 |
| record latency | exactly 640 cycles | 640 in every record of every run | `r07-signoff`, df7d055 |
| pixel stream stalls | none | 0 | `r07-signoff`, df7d055 |
| band cost | 2,048/P plus a fill | 208 + 13 = 221 cycles at P = 10 (unit bench) | correlator unit bench, ea0fff8 |
| planned size | about 32,000 cells | 31,870 cells after synthesis, P = 10 | `r07-signoff`, df7d055 |
| outline | 2:1, long side east-west | 2,358.72 x 1,179.36 um, frozen | `r07-signoff`, df7d055 |
| starting utilization | 52% of core less macros and halos | 52.11% | `r07-signoff`, df7d055 |
| scan | full scan, 8 chains | 7 x 1,035/1,036 on `core_clk`, 634 on `apb_clk`; shift simulation passes on the routed netlist | `r07-signoff`, df7d055 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, grid on Metal1, Metal5 and TopMetal1 | `r07-signoff`, df7d055 |
| static IR drop | 3% per rail | 0.065% (0.78 mV) at the plan's feed points, at the bench workload's 18.5 mW (short test raster) | `r07-signoff`, df7d055 |
| SRAM pin edges | zero DRC, no unconnected pin | 0 DRC violations, no open or undriven net, LVS clean | `r07-signoff`, df7d055 |
| equivalence, routed netlist to RTL | proved | proved (scan enable held at 0) | `r07-signoff`, df7d055 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (base revision) | `r07-signoff`, df7d055 |

## Open items

- The functional ECO revision (row offset) is not started.
- The hand-off views of `make handoff` have not been read back at a chip level or checked by sign-off, and the
  three SPEF files come from the platform's single set of RC rules.
- The locked limits give a planned size of 64,000 cells where the statement of work says about 32,000; this
  stands as an open item in `signoff/pending`.
- The filter's write-back stage has about 6 ns of logic, above the plan's 5.5 ns a stage. It meets timing after
  layout, with the worst path elsewhere.
- Channel 0's read data reaches logic placed in channel 1's mouth through the gaps between macro columns. The
  route stage's stock Metal2 derate clears the overflow this caused; the placement cause is not fixed.
- Four of 30 mutants over all modules and four in control logic survive; each is listed in the verification
  notes with the test it still needs. Sign-off's bars are met.
- A debug read can wait beyond the 16 `pclk` bound in one case: its macro being captured while the correlator
  reads the same channel in step with the writes. No test exercises it.

## Using the repository

| command | what it does |
| --- | --- |
| `make check` | the landing test: sign-off's lock, design, bench and mutant checks, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan target check, the scan shift simulation and the four-state reset check |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish`, `make gds` | the layout stages, each with a checkpoint in `build/layout/` |
| `make signoff` | rebuilds the base revision to GDS, runs the full sign-off and then the project's own checks on the routed netlist |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, netlist, SDC by mode, Liberty and SPEF by corner |

`make check` is the test command that CI runs. Stages are redone when the content of their inputs changes.
`build/` may be a link to a folder elsewhere.

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, and which of them
runs each step, are listed in [tools/README.rst](tools/README.rst). The kit is IHP SG13G2 as installed under
`$PDK_ROOT`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan and the specification (algorithms, schedule,
  fixed-point formats, crossings, scan, unit contract).
- [doc/interface.rst](doc/interface.rst): ports, registers, the record, resets and where requests meet.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, power grid, clock tree and routing, with their derivations.
- [doc/verification.rst](doc/verification.rst): the test plan, the cases and what was seen to fail.
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each.
- [doc/integration.rst](doc/integration.rst): outline, pins, feed points and clocks for the chip.
- [runs/README.rst](runs/README.rst): the run table and a record of each run that decided something.
