First whole sign-off run
========================

``signoff run signoff/scmb.toml --out build/signoff/full1 -j 4`` on the routed
database of commit ``cc0ba9d`` (``build/scmb``, RTL of ``9341100``), started at
21:56 UTC and took 79 minutes. The testbench files changed during the run
(commit ``21b9dde``, tests for the mutant survivors); that testbench passed the
bench, coverage and mutant checks on its own in a separate run.

Verdict
-------

Every check passed its items. Each ``FAIL`` below has exactly one failing item,
``pending/*``, which says that a row of ``signoff/pending`` now covers a check
that passes and must be removed. The rows were removed afterwards, so only
``record`` stays open.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    6 of 7 items passed
   FAIL  equiv        6 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  rtl          7 of 8 items passed
           note: not a full proof: 9 of 70665 compare points rest on 20000 random cycles
   FAIL  crossings    9 of 10 items passed
   FAIL  lvs          7 of 8 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   FAIL  slack        39 of 40 items passed
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   FAIL  ir           2 of 3 items passed
   FAIL  routing      6 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           note: 92215 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  goals        2 of 2 items passed
   OPEN  record       0 of 1 items passed
           error run: runs/signoff.csv has no row for scmb: run once with --record, and commit it

Main figures
------------

================================  ==================================
Figure                            Value
================================  ==================================
setup slack, worst mode/corner    +3.3 ps (func, SS)
hold slack, worst mode/corner     +3.3 ps (func and shift, FF)
clock skew, latency (clk, SS)     33 ps, 384 ps
clock slew at register pins       29 ps (typical)
port skew                         15 ps
router violations, DRC            0, 0
static IR drop                    1.40% (9.8 mV)
power (workload, typical)         178.9 mW, of which macros 155.9 mW
synthesized cells                 107,695
placed cells, utilization         126,680 (taps and fill aside), 58.8%
die, core                         393.8 x 199.3 um, 389.4 x 194.9 um
coverage (lines, branches)        99.9%, 99.4%
mutants (all, control)            100%, 90%
combine cycles, release latency   212, 6
================================  ==================================

The macro's timing and power views are typical only, so paths through the
SRAMs and the IR drop rest on estimates.
