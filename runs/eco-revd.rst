Rev D metal-only ECO on Rev C
=============================

Rev D mends an interface erratum of Rev C: ``eq_ready`` was high in the cycle
after an enabling configuration load. The patch gives the configuration
crossing a new output, ``cfg_load_next`` (its combinational ``load``, whose
registered copy is ``cfg_load``), and the ingress ready register
``u_ingress.ready_q`` takes ``!cfg_load_next`` as one more term of its next
state. No register is added, and ``ready_q`` is on the free-running ``clk``.

The layout is built on Rev C's final database from free spares and new wires
alone (``flow/revd_eco.tcl``). Every figure below comes from one
``make revd-layout`` at ``790b73f`` with 4 threads. From the difference script
to the picture the Rev D part took 6 minutes: 1.9 for the difference script,
0.5 for the ECO stage, and the rest for the final, GDS and picture stages.

How the patch is found
----------------------

The load needs the synchronized commit request, an idle front end, no release
in progress and no live hypothesis, and ``any_live`` is the OR of 64 flags.
Random patterns never make it true, so the new D function of ``ready_q``
equals the old one in all 16,384 patterns of both sets. With the options that
built Rev C, the difference script found no changed endpoint and wrote an
empty patch, with exit 0. Two additions to ``scripts/eco_difference.py`` were
needed, both off unless named, so that Rev B's and Rev C's patches stay as
they were:

- ``--renamed`` reads Rev C's spare report and names ``spare_45_ff_clk`` and
  ``spare_45_ff_ring`` as ``u_config_cdc.cfg[265]`` and
  ``u_ring_node.config_q[265]``. Without it the script stopped, because two
  registers of Rev C's synthesized netlist were missing from its final one.
- ``--prove-endpoints`` takes every endpoint whose cone differs in structure
  from Rev C's synthesis and reads a rare net (one value in all but 1/1,024
  of the patterns), and proves it equal with the SAT solver. A refuted
  endpoint joins the changed ones, and its counterexample is written into 32
  bits of every pattern set. Each option of the rectification is then proved
  at the endpoint pins that it drives before it is taken, and every endpoint
  that the patch reaches is proved again on the patched netlist.

::

    endpoint proofs: 1081 endpoints with other cones that read rare nets, 1080 proved equal, 1 refuted
      refuted: ('register', 'u_ingress.ready_q', 'D')
      patched endpoints proved: 1 of 1
    try 1: cuts proved 2, refuted 1
    try 1: 1 gates and 0 registers added, 1 pins rewired, 1 cuts, 0 endpoints wrong
    gates: 1 AND2x2_ASAP7_75t_R

The patch is one gate, ``ready_q.D = D_old AND NOT load``. The old D net
(``_111129_``) is kept as it is, and NOT load already exists in Rev C as
``net10301``, the inverter of the load that drives the select of the
configuration muxes, or its buffered copy ``net17444``. The solver's counts
include the options: the cheapest one, a net equal to the new function in
every pattern, was refuted, and the AND option and the cut at NOT load were
proved. The ideal of one or two spare gates is met, with one.

Two earlier versions of the addition did worse:

- Proving every endpoint whose cone differs in structure took 15,099 proofs
  and 10 minutes, because synthesis of Rev D reshuffles unchanged logic as it
  did for Rev B and Rev C. The rare-net filter takes it to 1,081, and the
  whole script to under 2 minutes.
- With the counterexample in the patterns but no proof of the options, the
  cheapest option was a net that matched the new function in every pattern
  and differs from it elsewhere. The patched-endpoint proof refuted it in
  three tries running, and the script then copied the revised cone to the
  register's pin: 7 gates (an AND2, an AO22, an inverter and four OR2).

Rev C's read-back of CTRL bit 1 took 16 gates because an endpoint reached by
a new register is patched at its own pin by a copy of its cone, and the
option proofs do not apply there. Rev D has no new register, so the
rectification runs. Rev C's stage was not run with the new options, because
it must stay as it is.

