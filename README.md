# Bleak-RMT

Bleak-RMT is the road-model tracker of a lane-keeping camera ASIC. It takes 8-bit luma at one pixel per
clock, keeps two rows of each of six programmed bands in twelve 512x32 SRAMs, correlates ternary edge
templates around the predicted lane markings, and refines a clothoid road model (lateral offset, heading,
curvature, curvature rate) with a 24-bit fixed-point Kalman filter. Every frame ends in a record of eight
64-bit beats to the steering controller, sent exactly 640 cycles after the bottom band's last pixel. It is one
flat block in IHP SG13G2 at 118.8 MHz, about 32,000 standard cells, with the correlator width set to P = 10.
Three revisions are delivered. The base revision carries 25 modules of spare cells. The ECO revision adds a
signed 6-bit row offset (`ROW_OFFSET`) to every band's capture row, built by a script on the base revision's
routed database. The metal revision adds a band mask (`BAND_MASK`) on the base's spare cells, changing only
Metal1 to Metal5 and their vias.

![Routed base revision, spare modules outlined](runs/layout.png)

**Status.** Release 1.2 is signed off at commit 1173e54 (run `r38-signoff`). `make signoff` on a clean
checkout of commit f19c453 gave SIGNOFF PASS for `rmt-base` and `rmt-eco`, with the project's own checks passing
on both, and failed the metal revision's frozen check on two spare clock buffers that its exceptions did not
name. Commit ffa2ab5 names them, and in the same checkout the metal revision's stages reran to the same
database and its sign-off gave SIGNOFF PASS for `rmt-metal`; commit 1173e54 fixes the register count of its chain
check, after which its remaining checks ran by hand with the rules of that commit and passed. `--release` passed
on each revision. Neither later commit changes what the base and ECO revisions build. A single clean `make
signoff` of 1173e54 has not been run. Releases 1.1 (commit def3dbe, run `r31-signoff`) and 1.0 (commit db96217,
run `r12-signoff`) stay reproducible from their commits. What is open is listed below; the history of each
release is in [runs/README.rst](runs/README.rst).

| release | commit | run | what it added |
| --- | --- | --- | --- |
| 1.0 | db96217 | `r12-signoff` | base and ECO revisions, signed off |
| 1.1 | def3dbe | `r31-signoff` | clock gating, shared tie cells, reset trees, capture mode; area and power goals |
| 1.2 | 1173e54 | `r38-signoff` | spare cells, the metal revision, stages timed on sign-off's RC rules, survivor 32 caught |

## Targets and results

Figures are sign-off's: release 1.0 at commit db96217 (run `r12-signoff`) and release 1.1 at commit def3dbe
(run `r31-signoff`), each from `make signoff` on a clean checkout, and release 1.2 at commit 1173e54 (run
`r38-signoff`, as the status says). Each cell gives the base revision first, then the ECO revision and, in release 1.2, the metal
revision, where they differ. Setup is at the slow corner (1.08 V, 125 C), hold the worst of the slow and fast
corners, with 250 ps setup and 50 ps hold uncertainty and 5% derates.

