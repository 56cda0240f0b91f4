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
and 5% derates. Releases 1.0 and 1.1 are in [runs/README.rst](runs/README.rst), section Releases.

| target | required | release 1.2 (1173e54, r38-signoff, 118.8 MHz) | release 2.0 (148.5 MHz) |
| --- | --- | --- | --- |
| core clock, setup | slack >= 0 at 148.5 MHz (6.734 ns) in 2.0, at 118.8 MHz in 1.2 | +0.872 / +0.267 / +0.781 ns | pending |
| hold | slack >= 0 | +0.242 ns slow, +0.050 / +0.049 / +0.033 ns fast | pending |
| reset recovery and removal | slack >= 0 | recovery +4.999 / +3.876 / +4.956 ns slow, removal +0.616 / +0.621 / +0.595 ns fast | pending |
| APB 50 MHz, scan shift 25 MHz | met | met, +24.925 / +24.661 / +21.171 ns setup in shift | pending |
| modes | functional and scan shift | functional, shift and capture at both corners, capture setup +22.117 / +22.116 / +21.171 ns | pending |
| full scan | 8 chains | base 7 x 1,035/1,036 and 634, ECO 1,042 and 640, metal 1,039, 1,038 and 640 in chains 1, 2 and 7, shift passing on each | pending |
| clock gating | yes | 96.8% of core registers behind 187 gates, 95.4% of APB registers behind 29, the metal revision's 6 APB registers behind a spare gate | pending |
| port budgets | pixel 3.4 ns, record 4.6 ns, APB 9.0 ns | met, port skew 0.105 / 0.106 / 0.284 ns | pending |
| record latency | exactly 640 cycles | 640 in every record of every run, masked bands included | pending |
| planned size | about 32,000 cells | 30,044 / 30,173 / 30,109 synthesized | pending |
| placed standard cells | at most 40,000, spares counted (1.2: 37,500) | 36,490 / 36,618 / 36,490, of them 550 spare and tie cells | pending |
| placed cell area | at most 840,000 um2 (1.2: 790,000 um2) | 787,798 / 789,616 / 787,798 um2, spares counted (8,346 um2) | pending |
| synthesized area, registers as scan flops | at most 52% of the placeable area (about 728,000 um2) | n/a | pending |
| power, busiest 26.9 us | at most 21.0 mW (2.0 at 148.5 MHz) | 13.93 / 13.93 / 13.95 mW | pending |
| power, whole workload | at most 15.0 mW (2.0 at 148.5 MHz) | 7.07 / 7.08 / 7.09 mW | pending |
| outline | 2:1, long side east-west, fixed at freeze | 2,358.72 x 1,179.36 um | pending |
| starting utilization | 52% | 52.1% of core less macros and halos | pending |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | pending |
| static IR drop | 3% per rail | 0.053% busiest, 0.051% whole workload | pending |
| SRAM pin edges | zero DRC, no unconnected pin | 0 DRC, LVS clean, no open | pending |
| ECO: macros, pins, grid, clock tree | frozen | frozen check (with placement) and grid check pass | pending |
| ECO: cells added or moved | at most 200 | 156 added, 0 moved, 28 removed, no spare taken | pending |
| ECO: new flops | on existing leaves and chains | 12 on leaves of two kept gates, chains 2 and 7 grown by 6 each | pending |
| ECO: equivalence | to the changed RTL, repair to the ECO netlist | both proved | pending |
| spare cells | about 1.5 to 2.5% of the cells, every register within reach | 25 modules, 400 spares and 150 tie cells (1.1%, 1.5%), logic registers within 247 to 283 um, 0.1 uW | pending |
| metal: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | pending |
| metal: layers changed | Metal1 to Metal5, Via1 to Via4 | Metal2 to Metal5, Via1 to Via4, every layer below Metal1 equal | pending |
| metal: spares used | spare cells only | 89 of 400 (12 flops, 1 clock gate, 62 gates, 14 buffers) | pending |
| metal: equivalence | to the changed RTL, repair to the change | both proved | pending |
| equivalence, routed netlist to RTL | proved | proved for each revision | pending |
| sign-off | SIGNOFF PASS, every revision | SIGNOFF PASS, three revisions | pending |
| release | `--release` passes | passes (30 / 31 / 31 checks), mutants 90.0% / 90.0% / 93.3% | pending |

## Status

Release 1.2 is signed off at commit 1173e54 (run `r38-signoff`). One clean `make signoff` of commit 2d74654,
which adds only the speed grade's locked limits to 1173e54, gave SIGNOFF PASS for the three revisions with every
own check passing, and `--release` passed on each (run [r39-signoff](runs/r39-signoff.rst)). Its figures and
recorded table equal `r38-signoff`'s. Release 2.0 is in work on main, whose configurations sign off at 148.5 MHz,
and `rmt-base118` signs the same base off at 118.8 MHz.

## Open items

- Release 2.0 (148.5 MHz) is not yet signed off; see [runs/README.rst](runs/README.rst).
- The metal revision's port skew is 0.284 ns against 0.105 ns in the base ([layout notes](doc/floorplan.rst), Metal revision).
- The locked limits plan 64,000 cells, twice the planned size, and that limit is listed in [signoff/pending](signoff/pending).
- The base passes the mutant bar by two (27 of 30), and survivors 7, 24, 30 and 96 stand argued ([verification notes](doc/verification.rst), Mutants).
- The ECO bench took 46.5 s in `r38-signoff` against the 40 s note, and some request timings go unplayed ([verification notes](doc/verification.rst), Open items).
- Spares are 1.1% of the cells, and the 702 pin-channel registers lie up to 1,580 um from a module ([r35-spares](runs/r35-spares.rst)).
- The metal change is a hand-written patch, and a larger one would run out of spare buffers first ([r36-metal-revision](runs/r36-metal-revision.rst)).
- The stages read setup 0.05 to 0.07 ns below sign-off on average ([r33-rc-correlation](runs/r33-rc-correlation.rst)).
- The scan enable's tree is left to repair, about 1,356 buffers up to 14 deep ([r15-placement-buffers](runs/r15-placement-buffers.rst)).
- Global routing east of the bank reaches about 115% of detailed capacity ([r15-placement-buffers](runs/r15-placement-buffers.rst)).
- The drop peaks on Metal1 rail stubs fed from one end, far inside 3%, and the measures are untried ([r16-drop](runs/r16-drop.rst)).
- The hand-off views were read into a bare top only, not a chip floorplan ([r25-handoff-top](runs/r25-handoff-top.rst)).
- The filter's write-back stage has about 6 ns of logic against the plan's 5.5 ns ([r01-synth-width](runs/r01-synth-width.rst)).
- The open tool's congestion map does not show the router's drop in gap usage ([r08-congestion](runs/r08-congestion.rst)).

## Building

| command | what it does |
| --- | --- |
| `make check` | the landing test that CI runs |
| `make synth`, `make gds` | synthesis and the base revision's layout to GDS, in `build/` |
| `make eco-gds`, `make metal-gds` | the ECO and metal revisions from the base's routed database |
| `make signoff` | rebuilds the three revisions to GDS and signs each off, with the project's own checks |
| `make handoff`, `make handoff-eco`, `make handoff-metal` | the hand-off views of each revision |

The other targets are listed in [doc/integration.rst](doc/integration.rst), section Make targets. The kit is IHP
SG13G2 as installed under `$PDK_ROOT`, and the documents are in [doc/](doc/).

The installed sign-off command `signoff` is the project's sign-off, and only its SIGNOFF PASS counts as signed
off. The tools and the step each one runs are listed in [tools/README.rst](tools/README.rst).
