Rev B ECO on the routed base
============================

Rev B (the specification, section *Rev B change*) is built as a functional ECO
on the base's final database. We synthesize the patched copy with the base's
own synthesis step, compare the result with the base's synthesized and final
netlists, and apply the difference to ``build/scmb/10_final.odb``. The base's
timing ECO, final and GDS stages then run on the result as ``RUN=scmb_revb``.

Two attempts have been run to the end. The first (commit ``2c4ab26``) added
449 cells and missed setup by 0.86 ps. The second (commit ``ecf8ab5``) changed
the patch and both ECO scripts, and adds 147 cells with setup met. Unless a
row names the first attempt, every figure below comes from one
``make revb-layout`` at ``ecf8ab5`` with 4 threads, on the base rebuilt at the
RTL freeze ``c4f368f`` with the flow of ``bc41900``. The run took 4.8 minutes
from the difference script to the picture, with the patched synthesis
already built.

How the patch is found
----------------------

No tool computes the patch. ``scripts/eco_difference.py`` reads the three
netlists and the Liberty functions, and gives every net a word of 16,384
random patterns from the same values at the shared leaves: register outputs by
register name, input ports and macro outputs. The final database implements
the base netlist at all 25,631 endpoints. Besides the four new flops, 609
endpoints of the patched netlist (107,419 cells) differ from the base:

- 400 threshold bits, 64 ``first`` flags, 16 ``reps_next`` bits, 11 slot
  index bits, 7 prune count bits and ``settle_compare`` in the hypothesis
  table,
- 16 ``s1_valid`` and 16 ``sel`` flops in the lanes,
- 76 bits of the release unit's open and pending releases, its select copy
  and the issued bank.

Copying each changed register's fan-in cone took 4,118 gates on the first
patch, because synthesis maps every changed register's data cone anew. The
script therefore looks for nets and pins of the final netlist that only
changed endpoints read, evaluates the endpoints below them with the pins held
at 0 and at 1, and wires in a net of the patched netlist that has the values
they need, or the old signal combined with such a net by one AND, OR,
exclusive OR, NAND or NOR gate. The groups that reach the most wrong endpoints
go first, and in the first round a group may take one cell for every eight
endpoints it mends, so one new enable serves a whole register group. Where
most loads of a base buffer would move to one new net, the buffer takes that
net at its input instead and keeps its place and loads. A copy of the final
netlist with the patch applied must then match the patched netlist at every
endpoint under a third seed. Here 69 nets or pins took a new function, with
114 gates:

=============================================  =======
Endpoints served                               Gates
=============================================  =======
prune count (void releases counted)            30
lane selects, lane write valid                 16, 15
``reps_next``, thresholds, ``first``           10, 7, 5
release unit (open, pending, issued bank)      12
slot index, ``settle_compare``                 2, 1
shared by several groups, new registers' data  16
=============================================  =======

The stage ``flow/revb_eco.tcl`` removes the fillers, opens an incremental
global route, creates the cells and rewires the pins, and places each new
cell at the mean of the pins it serves. The legalizer then runs with every
other cell locked. Each new flop takes the leaf clock net of the nearest flop
under the same clock gate, and is spliced into that flop's chain after it.
Logic that no longer reaches a pin is swept. New gates take the SLVT twin of
synthesis's choice. A base net gives its new readers a buffer beside its
driver where its base setup slack is under 60 ps and they stand over 2 um
away, or where its slack is under 100 ps and they are as many as its old
readers (11 nets). A new cell that drives over four pins or a net over 20 um
takes its x4 size (24 cells), or, with no larger size, drives through a
buffer (5 cells). Repair of slew and load limits then runs with every base
net held that no new cell reads. It put 13 buffers on five nets: the output
of ``pass_erased`` and its complement, which reach all 16 lanes, and three
base nets with distant new readers. The touched nets lose their wires, and
the router finishes them.

Results
-------

=====================================  ===============  ===============  ===============
Figure                                 Base (``scmb``)  Rev B, first     Rev B, second
                                                        (``2c4ab26``)    (``ecf8ab5``)
=====================================  ===============  ===============  ===============
Gates and flops of the patch           n/a              382 and 3        114 and 4
Buffers for tight nets and limits      n/a              46 and 18        16 and 13
Cells added (sign-off frozen check)    n/a              449              147
Cells removed                          n/a              28               7
Cells resized                          n/a              828              362
Cells moved                            n/a              0                1
Nets routed again                      n/a              884              326
Router violations                      0                0                0
Setup, ``func_slow`` (ps)              +12.80           -0.86            +13.07
Setup, ``func_fast`` (ps)              +141.99          +141.76          +141.63
Hold, ``func_fast`` (ps)               +11.48           +5.72            +11.48
Hold, ``func_slow`` (ps)               +26.15           +25.06           +26.18
SLVT cells                             282 (0.22%)      1,494 (1.15%)    761 (0.59%)
=====================================  ===============  ===============  ===============

