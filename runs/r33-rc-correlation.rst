r33-rc-correlation: the routed stages time each corner on sign-off's RC rules
==============================================================================

The layout stages timed routed wires on one extraction at nominal capacitance for every scene, and the
hand-off SPEF of the slow and fast corners was that extraction with its capacitance unit scaled by 1.12 and
0.88. On the layouts of commit ``ee148d1``, which give the figures of ``r32-signoff``, the stage read 0.056 ns
more setup slack than sign-off on the base's worst path (+1.027 against +0.971 ns) and 0.233 ns more on the
repaired ECO's (+0.565 against +0.332 ns), and the ECO's repair margin of 0.5 ns rested on that one path.

What sign-off reads
-------------------

Both revisions of ``ee148d1``, built with ``make synth gds eco-gds``, went through ``signoff run ... --only timing
-j 4``, and the run folders give each tool's script and log. Sign-off's
parasitics session reads the final database into OpenROAD, sets the technology LEF's cut resistances (Cont
22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm), selects model 0 of the kit's
``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules`` (byte for byte the platform's ``rcx_patterns.rules``)
and extracts once with OpenRCX's defaults. The three SPEF files differ only in their unit line (``*C_UNIT
1.12 PF``, ``1 PF`` and ``0.88 PF``), and each timing session reads its corner's file with couplings counted as
ground. The run prints:

::

    PASS  corners      15 of 15 items passed, 128 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The stage differed in four ways:

