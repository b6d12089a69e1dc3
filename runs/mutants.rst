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

Not checked
-----------

- The forty-seed sweeps for mutant 99 ran with the old stimulus and were not
  repeated.
- Mutant 102 rests on the argument above and on the twelve runs. A proof would
  need the ingress, buffer, gather and scheduler together with the decision
  timing, and was not attempted.
- The scheduler proof lets the configuration change in any cycle, which covers
  the design's behavior but is not limited to it.