Slack is the flow's own, on the final database with extracted wires, in every
scene of both modes. The counts of the frozen check come from ``signoff run
signoff/scmb_revb.toml --only frozen,goals``, with ``--out
build/signoff/h3_frozen`` for the first attempt and
``build/signoff/lead_frozen2`` for the second. Both passed the frozen check:
ports, pins, pin order, outline, and the clock tree with the new flops as
allowed sinks. In the second, both goals passed (147 of 150 added, 1 of 400
moved). The one cell moved is a base buffer of a net that repair resized.
Most resized cells took their SLVT twins in the base's timing ECO, which needs
no new routing (361 swaps, some of them on new cells).

Ahead of the timing ECO the second attempt missed setup by 73 ps on the
threshold enables, which pass through the new slot enable and the base's
buffer tree below it. Two rounds of SLVT swaps left +13.07 ps.

Checks on Rev B
---------------

=========================  ========  ==============================================
Check                      Result    Seen to fail on
=========================  ========  ==============================================
final netlist against      proved    a copy of the database with one new AND2 made
patched RTL                          an OR2 (exit 2, no answer)
final netlist against      proved    the same copy (exit 1); an earlier layout, whose
synthesized netlist                  ``s1_valid`` of lane 12 read a wrong net
scan shift, 8 chains       pass      the base's chain report with the Rev B netlist
four-state reset           pass      a copy of the netlist whose ``pass_done_q``
                                     reads the unreset erasure flag
layout targets             pass      a pin-access report with one macro pin
                                     without access
routed slack               pass      Rev B's own first attempt (-0.86 ps)
new flops on clock leaves  pass      a copy of the netlist with one new flop on the
                                     root clock net
macro places               pass      a copy of the DEF with one macro moved 48 nm
sign-off placement, grid,  pass      (sign-off's own checks, ``--only`` on the first
macros, routing                      attempt, ``--out build/signoff/h3_layout``)
=========================  ========  ==============================================

The synthesized-netlist proof pairs the registers by name, so it shows that
the ECO and every earlier layout step left each register's next state as
synthesis made it. The RTL proof takes the registers free and holds
``scan_en`` and ``test_mode`` at 0. The two erasure flags joined chain 4 and
``pass_erased`` and ``prune_held`` joined chain 5 (3,170 flops each), as the
shift bench read them from the netlist. Our own checks in the table ran again on
the second attempt with ``make revb-own-checks`` (1.8 minutes) and passed.

What failed on the way
----------------------

- Cuts that matched on one seed only. Nets that are rarely 1 met an equal by
  chance, and the check under a third seed found 29 wrong endpoints. Cuts now
  match on two seeds.
- The first evaluation of a group lost the rewires of earlier groups in its
  cone, so the model and the netlist parted. The check found it.
- A hold buffer on a scan path was rewired, and the scan bench's setup found
  chain 5 running through a new OR gate. Readers that feed a scan input are
  now passed, and their other readers take the new net.
- The layout stage offered the nearest of all nets with equal patterns. Two of
  them differed, and the free-register proof against the synthesized netlist
  ended undecided; the paired proof then named ``s1_valid`` of lane 12. Only
  buffered copies of one net are offered now.
- On the patch of ``cd7ae22`` the routed ECO missed by 162 ps after the timing
  ECO, on the prune count, ``rel_valid`` and ``rel_reps``, whose new compare
  and decrement sat behind the due-slot selection. The patch of ``9bdc154``
  keeps the erasure off those paths, and the miss after the timing ECO fell
  to 58 ps.
- Buffers for the new readers of every distant or flop-driven base net (138)
  gained 12 ps ahead of the timing ECO for three times the cells. With a base
  slack limit of 100 ps (88 buffers) the miss after the timing ECO was 21 ps,
  and with 60 ps (44 buffers) 16 ps. New gates in SLVT and the stronger sizes
  then took it to 0.9 ps. Buffering every tight flop output as well, or the
  next size for the flops, left 2.4 to 2.8 ps.
- A general timing repair on estimated wires, after the patch was placed,
  touched 31,925 cells and was dropped.

The second attempt started from the gate counts of the first. Each change was
judged on the difference script's gate count (40 s) before a layout run:

