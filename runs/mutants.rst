Mutant survivors of the recorded sign-off run
=============================================

The recorded whole sign-off run (RTL frozen at ``ef8adee``) drew 30 mutants over
all modules and 20 in control logic. The testbench caught all 30 and 18 of the
20, one was proved equivalent by the sign-off command and replaced, and two
survived, because the command's own proof of them ended undecided:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Line
     - Change
   * - 92
     - ``rtl/scmb_scheduler.sv:325``
     - ``u_scheduler.after_valid`` inverted as the condition of
       ``if (any_used) begin``, in the logic of ``u_scheduler.next_valid``
   * - 102
     - ``rtl/scmb_ingress.sv:211`` (line 235 since ``c4f368f``)
     - ``pop && wr_last`` inverted, in the logic of ``u_ingress.complete``

We worked out what each one changes from the RTL, applied each by hand to a
copy of the RTL at commit ``d50d467`` and ran the twelve testbench runs on the
copy, built as the sign-off command builds them. Both are equivalent to the
design, so no test can catch them and none was added.

Mutant 92
---------

After every layout build the block stream of the scheduler starts in three
steps: ``after_valid`` is set in the first cycle, ``next_valid`` with the first
CCE's candidate mask in the second, and ``cce_rest`` takes that mask in the
third. In the mutant ``next_valid`` rises in the first cycle, while
``after_valid`` is still low, and afterwards only holds.

In the second cycle the mutant then takes the reload branch with an empty
``next_mask``. ``cce_rest`` stays empty and ``cce_window`` toggles, while
``next_mask``, ``next_first`` and ``after_e`` load exactly as in the design. In
the third cycle both reload with ``next_first`` set, which clears
``cce_window``, and from there the two hold the same state. The toggled
``cce_window`` only reaches a block that is emitted, and no block is emitted
while ``cce_rest`` is empty.

We proved this on the scheduler alone. A miter of the scheduler and its mutated
copy, every input free and every register starting at zero, with every output
compared in every cycle, was proved by SymbiYosys with ``abc pdr`` in 106 s. The
same job with a copy that differs for real (``after_first`` loaded with 0 at the
start) failed with a trace of 59 cycles.

Mutant 102
----------

The mutant sets ``complete`` of the half being written in every cycle that does
not pop the occasion's last beat, so it is set from the occasion's first write
instead of its last. ``complete`` is read only in ``occasion_b_ready``, together
with ``b_time``, which is set three cycles after the last beat is accepted.

The last beat is written one cycle after it is accepted, unless gather reads of
buffer macros hold the ingress back. Gather reads belong to phase A or phase B
of a pass. Phase B starts only on ``occasion_b_ready``. Phase A's last read is
at least ``G_LAT`` cycles before its last row, and the scheduler waits for phase
B from the cycle after that row. The pin register and the two-entry skid buffer
are empty within three cycles of the last read, so the last beat has been
written before the scheduler reads ``occasion_b_ready``. Whenever that signal is
read with ``b_time`` set, ``complete`` of the design is set as well, and setting
it earlier changes no port.

The case closest to a difference is a last symbol sent back to back during
phase A, where the ingress holds beats (``eq_ready`` is low for 56 cycles of the
last symbol in the reference). The workload run has four such occasions since
commit ``d50d467``, and the mutant passes them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Mutant 92
     - Mutant 102
   * - twelve runs on the mutated copy
     - 12 passed
     - 12 passed
   * - twelve runs on the same copy without the mutation
     - 12 passed
     - 12 passed
   * - proof at the module's ports
     - proved (scheduler)
     - not run

Mutants run at ``d50d467``
--------------------------

We then ran the mutant check once on the RTL of ``c4f368f`` and the testbench of
``d50d467`` (``--only mutants -j 2``, 849 s)::

   PASS  mutants      2 of 2 items passed, 849 s
         note: survivor 92 (control): rtl/scmb_scheduler.sv:325: ...
         note: survivor 99 (control): rtl/scmb_release.sv:614: '32'(word_count) <= i' stuck at 0, in the logic of u_release.take
         note: survivor 102 (control): rtl/scmb_ingress.sv:235: ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Recorded sign-off run
     - Run at ``d50d467``
   * - all modules, caught
     - 30 of 30
     - 30 of 30
   * - control logic, caught
     - 18 of 20
     - 17 of 20
   * - control logic, proved equivalent and replaced
     - 1 (101)
     - 1 (101)
   * - survivors
     - 92, 102
     - 92, 99, 102