| target | required | release 1.0 (db96217) | release 1.1 (def3dbe) | release 1.2 (1173e54) |
| --- | --- | --- | --- | --- |
| core clock 118.8 MHz, setup | slack >= 0 | +0.802 / +0.740 ns | +0.971 ns / +0.332 ns | +0.872 / +0.267 / +0.781 ns |
| hold, slow and fast corners | slack >= 0 | +0.298 slow, +0.080 fast (both) | +0.314 ns slow, +0.089 ns fast (both) | +0.242 ns slow, +0.050 / +0.049 / +0.033 ns fast |
| reset recovery and removal | slack >= 0 | recovery +1.655 ns slow; removal +0.329 ns fast | recovery +4.937 / +4.878 ns slow; removal +0.610 / +0.616 ns fast (functional mode), +0.089 / +0.124 ns from `presetn` in the test modes | recovery +4.999 / +3.876 / +4.956 ns slow; removal +0.616 / +0.621 / +0.595 ns fast (functional mode) |
| APB clock 50 MHz, scan shift 25 MHz | met | met; +22.65 ns setup in shift | met; +24.483 ns / +24.268 ns setup in shift | met; +24.925 / +24.661 / +21.171 ns setup in shift |
| modes | functional and scan shift | both timed at both corners | both timed at both corners, and a capture mode that times the scan enable's switching: +22.474 / +22.473 ns setup, +0.089 ns hold | the three modes at both corners: capture +22.117 / +22.116 / +21.171 ns setup, hold as above |
| full scan | 8 chains | 7 x 1,035/1,036 and 634 / 1,035 to 1,039 and 640; shift simulation passes | 7 x 1,035/1,036 and 634 / 1,035 to 1,042 and 640; shift simulation passes | base 7 x 1,035/1,036 and 634; ECO 1,042 and 640; metal 1,039, 1,038 and 640 in chains 1, 2 and 7; shift simulation passes on each |
| clock gating | yes | 71.2% of core-clock registers behind 124 gates | 96.8% of core-clock registers behind 187 gates, 95.4% of APB-clock registers behind 29 | as 1.1, and the metal revision's 6 APB registers behind a spare clock gate |
| port budgets | pixel 3.4 ns, record 4.6 ns, APB 9.0 ns | met; port skew 0.083 / 0.084 ns | met; port skew 0.078 / 0.078 ns | met; port skew 0.105 / 0.106 / 0.284 ns |
| record latency | exactly 640 cycles | 640 in every record of every run | 640 in every record of every run, moved bottom band included | 640 in every record of every run, masked bands included |
| planned size | about 32,000 cells | 31,897 / 32,024 synthesized | 30,044 / 30,173 synthesized (the planned size stays) | 30,044 / 30,173 / 30,109 synthesized; the spares are placed cells, not synthesized |
| placed standard cells (1.1) | at most 37,500 | 44,262 / 44,412 | 35,917 / 36,061 | 36,490 / 36,618 / 36,490, of them 550 spare and spare tie cells |
| cell area (1.1) | at most 790,000 um2 | 835,542 / 837,558 um2 | 780,150 / 782,168 um2 | 787,798 / 789,616 / 787,798 um2, spares counted (8,346 um2) |
| power, busiest 26.9 us (1.1) | at most 21.0 mW | 24.29 mW | 13.77 / 13.78 mW | 13.93 / 13.93 / 13.95 mW |
| power, whole workload (1.1) | at most 15.0 mW | 18.52 mW | 6.89 / 6.89 mW | 7.07 / 7.08 / 7.09 mW |
| outline | 2:1, long side east-west, fixed at freeze | 2,358.72 x 1,179.36 um (2,781,780 um2) | unchanged | unchanged |
| starting utilization | 52% | 52.1% of core less macros and halos | unchanged (51.1% of the placeable area after synthesis of 1.1) | unchanged |
| signal layers | Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 to the chip | met | met | met |
| static IR drop | 3% per rail | 0.132% busiest, 0.117% whole workload | 0.071% / 0.071% busiest, 0.067% / 0.067% whole workload | 0.053% busiest, 0.051% whole workload (each revision within 0.001%) |
| SRAM pin edges | zero DRC, no unconnected pin | 0 DRC, LVS clean, no open | 0 DRC, LVS clean, no open | 0 DRC, LVS clean, no open |
| ECO: macros, pins, grid, clock tree frozen | unchanged | frozen check passes (outline, pins, clock tree, TopMetal1) | frozen check passes with placement added; grid check passes on every Metal1 and Metal5 supply shape | frozen check passes (outline, pins, clock tree, placement, TopMetal1); grid check passes |
| ECO: cells added or moved | at most 200 | 179 (179 added, 0 moved) | 172 (156 by the ECO stage and 16 by its repair step, 0 moved, 28 removed) | 156 (156 added by the ECO stage, no repair needed, 0 moved, 28 removed); no spare taken |
| ECO: new flops on existing leaves and chains | yes | 12 flops, chains grown by 12 | 12 flops on leaves of the two kept clock gates, each on the nearest leaf with room (the six with a reset also on reset-tree leaves), chains grown by 12 | 12 flops on leaves of the two kept gates, chains 2 and 7 grown by 6 each |
| ECO: equivalence | proved against the changed RTL; repair against the post-ECO netlist | both proved; no repair needed | both proved (`make equiv-eco equiv-eco-repair`); the repair step's 16 cells proved against the ECO stage's netlist | both proved (`make equiv-eco equiv-eco-repair`) |
| equivalence, routed netlist to RTL | proved | proved by the equivalence checker (scan enable held at 0) | proved by the equivalence checker (`make equiv-final`, scan enable held at 0); sign-off's own RTL check proves all but 92 of 25,581 compare points (89 of 25,617 in the ECO revision) and runs those 20,000 random cycles | proved by the equivalence checker for each revision; sign-off's RTL check proves all but 92, 92 and 93 of about 25,600 compare points and runs those 20,000 random cycles |
| spare cells (1.2) | about 1.5 to 2.5% of the cells, every register within reach | n/a | n/a | 25 modules of 16 spares (400) and 150 tie cells, 1.1% and 1.5% of the cells; registers of the logic area within 247 to 283 um of each kind (95%: 183 to 192 um); 0.1 uW |
| metal revision: cells added, removed, resized, moved | 0 | n/a | n/a | 0, 0, 0, 0 (frozen check on base layers, placement, pins, outline, clock tree, TopMetal1) |
| metal revision: layers changed | Metal1 to Metal5 and Via1 to Via4 only | n/a | n/a | Metal2 to Metal5 and Via1 to Via4; every layer below Metal1 equal in the GDS, every other net's wiring held |
| metal revision: spares used | spare cells only | n/a | n/a | 89 of 400: 12 flops, 1 clock gate, 62 gates, 14 buffers (10 by the repair step) |
| metal revision: equivalence | proved against the changed RTL; repair against the change | n/a | n/a | both proved (`make equiv-metal equiv-metal-repair`) |
| sign-off | SIGNOFF PASS, both revisions | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, three revisions |
| release | --release passes on both | passes (30 / 31 checks) | passes (30 / 31 checks); mutants 86.7% / 90.0% against 85% | passes (30 / 31 / 31 checks); mutants 90.0% / 90.0% / 93.3% |

