Equivalence of the final netlist with the RTL
=============================================

Since the back end was pipelined, the proof of the netlist after the scan swap
against the RTL had ended undecided at every budget we gave it, up to 1,800 s,
and ``make equiv-rtl`` was carried as an open item. This run finds the cause and
proves the final routed netlist (``10_final.odb``, scan outputs removed) equal to
the RTL directly, so the RTL claim no longer goes through the swapped netlist.
All runs used the databases of the routed run at commit ``9341100`` against the
RTL of ``ef8adee``, at 4 threads on a machine that other jobs were also using.

Cause
-----

The reference that synthesis writes for the check holds x in two kinds of places:

- the two array reads that can pass the end of their array (the threshold step
  read in the ring node and the threshold read in the hypothesis table), which
  synthesis also reports when it reads the RTL
- arms in which the RTL gives a register or a select no value, where the
  reference writes an x as the default of the select

The job took every x of the reference as free, which asks the netlist to agree
for each value that the x can take. Synthesis gives each of these points one
value of its own, which no relation between the registers of the two designs
covers, so the search ended without an answer. The checker's report asked for the
reset to be named. We named both resets for 16 cycles (the core reset's minimum
length, from the specification's section Resets) and then also let registers
without a reset take any value after it, and both runs still ended undecided.

Fix
---

The job (``tools/equiv/rtl.yaml``) now takes an x of the reference as any value,
which is what simulation of the RTL (x) and synthesis (a value of its own) allow
there. With that change alone the proof passes, with no reset named, so it
holds from every power-up of the netlist. The hints from the inner stages of
synthesis are still needed. Without them the same job ends undecided after
77 s. The budget is 600 s and the outer time-out 660 s.

===========  ==================================================  ====  ==========  =====
Netlist      Job                                                 Exit  Verdict     Time
===========  ==================================================  ====  ==========  =====
swapped      x free, no reset (earlier run)                      2     undecided   288 s
synthesized  x free, no reset (earlier run)                      2     undecided   793 s
final        x free, both resets named for 16 cycles             2     undecided   844 s
final        the same, registers without reset free after it     2     undecided   809 s
final        x as any value, no reset, no hints                  2     undecided   77 s
final        x as any value, both resets named                   0     equivalent  40 s
final        x as any value, no reset (the job now)              0     equivalent  36 s
===========  ==================================================  ====  ==========  =====

``make equiv-rtl`` now takes 53 s in all (synthesis for the hints, the reference,
the netlist of the final database and the proof), and ``make equiv-layout``
(final against swapped) 9 s. Both passed. All 3,149 compare points were compared
(398 outputs and 2,700 macro pins among them).

Bad inputs
----------

Two copies of the final database were made with one cell changed each and run
through the same target (times of the whole target):

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Change
     - Result
     - Time
   * - output buffer of ``dec_valid`` made an inverter
     - exit 1, differs at ``dec_valid``, target fails
     - 254 s
   * - AND2 on the next state of ``u_hyp_table.first[41]`` made an OR2
     - exit 2, undecided, target fails
     - 548 s

The second case shows that a real difference can end without an answer. Only
exit 0 passes the target, so it fails either way.

Not checked
-----------

- Scan shift and test mode. ``scan_en`` and ``test_mode`` are held at 0, so the
  chains and the reset bypass of the synchronizers are not compared.
- Glitches on clocks and resets and the crossings between ``clk`` and
  ``ring_clk``, because the control rule is off with two clocks. The sign-off
  CDC check covers the crossings.
- The netlist's values at the x points of the reference, which are accepted
  whatever they are.
- The macros, which are compared at their pins only.
