r38-signoff: release 1.2, three revisions
=========================================

``make signoff`` ran on a fresh clone of commit ``f19c453`` with its own build folder, from 18:42 to 20:01 UTC.
It built the three revisions to GDS, signed off the base and ECO revisions with ``--record``, ran the project's
own checks on both, and then stopped on the metal revision's sign-off:

::

    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  frozen       7 of 8 items passed, 216 s
            fail clock_tree: 2 changes: spare_0_3_buf_8_0 (added), spare_1_3_buf_8_0 (added)
    SIGNOFF FAIL rmt-metal (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

The two spare buffers that drive the new registers' clocks (``r36-metal-revision``) had joined the clock trees
without an exception; the frozen exceptions named the registers and the clock gate only. Commit ``ffa2ab5``
writes the buffers into the exceptions and changes nothing else that a build reads but the map's list of names.
In the same checkout, pulled to ``ffa2ab5``, ``make -o signoff-base signoff-metal`` rebuilt the metal revision
(the same layout: the map, edit, route and repair reran to the same database) and ran its sign-off and checks
from 20:08 to 20:37 UTC:

::

    SIGNOFF PASS rmt-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=13.947 ... setup_slack_ns=0.7806 hold_slack_ns=0.033186 ...   (metal, busiest window)
    figures: ... power_mw=7.090                                                       (metal, -D window=run)
    mutants: 93.3 % (at least 85), 28 of 30 caught; control 95 %, 19 of 20
    frozen: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 208
    FAIL: chains grew by 12 registers, the ECO added 14

The metal revision's chain check then stopped the recipe: it took the count of added registers from the map's
list of names, which now also holds the two clock buffers (14 against 12 registers). Commit ``1173e54`` counts the
register rows alone. With the checkout pulled to that commit, the recipe's remaining steps ran by hand in the
same build, in the recipe's order (``metal-floorplan-check``, ``scan-shift``, ``xcheck-netlist``,
``equiv-metal equiv-metal-repair``, ``metal-held-check metal-layer-check metal-grid-check``, ``spare-report``,
``handoff-check-metal``, ``handoff-top-metal``, ``metal-picture``) and passed:

::

    note: chain growth over the base revision [0, 4, 2, 0, 0, 0, 0, 6]
    floorplan check passed
    PASS: 11_metal_repair.v, 8 chains
    PASS: rmt_top (four-state reset check of the routed netlist)
    Verdict: EQUIVALENT (exit 0)                    (metal against the changed RTL; repair against the change)
    PASS build/metal/layout/11_metal_repair.def holds every other wire of build/layout/6_final.def
    PASS build/metal/layout/11_metal_repair.gds against build/layout/6_final.gds
    PASS: 0 grid shapes differ
    ports compared 358, ... 0 faults                (hand-off models, three corners)
    block pins joined to top ports: 190 of 190

Sign-off with ``--release`` ran on each revision in the same build, with ``--out`` folders of their own (the base
and ECO revisions beside the metal revision's sign-off, on six and five threads):

::

    SIGNOFF PASS rmt-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rmt-metal: 31 passed; not applicable: rebuilt, levels, faults

================================= =============== =============== ===============
figure                            base            ECO             metal
================================= =============== =============== ===============
setup, slow corner                +0.872 ns       +0.267 ns       +0.781 ns
hold, worst corner                +0.050 ns       +0.049 ns       +0.033 ns
recovery, slow corner             +4.999 ns       +3.876 ns       +4.956 ns
removal, fast corner              +0.616 ns       +0.621 ns       +0.595 ns
placed standard cells             36,490          36,618          36,490
cell area                         787,798 um2     789,616 um2     787,798 um2
power, busiest window             13.93 mW        13.93 mW        13.95 mW
power, whole workload             7.07 mW         7.08 mW         7.09 mW
static drop, busiest              0.053%          0.053%          0.053%
mutants, all / control            27/30, 19/20    27/30, 19/20    28/30, 19/20
bench, twelve runs                22.2 s          46.5 s          31.5 s
================================= =============== =============== ===============

Chains: base [1035, 1035, 1036, 1035, 1036, 1035, 1036, 634], ECO chains 2 and 7 grown by 6, metal chains 1, 2
and 7 grown by 4, 2 and 6. The scan shift simulation, the four-state reset checks, the floorplan and scan check,
the equivalence proofs (``make equiv-final``, ``equiv-eco``, ``equiv-eco-repair``, ``equiv-metal``,
``equiv-metal-repair``: EQUIVALENT), the hand-off model check (358 ports, 0 faults, three corners) and the bare
top (190 of 190 pins) passed on each revision, each with its bad inputs failing as they must. The ECO's grid
check and the metal revision's held-wire, layer and grid checks passed.

The ECO revision's bench took 46.5 s in the full sign-off, above sign-off's 40 s note, while the base's
release ran beside it, and 33.2 s in its ``--release`` run. The metal revision's took 31.5 s.

``runs/signoff.csv`` is this run's ``--record`` of the three revisions. ``layout.png`` is the routed base of
this run with the spare modules outlined (``make spare-picture``, 480 pixels wide), and
``r38-metal-spares.png`` the metal revision with the modules whose spares the change took in cyan.

Every bad input failed as it must: the cut and shortened chains, each reset held at X, the held wire moved by a
track, the inverter moved by a site and the pin moved into the block. ``make check`` (``.ci/run``) on a fresh clone
of ``0a4eac8`` with an empty HOME passed in 4 min 27 s.
