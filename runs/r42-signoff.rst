r42-signoff: release 2.0 at 148.5 MHz
=====================================

``make signoff`` ran once on a clean clone of commit 759c37c, from 00:07 UTC, with an empty build folder. It
built the speed grade's base, signed it off at 6.734 ns (``rmt-base``) and at 8.417 ns (``rmt-base118``), built
and signed off the ECO revision, and then built the metal revision. ``--release`` ran on each configuration in
the same clone once its sign-off had passed.

Results
-------

::

    SIGNOFF PASS rmt-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-base118: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rmt-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

    SIGNOFF FAIL rmt-metal (not signed off): 25 passed; failed: gatesim, equiv, rtl, electrical

    --release
    SIGNOFF PASS rmt-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-base118: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rmt-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

=========================== ================ ================ ================
figure                      base, 6.734 ns   base, 8.417 ns   ECO, 6.734 ns
=========================== ================ ================ ================
setup slack (slow)          +0.245 ns        +1.928 ns        +0.244 ns
hold slack (fast / slow)    +0.096 / +0.318  +0.096 / +0.318  +0.095 / +0.304
recovery / removal          +3.344 / +0.513  as at 6.734 ns   +3.317 / +0.516
shift / capture setup       +24.85 / +23.89  +24.85 / +23.89  +24.68 / +23.89
port skew                   0.128 ns         0.128 ns         0.146 ns
synthesized cells           30,583           30,583           30,601
placed cells, cell area     37,500, 795,700  37,500, 795,700  37,644, 797,694
power, busiest window       18.02 mW         14.46 mW         18.03 mW
power, whole workload       9.48 mW          7.62 mW          9.49 mW
static IR drop              0.049%           0.039%           0.049%
mutants, all / control      27 / 30, 19 / 20 27 / 30, 19 / 20 27 / 30, 18 / 20
lines, branches             98.8%, 97.6%     98.8%, 97.6%     99.0%, 97.8%
record latency              640              640              640
=========================== ================ ================ ================

The project's own checks passed on the base's routed netlist in the same run: the floorplan and scan target
check (51.37% at the floorplan, and 50% failing as it must), the scan shift simulation of the eight chains, the
four-state reset check on the RTL and the routed netlist, the equivalence proof of the routed netlist, the
hand-off model check at three corners, the bare-top read, the spare report and picture. On the ECO revision
the frozen exceptions (with a removed clock buffer failing as it must), the grid check, the floorplan and scan
check, the scan shift simulation, the four-state check and both equivalence proofs passed.

The ECO's new mutant survivor 110 (control) holds the debug read's write-enable guard in ``u_lb.dbg_issue`` at
one, which no case distinguishes; the bar of 14 of 20 is met with 18.

Metal revision
--------------

The metal revision is not signed off. Its timing passed (setup +0.240 ns, hold +0.059 ns), but its sign-off's
gate-level runs fail the three band-mask cases on the routed netlist, while they pass on its synthesized netlist
(the same failure first seen in the project's build, ``signoff run signoff/rmt_metal.toml --only gatesim``):

::

    fail final/test=band_mask: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 1398352.1 ns:
      ERROR record 9 differs from the model
        outcome 0 beat 0: got 524d000c00180000 expected 524d000c00140000

More markings are accepted than the mask allows, and sign-off's equivalence and RTL checks name the registers
behind it:

::

    fail registers: 24 of 7906 registers' next states differ from the synthesised netlist: u_peak.count[0],
      u_peak.count[1], u_peak.count[2], u_peak.pk_ready, u_peak.res_accept[0] and 19 more

Its electrical check also fails on a fanout of 9 at six pins in the capture mode (``load_slew38867/X``,
``load_slew39388/X``), loads that the change added to base buffers. The change replaces the net ``u_peak.accept`` at its loads,
and on the speed grade's base that net has 4 loads, where the reference synthesis that keeps it by name gives
it 18. Synthesis at 6.734 ns folded the accept term into the logic of the other 14 consumers, so the band mask
reaches only part of them. The equivalence proof of the routed netlist was still searching after 2,280 s and
was stopped. Two fixes were tried:

- Binding complemented cut nets through the patch's own polarity (commit 3ad2f40) fixed the APB read path's
  timing but not the folded term.
- A base synthesized with the cut nets kept by name (a trial in a scratch clone, not committed) gave
  ``u_peak.accept`` 4 equal and 3 complemented copies, and the change then missed setup by 1.070 ns in its own
  timing, so its gate-level runs were not reached.

What remains is a base that keeps the accept term as one net for every consumer, or a cut point before it, and
a map that replaces every copy of a cut net, equal and complemented. Until then the metal revision stays open
in ``signoff/pending``.

Not run
-------

``make signoff`` stopped at the metal revision's sign-off, so the metal revision's own checks and hand-off
views were not run in this clone.
