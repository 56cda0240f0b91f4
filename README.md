# Bleak-RMT

Bleak-RMT is the road-model tracker of a lane-keeping camera ASIC. It takes 8-bit luma at one pixel per clock,
keeps two rows of each of six bands in twelve 512x32 SRAMs, correlates edge templates around the predicted lane
markings and refines a clothoid road model with a fixed-point Kalman filter. Each frame ends in a record to the
steering controller exactly 640 cycles after the bottom band's last pixel. It is one flat block of about 32,000
standard cells in IHP SG13G2. Release 2.0 is a speed grade at 148.5 MHz, and the 118.8 MHz grade of release 1.2
is kept. Three revisions are delivered: the base, the ECO revision, which adds a row offset (`ROW_OFFSET`) by a
script on the base's routed database, and the metal revision, which adds a band mask (`BAND_MASK`) on the base's
spare cells in metal and vias alone.

![Routed base revision, spare modules outlined](runs/layout.png)

## Targets and results

Figures are sign-off's, given for the base, ECO and metal revisions where they differ. Setup is at the slow
corner (1.08 V, 125 C), hold the worst of the slow and fast corners, with 250 ps setup and 50 ps hold uncertainty
and 5% derates. Release 2.0's figures come from one `make signoff` on a clean clone of commit 00f8b87 (run
[r43-signoff](runs/r43-signoff.rst)); the base is also signed off at 118.8 MHz as `rmt-base118`. Releases 1.0
and 1.1 are in [runs/README.rst](runs/README.rst), section Releases.