* one extraction at nominal capacitance timed both corners,
* the extraction kept the platform's via resistances (2 ohm), which the stages set for their estimates,
* the constraints were read before extraction, so the port references counted from the estimated clock
  arrival (the shift and capture modes' port hold read 0.079 ns where sign-off read 0.089 ns),
* the router's extractor is not OpenRCX.

Read into the router's timer, sign-off's own slow and fast SPEF gave exactly sign-off's functional figures
(+0.971 ns setup, +0.089 ns hold), so the timers agree and the gap lies in the parasitics. Against sign-off's
typical SPEF, the router's extraction with the LEF's cut resistances gives a net 3.6% more capacitance (the
median over the 25,285 nets of more than 2 fF, 5% to 95% of them between -2.2% and +12%), and the same
resistance within 0.5%. Its total is 1.6% higher (412.4 against 405.9 pF on those nets).

Fix
---

Every routed stage (route, finish, ECO and ECO repair) now extracts each corner with a copy of the kit's rules
whose capacitance columns carry that corner's factor, with the LEF's cut resistances, reads each corner's SPEF
into that corner's scenes and reads the constraints again. Scaling the rules gave the same timing as scaling
the SPEF's unit (+0.869 ns setup and +0.090 ns hold on the old base both ways). The hand-off writes each
corner's SPEF from that corner's own extraction. The repair hooks give the router's repair, which extracts one
set for every scene, the slow corner's rules for setup and the limits and then the fast corner's for hold.
Every routed stage also writes a table of every endpoint's slack in every scene, and ``make rc-correlation``
(``scripts/rc_correlation.py``) compares the final stage of each revision with a sign-off run folder.

The comparison, stage less sign-off in ns, on the 100 worst setup endpoints (slow corner, worst mode of each)
and the 100 worst hold endpoints (fast corner):

========== ===== ========== ================ ================ ========== ================ ================
revision   check before     before           before           after      after            after
                 mean       most optimistic  most pessimistic mean       most optimistic  most pessimistic
========== ===== ========== ================ ================ ========== ================ ================
base       setup +0.051     +0.205           -0.040           -0.054     +0.002           -0.109
base       hold  +0.019     +0.034           -0.010           +0.001     +0.003           -0.001
ECO        setup +0.090     +0.245           -0.022           -0.072     +0.002           -0.145
ECO        hold  +0.019     +0.034           -0.007           +0.001     +0.003           -0.001
========== ===== ========== ================ ================ ========== ================ ================

"Before" is the stage's own timing of the ``ee148d1`` layouts against sign-off's run on them; "after" is the
rebuilt layouts of this change against sign-off's run on those. The report line of the ECO after the change:

::

    eco    setup  100 ends  worst signoff +0.294  stage +0.178  difference mean -0.072  most optimistic +0.002
           (u_lb.g_band[0].word[34]$_DFF_P_/D)  most pessimistic -0.145

The remaining setup pessimism is the extractor's extra capacitance. It is largest on the ECO's write enables
(``u_lb.write_en[2]`` -0.145 ns, ``u_lb.write_en[0]`` -0.116 ns), whose weak drivers on long wires made the same
path 0.27 ns optimistic at nominal capacitance. A factor fitted to one layout was not applied.

Margins and rebuilt layouts
---------------------------

``eco_setup_margin`` went from 0.5 to 0.05 ns and ``hold_margin`` stays 0.05 ns. The derivation is in the layout
notes (Extraction and margins). Both revisions were rebuilt and timed again by sign-off (``--only timing``):

::

    figures: period_ns=8.417 setup_slack_ns=0.97123 hold_slack_ns=0.05986 ...          (base)
    figures: period_ns=8.417 setup_slack_ns=0.29414 hold_slack_ns=0.059926 ...         (ECO)
    SIGNOFF PARTIAL rmt-base (not signed off): 8 passed; ...
    SIGNOFF PARTIAL rmt-eco (not signed off): 8 passed; ...

=================================== ===================== =====================
figure                              ``ee148d1``           this change
=================================== ===================== =====================
base setup, stage / sign-off        +1.027 / +0.971 ns    +0.869 / +0.971 ns
base hold, stage / sign-off         +0.090 / +0.089 ns    +0.059 / +0.060 ns
base placed cells, cell area        35,917, 780,150 um2   35,894, 780,012 um2
ECO stage setup before repair       +0.355 ns             -0.039 ns
ECO setup, stage / sign-off         +0.565 / +0.332 ns    +0.178 / +0.294 ns
ECO hold, stage / sign-off          +0.104 / +0.089 ns    +0.059 / +0.060 ns
ECO repair cells                    16                    10
=================================== ===================== =====================

On the slow corner's rules the route stage's repair found 12 pins at or over their slew or capacitance limits,
which sign-off's electrical check passes on its own extraction, and added 10 buffers and resized 5 cells.
One scan path of correlator lane 1 (``u_corr.g_lane[1].u_lane.left0[0]``, SCD) changed with them and now sets
the worst hold, +0.060 ns at sign-off in the capture mode, above the 0.05-ns margin. The ECO repair added 6
load buffers and 4 rebuffering inverters and no hold buffer.

``make handoff-check`` on the rebuilt base wrote the three SPEF files from their own extractions, each with
``*C_UNIT 1 PF``, at 478.1, 426.8 and 375.6 pF of capacitance in all (sign-off's own files of the same layout
hold 468.7, 418.5 and 368.3 pF), and each corner's timing model matched the block at its 358 ports with 0
faults (largest setup difference 0.0087 ns).

Unchecked
---------

* The typical corner is timed by no stage, and its hand-off SPEF (factor 1.0) was not compared with sign-off's.
* Recovery, removal and pulse width are outside the comparison, and only the 100 worst endpoints of each
  check and revision are compared.
* Only the timing checks of sign-off ran. The full sign-off, the equivalence proofs of the rebuilt netlists,
  the bare top and the hand-off views of the ECO revision were not run. ``runs/signoff.csv`` still holds the
  hold slack of ``r32-signoff`` (0.0887 ns), so the record check will fail until it is written again.
* ``scripts/rc_correlation.py`` failed as it must on a stage table without the base's most optimistic setup
  endpoint (``FAIL base: setup endpoint u_lb.g_band[0].word[34]$_DFF_P_/D (func) is missing from the stage
  table``) and on a missing sign-off folder.

Runs: the layout of both revisions took about 4 minutes on 4 threads, each partial sign-off about 5 minutes
on 4. The two extractions, the second reading of the constraints and the endpoint table lengthen the four
routed stages from 71 to 134 s in all (route 21 to 38 s, finish 9 to 25 s, ECO 25 to 38 s, ECO repair 16 to
33 s).
