r30-patience: the mutant check with sixteen times the proof time
================================================================

The release bar of the mutant check fails on the base revision by one mutant (``r28-signoff``). A survivor that
changes no output under any inputs would be replaced if sign-off's proof decided it, and ``patience = 4``, four
times every time-out, had left all five undecided on commit ``e789d97`` (verification notes). This run tried
``patience = 16`` in a scratch copy of ``signoff/rmt.toml`` on commit ``f1f8b7c``:

::

    signoff run signoff/rmt.toml --only mutants --out ... -j 8        (153 s)
    PASS  mutants      2 of 2 items passed
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 7 (all): rtl/proj.sv:103: u_kf.u_proj.g_entry[3].entry_valid is never reset
            note: survivor 24 (all): rtl/kf_seq.sv:650: u_kf.tag_valid[4] stuck at 0 in '!tag_valid[1]', ...
            note: survivor 30 (all): rtl/peak.sv:442: u_peak.open_markings[2] inverted ...
            note: survivor 32 (all): rtl/kf_seq.sv:636: 'dest[i] == address' stuck at 1, ...
            note: survivor 96 (control): rtl/corr.sv:638: u_corr.window_valid is never reset

The draw, the verdicts and the survivors are those of ``r28-signoff`` (26 of 30 with the extra bench's
``runner_up``, 25 by the twelve runs), and the whole check took 153 s, so the proofs of the survivors end
undecided well before any time-out; more patience does not decide them. ``--release`` cannot run one check
alone, so the release view is read from the note above. The setting was not kept, because ``make check`` runs
the mutant check in CI.
