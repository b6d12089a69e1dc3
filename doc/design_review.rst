Battambang-SCMB design review
=============================

The plan was reviewed by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show. A second review of the plan added five cases. The
tables keep each failing case, its severity, what we did and what covers it.
Testbench run names refer to runs of the self-checking top-level testbench.

Where a case is answered by a change to the plan, the fix column says so. Those
changes are part of the specification: lane words of one owner, the one-to-one
lane rotation, the release without a first-beat prefetch, and the commit rules.
Changes of the architecture made after these reviews get the same review.


The plan's design review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Blocks dealt whole to lanes give 17 x 13.5 = 229.5 words on eight
       lanes, and the reference pass ends at E234 to E238 after the last
       beat, over the 230-cycle goal.
     - serious
     - One static sequence dealt a row a cycle over all lanes, with phase A
       run during the last symbol. Plan change: the unit is a whole lane word,
       231 rows (132 + 99). With every symbol's segment starting on one buffer
       macro, phase B was then limited by the gather (six cycles a CCE, at
       least 144 cycles). The padded buffer stride (review below) cut that to
       four cycles a CCE, and the reference now gives 169 combine cycles.
     - testbench run workload (combine cycles), model self-test (cycle count
       for random configurations)
   * - 2
     - One occasion in two single-port macros gives at most two reads a cycle.
       A CCE's 13.5 words need about 15 reads, so the gather supplies at most
       1.8 CCE words a cycle, too few for the pass.
     - serious
     - Each occasion striped over all four macros, gather priority over the
       ingress, window of two CCEs.
     - model self-test (reads per cycle), testbench runs hold1 and reconfig (beats back to back) and
       workload
   * - 3
     - A block's words in one macro need two or three reads for a 16-LLR
       beat, so the release gives 8 LLRs a cycle and a first beat at E8 or E9.
     - serious
     - Plan change: the lane rotation spreads a beat's words over lanes, the
       release reads up to four words a cycle from different lanes, and the
       first-beat prefetch is dropped (second review, case 4).
     - testbench run workload (release latency, beat rate)
   * - 4
     - A registered ``dec_ready`` is seen a cycle late, so a beat is lost,
       repeated or the rate halves.
     - serious
     - Two-entry skid buffers on both streams, ``dec_ready`` pops directly,
       ``eq_ready`` is the registered room.
     - testbench runs random_flow and workload
   * - 5
     - Two hypotheses share a physical word. Each reads bank ``sel`` and
       writes bank ``!sel`` whole, so the second write loses the first's
       update, and a first-repetition load destroys the other half.
     - serious
     - Plan change: every lane word has one owner (14 words a block, the last
       half padded), so the hazard cannot arise.
     - model self-test (one read and one write per live word per pass),
       testbench run al1
   * - 6
     - A synchronous reset does not reach flops behind a closed clock gate,
       so a core reset while idle leaves live entries and ``dec_valid``.
     - serious
     - The synchronized core reset forces every gate open and holds every
       ``ce_in`` low, with the minimum length that the specification derives.
     - testbench runs core_reset (also while the gates are closed) and reset_min, four-state reset
       simulation
   * - 7
     - A ring reset drops a toggled commit request, which the core reads as a
       commit of default or torn registers.
     - serious
     - Four-phase level handshake, a request falling in ring reset is an
       abort, and registers clear two ring cycles after the request drops.
     - testbench runs ring_reset, core_reset, reset_min and reconfig
   * - 8
     - ``dec_ready`` held across the next occasion needs 330 blocks and 80
       entries, and the selects toggle under a running release.
     - serious
     - Four fixed start slots of 16 entries. Released sums stay in their bank
       until the second pass after the decision, and a release still open
       then is cut with a flagged zero beat and counted.
     - testbench runs hold1 and hold2
   * - 9
     - At 0.112 um2 a cell the core is about 351 by 175 um, narrower than
       eight 44.4 um lanes with joints.
     - serious
     - Channels of 8 to 11 um, lanes back to back, and seven lanes a band
       with two in the middle region where eight leave under 10 um at each
       end. Checked at the first synthesis's area before the outline is
       frozen.
     - layout runs (runs/, the first placement holds eight lanes a band in a
       373.9 um core), floorplan check in CI
   * - 10
     - Rev B: a hypothesis with every repetition erased would be released with
       another's sums.
     - minor
     - Entries clear when opened, and Rev B closes such a hypothesis at its
       deadline without a release and counts it.
     - testbench run on Rev B with every repetition of a start erased
   * - 11
     - North-band orientation puts the read enables at the die edge and adds
       about 41 um to the one-cycle prune path.
     - minor
     - North band R180 and MX.
     - the prune path check of ``flow/review_report.tcl`` in make signoff.
       Met at one cycle placed and routed, worst step 40 ps routed
       (runs/, *Layout checks of the design review*).
   * - 12
     - Through-bus wires cross lane channels where its pins stand over them.
     - minor
     - Through-bus pins only over macro x-ranges.
     - floorplan check in CI (pins), the through-bus check of
       ``flow/review_report.tcl`` in make signoff (no bus wire or buffer in a
       channel once the port cells were moved into the strips), congestion
       map (runs/, *Layout checks of the design review*)
   * - 13
     - Sign-off adds the configured 3 mW to each macro's Liberty power (about
       4 mW), so a macro draws about 7 mW, not 3 mW.
     - minor
     - Grid sized for about 11 mA a macro, with M5 straps over each macro's
       whole height.
     - sign-off IR drop in layout runs (runs/)