| target | required | release 1.2 (1173e54, r38-signoff, 118.8 MHz) | release 2.0 (00f8b87, r43-signoff, 148.5 MHz) |
| --- | --- | --- | --- |
| core clock, setup | slack >= 0 at 148.5 MHz (6.734 ns) in 2.0, at 118.8 MHz in 1.2 | +0.872 / +0.267 / +0.781 ns | +0.034 / +0.052 / +0.030 ns; base at 118.8 MHz +1.717 ns |
| hold | slack >= 0 | +0.242 ns slow, +0.050 / +0.049 / +0.033 ns fast | +0.245 / +0.244 / +0.131 ns slow, +0.060 / +0.061 / +0.061 ns fast |
| reset recovery and removal | slack >= 0 | recovery +4.999 / +3.876 / +4.956 ns slow, removal +0.616 / +0.621 / +0.595 ns fast | recovery +3.344 / +3.317 ns slow, removal +0.513 / +0.516 ns fast |
| APB 50 MHz, scan shift 25 MHz | met | met, +24.925 / +24.661 / +21.171 ns setup in shift | met, +25.473 / +24.610 / +20.456 ns setup in shift |
| modes | functional and scan shift | functional, shift and capture at both corners, capture setup +22.117 / +22.116 / +21.171 ns | the three modes at both corners, capture setup +23.702 / +23.683 / +20.456 ns |
| full scan | 8 chains | base 7 x 1,035/1,036 and 634, grown by 12 (ECO) and 12 (metal), shift passing | base 7 x 1,037/1,038 and 634, grown by 13 (ECO) and 12 (metal), shift passing |
| clock gating | yes | 96.8% of core registers (187 gates), 95.4% of APB registers (29), metal's 6 on a spare gate | 96.8% of core registers (7,030 of 7,260), 95.4% of APB, metal as in 1.2 |
| port budgets | pixel 3.4 ns, record 4.6 ns, APB 9.0 ns | met, port skew 0.105 / 0.106 / 0.284 ns | met, port skew 0.091 / 0.087 / 0.473 ns |
| record latency | exactly 640 cycles | 640 in every record of every run, masked bands included | 640 in every record at both periods, masked bands included |
| planned size | about 32,000 cells | 30,044 / 30,173 / 30,109 synthesized | 30,618 / 30,591 / 30,560 synthesized |
| placed standard cells | at most 40,000, spares counted (1.2: 37,500) | 36,490 / 36,618 / 36,490, of them 550 spare and tie cells | 37,151 / 37,317 / 37,151, of them 550 spare and tie cells |
| placed cell area | at most 840,000 um2 (1.2: 790,000 um2) | 787,798 / 789,616 / 787,798 um2, spares counted (8,346 um2) | 794,473 / 796,678 / 794,473 um2 |
| synthesized area, registers as scan flops | at most 52% of the placeable area (about 728,000 um2) | n/a | 51.39% of 1,400,173 um2 |
| power, busiest 26.9 us | at most 21.0 mW (2.0 at 148.5 MHz) | 13.93 / 13.93 / 13.95 mW | 17.67 / 17.69 / 17.70 mW; base 14.18 mW at 118.8 MHz |
| power, whole workload | at most 15.0 mW (2.0 at 148.5 MHz) | 7.07 / 7.08 / 7.09 mW | 8.99 / 9.00 / 9.00 mW; base 7.24 mW at 118.8 MHz |
| outline | 2:1, long side east-west, fixed at freeze | 2,358.72 x 1,179.36 um | unchanged |
| starting utilization | 52% | 52.1% of core less macros and halos | 51.39% at the floorplan |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met |
| static IR drop | 3% per rail | 0.053% busiest, 0.051% whole workload | 0.090% busiest, 0.090% whole workload |
| SRAM pin edges | zero DRC, no unconnected pin | 0 DRC, LVS clean, no open | 0 DRC, LVS clean, no open |
| SRAM read at 6.734 ns | single-cycle read | n/a | macros clocked 1.02 ns ahead of the registers |
| ECO: macros, pins, grid, clock tree | frozen | frozen check (with placement) and grid check pass | frozen check (with placement) and grid check pass |
| ECO: cells added or moved | at most 200 | 156 added, 0 moved, 28 removed, no spare taken | 192 added, 0 moved, 30 removed, no repair |
| ECO: new flops | on existing leaves and chains | 12 on leaves of two kept gates, chains 2 and 7 grown by 6 each | 13, on leaves of three kept gates (the capture stages' gate added) |
| ECO: equivalence | to the changed RTL, repair to the ECO netlist | both proved | both proved |
| spare cells | about 1.5 to 2.5% of the cells, every register within reach | 25 modules, 400 spares and 150 ties (1.1%, 1.5%), logic registers within 247 to 283 um | unchanged, reach kept at 220 um |
| metal: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| metal: layers changed | Metal1 to Metal5, Via1 to Via4 | Metal2 to Metal5, Via1 to Via4, every layer below Metal1 equal | Metal2 to Metal5, Via1 to Via4, every layer below Metal1 equal |
| metal: spares used | spare cells only | 89 of 400 (12 flops, 1 clock gate, 62 gates, 14 buffers) | 93 of 400 (12 flops, 1 clock gate, 59 gates, 21 buffers) |
| metal: equivalence | to the changed RTL, repair to the change | both proved | both proved |
| equivalence, routed netlist to RTL | proved | proved for each revision | proved for each revision |
| sign-off | SIGNOFF PASS, every revision | SIGNOFF PASS, three revisions | SIGNOFF PASS for rmt-base, rmt-base118, rmt-eco and rmt-metal |
| release | `--release` passes | passes (30 / 31 / 31 checks), mutants 90.0% / 90.0% / 93.3% | passes on all four (29 / 29 / 30 / 30 checks), mutants 90.0% / 95.0%, ECO and metal 90.0% / 90.0% |

The speed grade costs 574 synthesized cells (+1.9%), 661 placed cells (+1.8%), 6,675 um2 of placed area (+0.8%)
and 0.25 points of utilization at the floorplan over release 1.2, and 27% more power over the busiest window
(17.67 against 13.93 mW), near the 17.4 mW that the clock ratio of 1.25 alone gives.

## Status

Release 2.0 signs off the three revisions at 148.5 MHz and the base at 118.8 MHz: one clean `make signoff` of
commit 00f8b87 gave SIGNOFF PASS for `rmt-base`, `rmt-base118`, `rmt-eco` and `rmt-metal`, with the project's
own checks passing on each routed netlist, and `--release` passed on each (run
[r43-signoff](runs/r43-signoff.rst)). The metal change enters at two metal hooks of the base
([r42-signoff](runs/r42-signoff.rst) failed without them). Release 1.2 stays signed off at commit 1173e54, and one clean `make signoff` of it reproduced every figure (run
[r39-signoff](runs/r39-signoff.rst)).

## Open items

- Setup margins at 148.5 MHz are thin: +0.034 ns in the base (the `rec_tready` port path), +0.030 ns in the metal revision, whose spare clock buffers give 0.473 ns of port skew ([r43-signoff](runs/r43-signoff.rst)).
- The locked limits plan 64,000 cells, twice the planned size, and that limit is listed in [signoff/pending](signoff/pending).
- Mutants: 27 of 30; survivors 7, 26, 32 and 97 stand argued after a new probe ([r44-survivor-probe](runs/r44-survivor-probe.rst)), and the ECO and metal revisions add control survivor 109.
- The ECO bench took 26.1 s against 40 s in partial runs only ([r46-eco-bench](runs/r46-eco-bench.rst)), and some request timings go unplayed ([verification notes](doc/verification.rst), Open items).
- The SRAM inputs keep only about 0.36 ns of setup after the macros' 1.0 ns clock lead ([r40-speed-trial](runs/r40-speed-trial.rst)).
- Spares are 1.1% of the cells, the reach is 220 um only on paths with 0.33 ns of slack, and the pin channels have none ([layout notes](doc/floorplan.rst), Spare cells).
- The stages read setup 0.05 to 0.07 ns below sign-off on average ([r33-rc-correlation](runs/r33-rc-correlation.rst)).
- The scan enable's tree is left to repair, about 1,356 buffers up to 14 deep ([r15-placement-buffers](runs/r15-placement-buffers.rst)).
- Global routing east of the bank reaches about 115% of detailed capacity ([r15-placement-buffers](runs/r15-placement-buffers.rst)).
- The drop peaks on Metal1 rail stubs fed from one end, far inside 3%, and the measures are untried ([r16-drop](runs/r16-drop.rst)).
- The hand-off views were read into a bare top only, not a chip floorplan ([r25-handoff-top](runs/r25-handoff-top.rst)).
- The open tool's congestion map does not show the router's drop in gap usage ([r08-congestion](runs/r08-congestion.rst)).

## Building

| command | what it does |
| --- | --- |
| `make check` | the landing test that CI runs |
| `make synth`, `make gds` | synthesis and the base revision's layout to GDS, in `build/` |
| `make eco-gds`, `make metal-gds` | the ECO and metal revisions from the base's routed database |
| `make signoff` | rebuilds the three revisions to GDS and signs each off, and the base at 118.8 MHz, with the project's own checks |
| `make handoff`, `make handoff-eco`, `make handoff-metal` | the hand-off views of each revision |

The other targets are listed in [doc/integration.rst](doc/integration.rst), section Make targets. The kit is IHP
SG13G2 as installed under `$PDK_ROOT`, and the documents are in [doc/](doc/).

The installed sign-off command `signoff` is the project's sign-off, and only its SIGNOFF PASS counts as signed
off. The tools and the step each one runs are listed in [tools/README.rst](tools/README.rst).
