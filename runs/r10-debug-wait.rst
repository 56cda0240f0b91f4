r10-debug-wait: a debug read waited 20 pclk under capture
=========================================================

The new bench run ``debug_step`` reads a macro through the debug window while its row is being captured and
the correlator reads the same channel back to back at a band start (bands two rows apart on 320-cycle lines,
a legal configuration). Every one of its 12 reads waited 19 or 20 ``pclk`` cycles, against the interface's
bound of 16, on RTL, synthesized and routed netlists:

::

    fail run/test=debug_step: debug read waited 19 pclk cycles, the bound is 16

Cause: a debug read is issued only in a cycle in which its macro is not written and its channel has no
correlator read. The correlator left one cycle free after 15 reads in a row, so its free cycles came every
16 cycles, a multiple of the 4-cycle capture-write pattern. When the first free cycle fell on a write, every
later one did too while the correlator read back to back, which lasts about 30 cycles at a band start; a read
was seen pending for 32 core cycles.

Fix (``763956a``, ``rtl/corr.sv``): a run of 14 reads is followed by two free cycles, of which a capture write
can take only one. The specification's window-fetch and line-buffer sections say so. This is a change after
RTL freeze; the failing run is its reason.

========================================= ================= =================
figure                                    before            after
========================================= ================= =================
``debug_step``                            fail (20 pclk)    pass (13 pclk)
longest debug wait in the workload run    14 pclk           13 pclk
``bench_band_cycles``                     247               248
synthesized cells (without buffers)       31,870 (30,168)   31,897 (30,184)
mutants, all / control                    27 of 30 / 19/20  27 of 30 / 19/20
coverage, lines / branches                98.7% / 97.5%     98.7% / 97.5%
route stage, setup / hold (flow's own)    +0.727 / +0.103   +0.855 / +0.098
========================================= ================= =================

The "before" mutant and coverage figures were taken with ``debug_step`` left out of the run list, since sign-off's
mutant and coverage checks need every run to pass. Both revisions were laid out again from this commit.