The stage
---------

The Rev C stage's spare search, choice, refinement, connections and spare
report became procedures in ``flow/eco_procs.tcl``, which both stages call.
Since that changes the stamps of Rev B's and Rev C's ECO stages, both ran
again with the final scripts. Their patches, ECO databases and DEFs came out
byte-identical, so their final stages did not run again:

=================================  ========================================
File                               SHA-256 before and after (first 16)
=================================  ========================================
``scmb_revb/9_route.patch.tcl``    identical (``cmp``)
``scmb_revb/9_route.odb``          ``3edd755e0687a6ea``
``scmb_revb/10_final.def``         ``1670511f7ec8e7fa``
``scmb_revc/9_eco.patch.tcl``      identical (``cmp``)
``scmb_revc/9_eco.odb``            ``2673f3de923e9238``
``scmb_revc/10_final.def``         ``1ef174ea034382e6``
=================================  ========================================

Rev B's patch report differs in two lines, which name a group of copies by
its first member net. The members come from a set of net names, whose order
follows Python's string hashing and changes from run to run.

The gate took ``spare_32_and2x2_0`` in cluster 32 at (88.5, 123.4) um, 9.9 um
from the place that its pins give it, and the refinement moved nothing. Five
nets were routed again: the old D net, the new net, ``net10301`` and the two
tie nets of cluster 32. The router left 0 violations, no cell was added,
removed, moved or swapped, and the chains and their lengths are Rev C's.
Rev C's two spare flops stay in use.

The worst setup path at SS is now the equalizer handshake into ``ready_q``,
through the spare::

    eq_valid (in)                        749.8
    _195884_/Y (INVx1_ASAP7_75t_SL)      963.7   old D
    spare_32_and2x2_0/Y (AND2x2_..._L)   992.6
    u_ingress.ready_q/D                  993.3   required 1004.3, slack 11.0

Results
-------

=====================================  ====================  ====================
Figure                                 Rev C                 Rev D
=====================================  ====================  ====================
Spares used                            21 gates, 2 flops     1 gate
Spare gates and flops left             1,002 and 87          1,001 and 87
Cells added, removed, moved, resized   0, 0, 0, 0            0, 0, 0, 0
Nets routed again                      71                    5
Router violations                      0                     0
Setup, ``func_slow`` (ps)              +12.34                +10.98
Hold, ``func_fast`` (ps)               +9.92                 +9.92
Design area (um2)                      44,945                44,945
=====================================  ====================  ====================

Slack is the flow's, on the final database with extracted wires. Cluster 32
now has 5 of its 17 spares in use (Rev B and Rev C took 4 of them) and keeps
12 free, its second AND2 among them. Every other cluster is as Rev C left it.

What failed on the way
----------------------

- The first run of the difference script on Rev C stopped at the two spare
  flops of Rev C, which carry no register name (``--renamed`` since).
- With those named, it found no changed endpoint and wrote an empty patch
  with exit 0. A Rev D layout built from it would be Rev C's. The stage now
  stops on an empty patch, and did so on that run's report.
- The first endpoint proofs and the first option choice are the two slower
  or larger versions above.

Checks on Rev D
---------------

All seven of our own checks passed on the final layout
(``make revd-own-checks``, 48 s with the proofs already built).

=========================  ===============================  ========================================
Check                      Result                           Seen to fail on
=========================  ===============================  ========================================
final netlist against      proved (free registers)          Rev C's final database, no answer (exit 2)
patched RTL
final netlist against      proved (register by register)    Rev C's final database (exit 1, the
synthesized netlist                                         proof names ``ready_q``'s data)
endpoint proofs            1 of 1,081 refuted               the ``ready_q`` endpoint itself
patched endpoints          1 of 1 proved                    the three options of the earlier version
scan shift, 8 chains       pass, 3,178 to 3,182 flops and   (as for Rev C)
                           382 on ``ring_clk``
