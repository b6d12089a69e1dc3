Rev C metal-only ECO on Rev B
=============================

Rev C (the specification, section *Rev C change*) is built from the spare
cells of the base (section *Spare cells*) and new wiring alone, on Rev B's
final database. We synthesize the patched copy with the base's own synthesis
step, compare it with Rev B's synthesized and final netlists, and let the ECO
stage take a spare for every new gate and register. Every figure below comes
from one ``make revc-layout`` with 4 threads, on the base built with the flow
of ``f79fdcc`` and Rev B with the ECO scripts of ``7a8c653``, which also built
Rev C. The stage took 1.5 minutes from the difference script to the
routed database, with the patched synthesis already built.

How the patch is found
----------------------

The difference script (``scripts/eco_difference.py --spares-only``) leaves
unused spares out of Rev B's final netlist and finds two new registers
(``u_ring_node.config_q[265]`` and ``u_config_cdc.cfg[265]``) and two changed
endpoints, the data of the two ``erased`` flops. Three things needed new rules
in the script before the patch was right:

- The random patterns never make the configuration load true, since it needs
  the commit request and an idle block at once. Its net had the word of a tie
  cell, and the first patch wired a spare tie where the load belongs. A net
  whose word never changes is now cut only at its structural twin, the net at
  the same pin of the gate that drives a register of the same name in the final
  netlist, and is copied otherwise.
- The read-back of CTRL bit 1 needs command and address at once, about one
  pattern in 65,536, so the patterns never showed ``ring_out_data[1]`` as
  changed. An endpoint that a new register reaches through logic is now patched
  at its own pin, by a copy of its revised cone down to nets of equal function.
  A run with 2^20 patterns to find it by simulation ran out of memory.
- Synthesis maps the enable muxes and the read select to AO32, AO221, AO332
  and OR3, which the pool does not hold. Such a gate is rebuilt from the pool's
  AND2, OR2, AO21, AO22 and inverters: its inputs are merged where they share a
  net, and its truth table is covered by prime implicants of the function or of
  its complement. Nine gates were rebuilt so.

- Random patterns also let one net stand for another that differs only where
  a rare condition holds. The first layout's enable register loaded on the
  REQUANT write strobe instead of the CTRL one, which the review of Rev C found
  in a simulation of the routed cone (``doc/design_review.rst``). Every cut
  is now proved equal by a SAT solver over the fan-in cones of both nets, down
  to register outputs, ports and macro outputs (``--prove-cuts``). Of the 29
  cuts tried, 28 were proved and the REQUANT one was refuted, so the register
  now takes the CTRL decode that bit 0 uses.

A copy of Rev B's final netlist with the patch applied matched the patched
netlist at every endpoint under a third seed: 21 gates and two registers,
two pins rewired.

=========================================  =====
Patch part                                 Gates
=========================================  =====
read-back of CTRL bit 1 (ring_out_data)    16
enable register load and clear             2
core copy load                             2
flag gate at the ingress                   1
=========================================  =====

The stage
---------

``flow/revc_eco.tcl`` reads Rev B's final database and keeps every cell with
its master, place and orientation, fillers included. A spare gate is free while
its output is open, a spare flop while its data input is on its tie. Each new
gate takes the nearest free spare of its function to the place that the
patch's pins give it, and each register the nearest free spare flop on its
clock's root. Three rounds then move each cell to the free spare of its kind
that gives the least wire to the pins that it connects. The chosen spares
leave their ties, the rewired pins leave their old nets, and the touched nets
lose their wires and are routed again. The register outputs keep the spare
flops' own nets, which already carry the scan chain. Any added, removed, moved
or swapped cell stops the stage. The base flow's timing ECO does not run,
because it swaps thresholds, and the final stage adds no filler, because no
site was freed.

Results
-------

=====================================  ===============  ===============
Figure                                 Rev B            Rev C
=====================================  ===============  ===============
Spares used                            57 gates         21 gates, 2 flops
Spare gates and flops left             1,023 and 89     1,002 and 87
Cells added, removed, moved, resized   121, 27, 0, 1    0, 0, 0, 0
Nets routed again                      417              71 (flow), 78 (sign-off)
Router violations                      0                0
Setup, ``func_slow`` (ps)              +12.20           +12.34
Hold, ``func_fast`` (ps)               +9.92            +9.92
=====================================  ===============  ===============

Rev B's column is its own ECO on the new base (``runs/eco-revb.rst``). Slack
is the flow's, on the final database with extracted wires. The frozen check of
sign-off (``signoff run signoff/scmb_revc.toml --only frozen,goals``, ``--out
build/signoff/revc_frozen``) passed on base layers, ports, clock tree, pins,
pin order and outline with 0 cells added, removed, resized or moved, and
counted 78 nets routed again. The flops taken are ``spare_45_ff_clk`` for the
core copy and ``spare_45_ff_ring`` for the ring register, both in the cluster
at (160.9, 147.6) um, next to the ring node and the configuration crossing
(whose cells have their median at about (150, 135) um). Both sit on leaves of
their domain's tree and stay on their scan chains.

