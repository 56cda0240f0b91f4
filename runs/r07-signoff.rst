r07-signoff: make signoff from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit ``df7d055`` with an empty ``HOME``: synthesis, every layout stage
to GDS, the full sign-off with ``--record``, then the project's own checks on the routed netlist. It took
34 min 17 s, 32 min of it the DRC deck. Verdict: **SIGNOFF PASS** for ``rmt-base``, with 29 checks passed and
five not applicable (no frozen start, no rebuilt view, one level, no planted fault, and the figures recorded for
the first time).

::

    PASS  slack        42 of 42 items passed, 133 s
    PASS  rtl          7 of 7 items passed, 619 s
    PASS  lvs          10 of 10 items passed, 562 s
    PASS  drc          3 of 3 items passed, 1938 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    floorplan check passed
    PASS: 6_final.v, 8 chains, 0.9 s
    PASS: rmt_top, 0.2 s
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

========================== =========================================
figure                     value
========================== =========================================
setup slack, slow          +1.105 ns (functional), +23.0 ns (shift)
hold slack, fast / slow    +0.121 ns / +0.402 ns
clock latency, skew        1.717 ns, 0.205 ns (core, slow corner)
port skew                  0.082 ns
clock slew (typical)       54 ps
static IR drop             0.065% (0.78 mV) at 18.5 mW, at the plan's feed points
DRC, LVS                   0 violations, clean
coverage                   98.2% of lines, 97.0% of branches
mutants                    86.7% over all modules, 80% in control
cells                      31,870 synthesized, 44,538 placed (839,485 um2)
========================== =========================================

Against ``r06-signoff`` the rtl miss is gone (peak select's flat slot vector, commit ``066ad12``), and the
figures are now recorded in ``runs/signoff.csv``, written by this run's ``--record`` and committed unchanged.
The new netlist needed the route stage's Metal2 derate of 0.2 (``df7d055``), because one gcell edge had
overflowed in a column gap with 0.3.

Not run or not judged here: the ECO revision, which does not exist yet; the flow's own picture of this run is
``runs/layout.png`` from ``r05-route``, whose layout differs only by the peak-select change.
