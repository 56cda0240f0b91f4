# Bleak-RMT

Bleak-RMT is the road-model tracker of a lane-keeping camera ASIC. It takes 8-bit luma at one pixel per clock,
keeps two rows of each of six bands in twelve 512x32 SRAMs, correlates edge templates around the predicted lane
markings and refines a clothoid road model with a fixed-point Kalman filter. Each frame ends in a record to the
steering controller exactly 640 cycles after the bottom band's last pixel. It is one flat block of about 32,000
standard cells in IHP SG13G2. Release 2.0 is a speed grade at 148.5 MHz in three revisions: the base, the ECO
revision, which adds a row offset (`ROW_OFFSET`) by a script on the base's routed database, and the metal
revision, which adds a band mask (`BAND_MASK`) on the base's spare cells in metal and vias alone. The base is
also signed off at 118.8 MHz. Release 2.1 adds the compact derivative, the same RTL at `P = 8` and 118.8 MHz in
the cost-down chip's slot of 2,268 x 1,134 um (`make PRODUCT=compact`). Release 2.2 gives every start of frame
a transfer of its own, in order, keeps the status snapshot through a core reset, times the paths between the
clocks with their hold in the capture mode, where the APB tree now has the core tree's insertion, and adds
coverage to the landing check. Release 2.3 corrects the interface and the specification.

![Routed base revision, spare modules outlined](runs/layout.png)

## Targets and results

Figures are sign-off's, for the base, ECO and metal revisions where they differ. Setup is at the slow corner
(1.08 V, 125 C), hold the worst of the slow and fast corners, with 250 ps setup and 50 ps hold uncertainty and
5% derates. Releases 2.2 and 2.3 are signed off by run [r52-signoff](runs/r52-signoff.rst): one `make signoff`
on a clean clone of commit 9520f5b, with `--release` on each configuration; its databases are byte for byte those
of the earlier run [r51-signoff](runs/r51-signoff.rst), whose record holds the tables of capture mode and the
crossings. Earlier releases,
2.0 (00f8b87, r43-signoff) and 2.1 (a66488b, r47-signoff) among them, are in [runs/README.rst](runs/README.rst),
section Releases.