A second review of the plan
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The half-word skew by position rank sends two words of one row to the
       same lane and address whenever the rank changes within a row, and does
       not separate release beats that span phases or CCEs.
     - serious
     - Plan change: the lane is the column rotated by the row number, which is
       one-to-one in every row, and the release reads up to four whole words a
       cycle from different lanes.
     - model self-test (one word per lane per row), testbench runs
       random_flow and workload
   * - 2
     - A commit loaded between passes moves every stored address under live
       sums, and a commit that waits for no live hypothesis never loads with
       staggered starts.
     - serious
     - Plan change: a pending commit blocks new starts, the ingress holds the
       next occasion once no hypothesis is live, and the load waits for the
       block to be idle.
     - model self-test (commit pending while hypotheses are live), testbench
       runs reconfig (commit while idle) and commit_live (commits at four
       points with live hypotheses)
   * - 3
     - After a core reset in mid-commit the detector takes the high request as
       its baseline, never loads and never acknowledges, which blocks every
       later commit.
     - serious
     - Plan change: no baseline. A request still high after a core reset is a
       pending commit.
     - testbench runs core_reset and reset_min
   * - 4
     - The first-beat fetch during phase B reads a bank that every lane is
       writing, and in Rev B, after an erased last occasion, it reads a stale
       bank.
     - serious
     - Plan change: no prefetch. The release reads the bank named by ``sel``
       after the decision, only while no pass is active, and an erased pass
       holds ``sel``.
     - testbench runs workload (latency without the prefetch) and hold1,
       testbench run on Rev B with an erased last occasion
   * - 5
     - A ring reset clears the registers while the core copies them, and the
       shadow keeps a mixture of old and default bits.
     - serious
     - Plan change: the request drops at the first ring edge and the registers
       clear two ring cycles later, which the 8-cycle minimum ring reset
       covers.
     - testbench runs ring_reset, reset_min and reset_sweep (every cycle of a commit),
       sign-off crossing check


Review of the padded buffer stride
----------------------------------

