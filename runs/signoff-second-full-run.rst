Recorded whole sign-off run
===========================

``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit ``ee7488b``
(RTL frozen at ``ef8adee``), started at 02:19 UTC and ended after 93 minutes.
The flow was already up to date in ``build/scmb``, so the target went straight
to the views, then ran ``signoff run signoff/scmb.toml -j 4 --record`` and our
own checks. The run wrote ``runs/signoff.csv``.

Verdict
-------

The sign-off command gave SIGNOFF PASS. Every check passed, and the ones marked
N/A had nothing to judge: no frozen table, no hardened sub-block, no planted
fault, no listed rebuilt view, no antenna rules in the kit, and no earlier
record to compare with.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scmb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks followed, all passing::

   pass  layout_targets
   pass  floorplan
   pass  routed_slack
   pass  review_layout
   pass  scan_shift
   pass  reset_state
   pass  equivalence_layout
   pass  equivalence_rtl
   own checks: 0 unlisted failures

Each of our own checks was seen to fail once on a bad input before this run:

- ``layout_targets``: a copy of the router's pin access report with one pin of
  every macro marked without access (36 without access, FAIL), and a netlist
  cut short (no cell read, FAIL).
- ``routed_slack``: a copy of the slack report with hold at -0.40 ps, and a
  missing report (both fail).
- ``review_layout``: a constraint copy with a two-cycle path on the prune
  flags, and a database copy with one through-bus pin moved over a lane
  channel (``review-layout.rst``).
- ``scan_shift``: a netlist copy with one chain cut, one with a flop left out
  and one with two flops of different chains swapped, each reported with the
  chain and the shift count at which its output first became known.
- ``reset_state``: a netlist copy in which the flop behind ``dec_valid`` has no
  reset (``dec_valid`` unknown from core cycle 18).
- ``equivalence_rtl``: a copy of the final database with the output buffer of
  ``dec_valid`` made an inverter (``equivalence-rtl.rst``).

Figures
-------

===============================  ============================================  ==========================
Item                             Sign-off's line                               Before (first run)
===============================  ============================================  ==========================
setup, func, SS                  +5.4 ps, ``tb_in_data[38]`` to stage 1        +3.3 ps
hold, func, FF                   +3.2 ps, ``merge_hit[206]`` to ``[220]/SI``   +3.3 ps
port skew, ``clk``, SS           16.8 ps of 33.9 allowed                       13.3 ps
clock slew, TT                   28.8 ps of 60 allowed                         not read
IR drop, VDD and VSS             1.25% and 1.27% of 2%                         1.26% and 1.40%
power, workload run, TT          178.8 mW                                      178.9 mW
router DRC, opens, shorts        0, 0 of 134,953 nets, 0                       0, 0, 0
coverage, lines and branches     99.88% and 99.39%                             99.9% and 99.4%
mutants, all and control         30 of 30, 18 of 20                            the same
combine cycles, release latency  212, 6                                        212, 6
===============================  ============================================  ==========================

Notes that the command printed and that bear on the figures:

- ``rtl``: 9 of 70,665 compare points rest on 20,000 random cycles, with no
  difference in 64 runs. Our own equivalence check proves the final netlist
  equal to the RTL in full (``equivalence-rtl.rst``).
- ``drc``: the deck ran on 160 of the die's 800 windows, and 89,608 markers lie
  in 16 rules that stock blocks break too, which are not judged. The macros are
  black boxes taken as their LEF pins.
- ``corners``: one set of RC rules serves the slow and the fast corner.
- ``ir``: static, fed at the 18 pin shapes of each supply on M9, with 3 mW for
  every macro.

Not checked by this run: the shift mode's crossings (the command does not
search them), antennas (the kit has none), and the record comparison, which
starts with the next run.