Mutant 99 is new. It removes only the fourth of the read issue's four checks
against the located word count, so the release may take a fourth head word when
exactly three are located, and that word is a stale entry of the word queue.
The recorded run caught it in the first release of the reconfiguration run. The
padded buffer stride of ``c4f368f`` shortened the passes, which moves the points
at which that release reads. A debug copy that printed every cycle with three
located words found none in the twelve runs with room in the packing buffer for
a fourth word and four different lanes at the head. We applied the mutant by
hand as well and it passes all twelve runs, while the stronger change that
removes all four checks fails the reconfiguration run. Forty seeds of the random-flow and AL1 runs, and the
reconfiguration case at ``eq_rate`` 70 to 95 or ``dec_rate`` 90 with fifteen
seeds each, did not catch it either.

A test for mutant 99
--------------------

The mutant shows only in a cycle in which exactly three words are located, the
first three head words may all be read, the stale fourth entry names a fourth
lane and the packing buffer has room for it. In a steady stream the packing
buffer is the limit (3 to 5 quads of room), so the issue must catch up with the
locator just after the buffer has drained. A scratch copy of the release unit
that printed such cycles found none in the twelve runs, and one in the release
of a two-symbol CORESET of 32 CCEs (``rb12`` 4) with sixteen candidates at
every aggregation level (``K`` = 50), one start of four repetitions and
occasions 300 cycles apart. Room was 7 quads there. We found it by running such
a copy over generated configurations.

