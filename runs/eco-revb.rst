Rev B ECO on the routed base
============================

Rev B (the specification, section *Rev B change*) is built as a functional ECO
on the base's final database. We synthesize the patched copy with the base's
own synthesis step, compare the result with the base's synthesized and final
netlists, and apply the difference to ``build/scmb/10_final.odb``. The base's
timing ECO, final and GDS stages then run on the result as ``RUN=scmb_revb``.
Every figure below comes from one ``make revb-layout`` at commit ``2c4ab26``
with 4 threads, on the base rebuilt at the RTL freeze ``c4f368f`` and the
patch of commit ``e0c4e4f`` (whose RTL is that of ``9bdc154``). After
synthesis (20 s) the run took 5.7 minutes: the difference about 1 minute, the
ECO stage 43 s (detailed routing 7 s), the timing ECO 24 s, the final stage
and the GDS merge 3 minutes, and the picture 19 s.

How the patch is found
----------------------

No tool computes the patch. ``scripts/eco_difference.py`` reads the three
netlists and the Liberty functions, and gives every net a word of 16,384
random patterns from the same values at the shared leaves: register outputs by
register name, input ports and macro outputs. The final database implements
the base netlist at all 25,631 endpoints. Besides the three new flops, 600
endpoints of the patched netlist (107,510 cells) differ from the base:

- 400 threshold bits, 64 prune flags, 64 ``first`` flags, 16 ``reps_next``
  bits and 11 slot index bits in the hypothesis table,
- 16 ``s1_valid`` and 16 ``sel`` flops in the lanes,
- the prune count, the release repetitions and valid, ``settle_compare`` and
  four flops of the release unit.

Copying each changed register's fan-in cone took 4,118 gates on the first
patch, because synthesis maps every changed register's data cone anew. The
script therefore looks for nets and pins of the final netlist that only
changed endpoints read, evaluates the endpoints below them with the pins held
at 0 and at 1, and wires in a net of the patched netlist that has the values
they need, or the old signal gated with such a net by one AND or OR gate. The
groups that reach the most wrong endpoints go first, so one new clear or
enable serves a whole register group. A copy of the final netlist with the
patch applied must then match the patched netlist at every endpoint under a
third seed. Here 210 nets or pins took a new function, with 382 gates.

The stage ``flow/revb_eco.tcl`` removes the fillers, opens an incremental
global route, creates the cells and rewires the pins, and places each new
cell at the mean of the pins it serves. The legalizer then runs with every
other cell locked. Each new flop takes the leaf clock net of the nearest flop
under the same clock gate, and is spliced into that flop's chain after it.
Logic that no longer reaches a pin is swept. New gates take the SLVT twin of
synthesis's choice. A base net with under 60 ps of setup slack in the base
gives its new readers a buffer beside its driver once they stand over 2 um
away (46 nets), and a new cell that drives over four pins or a net over 20 um
takes its x4 size (89 cells). Repair of slew and load limits adds buffers on
the long new nets, the touched nets lose their wires, and the router finishes
them.

Results
-------

=====================================  ==================  ==================
Figure                                 Base (``scmb``)     Rev B
=====================================  ==================  ==================
Gates and flops of the patch           n/a                 382 and 3
Buffers for tight nets and limits      n/a                 46 and 18
Cells added (sign-off frozen check)    n/a                 449
Cells removed                          n/a                 28
Cells resized                          n/a                 828
Cells moved                            n/a                 0
Nets routed again                      n/a                 884
Router violations                      0                   0
Setup, ``func_slow`` (ps)              +12.80              -0.86
Setup, ``func_fast`` (ps)              +141.99             +141.76
Hold, ``func_fast`` (ps)               +11.48              +5.72
Hold, ``func_slow`` (ps)               +26.15              +25.06
SLVT cells                             282 (0.22%)         1,494 (1.15%)
=====================================  ==================  ==================

Slack is the flow's own, on the final database with extracted wires, in every
scene of both modes. The counts of the frozen check come from ``signoff run
signoff/scmb_revb.toml --only frozen,goals --out build/signoff/h3_frozen``.
The frozen check passed: ports, pins, pin order, outline, and the clock tree
with the three new flops as allowed sinks. Of the two goals, cells moved passed
(0 of 400) and cells added missed (449 of 150). Most resized cells took their SLVT
twins in the base's timing ECO, which needs no new routing (832 swaps, some of
them on new cells).

Ahead of the timing ECO the routed ECO missed setup by 97 ps. One endpoint is
left after it: the coarse clock gate's enable, from the ``end_pipe[4]`` flop,
whose output drives four new gates besides its two readers in the base. Timed on ideal clocks
and without wires, the two synthesized netlists meet the paths that the patch
changed with similar or larger margins, so the miss is the ECO's wiring and
placement, not the RTL:

==========================  ==============  ==============
Endpoint (slack, ps)        Base netlist    Rev B netlist
==========================  ==============  ==============
``threshold``               +34.0           +51.5
coarse clock gate enable    +275.7          +283.3
``cnt_pruned_n``            +98.8           +95.5
``rel_valid``               +187.2          +209.0
``rel_reps``                +105.8          +108.8
==========================  ==============  ==============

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
routed slack               fail      (Rev B itself, -0.86 ps)
new flops on clock leaves  pass      a copy of the netlist with one new flop on the
                                     root clock net
macro places               pass      a copy of the DEF with one macro moved 48 nm
sign-off placement, grid,  pass      (sign-off's own checks, ``--only`` with
macros, routing                      ``--out build/signoff/h3_layout``)
=========================  ========  ==============================================

The synthesized-netlist proof pairs the registers by name, so it shows that
the ECO and every earlier layout step left each register's next state as
synthesis made it. The RTL proof takes the registers free and holds
``scan_en`` and ``test_mode`` at 0. The two erasure flags joined chain 4
(3,170 flops, polarity kept) and ``pass_erased`` joined chain 5 (3,169 flops,
now inverted), as the shift bench read them from the netlist.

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

Open
----

- Cells added: 449 against the goal of 150. The patch changes far more than
  the lanes' write enables: the prune flags need a gate an entry, because each
  entry's flag has its own clear in the base's mapping, and the held
  thresholds take 160 gates.
- Setup at ``func_slow``: -0.86 ps at one endpoint, the coarse clock gate's
  enable.
- The whole sign-off run of Rev B (below) ran on the ECO stage of ``6c18efe``,
  before the SLVT gates and stronger sizes of ``2c4ab26``. Those have been run
  through the flow and the ``--only`` groups above, not through a whole run.

Whole sign-off run
------------------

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

The slack and cells-added misses, the gate-level item and Rev B's routed slack
stand in ``signoff/pending``.