- Clearing all 64 prune flags after an erased pass took 66 gates, one an
  entry. Holding the flags and skipping the next prune count with a fourth
  flop took none beyond that flop and the count's enable.
- The held thresholds took 158 gates on the step bits, because a cheap gate on
  each of 80 step bits won the first round against a four-cell enable for 100
  endpoints. With one cell allowed per eight endpoints mended, they take 7.
- The release count decremented ahead of the due-slot mux took 39 gates.
  Taken in the release unit from the announced count, with the void release
  dropped there as well, it takes 12 for every release-unit change together.
- A one-cycle count of the void release's mask took 58 gates, and its layout
  added 187 cells and missed setup by 135 ps. The quarter counts stayed.
- Gating the four quarter selects with one gate each, so that each pipeline
  flop drives one new gate, synthesized to 134 gates, because the patched
  netlist then offered worse cuts for the slot index. The layout added 162
  cells and missed by 8.2 ps. The first form (114 gates) stayed, and the
  loaded pipeline flop got an isolation buffer instead: on the first layout
  of this form, ``end_pipe[4]`` with four new readers lost 69 ps and left the
  coarse clock gate's enable 0.72 ps short.
- A new OAI21 of x1 size drove five pins of the threshold enables with a
  215 ps slew, 9.8 ps short after the timing ECO. New gates with no larger size
  now drive such loads through a buffer, which left the last endpoint 0.07 ps
  short, and buffering OA21x2 gates over six pins as well met setup.
- Repair of slew and load limits buffered the reset tree and other base nets
  again (4 of 16 buffers). Base nets are now held while it runs.

Whole sign-off run of the second attempt
----------------------------------------

