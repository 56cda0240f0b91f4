r43-signoff: release 2.0 at 148.5 MHz, the three revisions
==========================================================

``make signoff`` ran once on a clean clone of commit 00f8b87, from 03:52 UTC, with an empty build folder. It
built the speed grade's base, signed it off at 6.734 ns (``rmt-base``) and at 8.417 ns (``rmt-base118``),
built and signed off the ECO revision and the metal revision, each followed by the project's own checks, and
exited 0 at 05:55 UTC. ``--release`` then ran on each configuration in the same clone, two at a time, and
passed on all four by 06:24 UTC. ``make signoff`` wrote ``signoff/rmt_eco_frozen.toml`` again from the ECO stage
(the removed gates carry this base's numbered names), and ``--record`` wrote ``runs/signoff.csv``; both are
committed from the clone. A landing check (``.ci/run`` with an empty ``HOME``) on a clean clone of the same
commit passed in 6 min 36 s, run beside the sign-off.

What changed since ``r42-signoff``
----------------------------------

``r42-signoff`` left the metal revision failing in function: synthesis at 6.734 ns had folded ``u_peak.accept``
into 14 of its 18 readers, and the change replaced the net at the 4 that remained. Commit 1902bcb gives the base
two metal hooks, kit cells that the RTL instantiates on the nets whose value the change alters:
``u_apb.u_config_hook`` (an OR, second input tied low, on ``config_hit``) and ``u_peak.u_accept_hook`` (an AND,
second input tied high, on ``accept``). Synthesis keeps the cells whole, so every reader takes the net from the
hook's output, and the metal patch drives the second inputs (specification, section Changed nets). Commit
00f8b87 binds the patch to those pins and changes the map twice, for faults that the first build of the hooked
base showed in the project's build:

- Clock slew. The six core copies of the mask took spare flops 780 um apart, and one spare buffer in their
  middle gave 205 ps of clock slew at the typical corner (limit 150). With one buffer per cluster of 200 um
  and two registers left on the spare clock gate, those saw 460 ps. Every register of a buffered group now
  sits behind a cluster buffer: eight spare clock buffers, and sign-off's clocks check passes.
- Fanout. Two scan-enable leaves reached fanout 10 and 9 in the capture mode, because a leaf's room counted
  only its scan-enable pins and not the next level's buffers. It counts every load now.

Results
-------

::

    SIGNOFF PASS rmt-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-base118: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    --release, from 05:55 UTC
    SIGNOFF PASS rmt-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-base118: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS rmt-metal: 30 passed; not applicable: lock, rebuilt, levels, faults

=========================== ================ ================ ================ ================
figure                      base, 6.734 ns   base, 8.417 ns   ECO, 6.734 ns    metal, 6.734 ns
=========================== ================ ================ ================ ================
setup slack (slow)          +0.034 ns        +1.717 ns        +0.052 ns        +0.030 ns
hold slack (fast / slow)    +0.060 / +0.245  +0.060 / +0.245  +0.061 / +0.244  +0.061 / +0.131
shift / capture setup       +25.47 / +23.70  +25.47 / +23.70  +24.61 / +23.68  +20.46 / +20.46
port skew                   0.091 ns         0.091 ns         0.087 ns         0.473 ns
synthesized cells           30,618           30,618           30,591           30,560
placed cells, cell area     37,151, 794,473  37,151, 794,473  37,317, 796,678  37,151, 794,473
power, busiest window       17.67 mW         14.18 mW         17.69 mW         17.70 mW
power, whole workload       8.99 mW          7.24 mW          9.00 mW          9.00 mW
static IR drop              0.090%           0.072%           0.090%           0.090%
mutants, all / control      27 / 30, 19 / 20 27 / 30, 19 / 20 27 / 30, 18 / 20 27 / 30, 18 / 20
lines, branches             98.8%, 97.6%     98.8%, 97.6%     99.0%, 97.8%     99.0%, 97.8%
record latency              640              640              640              640
=========================== ================ ================ ================ ================

The whole-workload power of the ECO and metal revisions comes from their second, partial runs (``power,ir``
with ``-D window=run``). The base's worst setup path is the
``rec_tready`` input through a hold delay cell to ``u_rec.rec_tdata`` (+0.034 ns), a port path that repair
padded for the input's hold; in ``r42-signoff`` the same base RTL without hooks met +0.245 ns, and no path
through either hook is among the worst. The metal revision's port skew of 0.473 ns comes from the mask
registers' spare clock buffers, which sign-off's clocks check passes; it was 0.284 ns in release 1.2.

The ECO revision adds 192 cells, moves none and removes 30 (limit 200 added or moved). The metal revision takes
93 of the 400 spares (12 flops, 1 clock gate, 59 gates, 8 buffers of the map and 13 of the repair step), with
no cell added, removed, moved or resized.

Mutants. The hooks moved lines in ``apb_regs.sv`` and ``peak.sv``, so the draw changed numbers: the base's
survivors are 7 (the projection table's entry valid bit), 26 (the filter's ``drained`` term), 32
(``open_markings[2]`` inverted) and, in control logic, 97 (``window_valid`` never reset), the same four faults
as 7, 24, 30 and 97 of ``r42-signoff``. The ECO and metal revisions add control survivor 109, the debug read's
write-enable guard in ``u_lb.dbg_issue`` held at one, which was 110; the bar of 14 of 20 is met with 18.

Own checks
----------

``make signoff`` ran them after each configuration's sign-off and exited 0, so each passed, and each seeded
fault failed as it must:

- Base: floorplan and scan target check (51.39% at the floorplan), scan shift of the eight chains (a cut chain 3
  and a short chain 7 fail), four-state reset on the RTL and the routed netlist (both resets held at X and an
  unreset ``rec_tvalid`` fail), equivalence of the routed netlist, hand-off models at three corners, the bare-top
  read (a pin moved inside the block fails), the spare report and picture.
- ECO revision: frozen exceptions (a removed clock buffer fails), grid check, floorplan and scan check, scan
  shift, four-state check on the routed netlist, both equivalence proofs, hand-off check and bare top.
- Metal revision: its timing (+0.022 ns setup, +0.061 ns hold at the fast corner after the repair step, in
  the stage's own extraction), floorplan and scan check (chains grown by 4, 1, 1 and 6 in chains 1, 2, 3 and 7),
  scan shift, four-state check, both equivalence proofs (the routed netlist against the changed RTL, and the
  repair step against the change), held wires (a held wire moved by a track fails), layers (Metal2 to Metal5 and
  Via1 to Via4 differ, every layer below Metal1 is equal, and a moved cell fails), the grid's supply shapes (none
  gone or new), the spare report, hand-off check, bare top and picture.

Layout picture: ``runs/layout.png`` (the base with its spare modules outlined) and ``runs/r43-metal-spares.png``
(the metal revision, with the spares that the change took).
