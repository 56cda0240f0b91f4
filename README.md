# Bleak-RMT

Bleak-RMT is the road-model tracker of a lane-keeping camera ASIC. It takes 8-bit luma at one pixel per clock,
keeps two rows of each of six bands in twelve 512x32 SRAMs, correlates edge templates around the predicted lane
markings and refines a clothoid road model with a fixed-point Kalman filter. Each frame ends in a record to the
steering controller exactly 640 cycles after the bottom band's last pixel. It is one flat block of about 32,000
standard cells in IHP SG13G2. Release 2.0 is a speed grade at 148.5 MHz in three revisions: the base, the ECO
revision, which adds a row offset (`ROW_OFFSET`) by a script on the base's routed database, and the metal
revision, which adds a band mask (`BAND_MASK`) on the base's spare cells in metal and vias alone. The base is
also signed off at 118.8 MHz. Release 2.1 adds the compact derivative, the same RTL at `P = 8` and 118.8 MHz in
the cost-down chip's slot of 2,268 x 1,134 um (`make PRODUCT=compact`).

![Routed base revision, spare modules outlined](runs/layout.png)

## Targets and results

Figures are sign-off's, for the base, ECO and metal revisions where they differ. Setup is at the slow corner
(1.08 V, 125 C), hold the worst of the slow and fast corners, with 250 ps setup and 50 ps hold uncertainty and
5% derates. Release 2.0 is one `make signoff` on a clean clone of commit 00f8b87 (run
[r43-signoff](runs/r43-signoff.rst)), release 2.1 one on a clean clone of commit a66488b (run
[r47-signoff](runs/r47-signoff.rst)), in which the 2.0 products gave the same figures. Earlier releases are in
[runs/README.rst](runs/README.rst), section Releases.