``make signoff-revb SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` ran on a clean clone
of ``ecf8ab5``, with the base's build copied into it (no base stage ran again),
in 160 minutes while the base's release run shared the machine. It rebuilt
the Rev B ECO from the patched synthesis to GDS, the views, and wrote the
figures to ``runs/signoff.csv``. Excerpts::

    PASS  frozen       6 of 6 items passed, 460 s
    PASS  equiv        6 of 6 items passed, 695 s
    PASS  rtl          7 of 7 items passed, 1145 s
    PASS  bench        16 of 16 items passed, 2158 s
    FAIL  slack        39 of 40 items passed, 3196 s
            fail pending/setup/func/SS: nothing fails under the pending row scmb_revb:slack:setup/func/SS: remove the row
    FAIL  gatesim      24 of 25 items passed, 6017 s
            fail pending/*: nothing fails under the pending row scmb_revb:gatesim:*: remove the row
    PASS  mutants      2 of 2 items passed, 9540 s
    PASS  drc          3 of 3 items passed, 9573 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/cells_added: nothing fails under the pending row scmb_revb:goals:cells_added: remove the row
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL scmb_revb (not signed off): 26 passed; failed: gatesim, slack, goals; not applicable: antenna, rebuilt, levels, faults, record

Every item of every check passed. The three checks failed only on the open
items of the first attempt, which ``signoff/pending`` still listed and under
which nothing failed any more. The rows were removed at ``5759f4d``, and the
release run of that commit (run record *Release runs*) judged Rev B again.

* Setup +12.78 ps at SS, hold +11.19 ps at FF. Port skew 10.3 ps of 33.9.
* Cells added 147 of 150, moved 1 of 400; frozen ports, pins, pin order,
  outline and clock tree passed.
* Power 174.8 mW, static IR drop 1.30% on VDD and 1.26% on VSS.
* Coverage 99.88% of lines and 99.55% of branches. Mutants 30 of 30, and 18
  of 20 in control logic (the base's survivors). Gate level 24 of 24 runs.
* Router violations 0, DRC deck clean, LVS passed. The RTL check proved 22,555
  of 22,564 registers' next states and left 9 to random cycles, as in the
  base.
* Our own checks on Rev B passed: scan shift, four-state reset, layout
  targets, routed slack, new flops on clock leaves, macro places and both
  equivalence proofs.

Whole sign-off run of the first attempt
---------------------------------------

``make signoff-revb SIGNOFF_FLAGS=--record`` ran on a clean clone of
``6c18efe``, with the base's build of ``bc41900`` copied into it (the base
flow's inputs had not changed, so no base stage ran again), in 95 minutes at
4 jobs. The ECO of that commit added 453 cells and routed with setup at
-16.42 ps in the flow. Excerpts::

    PASS  frozen       6 of 6 items passed, 493 s
    PASS  equiv        6 of 6 items passed, 506 s
    FAIL  slack        38 of 39 items passed, 2044 s
            fail setup/func/SS: -0.005433 ns (at least 0), u_hyp_table.end_pipe[11]$_SDFF_PP0_/QN to
            u_hyp_table.threshold[15]$_DFFE_PP_/D; 11 of 47698 endpoints miss, by 0.02602 ns in all
    FAIL  gatesim      23 of 24 items passed, 2691 s
    PASS  mutants      2 of 2 items passed, 4329 s
    PASS  drc          3 of 3 items passed, 4458 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail cells_added: 453 (at most 150)
    SIGNOFF FAIL scmb_revb (not signed off): 23 passed; failed: gatesim, power, ir, slack, goals

* Setup -5.4 ps at SS on 11 endpoints; hold +5.5 ps. Port skew 10.3 ps of
  33.9. Router violations 0, DRC and LVS passed, the frozen check passed.
* Mutants 30 of 30, and 18 of 20 in control logic (the base's survivors 92
  and 102). Coverage 99.88% of lines and 99.55% of branches.
* Gate-level: the minimum-reset run failed on the synthesized netlist from one
  random start. The testbench turned its checks on half a cycle before it
  asserted the resets, so it judged a beat that the block streamed from its
  power-up values; base starts 23, 35 and 49 of a sweep fail the same way. The
  testbench was fixed at ``a349dfd``, and the failing start and starts 1 and 3
  pass with it. The whole gate-level check was not run again.
* Power and IR drop could not run: the configuration named the workload run
  without the Rev B cases folder that the bench adds to its name. Fixed at
  ``460227e``, where ``--only power,ir`` passed: 174.8 mW, IR drop 1.30% on
  VDD and 1.26% on VSS.
* Our own checks on Rev B: scan shift, four-state reset, layout targets, new
  flops on clock leaves and macro places passed; routed slack failed
  (-16.42 ps).

The second attempt replaced the layout that these misses came from.

Rev B on the base with spares
-----------------------------

The base was closed again with the spare pool (``runs/spare-pool.rst``), and
Rev B was built on it with the same patch and scripts, which now take spares
where they serve. Figures come from ``make revb-layout`` at 4 threads with the
scripts of ``52f0a88``, and again with every cut proved (``--prove-cuts``),
which gave the same patch.

- The difference script found 145 gates and the four flops (114 on the base
  without spares), because the base's netlist changed with its new placement
  and repair. All 108 cuts were proved equal by the SAT solver.
- A new gate that serves at most four pins takes a free spare of its function
  within 20 um of its place. 57 of the 145 gates came from spares, so the
  stage added 121 cells (goal 150), removed 27, resized 1 and moved none, and
  routed 417 nets again.
- The timing ECO swapped 347 cells to SLVT. Setup ends at +12.20 ps and hold at
  +9.92 ps (flow slack).

Two things failed on the way. The chain walk of the stage stopped at a
``CKINVDCx20`` that repair had put on a scan path in the new base, which it
did not take for an inverter. And the repair of slew and load limits took a
new x4 SLVT inverter on the threshold enables back to an x1 LVT one behind a
buffer, which left setup at +0.49 ps after the timing ECO. New cells and the
taken spares are now kept from that repair, and setup came out at +12.20 ps.

The release run of Rev B on the new base,
``signoff run signoff/scmb_revb.toml -j 4 --release`` on a clean clone of
``8070083`` (with the three Rev B cases of ``eco/README.rst`` in the bench),
took 104 minutes and compared its figures with Rev B's rows of release 1.0.
Excerpts::

    PASS  bench        16 of 16 items passed, 547 s
    PASS  equiv        6 of 6 items passed, 558 s
    PASS  frozen       6 of 6 items passed, 638 s
    PASS  lvs          7 of 7 items passed, 1520 s
    PASS  slack        39 of 39 items passed, 2324 s
    PASS  gatesim      24 of 24 items passed, 3979 s
    PASS  routing      6 of 6 items passed, 5924 s
    PASS  drc          3 of 3 items passed, 6202 s
    PASS  mutants      2 of 2 items passed, 6223 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scmb_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

* Setup +14.13 ps at SS, hold +10.03 ps at FF, port skew 16.1 ps, power
  174.9 mW, static IR drop 1.57% on VDD and 1.28% on VSS.
* Cells added 121 of 150, moved 0 of 400, removed 27; the frozen check found
  the ports, pins, pin order, outline and clock tree unchanged.
* Coverage 99.88% of lines and 99.55% of branches, mutants 30 of 30 and 18
  of 20 in control logic.
* All seven of our own checks passed (``make revb-own-checks`` at
  ``1e5cf11``).