That configuration is now part of the reconfiguration case, together with two
others (phase A past the last beat and the largest CORESET). We applied the
mutation by hand to a copy of the RTL at ``dabcf5e`` and ran the bench as the
sign-off command does (``--only bench``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Mutated copy
     - RTL at ``dabcf5e``
   * - reconfig
     - fails at cycle 24,524, beat 631 of release 3
     - passes
   * - the other eleven
     - pass
     - pass

The failing beat carries the right descriptor with wrong LLRs::

   ERROR at cycle 24524: output beat 631 (release 3): desc 0b7a062c last 0
   llr fff0c3f04fc40bb138f40f76, expected desc 0b7a062c last 0
   llr f05000e7927a0bb138f40f76

We then ran the mutant check once at ``dabcf5e`` (``--only mutants -j 2``,
815 s)::

   PASS  mutants      2 of 2 items passed, 815 s
         note: survivor 92 (control): rtl/scmb_scheduler.sv:325: ...
         note: survivor 102 (control): rtl/scmb_ingress.sv:235: ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Run at ``d50d467``
     - Run at ``dabcf5e``
   * - all modules, caught
     - 30 of 30
     - 30 of 30
   * - control logic, caught
     - 17 of 20
     - 18 of 20 (99 by the reconfiguration run)
   * - control logic, proved equivalent and replaced
     - 1 (101)
     - 1 (101)
   * - survivors
     - 92, 99, 102
     - 92, 102

Random input and decoder timing
-------------------------------

The seed sweeps of the random-flow and AL1 runs above changed nothing in
Verilator. The bench stepped the random states of ``eq_valid`` and
``dec_ready`` through a function with an ``inout`` argument, and in the
core-side monitor Verilator 5.046 dropped the write-back. Each call then
repeated the first draw, which with the seeds in use let every beat through, as
at rate 100. The workload run gave the same combine counts at the same cycles
with ``+eq_rate=50 +dec_rate=50`` and seeds 2 and 7 as without them. The fault
depends on how Verilator compiles that block, because a copy of the old bench
with one ``$display`` of the two states there drew correctly. The draws of the
reset tests, made in tasks, advanced in the old bench as well.

Since ``1708824`` every random state is stepped by assignment
(``rng_eq = xorshift(rng_eq);``), as the through-bus stimulus already was, and
the draws keep their order. We built copies of the old and new bench that count
cycles after reset and print the counts at the end of the run, and ran them
with the bench's plusargs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Cycles, old and new bench
     - ``eq_valid`` low with a beat waiting
     - ``dec_ready`` low
   * - workload, rate 100
     - 25,185 and 25,185
     - 10 and 10
     - 0 and 0
   * - random-flow, seed 2
     - 25,185 and 27,105
     - 10 and 2,164
     - 0 and 13,672
   * - random-flow, seed 7
     - 25,185 and 27,249
     - 10 and 2,332
     - 0 and 13,592
   * - AL1, seed 3
     - 26,577 and 26,937
     - 18 and 426
     - 0 and 10,761
   * - AL1, seed 4
     - 26,577 and 26,889
     - 18 and 356
     - 0 and 10,711

With 2,268 beats taken in the random-flow run, about half the offers are
withheld and ``dec_ready`` is low in half the cycles, as the rates ask. The old
copy with the ``$display`` gave exactly the new counts for seed 2. The four
reset runs give the same output as before, since their draws already advanced.

The sign-off bench at ``1708824`` (``--only design,bench -j 2``) passes all
twelve runs, in 13.4 s of simulation against 12.7 s with the old bench. The
random-flow and AL1 runs now print no ``FIGURE release_latency``, because a low
``dec_ready`` ends the measurement, and the workload run still gives 6.
Coverage at ``1708824`` is unchanged at 99.88% of lines and 99.39% of
branches.

We ran the mutant check once at ``1708824`` (``--only mutants -j 2``, 777 s)::

   PASS  mutants      2 of 2 items passed, 777 s
         pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
         pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
         note: survivor 92 (control): rtl/scmb_scheduler.sv:325: ...
         note: survivor 102 (control): rtl/scmb_ingress.sv:235: ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Run at ``dabcf5e``
     - Run at ``1708824``
   * - all modules, caught
     - 30 of 30
     - 30 of 30
   * - control logic, caught
     - 18 of 20
     - 18 of 20
   * - control logic, proved equivalent and replaced
     - 1 (101)
     - 1 (101)
   * - survivors
     - 92, 102
     - 92, 102

The same 51 mutants were drawn, with the same verdicts. Mutant 102 also
survives the random input timing, which spreads the last symbol's beats.

Mutant 109 of Rev C
-------------------

The Rev C copy adds the erasure enable to the line of the ingress that takes
each buffer half's flag from the first beat of an occasion. Its mutant check
leaves control mutant 109 alive, which also writes ``erased[0]`` whenever the
first beat of a half 1 occasion reaches the pin register. ``erased[0]`` is read
in one place only, where the scheduler starts the pass of half 0 and copies it
into ``pass_erased``. The mutant is therefore equivalent unless such a first
beat is written after half 0 has taken its occasion and before the pass of that
occasion starts.

Timing of the flag
~~~~~~~~~~~~~~~~~~

The first beat of a half 1 occasion waits while half 1 is occupied, and half 1
is freed by the decision of its pass (``pass_done`` in cycle P). The ready
register sees the free half in cycle P+1, so the beat is taken at P+2 at the
earliest and written into ``erased`` at the edge that ends P+3. The scheduler
is idle from P+1, and if half 0 holds an occasion whose first phase may start,
the pass starts in P+1 and takes its flag at the edge that ends P+1. The flag
is therefore taken exactly two cycles before the earliest overwrite. Two other
cases are further apart:

- After a layout build the pass of the first occasion waits for the block
  queue and the gather window. The proof holds them primed from 15 cycles
  after the build ends (6 in the ``reach`` trace below), and the next
  occasion's first beat follows at least 27 beats later.
- If half 0 is still being filled when P+1 comes, the pass starts as soon as
  the first beat of the last symbol is written, and the next first beat again
  follows at least 27 beats later.

A first beat written into half 1 while half 0 is empty (after a reset, a
configuration load, or once the pass of half 0 has taken its decisions) is
harmless, because half 0 takes its next flag from its own first beat before any
pass can read it. The only traffic that breaks the order of first beats is a
beat taken in the cycle of a configuration load, which the interface forbids
as an erratum (the equalizer holds ``eq_valid`` low from the commit request
until COMMIT reads 0).

Proof
~~~~~

We proved this by k-induction on the whole patched block (``make
revc-proof``, scripts in ``proof/``). The ring domain, the lanes, the release
unit, the table entries, the buffer macros and the buffer write grant are
replaced by free inputs, so any behavior that the block can show is a
behavior of the model. Every flop behind the coarse clock gate is moved to the
free clock with the gate's enable as its own, which is what the gate's latch
gives in each cycle. A stale flag beside the model is set where the mutated
write also takes ``erased[0]`` from a half 1 first beat and cleared where half 0
takes its own flag, so the mutant and the design differ only while it is set.
The goal is that the pass of half 0 never starts with the stale flag set.

The model assumes functional mode, a reset in its first cycle, ``rb12`` of at
most 6 (the 9-bit occasion length overflows at 7, a value the interface lists
as undefined) and no beat in the load cycle. Every other input and
configuration field is free, which covers ``dur`` 1 to 3, ``rb12`` 1 to 6, a
held decoder, a pending commit, erased passes and the reset in any cycle.

A first attempt with ``abc pdr`` on the goal alone did not finish in 15
minutes, nor did a first form of the lemma for the start of the pass in 10.
With the block queue and the gather cut free, the goal was even false in the
model, because the start could then lag behind a whole occasion after a layout
build. The proof that closes adds about 50 invariants, each checked together
with the goal:

- the pass end pipeline from the last row to ``pass_done`` holds one token and
  only while the scheduler waits for the decision,
- the accept and write positions of the ingress differ by the beats in the pin
  register and the skid buffer, and the occupied, first-phase and complete
  flags of both halves follow from them,
- the newer half is occupied only while the pass of the older half runs, and
  an idle scheduler whose next half holds a whole occasion starts in that
  cycle,
- once the layout has settled, every used CCE has a candidate, the block
  queue has no gap and holds two blocks whenever the scheduler waits, and the
  gather keeps its current CCE valid.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Engine
     - Result
   * - ``prove``: goal and invariants
     - ``smtbmc`` with z3, depth 8
     - PASS, base case and induction, in 486 s
   * - ``reach``: the mutated write while the pass of half 0 runs
     - ``abc bmc3``
     - fails as required at step 85, 23 cycles after the pass took its flag
   * - ``broken``: a copy whose passes start only once the whole occasion
       is in the buffer
     - ``abc bmc3``
     - fails as required at step 85, the pass starting one cycle after the
       half 1 first beat is written

``make revc-proof`` ran the three checks in 8 minutes 24 seconds::

   prove   summary: engine_0 (smtbmc z3) returned pass for basecase
   prove   summary: engine_0 (smtbmc z3) returned pass for induction
   prove   summary: successful proof by k-induction.
   reach   summary: engine_0 (abc bmc3) returned FAIL
   reach   summary:   failed assertion ... at erased_flag.sv:189.7-189.53 step 85
   broken  summary: engine_0 (abc bmc3) returned FAIL
   broken  summary:   failed assertion ... at erased_flag.sv:193.7-193.50 step 85

The ``reach`` trace shows a one-symbol occasion after a layout build whose
next first beat arrives back to back, so the mutated write does happen in
ordinary traffic and the goal is not met vacuously.

We ran the sign-off command's mutant check on the copy once more with the
proof in place (``--only mutants -j 2``, 790 s). Its draw and verdicts are
unchanged, and it still lists 109, because its own proof of the mutant ends
undecided::

   PASS  mutants      2 of 2 items passed, 790 s
         note: survivor 92 (control): .../scmb_scheduler.sv:327: ...
         note: survivor 102 (control): .../scmb_ingress.sv:241: ...
         note: survivor 109 (control): .../scmb_ingress.sv:223: bit 0 of
         'erased[pin_half] <= pin_data[63] && cfg.erasure_enable' stuck at 1 ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant 109
     - Release 1.1
     - Now
   * - verdict
     - survivor, believed unreachable
     - equivalent, proved on the block
   * - control mutants of Rev C caught
     - 17 of 20
     - 17 of 20, and 109 proved equivalent

Not checked
-----------

- The forty-seed sweeps for mutant 99 ran with the old stimulus and were not
  repeated.
- On Rev C, mutant 102 rests on the argument above and on the twelve runs. It
  is proved on the Rev D copy only (section Mutant survivors of Rev D), whose
  ingress differs in the ready register.
- The scheduler proof lets the configuration change in any cycle, which covers
  the design's behavior but is not limited to it.
- The proof of mutant 109 takes the clock gate and the asynchronous assertion
  of the reset synchronizer in a cycle model, and covers no scan operation.

Mutant survivors of Rev D
-------------------------

Rev D makes the ingress ready register fall on the load decision of the
configuration crossing (``cfg_load_next``), so no beat is taken in the cycle
after a load. The sign-off command's mutant check on the Rev D copy
(``--only mutants -j 2``, 1078 s) drew the same mutants as on Rev C, proved
101 equivalent itself and left the same three alive::

   PASS  mutants      2 of 2 items passed, 1078 s
         pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
         pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Line in the Rev D copy
     - Change
   * - 92
     - ``rtl/scmb_scheduler.sv:327``
     - ``u_scheduler.after_valid`` inverted as the condition of
       ``if (any_used) begin``, in the logic of ``u_scheduler.next_valid``
   * - 102
     - ``rtl/scmb_ingress.sv:242``
     - ``pop && wr_last`` inverted, in the logic of ``u_ingress.complete``
   * - 109
     - ``rtl/scmb_ingress.sv:224``
     - bit 0 of the write condition of
       ``erased[pin_half] <= pin_data[63] && cfg.erasure_enable`` stuck at 1

``make revd-proof`` runs the checks of 109 and 92 on ``build/revd/src``, and
``make revd-proof-102`` those of 102. The rules of the block proofs in
``eco/revc.mk`` now take the source copy as a parameter, so Rev C and Rev D run
the same model files and rules, each in its own folder under ``build/proof``.

Mutant 109
~~~~~~~~~~

The model, the goal and the invariants are those of Rev C. The model no longer
assumes that no beat is taken in the load cycle. It asserts instead that
``eq_ready`` is low whenever ``cfg_load`` is high, and the induction proves this
lemma together with the goal. It holds because ``cfg_load`` is the registered
load decision and the ready register takes ``!cfg_load_next`` from the same
decision. The other assumptions stay: functional mode, a reset in the first
cycle and ``rb12`` of at most 6.

Mutant 92
~~~~~~~~~

The Rev D scheduler is the base scheduler with Rev B's erased flag of the pass,
which does not reach the block stream, so we repeated the miter of the base
under make. The mutant is written as a patch (``proof/mutant_92.patch``):
``next_valid`` moves to a process of its own in which the first condition of
the block stream reads ``after_valid`` where the design reads
``!after_valid``, while every other register of that process keeps the design's
condition. This is the change that the mutant check names ("in the logic of
``u_scheduler.next_valid``") and it shows the behavior derived above for the
base. Both copies start with every register at zero, and every input,
configuration and reset included, is free in every cycle.

Mutant 102
~~~~~~~~~~

The flags of ``complete`` feed ``occasion_b_ready`` alone, which the scheduler
reads only while it waits for phase B (``start_b``). A shadow register in the
block model follows the mutated line: it is cleared by a reset or a load, set
for ``wr_half`` in every cycle that does not write the last beat, and cleared
for ``pass_half`` by ``pass_done``. The goal is that, while the scheduler waits
for phase B, ``complete`` and the shadow give the same ``occasion_b_ready``.
Where that holds, the mutant and the design start phase B in the same cycle and
no other register can differ. This model keeps the buffer write grant, because
the argument rests on the gather's reads holding the ingress back only until
phase A's reads end.

We added lemmas in four groups:

- ``complete`` implies the shadow, and the shadow of the half being written is
  set from its first write,
- once its last beat is accepted, a half that is not complete has that beat at
  most two places from the write port, and with ``b_time`` set it has seen a
  read in one of the last two cycles,
- while the scheduler is idle, waits for phase B or waits for the decision, no
  buffer read has been made for two cycles, the gather is idle and no window
  slot is busy or ready, and both streams stand at the first CCE,
- when the block queue holds the last block of a phase, the gather is on the
  last CCE in the same window slot, or its reads have ended.

The base case held to depth 8, but the induction step failed, in five
attempts in a scratch folder and then under make, where the counterexample
started in phase A with the block queue at the last block of the list while
the gather read a CCE that was not the last. We ran that check once more on
the Rev D copy and read its trace. In its first cycle the block stream has
reached the final CCE of the list (CCE 33, ``next_first`` set) while stage 2 of
the gather holds CCE 16, and both window slots are ready although only slot 1
is busy. No lemma tied the CCE that the gather reads to the CCE of
the head block, so the step could start from any pair of them.

Neither stream keeps the CCE index past its first stages, so the model now
takes it along in shadow registers: for stages 3 to 5 and the current CCE of
the gather, and for ``next_mask``, ``cce_rest`` and the three queue entries of
the block stream. Each loads under the design's own condition and only while
the coarse gate is open, as the register that it follows. The window slot of a
CCE is the parity of its place in the list. The new lemmas are:

- each valid stage of the gather holds the CCE after the next valid stage
  downstream, and its first and last flags and the current window slot agree
  with that index,
- the queue entries, ``cce_rest`` and ``next_mask`` hold the CCEs of the list in
  the same way, each block's window slot agrees with its CCE, and
  ``last_list`` marks only the last block of the final CCE,
- in phase A and phase B the gather reads the head block's CCE, the one after
  it or the one after that, and the busy, filling and ready states of both
  window slots follow from which of the three it is,
- once the gather has read the final CCE of a phase it stands at the first
  CCE, and its last read lies at least one cycle back unless a slot is still
  being filled,
- between phases both streams stand at the first CCE,
- the startup of both streams in the cycles after a layout build, counted by
  ``quiet``, the ingress during the build, every register of the checks just
  after a core reset, at most two beats in the pin register and skid buffer,
  a last beat taken in the cycle before still in the pin register, and no
  scheduler state beyond ``S_END``.

One definition of the model changed: the count of cycles without a buffer
read (``read_quiet``) restarts full on a core reset, because the reset clears
the ingress that a read could hold back. It is a register of the model and
feeds only lemmas.

With these lemmas every property holds in a cycle after all of them held in
the cycle before, so the invariant is inductive at depth 1. z3 did not decide
that step as one check, so ``make revd-proof-102`` checks it in eight parts
(``complete_1`` to ``complete_8``, ``proof/step_parts.py``). Part k asserts
the properties whose place in source order is k modulo 8 and takes every other
property as an assumption on the cycle before, through a flop of its own. Each
part therefore assumes the whole invariant in the first cycle and nothing but
the model's assumptions in the second, so the eight steps together make exactly
the one induction step, and each part checks its own properties in the base
case as well. No lemma is assumed without being proved, and the model's
assumptions are unchanged: functional mode, a reset in the first cycle and
``rb12`` of at most 6. Every input, configuration field and reset stays free.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Engine
     - Result
   * - 109 ``prove``: goal, invariants and the load lemma
     - ``smtbmc`` with z3, depth 8
     - PASS, base case and induction, in 538 s
   * - 109 ``reach``
     - ``abc bmc3``
     - fails as required at step 85, in 245 s
   * - 109 ``broken``: passes start only once the whole occasion is in the
       buffer
     - ``abc bmc3``
     - fails as required at step 85, in 180 s
   * - 92 ``m92_prove``: scheduler against the mutant, all outputs
     - ``abc pdr``
     - PASS in 89 s
   * - 92 ``m92_reach``: ``next_valid`` made an output of both copies
     - ``abc bmc3``
     - fails as required at step 1, in 7 s
   * - 92 ``m92_broken``: ``after_first`` loaded with 0 at the start
     - ``abc pdr``
     - fails as required at step 56, in 88 s
   * - 102 ``complete`` before the new lemmas
     - ``smtbmc`` with z3, depth 8
     - base case passes, induction fails, so the proof ends undecided (UNKNOWN) after 290 s
   * - 102 ``complete_1`` to ``complete_8``: goal and invariants, the step in
       eight parts
     - ``smtbmc`` with z3, depth 1
     - PASS, base case and induction in every part, in 22 to 833 s a part
       (1,656 s in all)
   * - 102 ``complete_reach``: phase B starts after the two flags differed
       in its wait
     - ``abc bmc3``
     - fails as required at step 85, in 60 s
   * - 102 ``complete_broken``: ``b_time`` set as the last beat is accepted
     - ``abc bmc3``
     - fails as required at step 83, in 141 s

Every trace is replayed with z3 (``aigsmt z3``), so no result rests on the
installed Yices. ``make revd-proof`` ran its six checks one after another in
20 minutes 37 seconds::

   prove       summary: successful proof by k-induction.
   reach       summary:   failed assertion ... at erased_flag.sv:316.7-316.53 step 85
   broken      summary:   failed assertion ... at erased_flag.sv:320.7-320.50 step 85
   m92_prove   summary: engine_0 (abc pdr) returned PASS
   m92_reach   summary:   failed assertion ... auto_miter ... at  step 1
   m92_broken  summary:   failed assertion ... auto_miter ... at  step 56

``make -j3 revd-proof-102`` ran the ten checks of 102 in 1,036 s. Each of the
eight parts ended as ``complete_6`` did, the longest at 833 s::

   complete_6       summary: engine_0 (smtbmc z3) returned pass for basecase
   complete_6       summary: engine_0 (smtbmc z3) returned pass for induction
   complete_6       summary: successful proof by k-induction.
   complete_reach   summary:   failed assertion ... at erased_flag.sv:280.7-280.78 step 85
   complete_broken  summary:   failed assertion ... at erased_flag.sv:284.7-284.83 step 83

The reach trace is a one-symbol occasion whose pass waits for phase B from its
first written beat, while the shadow is already set and ``complete`` is not.
The model files of 109 changed with the new probes, so we ran
``make -j2 revd-proof`` again (382 s). Its six checks gave the verdicts above,
``prove`` in 364 s, and ``m92_broken`` failed at step 58 instead of 56.

The parts were also run once on the broken copy of ``complete_broken``
(``b_time`` set as the last beat is accepted), with the defines, the kept
write grant and the split of ``complete_1`` to ``complete_8``, from a make
file of our own outside the repository. Parts 2, 3 and 6 failed their
induction step (z3, 5 minutes at four jobs), part 2 on the goal itself, so a
false invariant does not pass through the split::

   bad_2  summary:   failed assertion ... at erased_flag.sv:284.7-284.83
   bad_2  DONE (UNKNOWN, rc=4)
   bad_3  summary:   failed assertion ... at erased_flag.sv:305.7-307.63
   bad_6  summary:   failed assertion ... at erased_flag.sv:293.7-293.66

``make -j2 revc-proof`` ran again on the changed model files and passed in
5 minutes 45 seconds: ``prove`` by k-induction in 240 s, ``reach`` failing
as required at step 85 in 172 s and ``broken`` at step 85 in 140 s.

The order lemmas of the gather stages and the queued blocks were then written
through two functions of the model (``stage_in_order``, ``block_in_order``),
with the same 192 assertions in the same order, so each part keeps the same
properties. ``make -j4 revd-proof-102`` passed again in 24 minutes 12
seconds, the longest part now ``complete_6`` at 1,373 s, and
``make -j3 revd-proof revc-proof`` passed in 7 minutes 10 seconds with the
verdicts above.

What failed on the way:

- ``m92_broken`` as a bounded check (``abc bmc3``, depth 40) gave no trace
  after 23 minutes, because the broken copy differs only after a layout has
  been built. The property engine finds the trace at step 56.
- The five scratch attempts at the induction of 102 and the stopped
  ``abc pdr`` run, as described above.
- With the shadow indices, a depth 8 run took 25 minutes to fail on a start
  state in the unused scheduler state 6, which a lemma now excludes.
- At depth 1 the step then failed on further states that no run reaches:
  ``after_e`` away from the first CCE before the first load of
  ``next_mask``, ``cce_rest`` away from the first CCE with the queue empty,
  both gather last flags set, the cycle after a core reset with registers
  that it clears, a first beat taken while its half was occupied, three beats
  in flight, and a last beat already written in the cycle after it was taken.
  Each became a lemma.
- The whole step as one check ended without an answer and was stopped: z3
  after 34 minutes, and a copy with every property merged into one assertion
  after 30 minutes on z3 and 16 minutes on ``abc pdr``.
- A bounded check of the lemmas from reset (``abc bmc3``) reached only step 27
  in 8 minutes and was stopped, so the lemmas were not run on traces as long as
  the reach check's beyond what the induction itself covers.
- A first lemma on the phases used the scheduler state ``S_B`` before the model
  declared it, and Yosys took it as an implicit wire. We saw the warning,
  declared the state and ran again.

Not checked on Rev D:

- The sign-off command's mutant check still counts 102 as a survivor, because
  its own proof of the mutant ends undecided. We did not run it again.
- The eight parts of the step of 102 were not run as one check, which z3 did
  not finish.
- The scheduler miter starts both copies with every register at zero, so a
  register without reset that starts at another value is not covered.
- The block proofs take the clock gate and the asynchronous assertion of the
  reset synchronizer in a cycle model and cover no scan operation.