What failed on the way
----------------------

- The first Rev C stage took every spare by the places that the patch gave,
  which ignore where the other spares land. The gate that loads the core copy
  stood a cluster away from its flop, and its 11 fF wire behind a buffer of 37
  loads missed setup by 1.22 ps. The refinement rounds moved ten cells in the
  first round and three in the second, and setup came out at +12.34 ps.
- The tie nets first took their cell's name (``spare_0_tie_0``), which sign-off's
  netlist reader refuses. They end in ``_low`` now.
- The first Rev C netlist was not proved: the free-register proof against the
  RTL found no relation between the registers, and the paired proof stopped at
  the unused spare flops, which have no partner. The netlist that the proofs
  read now leaves unused spares out, with each chain closed over its spare
  flops, and names the two spare flops that the ECO took as their registers.

Checks on Rev C
---------------

All seven of our own checks passed on the final layout
(``make revc-own-checks``). Each was seen to fail on a bad input:

=========================  ========  ==============================================
Check                      Result    Seen to fail on
=========================  ========  ==============================================
final netlist against      proved    a copy of the database with the enable
patched RTL                          register's strobe put back on REQUANT (no
                                     answer, exit 2)
final netlist against      proved    the same copy (exit 1, the proof names
synthesized netlist                  ``spare_45_ao22x1_0`` and
                                     ``config_q[265]``)
cut proofs                 28 of 29  the REQUANT cut itself, refuted
scan shift, 8 chains       pass      (the base's and Rev B's bench, unchanged)
four-state reset           pass      (the base's and Rev B's bench, unchanged)
layout targets             pass      (as for Rev B)
spare flops on leaves      pass      a spare report with the two flops swapped
                                     (each hangs below the other's clock)
metal-only guard           pass      Rev C's database with one filler moved by a
                                     site
macro places               pass      (as for Rev B)
=========================  ========  ==============================================

Whole sign-off run
------------------

``signoff run signoff/scmb_revc.toml -j 2 --record`` on the layout above
(commit ``44ae085``, whose Rev C inputs are those of ``7a8c653``) took 176
minutes, side by side with the base's release run. It gave SIGNOFF PASS and
wrote Rev C's rows of ``runs/signoff.csv``. Excerpts::

    PASS  frozen       6 of 6 items passed, 442 s
    PASS  crossings    10 of 10 items passed, 751 s
    PASS  lvs          7 of 7 items passed, 828 s
    PASS  equiv        6 of 6 items passed, 967 s
    PASS  bench        16 of 16 items passed, 2049 s
    PASS  rtl          7 of 7 items passed, 3078 s
    PASS  slack        39 of 39 items passed, 3868 s
    PASS  routing      6 of 6 items passed, 8367 s
    PASS  gatesim      24 of 24 items passed, 8448 s
    PASS  drc          3 of 3 items passed, 10387 s
    PASS  mutants      2 of 2 items passed, 10546 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS scmb_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

* The frozen check found no change to the base layers, ports, pins, pin
  order, outline or clock tree of Rev B, and counted 0 cells added, removed,
  moved or resized and 75 nets rerouted. The ECO stage's own report counts
  71 rerouted nets. We have not traced which four nets make the difference.
* Setup +14.13 ps at SS, hold +10.25 ps at FF, power 174.9 mW on the workload,
  static IR drop 1.57% on VDD. Port skew 16.1 ps.
* The crossing from the spare flop ``spare_45_ff_ring`` into the core is
  qualified by the commit like the rest of the configuration.
* Coverage 99.88% of lines and 99.55% of branches, mutants 30 of 30 and 17 of
  20 in control logic.

The run used the bench cases of ``7a8c653``. The three Rev B cases that the
testbench plays since (``eco/README.rst``) change the cases and testbench of
Rev C's copy and none of its RTL, so the layout and every layout check stand.
The function checks were run again on the new copy (below).

``signoff run signoff/scmb_revc.toml -j 2 --only
lock,design,bench,coverage,mutants,gatesim`` on the copy of ``b7f5daa``, with
those cases, took 67 minutes and passed all six checks (SIGNOFF PARTIAL, since
it leaves the layout checks out). Excerpts::

    PASS  bench        16 of 16 items passed, 872 s
    PASS  coverage     3 of 3 items passed, 454 s
    PASS  gatesim      24 of 24 items passed, 3398 s
    PASS  mutants      2 of 2 items passed, 4017 s

Coverage is 99.88% of lines and 99.55% of branches, mutants 30 of 30 and 17
of 20 in control logic with the survivors 92, 102 and 109 as before, and
every run passed on the synthesized and the final netlist. The twelve runs
took 22.4 s of simulation together, against a limit of 40.