four-state reset           pass                             (as for Rev C)
layout targets             pass, 0 of 5,004 macro pins      (as for Rev C)
                           without access
spare flops on leaves      pass, Rev C's two flops          Rev D's spare report with the two flops
                                                            swapped
metal-only guard           pass                             (Rev C's stage, the same procedure)
macro places               pass, 0 of 36 moved              (as for Rev C)
=========================  ===============================  ========================================

Single checks of sign-off on the layout, each with its own output folder:

::

    signoff run signoff/scmb_revd.toml -j 4 --only frozen,goals,equiv,structure,crossings --out build/signoff/revd_layout_logic
    PASS  structure    6 of 6 items passed, 75 s
    PASS  crossings    10 of 10 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  frozen       6 of 6 items passed, 298 s
    ERROR goals        2 of 5 items passed, 0 s

The frozen check found no change to Rev C's base layers, ports, clock tree,
pins, pin order or outline, and counted 0 cells added, removed, moved or
resized and 5 nets rerouted, as the stage did. The goals ``cells_added`` and
``cells_moved`` passed at 0. The other three goals need figures of the bench
and placement checks, which this run left out. The crossing of Rev C's spare
flop ``spare_45_ff_ring`` passed under its entry, which the configuration
keeps.

::

    signoff run signoff/scmb_revd.toml -j 4 --only slack,electrical --out build/signoff/revd_timing
    PASS  electrical   13 of 13 items passed, 1113 s
    PASS  slack        39 of 39 items passed, 1114 s
    figures: period_ns=0.67817 setup_slack_ns=0.014125 hold_slack_ns=0.010246

Sign-off's setup (+14.13 ps at SS) and hold (+10.25 ps at FF) are those of
Rev C's recorded run, because its worst paths lie elsewhere. It times the
path from ``eq_valid`` through the spare into ``ready_q`` at +24.3 ps, against
the flow's +11.0 ps.

Whole recorded run
------------------

``signoff run signoff/scmb_revd.toml -j 6 --record`` on a clean clone of
``ccc1b30``, with ``build/`` a link to the build folder in which
``make revd-layout`` had built the layout at ``d6161d2`` (the same final DEF
as above), took 82 minutes and wrote Rev D's rows of ``runs/signoff.csv``.
The bench was the final one of ``728a064``. Excerpts::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 201 s
    PASS  crossings    10 of 10 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 474 s
    PASS  coverage     3 of 3 items passed, 532 s
    PASS  frozen       6 of 6 items passed, 630 s
    PASS  rtl          7 of 7 items passed, 1328 s
    PASS  mutants      2 of 2 items passed, 2118 s
    PASS  slack        39 of 39 items passed, 2408 s
    PASS  gatesim      24 of 24 items passed, 2872 s
    PASS  drc          3 of 3 items passed, 3629 s
    PASS  ir           2 of 2 items passed, 4163 s
    PASS  routing      6 of 6 items passed, 4887 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS scmb_revd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

* Setup +14.13 ps at SS, hold +10.25 ps at FF, port skew 16.1 ps of 33.9.
* Power 174.9 mW, static IR drop 1.57% on VDD and 1.28% on VSS.
* Frozen: base layers, ports, clock tree, pins, pin order and outline
  unchanged, cells added, removed, moved and resized 0, nets rerouted 5.
* Mutants 30 of 30, and 17 of 20 in control logic with the survivors 92, 102
  and 109 of Rev C.
* Synthesis of Rev D gives 107,480 cells against Rev C's 107,813, with the
  optimizer's choices in unchanged logic, as for Rev B and Rev C.

Release run
-----------

``signoff run signoff/scmb_revd.toml -j 6 --release`` on a clean clone of
``da0d81b``, the commit of release 1.2, gave SIGNOFF PASS with 30 checks
passed in 77 minutes, lock and record among them, on the same final DEF.
Its excerpts are in the run record *Release runs*.

Not run
-------

The single checks above came before the final Rev D testbench. The whole
recorded run covers every check.