The change that starts each symbol's segment on macro ``s mod 4`` was reviewed
by a reviewer who had not worked on it, with the requirements, the changed
specification, the RTL and the model. The cases below are those it reported.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The specification said phase B was bound by its 99 rows. In the
       reference at 16 lanes the rows issue from cycle 6 to cycle 148 of phase
       B, because the window of two CCEs holds each CCE for its reads,
       ``G_LAT`` and its rows.
     - minor
     - The throughput section explains the window and gives the model's
       figures.
     - model self-test (reference figures), testbench run workload (exact
       count at the equalizer's rate)
   * - 2
     - With the last symbol back to back, the ingress holds keep phase A ahead
       of the last beat in the reference, so the RTL measures 169 while the
       model's estimate is 205, and no committed run has phase A still running
       at the last beat.
     - minor
     - The specification calls the model's figure an upper bound. A
       configuration whose phase A outlasts the last symbol even with the
       holds (one CCE group, three symbols, thirteen AL4 candidates) is played
       back to back.
     - testbench run workload (back-to-back occasions, limit 230), testbench
       run reconfig (phase A past the last beat, 175 against the exact 104,
       reported and required)
   * - 3
     - The first freeze's RTL, measured with the ingress holds, gave 212 with
       the last symbol back to back, not the model's 254, so the move of the
       freeze was for margin, not for a miss.
     - minor
     - The outline section of the specification gives both figures and the
       reason.
     - not a test
   * - 4
     - The interface limited the combine count to phase A ending before the
       last beat, while the specification holds the goal at every input timing.
     - minor
     - The interface now states the goal at every input timing.
     - not a test
   * - 5
     - No committed case has ``rb12`` 5 or 6 with two or three symbols, so the
       largest CORESET (positions up to 491, row 122) is not in the testbench.
     - minor
     - The reconfiguration case now loads the largest CORESET.
     - testbench run reconfig (``dur`` 3, ``rb12`` 6, every CCE covered, both
       halves, exact count 199)

The reviewer found these to hold: the pad arithmetic for every ``rb12`` (strides
29, 57, 81, 109, 137 and 165, all 1 mod 4) and the widths of the stride, word
and row; the capacity of 123 rows a macro in both halves, with no write outside
its half and no word written twice in an occasion; every ingress write against
the formula over the twelve testbench runs and 36 further shapes, through symbol
ends, occasion ends, resets and configuration loads; the gather's read decision
against the model for every ``dur``, ``rb12``, bundle and phase, with at least two
read cycles a CCE; no CCE segment across a padded gap; the model's combine
count against the RTL in about 73 configurations at the equalizer's rate, and
its back-to-back estimate above the RTL in about 70 runs; and phase B never
starting before the last beat is written. It did not look at synthesis, timing,
equivalence, layout, 20 lanes, four-state simulation, scan, coverage or mutants.


Review of the Rev B erasure change
----------------------------------

The Rev B change was reviewed by a reviewer who had not worked on it, with the
requirements, the specification's Rev B section, the interface and the patch.
It ran the patched testbench with its own monitors and cases. The cases below
are those it reported.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - One-symbol CORESET, a commit requested in mid-occasion while starts
       are live: the RTL decides the start at the pass start (the first beat
       written, as the specification says), while the interface and the model
       took the last beat, so the model blocked a start that the RTL opened.
       This holds in the base too.
     - medium
     - The model and the interface follow the RTL and the specification.
     - testbench run commit_live (mid-occasion request on a one-symbol
       configuration)
   * - 2
     - The interface said that the count of entries closed with every
       repetition erased is complete when ``dec_pass_done`` is high and may be
       partial up to four cycles earlier. A snapshot six cycles earlier can
       already show the whole count.
     - minor
     - The interface gives six cycles and says the count can be complete
       before OCCASIONS counts the pass.
     - not a test
   * - 3
     - No Rev B run cuts a release next to an erased pass, so the rule that
       every pass counts toward the cut, erased or not, is not exercised. The
       reviewer's own case with five such cuts passed.
     - minor
     - Added to the Rev B testbench.
     - testbench run erasure_last (two cuts under a held decoder, one with an
       erased pass between decision and cut, one decided in an erased pass and
       cut at the start of an erased pass)

The reviewer found these to hold, with monitors over the twelve Rev B runs and
four cases of its own: the flag of each half is written at the first beat, on
or before the write that lets its pass start, also for one symbol, and
``pass_erased`` is stable from the pass start until the next, over every read
of it; every lane's select equalled the release's copy in every cycle; no
macro was written in an erased pass; no prune flag stayed set on a closed
entry; the prune path from the flags through the mode registers to ``ce_in``
gained no logic; a release decided in an erased pass reads the held bank, and
no bank can be written before the second pass after its decision; entries with
every repetition erased close once, without a release, with the descriptor's
repetitions and slot index right for erased first, middle and last
repetitions; a core reset in an erased pass and erasures around a pending
commit. It did not look at gate-level netlists, equivalence, scan, the layout
timing of the ``pass_erased`` fan-out, 8 or 20 lanes, ring resets with
erasures, or four-state simulation.

These results were found on the first patch, which cleared every prune flag
after an erased pass. The patch was then revised to make the ECO smaller:
the flags now hold after an erased pass and ``prune_held`` skips the next
prune count, the release unit takes one repetition less for an erased deciding
pass and drops a release left with none, and the table counts that release's
entries a quarter of the mask a cycle. The statement above that no prune flag
stayed set on a closed entry does not hold for the revised patch, by design.

Review of the revised Rev B patch
---------------------------------

A second reviewer who had not worked on the change reviewed the three revised
parts, by working cases through the RTL cycle by cycle and by running the Rev B
bench (16 of 16 items passed) and the patched model on the six erasure runs.
It found no fault in the RTL. The cases it reported are gaps in the record
and in coverage.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The results in the Rev B notes still gave the coverage, mutants and
       size of the first patch.
     - low
     - The notes give the figures of the revised patch from its whole
       sign-off run.
     - not a test
   * - 2
     - No run holds ``prune_held`` over two erased passes in a row while
       stale flags are set (a pruning pass, then two erased passes, then a
       combined one). A ``prune_held`` that fell after one pass would count
       the stale flags twice unseen.
     - low
     - Added to the Rev B testbench.
     - testbench runs erasure_pruning (passes 7 to 10) and erasure_void
       (passes 3 to 6)
   * - 3
     - No erased pass has both a void close and real prunes, so the void
       count and the prune count never run in one pass, and no status
       snapshot falls between the void count and ``dec_pass_done``.
     - low
     - A pass with both cannot occur. Real prunes need a combined pass just
       before, in which a start with every repetition erased was live and
       erased, unless R = 1, when no entry outlives its own pass. A void close
       with its prune count skipped and stale flags set, with a snapshot two
       cycles before ``dec_pass_done``, is added to the Rev B testbench.
     - testbench run erasure_void (pass 5)

The reviewer found these to hold, by reasoning from the RTL: after an erased
pass every set flag is on a closed entry, and every reader of the flags
(the lanes' read and write, ``deadline``, ``live``) also requires ``live``;
opening a slot clears its flags on the edge that sets ``live``, and a core
reset clears the flags, ``prune_held`` and ``pass_erased``; the next pass
starts two cycles after the decision at the earliest, so its prune count
always follows the previous ``settle``; a pass's count is skipped exactly when
the pass before it was erased and made no compare, so no prune is lost or
counted twice over combined and erased sequences or with two slots live; with
no due slot the announced mask is zero, and at most one slot is due in a pass;
a dropped release never enters the open or pending release, so ages, the cut
rule and the clock requests are unchanged; the release's repetitions and slot
index are right for an erased deciding pass; the announced mask and count are
stable over the void count, which never shares a cycle with the prune count,
and PRUNED can show it from seven cycles after the lanes' pass end, within the
interface's six cycles ahead of ``dec_pass_done``. It did not write new cases,
and did not look at coverage, mutants, gate level, equivalence, scan or
layout.



Review of Rev C and the spare pool
----------------------------------

The Rev C change, the spare-cell plan and the metal-only ECO were reviewed by a
reviewer who had not worked on them, with the requirements, the specification's
*Spare cells* and *Rev C change* sections, the interface, the patch, the flow
scripts and the built layouts of the first Rev C ECO. It simulated netlist
cones with the kit's cell models and the ingress alone with its own benches.
The cases below are those it reported, with what we did.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case or risk
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - In the first Rev C layout the ring register of the enable loaded on
       the REQUANT write strobe instead of the CTRL one, so a CTRL write of
       0x03 left the enable at 0. The difference script had cut the net on
       its random patterns, under which both strobes look alike.
     - fault
     - Every cut of the difference script is now proved equal by a SAT
       solver over the fan-in cones before it is taken (``--prove-cuts``).
       The REQUANT cut is refuted and the CTRL decode that bit 0 uses is
       taken (28 cuts proved, 1 refuted).
     - the reviewer's cone check on the new netlist (0 mismatches in 7,168
       patterns), the equivalence proofs of Rev C
   * - 2
     - With the block disabled (after a core reset or CTRL enable 0),
       ``eq_ready`` is still high in the cycle after an enabling load. A first
       beat taken in that cycle is kept, and the load then clears the beat
       count, so every later occasion boundary is one beat late. Shown with
       the ingress alone. This holds in the base and Rev B too.
     - fault (every revision)
     - The RTL is frozen for this release, so the interface states the rule
       that avoids it (the equalizer holds ``eq_valid`` low from the commit
       request until COMMIT reads 0) as an erratum. The RTL fix
       (``eq_ready`` gated by ``cfg_load``) waits for a base-layer revision.
     - none yet, listed as open
   * - 3
     - The Rev C netlist was not proved equal to its RTL: the proof ended
       without an answer, and a rerun stopped on a dont-touch spare.
     - risk
     - Unused spares are taken out of the netlist that the proofs read, with
       each chain closed over its spare flops, and the spare flops that the
       ECO took are named as their registers in both proofs.
     - equivalence of Rev C, both steps
   * - 4
     - Control mutant 109 (``erased`` write select of the ingress) survived on
       the changed line.
     - risk (test)
     - Proved equivalent. The pass of half 0 takes its flag exactly two
       cycles before the first half 1 first beat can be written, and later
       writes come while that pass runs or while half 0 waits for its own
       first beat. A k-induction proof on the whole block, with the ring,
       lanes, release unit and table entries free, shows that no pass of
       half 0 starts between the mutated write and half 0's own flag.
     - proof of mutant 109 (run record *Mutant survivors of the recorded
       sign-off run*, section *Mutant 109 of Rev C*)
   * - 5
     - The crossing entry of the enable names the spare flop that the ECO
       chose, so a rerun that picks another spare leaves it stale.
     - risk
     - The entry names the flop of the current ECO, and the crossings check
       fails if it matches nothing, so a stale entry cannot pass.
     - sign-off crossings on Rev C
   * - 6
     - Every spare flop hangs on a domain root, so a register behind a clock
       gate (two of Rev B's four flops) cannot be built metal-only.
     - risk
     - Stated as a limit in the specification's *Spare cells*. Spare flops on
       gated leaves are left for the next base.
     - none
   * - 7
     - The reach figure counts gates of every function before any ECO. Rev C
       rebuilt the whole read-back cone of CTRL bit 1 (16 gates over seven
       clusters, two in lane channels) where one or two gates ORed into the
       old cone would do.
     - risk
     - The specification says what the figure counts. The ECO copies the cone
       of an endpoint that a new register reaches because the random patterns
       never show it changed. A smaller patch would need patterns that reach
       the read strobe, and is left open.
     - none
   * - 8
     - The specification placed the ring-clock spares in the middle region,
       while five of the 17 stand in the north lane channels and at the
       north-west band end.
     - documentation
     - The section now describes the ring area as the settings define it.
     - none needed
   * - 9
     - The Rev C parts table, the placement sentence and the README did not
       give the measured ECO.
     - documentation
     - The specification, ``eco/README.rst``, ``runs/eco-revc.rst`` and the
       README give the measured figures.
     - none needed
   * - 10
     - ``revc-layout`` did not depend on ``revb-layout``.
     - risk (minor)
     - It does now.
     - none needed

The reviewer found these to hold: both used spare flops stay on their chains
(``spare_45_ff_ring`` on chain 7, ``spare_45_ff_clk`` on chain 6); both Rev C
registers take their reset as a synchronous term in their data, as bit 264
does; an unused spare captures 0 and its output reaches only the next scan
input; no occasion is buffered across a load, so every flag is taken under one
committed enable; ``prune_held`` and ``pass_erased`` are safe across a commit;
no path samples the ring bit while it changes; the ECO adds, moves, resizes and
swaps no cell; and the new read-back differs from Rev B's only on a CTRL read
with the enable set. It did not run the sign-off command or any layout. On the
base rebuilt with ``scan_en`` timed in shift, Rev C's ECO takes
``spare_34_ff_ring`` (chain 7) and ``spare_35_ff_clk`` (chain 4) instead; the
scan shift check passes on that layout.


Review of Rev D
---------------

The Rev D change was reviewed by a reviewer who had not worked on it, with the
requirements, the specification's *Resets*, *Clock gating* and Rev B to Rev D
sections, the interface, the patch and the patched RTL of Rev C and Rev D.
Rev D answers case 2 of the review of Rev C. The reviewer simulated the whole RTL of
both revisions in Verilator with a bench of its own, which writes the ring,
holds ``eq_valid`` high or drives it at random, and checks at every cycle that
each kept first beat starts an occasion and that the acceptance count leads the
write sequence by the beats held at the pin register and in the skid buffer.
The runs cover:

* a core reset starting at each cycle from L - 40 to L + 130, a ring reset at
  each cycle from L - 90 to L + 10, and both together from L - 5 to L + 4,
* enabling loads after a core reset and after a commit with CTRL enable 0,
  disabling loads, and loads that keep the block enabled with CTRL 0x01 and
  0x03, with ``eq_valid`` held high, random, or low from the commit request,
* CORESET sizes of 27, 162 and 486 beats, eight ring phases, and 200 runs from
  a random start state.

The same checks were proved unbounded on the ingress and the configuration
crossing alone by model checking (abc pdr), with the back end, the buffer
grant, the ring side and both resets as free inputs, the ring clock tied to
the core clock and the CORESET within its limits. The checks catch the
erratum on Rev C in every run that offers a beat in L + 1, and within three
cycles in the proof, and they pass on Rev D. The load decision was also
timed on the routed Rev C database with its extracted parasitics at the slow
corner. The reviewer found no fault in the RTL. The cases below are a timing
risk and gaps in the documents and tests, with what we did.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case or risk
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The new term extends a path that is already long. In the Rev C layout
       the load decision starts at the hypothesis table's ``live`` flops
       (``any_live``), reaches the shadow enables through two buffers (the
       last with a fanout of 26) and arrives at 923 ps, with 40 ps of slack at
       the worst shadow enable. ``ready_q`` needs its data by 1,006 ps and
       stands about 70 um west of those buffers. Rev D has no layout yet, so
       the routed path is not known.
     - risk
     - The ECO builds the term from a spare INV and OR2 of cluster 45
       (``spare_45_invx1_0``, ``spare_45_or2x2_0``) on an inverted load net
       that already drives the shadow's load muxes, ORed into the input of
       the ready cone's OR4 with 440.7 ps of slack, so the load net itself
       gains no reader and the path from ``eq_valid`` into ``ready_q`` is Rev
       C's (+15.5 ps in the flow). Sign-off's worst setup of Rev D is +7.8 ps,
       on a through-bus input, in its whole recorded run on the layout of
       ``83dff2c`` (SIGNOFF PASS).
     - routed slack of the Rev D ECO, the whole recorded sign-off run of
       Rev D, and the equivalence proofs of Rev D
   * - 2
     - ``cfg_load_next`` is high during a core reset whenever a commit request
       is seen, although no load is taken, because ``load`` has no reset term
       (9 and 17 reset cycles in two probes). ``ready_q`` is unaffected, since
       its reset takes priority. The specification calls the net the load
       decision whose registered copy is ``cfg_load``, which holds only out of
       reset, and a later reader without reset priority would act on a load
       that never happens.
     - note
     - The specification's *Rev D change* says so. Adding the reset to
       ``load`` changes no port and waits for a base revision.
     - the reviewer's bench (the net watched in reset)
   * - 3
     - The interface gives at least three low cycles after a load. Rev D
       holds ``eq_ready`` low for 52 cycles after every load (L + 1 to
       L + 52), whether it enables, disables or keeps the block enabled, and
       at every CORESET size tried, because the layout build has a fixed
       length. Rev C raises it at the same cycle. A testbench written from the
       interface can check only three.
     - note
     - The interface (*Rev D*) gives the stretch as L + 1 to L + 52.
     - the reviewer's bench (the stretch measured in every run); the Rev D
       bench checks at least two low cycles
   * - 4
     - *Stream handshakes* says that the cases holding ``eq_ready`` low are
       listed under *Conflicts and ordering*, but that table has no row for a
       configuration load, which holds it low in every revision.
     - documentation
     - The table has a row for a load, with ``eq_ready`` low from L + 1 in
       Rev D (L + 2 before) to L + 52.
     - none needed
   * - 5
     - The specification's reason why a load that finds the block enabled is
       unchanged (an enabled front end is idle only with the ready register
       low) covers the load cycle only. In L + 1 of Rev C, ``eq_ready`` is held
       low by the hold of the next first beat while a commit waits and no
       hypothesis is live.
     - documentation
     - The specification gives that reason. The conclusion holds. With the
       block enabled no beat met a ready block in L + 1, and with ``eq_valid``
       low from the commit request the decoder outputs of Rev C and Rev D were
       the same, cycle for cycle.
     - the reviewer's bench (second commits with CTRL 0x01 and 0x03, and the
       old rule at three CORESET sizes)
   * - 6
     - An equalizer that holds ``eq_valid`` high through an enabling commit
       keeps the first beat taken after ``eq_ready`` falls. A core reset in the
       low stretch that ends after the commit request has fallen leaves the
       block disabled while ``eq_ready`` stays low from L + 1 through the
       reset. In a probe with a 40-cycle reset from L + 31, ``eq_ready`` rose
       at L + 74 and every later beat was dropped. A commit that loads enable
       0 gives the same low stretch, so the ports alone do not tell these
       cases from an enabling load.
     - note
     - The interface (*Rev D*) states that the rule serves a commit that
       the equalizer knows will enable the block, with no core reset after
       the request.
     - the reviewer's bench (core reset from L + 31, 40 cycles)
   * - 7
     - When reviewed, the patch had no testbench run yet. The Rev C testbench passes on
       Rev C's RTL, so none of its runs takes a beat in L + 1 of an enabling
       load. In Rev C the erratum reaches the decoder port (794 decoder beats
       against 801 in Rev D in one probe), so a bench run can see it.
     - risk (test)
     - The Rev D bench plays the case ``enabling_load`` (``eq_valid`` held
       high through enabling loads after power-up, a core reset and a commit
       with CTRL enable 0), a core reset in the load cycle and a sweep of ring
       resets around the load. The case fails on Rev C's and the base's RTL
       (``make revd-erratum-revc``, ``make revd-erratum-base``) and on Rev D's
       with the new term removed. Whether the sign-off's mutant draw takes
       the new term is not ours to choose.
     - Rev D bench run ``erasure_commit`` with ``enabling_load``, and the
       erratum targets

The reviewer found these to hold in every run, and in the proof where it says
so:

* A load is taken only with the pin register and the skid buffer empty, so no
  beat is in flight at a load, and no beat is kept in L or L + 1 (proved).
* A request still high after a core reset is loaded in the first cycle after
  it, with ``eq_ready`` low throughout, and the first beat after the stretch
  starts an occasion. A reset that ends after the request has fallen leaves
  the block disabled and every beat dropped.
* A ring reset asserted up to three cycles before the load aborted the
  commit, and one asserted later came after a single load. ``load`` carries
  the same ring reset term as the shadow and the acknowledge, so a ring reset
  in the load cycle stops all three together.
* The new term reads only core flops and the outputs of the request and ring
  reset synchronizers, which already reached ``ready_q`` through
  ``commit_pending``. No ring-domain data reaches ``ready_q``, so the change
  adds no crossing.
* CTRL bit 1 is taken with the first beat as it leaves the pin register, more
  than 52 cycles after the load, so every flag is taken under the enable just
  loaded.
* No flop is added. ``ready_q`` keeps its reset and its scan flop, and
  ``eq_ready`` is still ``ready_q`` gated by the synchronized reset. The
  four-state reset check, run on the RTL, reports the same for Rev C and
  Rev D. On RTL it fails in both at the samples before the first clock edges,
  because it is written for the netlist.

It did not run the sign-off command, the testbench, coverage, mutants or the
model, built no netlist or layout of Rev D and simulated no netlist. The timing
figures come from the Rev C database and estimate Rev D's.