| target | required | 2.0 products, release 2.0 (00f8b87, r43-signoff) and 2.1 (a66488b, r47-signoff), 148.5 MHz | release 2.1, compact (a66488b, r47-signoff, 118.8 MHz) |
| --- | --- | --- | --- |
| core clock, setup | slack >= 0 (148.5 MHz in 2.0, 118.8 MHz compact) | +0.034 / +0.052 / +0.030 ns; base at 118.8 MHz +1.717 ns | +1.018 ns |
| hold | slack >= 0 | +0.245 / +0.244 / +0.131 ns slow, +0.060 / +0.061 / +0.061 ns fast | +0.275 ns slow, +0.082 ns fast |
| reset recovery and removal | slack >= 0 | recovery +3.344 / +3.317 ns slow, removal +0.513 / +0.516 ns fast | +4.696 ns slow, +0.544 ns fast |
| APB 50 MHz, scan shift 25 MHz | met | met, +25.473 / +24.610 / +20.456 ns setup in shift | met, +24.542 ns in shift |
| modes | functional and scan shift | the three modes at both corners, capture setup +23.702 / +23.683 / +20.456 ns | the three modes, capture +22.728 ns |
| full scan | 8 chains | base 7 x 1,037/1,038 and 634, grown by 13 (ECO) and 12 (metal), shift passing | 7 x 1,010/1,011 and 634, shift passing |
| clock gating | yes | 96.8% of core registers, 95.4% of APB, metal's 6 on a spare gate | 96.7% core (6,841 of 7,071), 95.4% APB |
| port budgets | pixel 3.4 ns, record 4.6 ns, APB 9.0 ns | met, port skew 0.091 / 0.087 / 0.473 ns | met, port skew 0.148 ns |
| record latency | exactly 640 cycles | 640 in every record at both periods | 640 in every record at `P = 8` |
| planned size | about 32,000 cells | 30,618 / 30,591 / 30,560 synthesized | 28,341 synthesized (`P = 8`) |
| placed standard cells | at most 40,000 (compact 37,500), spares counted | 37,151 / 37,317 / 37,151, of them 550 spare and tie cells | 35,015, of them 748 spare and tie cells |
| placed cell area | at most 840,000 um2 (compact 790,000 um2) | 794,473 / 796,678 / 794,473 um2 | 764,020 um2 |
| starting utilization | 52% (compact: its slot's own figure) | 51.39% of 1,400,173 um2 | 57.59% of 1,196,249 um2 |
| power, busiest window | at most 21.0 mW | 17.67 / 17.69 / 17.70 mW; base 14.18 mW at 118.8 MHz | not signed off; 13.97 mW on the stand-in case |
| power, whole workload | at most 15.0 mW | 8.99 / 9.00 / 9.00 mW; base 7.24 mW at 118.8 MHz | not signed off; 7.21 mW on the stand-in case |
| outline | 2:1, long side east-west | 2,358.72 x 1,179.36 um | 2,268.00 x 1,134.00 um |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met |
| static IR drop | 3% per rail | 0.090% | not signed off; 0.038% on the stand-in case |
| SRAM pin edges | zero DRC, no unconnected pin | 0 DRC, LVS clean, no open | 0 DRC, LVS clean, no open |
| ECO | at most 200 cells added or moved, frozen macros, pins, grid, tree | 192 added, 0 moved, 30 removed, frozen and grid checks pass, both proofs | none |
| metal revision | spares only, no cell added, removed, resized or moved | 93 of 400 spares, Metal2 to Metal5 and Via1 to Via4 changed, both proofs | none |
| spare cells | every register within reach | 25 modules, 400 spares, reach kept at 220 um | 34 modules (10 in the channels), 544 spares (1.55%), every register within 218 um |
| equivalence, routed netlist to RTL | proved | proved for each revision | proved at `P = 8` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS for rmt-base, rmt-base118, rmt-eco, rmt-metal | SIGNOFF OPEN (the locked bench's band-work window) |
| release | `--release` passes | passes on all four (2.0: 29 / 29 / 30 / 30 checks, 2.1: 30 / 30 / 31 / 31) | fails on the seven open checks |

Against `rmt-base118`, the derivative takes 7.5% less die (2,571,912 against 2,781,780 um2) and 2,136 fewer placed
cells (-5.7%) and 30,453 um2 less placed area (-3.8%), for 6.2 points more starting utilization (57.59 against
51.39%) and 0.70 ns less setup slack (+1.018 against +1.717 ns), with hold at +0.082 against +0.060 ns. Its
power on the stand-in case is 13.97 and 7.21 mW against 14.18 and 7.24 mW.

## Status

Release 2.1 signs off the 2.0 products again: one clean `make signoff` of commit a66488b gave SIGNOFF PASS for
`rmt-base`, `rmt-base118`, `rmt-eco` and `rmt-metal` with the project's own checks passing on each routed
netlist, and `--release` passed on each (run [r47-signoff](runs/r47-signoff.rst)). The compact derivative is **not signed
off**: the locked testbench bounds the workload's band work with `P` fixed at 10 (208 to 288 cycles), and at
`P = 8` the band takes 296 cycles, so the workload run fails, and with it coverage, mutants, the workload's
gate-level runs, power and drop ([signoff/pending](signoff/pending)). Every other check of `rmt-compact` passes,
and so do the project's own checks on its routed netlist.

## Open items

- Compact derivative: the locked bench's band-work window at `P = 10` ([verification notes](doc/verification.rst), section Compact derivative bench; split in [r48-band-split](runs/r48-band-split.rst), widths in [r49-width-probe](runs/r49-width-probe.rst)), so its power and drop stand only on the stand-in case `workload_p8`, which plays the workload's traffic without the timed poll.
- Setup margins at 148.5 MHz are thin: +0.034 ns in the base (the `rec_tready` port path), +0.030 ns in the metal revision, whose spare clock buffers give 0.473 ns of port skew ([r43-signoff](runs/r43-signoff.rst)).
- The locked limits plan 64,000 cells, twice the planned size, and that limit is listed in [signoff/pending](signoff/pending).
- Mutants: 27 of 30; survivors 7, 26, 32 and 97 stand argued after a new probe ([r44-survivor-probe](runs/r44-survivor-probe.rst)), and the ECO and metal revisions add control survivor 109.
- Some request timings of the ECO bench go unplayed ([verification notes](doc/verification.rst), Open items); its twelve runs now take 31.4 s of simulation in r47-signoff, under the 40 s bound (41.7 s in r43-signoff, [r46-eco-bench](runs/r46-eco-bench.rst)).
- The SRAM inputs keep only about 0.36 ns of setup after the macros' 1.0 ns clock lead at 148.5 MHz ([r40-speed-trial](runs/r40-speed-trial.rst)).
- Spares of the 2.0 products are 1.1% of the cells, within 271 um of the logic area once the modules leave the mouths, and the pin channels have none ([layout notes](doc/floorplan.rst), Spare cells).
- The stages read setup 0.05 to 0.07 ns below sign-off on average ([r33-rc-correlation](runs/r33-rc-correlation.rst)).
- The scan enable's tree is left to repair, about 1,356 buffers up to 14 deep ([r15-placement-buffers](runs/r15-placement-buffers.rst)).
- Global routing's tightest gcell reads 105% of detailed capacity in the 2.0 base (a column gap) and 102% in the derivative (under the APB pins), both routed clean ([r45-compact-trial](runs/r45-compact-trial.rst)).
- The drop peaks on Metal1 rail stubs fed from one end, far inside 3%, and the measures are untried ([r16-drop](runs/r16-drop.rst)).
- The hand-off views were read into a bare top only, not a chip floorplan ([r25-handoff-top](runs/r25-handoff-top.rst)).
- The open tool's congestion map does not show the router's drop in gap usage ([r08-congestion](runs/r08-congestion.rst)).

## Building

| command | what it does |
| --- | --- |
| `make check` | the landing test that CI runs |
| `make synth`, `make gds` | synthesis and the base revision's layout to GDS, in `build/` |
| `make eco-gds`, `make metal-gds` | the ECO and metal revisions from the base's routed database |
| `make gds-compact`, `make PRODUCT=compact TARGET` | the compact derivative, in `build/compact` |
| `make signoff` | rebuilds the three revisions and the derivative to GDS and signs each off, and the base at 118.8 MHz, with the project's own checks |
| `make handoff`, `make handoff-eco`, `make handoff-metal`, `make handoff-compact` | the hand-off views of each |

The other targets are listed in [doc/integration.rst](doc/integration.rst), section Make targets. The kit is IHP
SG13G2 as installed under `$PDK_ROOT`, and the documents are in [doc/](doc/).

The installed sign-off command `signoff` is the project's sign-off, and only its SIGNOFF PASS counts as signed
off. The tools and the step each one runs are listed in [tools/README.rst](tools/README.rst).