| target | required | 2.0 products, release 2.2, 148.5 MHz | compact derivative, release 2.2, 118.8 MHz |
| --- | --- | --- | --- |
| core clock, setup | slack >= 0 (148.5 MHz, compact 118.8 MHz) | +0.263 / +0.269 / +0.266 ns; base at 118.8 MHz +1.946 ns | +1.001 ns |
| hold | slack >= 0 | +0.241 / +0.241 / +0.243 ns slow, +0.052 / +0.052 / +0.039 ns fast | +0.258 ns slow, +0.069 ns fast |
| reset recovery and removal | slack >= 0 | recovery +3.190 / +1.916 / +3.180 ns slow, removal +0.537 / +0.539 / +0.541 ns fast | +4.426 ns slow, +0.549 ns fast |
| APB 50 MHz, scan shift 25 MHz | met | met, +25.240 / +23.692 / +20.651 ns setup in shift | met, +24.355 ns in shift |
| modes | functional and scan shift | the three modes at both corners; capture setup +25.210 / +23.692 / +20.651 ns, capture hold +0.052 / +0.052 / +0.039 ns with the crossings timed | the three modes, capture +21.074 ns, hold +0.069 ns |
| full scan | 8 chains | base 7 x 1,037/1,038 and 634, grown by 13 (ECO) and 12 (metal), shift passing | 7 x 1,010/1,011 and 634, shift passing |
| clock gating | yes | 96.8% of core registers, 95.4% of APB, metal's 6 on a spare gate | 96.7% core, 95.4% APB |
| port budgets | pixel 3.4 ns, record 4.6 ns, APB 9.0 ns | met, port skew 0.088 / 0.097 / 0.175 ns | met, port skew 0.168 ns |
| record latency | exactly 640 cycles | 640 in every record at both periods | 640 in every record at `P = 8` |
| planned size | about 32,000 cells | 30,616 / 30,701 / 30,572 synthesized | 28,480 synthesized (`P = 8`) |
| placed standard cells | at most 40,000 (compact 37,500), spares counted | 37,259 / 37,414 / 37,259, of them 550 spare and tie cells | 35,964 |
| placed cell area | at most 840,000 um2 (compact 790,000 um2) | 795,957 / 798,078 / 795,957 um2 | 772,448 um2 |
| starting utilization | 52% (compact: its slot's own figure) | 51.46% of 1,400,173 um2 | 57.66% of 1,196,249 um2 |
| power, busiest window | at most 21.0 mW | 17.86 / 17.88 / 17.88 mW; base 14.33 mW at 118.8 MHz | not signed off; 14.13 mW on the stand-in case |
| power, whole workload | at most 15.0 mW | 9.19 / 9.21 / 9.21 mW; base 7.40 mW at 118.8 MHz | not signed off; 7.26 mW on the stand-in case |
| outline | 2:1, long side east-west | 2,358.72 x 1,179.36 um | 2,268.00 x 1,134.00 um |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met |
| static IR drop | 3% per rail | 0.047 / 0.047 / 0.048% | not signed off; 0.044% on the stand-in case |
| SRAM pin edges | zero DRC, no unconnected pin | 0 DRC, LVS clean, no open | 0 DRC, LVS clean, no open |
| ECO | at most 200 cells added or moved, frozen macros, pins, grid, tree | 184 added, 0 moved, 29 removed, frozen and grid checks pass, both proofs | none |
| metal revision | spares only, no cell added, removed, resized or moved | 91 of 400 spares, metal and vias only, both proofs | none |
| spare cells | every register within reach | 25 modules, 400 spares (1.07% of the cells), every logic register within 275 um | 34 modules (10 in the channels), 544 spares (1.51%), every register within 218 um |
| equivalence, routed netlist to RTL | proved | proved for each revision | proved at `P = 8` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS for rmt-base, rmt-base118, rmt-eco, rmt-metal | SIGNOFF OPEN (the locked bench's band-work window) |
| release | `--release` passes | passes on all four (30 / 30 / 31 / 31 checks) | fails on the seven open checks |

Against `rmt-base118`, the derivative takes 7.5% less die (2,571,912 against 2,781,780 um2), 1,295 fewer placed
cells (-3.5%) and 23,509 um2 less placed area (-3.0%), for 0.95 ns less setup slack (+1.001 against +1.946 ns),
with hold at +0.069 against +0.052 ns. Its power on the stand-in case is 14.13 and 7.26 mW against
14.33 and 7.40 mW.

## Status

Releases 2.2 and 2.3 sign off every 2.0 product again in one clean `make signoff` of commit 9520f5b (run
[r52-signoff](runs/r52-signoff.rst)): SIGNOFF PASS for `rmt-base`, `rmt-base118`, `rmt-eco` and `rmt-metal`, with
the project's own checks passing on each routed netlist, and `--release` passing on each. The compact derivative is
**not signed off**: the locked testbench bounds the workload's band work with `P` fixed at 10 (208 to 288
cycles), and at `P = 8` the band takes 296 cycles, so the workload run fails, and with it coverage, mutants, the
workload's gate-level runs, power and drop ([signoff/pending](signoff/pending)). Every other check of
`rmt-compact` passes, and so do the project's own checks on its routed netlist.

## Open items

- Compact derivative: the locked bench's band-work window at `P = 10` ([verification notes](doc/verification.rst), section Compact derivative bench; split in [r48-band-split](runs/r48-band-split.rst), widths in [r49-width-probe](runs/r49-width-probe.rst)), so its power and drop stand only on the stand-in case `workload_p8`, which plays the workload's traffic without the timed poll.
- The bench's twelve runs took 21.7 to 34.7 s of simulation in r52-signoff, under the 40 s that sign-off asks for, but up to 46.8 s in r51-signoff's runs beside other sign-offs; `faults_early_start` added about 4 s.
- The locked limits plan 64,000 cells, twice the planned size, and that limit is listed in [signoff/pending](signoff/pending).
- Mutants: 27 of 30 in each sign-off of r52-signoff; survivors 7, 27, 32 and 97 stand argued after a probe ([r44-survivor-probe](runs/r44-survivor-probe.rst), where 27 was numbered 26), and the ECO and metal revisions add control survivor 108. Mutant 0's equivalence proof stays undecided on a loaded machine, which reads 26 of 30 (86.7%, bar 85%), as in the metal revision's `--release` run of r52-signoff.
- The metal revision's spare clocking: the mask registers' gate taps the top of the APB tree and the rows shadow copies hang on a spare root buffer, because the copies lie up to 553 um from their leaf ([layout notes](doc/floorplan.rst), section Metal revision).
- Some request timings of the ECO bench go unplayed ([verification notes](doc/verification.rst), Open items).
- The SRAM inputs keep only about 0.36 ns of setup after the macros' 1.0 ns clock lead at 148.5 MHz ([r40-speed-trial](runs/r40-speed-trial.rst)).
- Spares of the 2.0 products are 1.07% of the cells, within 275 um of every logic register, and the pin channels have none ([layout notes](doc/floorplan.rst), Spare cells).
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