In release 1.2 the design's own bench covers 98.8% of lines and 97.6% of branches in the base (99.0% and 97.7%
in the ECO revision, 99.0% and 97.7% in the metal revision). Sign-off catches 27 of 30 mutants over all modules and 19 of 20
in control logic in the base and the ECO revision, at sign-off and at the release, and 28 of 30 and 19 of 20 in the metal
revision. The scan shift simulation, the four-state reset check on the RTL and on each routed netlist, the
floorplan and scan target check, the equivalence proofs, the hand-off model check (358 ports, 0 faults at each
corner) and the bare-top read of the abstract (190 of 190 pins) passed on each revision in the same run, and on
the metal revision also the held-wire check, the comparison of every layer below Metal1 and the grid check. The
whole-workload power bound is a goal of the base's second, partial run (`-D window=run -D power_bound_mw=15.0`).

## Open items

- Release 1.2 was signed off in one checkout across three commits (status above); a single clean `make signoff`
  of 1173e54 has not been run.
- The metal revision's port skew is 0.284 ns, against 0.105 ns in the base, because `BAND_MASK`'s registers take
  `apb_pwdata` directly and their clock passes a spare clock gate and a spare buffer; sign-off's clocks check
  passes it.

- The locked limits plan 64,000 cells, twice the statement's "about 32,000 standard cells". The size check
  passes on either figure (30,044 synthesized in the base, 30,109 in the metal revision's synthesis), and the
  limit is listed as pending.
- Mutants: the base passes the release bar by two, 27 of 30 (90.0%), since `short_late_transfer` catches the
  filter's hazard compare (32) at the ports (`r34-survivors`). Survivors 7 (proj's entry valid bit), 24 (the
  filter's `drained` term), 30 (the open-marking count) and 96 (the window valid flag) are argued, not proved,
  in the verification notes. Sign-off refuses a bench file bound into the design (`bench/inside`) and builds
  its mutants on a flat netlist, so the specification's internal rules enter its figures only through the ports;
  the mutant probe counts the rules that 7, 30, 32 and 96 break. `short_late_transfer`'s plan rests on the frame
  program's 317 cycles as traced in the RTL. The metal revision catches 28 of 30 and 19 of 20 in `r38-signoff`
  (survivors 7, 24 and 96); in an earlier run of its bench, mutant 15, a never-reset synchronizer stage that
  sign-off sets aside by rule, stood as a survivor.
- Benches: the ECO revision's twelve runs took 46.5 s in the full sign-off of `r38-signoff` (33.2 s in its
  release run) and the metal revision's 31.5 s, against sign-off's 40 s note; the time follows the machine's
  load. The ECO bench plays `ROW_OFFSET` writes against transfers at the nominal clock
  ratio only, and the metal bench leaves out results decided after the next frame start and a frame that
  overruns only without the mask (design review B4), which the model cannot time.
- Spare cells: 400 spares and 150 tie cells, 1.1% of the standard cells (1.5% with their ties), bounded by the
  1.1 area goal. The 702 registers of the pin channels lie up to 1,580 um from a module, because the channels
  hold none. Base wires cover the outputs of some spares (six in the metal change's area); the metal stage
  leaves them out, and a trial that kept their tracks free broke the base's routing (`r35-spares`).
- Metal revision: the change is written at the base netlist's cut nets by hand (`eco/metal/patch.sv`) and only
  that patch is synthesized onto the spare kinds; whole cones of the changed RTL were not synthesized onto the
  spares, so their cost is not measured. Its hold slack, +0.033 ns at the fast corner, is the thinnest of the
  three revisions. A larger change would run out of spare buffers first (14 of 25 taken, and six long nets
  found none within reach), then of inverters and NAND2 near the APB block (`r36-metal-revision`).
- RC correlation: the stages read setup 0.05 to 0.07 ns below sign-off on average on the worst endpoints of
  the base and ECO revisions (`r33-rc-correlation`). On the metal change's long wires driven by unit-drive spares
  the stage read +0.104 ns where sign-off read -0.018 ns, before the repair step buffered them.
- The scan enable's buffer tree is left to repair (`r15-placement-buffers`), about 1,356 buffers up to 14 deep.
  Its switching is timed in the capture mode.
- The global route's tightest area lies in the logic east of the bank, about 115% of what detailed routing can
  fill in the 1.1 layout; every revision routes clean.
- The drop peaks on Metal1 rail stubs fed from one end beside the bank (`r16-drop`, `r32-signoff`, `make
  drop-peak`); it is far inside its 3% limit, and the measures named in `r16-drop` are untried.
- The hand-off views were read only into a bare top that routes every block pin to a port (`make handoff-top`,
  `r25-handoff-top`), not into a chip floorplan; the timing models cannot carry the reset inputs' bound.
- The filter's write-back stage has about 6 ns of logic, above the plan's 5.5 ns a stage; it meets timing after
  layout.
- The open tool's congestion map does not show the drop in gap usage that the router's own guides show
  (`r08-congestion`).

## Using the repository

| command | what it does |
| --- | --- |
| `make check` | the landing test: sign-off's lock, design, bench and mutant checks, the case files' check, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan target check, the scan shift simulation and the four-state reset check |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make cts`, `make route`, `make finish`, `make gds` | the base revision's layout stages, each with a checkpoint in `build/layout/` |
| `make eco`, `make eco-gds` | the ECO revision from the base's routed database, in `build/eco/` |
| `make metal-edit`, `make metal-repair`, `make metal-gds` | the metal revision on the base's spare cells: cut nets, map, edit and route with every other wire held, then the repair step on spare buffers, in `build/metal/` |
| `make metal-timing`, `make metal-held-check`, `make metal-layer-check`, `make metal-grid-check`, `make metal-floorplan-check` | the metal revision's timing on each corner's extraction, its held wires, its layers below Metal1 against the base's GDS, its supply shapes and its chains and leaves, each check with a bad input that must fail |
| `make equiv-metal`, `make equiv-metal-repair` | the metal revision's routed netlist against the changed RTL, and the repair step's against the change's |
| `make spare-report`, `make spare-picture`, `make metal-picture` | the spares by kind and module, the distance from every register to the nearest spare of each kind and their power; the routed pictures with the spare modules outlined |
| `make rc-correlation` | the final stage's endpoint slacks of the base and ECO revisions against a sign-off run's, on the 100 worst setup and hold endpoints |
| `make signoff` | rebuilds the three revisions to GDS, runs the full sign-off of each and the project's own checks on each routed netlist |
| `make handoff`, `make handoff-eco`, `make handoff-metal` | the hand-off views of each revision: GDS, LEF, netlist, SDC by mode, Liberty and SPEF by corner |
| `make handoff-check`, `make handoff-check-eco`, `make handoff-check-metal` | each corner's timing model against the block |
| `make handoff-top`, `make handoff-top-eco`, `make handoff-top-metal` | the abstract of each revision in a bare top, every signal pin routed to a port, and a bad copy that must fail |
| `make congestion-map`, `make gap-usage`, `make cell-growth` | the route congestion map, the routes through the macro gaps, the cells added by stage |
| `make cases-check` | regenerates every case file from the model and compares it byte for byte, and proves that the joined run `debug_step_runner_up` begins with `debug_step` exactly (every revision's cases) |
| `make mutant-probe` | the surviving mutants of the base's draw, one diff each in `tests/mutants/`, through the twelve runs and `runner_up`, compared at the ports with the unchanged RTL, with the count of each internal rule that it breaks (outside `make check` and `make signoff`) |
| `make power-groups` | power by group (registers gated and ungated, clock tree by level, logic, SRAMs) and clock-gating coverage from the base's sign-off power tables |
| `make drop-peak` | where the base's supply drop peaks, and the power and moment of each Metal1 rail stub fed from one end, from the sign-off's drop solution and routed DEF, busiest window and whole workload |
| `make eco-frozen-except`, `make eco-grid-check` | the ECO revision's frozen exceptions, written from the ECO stage's reports, and the comparison of its supply shapes with the base's |

`make check` is the test command that CI runs. Stages are redone when the content of their inputs changes.
`build/` may be a link to a folder elsewhere.

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, and which of them
runs each step, are listed in [tools/README.rst](tools/README.rst). The kit is IHP SG13G2 as installed under
`$PDK_ROOT`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan and the specification, with the ECO revision's
  row offset and the metal revision's band mask in its last sections.
- [doc/interface.rst](doc/interface.rst): ports, registers, the record, resets and where requests meet.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, spare cells, power grid, clock tree, routing, the ECO stage and the metal revision.
- [doc/verification.rst](doc/verification.rst): the test plan, the cases, the ECO and metal revisions' benches
  and what was seen to fail.
- [doc/design_review.rst](doc/design_review.rst): the review findings, the reviews of the row offset and the
  band mask, and what covers each.
- [doc/integration.rst](doc/integration.rst): outline, pins, feed points, clocks, the three revisions and
  the hand-off views.
- [runs/README.rst](runs/README.rst): the run table and a record of each run that decided something.
