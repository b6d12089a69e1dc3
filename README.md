# Battambang-SCMB

The control-channel repetition soft combiner of an NR RedCap and NB-IoT modem.
It takes equalized control-region LLRs (eight 6-bit LLRs a beat), keeps two
monitoring occasions in a CORESET buffer, adds every occasion into 8-bit
saturating soft sums for up to 64 decoding hypotheses (four repetition starts
of 16 candidates) in 16 accumulation lanes, prunes weak hypotheses and streams
the survivors, requantized to 6 bits, 16 LLRs a beat with a 32-bit
descriptor, to the polar and convolutional decoders. Configuration arrives on
an 8-bit register ring. The block is flat ASAP7 at 1474.56 MHz with 36
`fakeram_256x64` macros, and it carries two pipeline stages of the
neighbouring 257-bit demapper-to-LDPC bus.

![Routed layout](runs/scmb-routed.png)

The routed layout (core 389.448 x 194.940 um, die 393.768 x 199.260 um):
accumulator lanes in a north and a south band, the CORESET buffer pairs at the
west, the through-bus pins over the macro columns with their two flop stages
in strips at the top and bottom of the middle region.

## Status

The base revision is **signed off**. A whole run of `make signoff` on a clean
checkout of commit `bc41900` gave SIGNOFF PASS (27 checks passed; lock,
frozen, antenna, rebuilt, levels, faults and record not applicable), and all
eight of our own checks passed (`runs/reclose.rst`). `runs/signoff.csv` holds
that run's figures, and under `scmb_revb` those of Rev B's run. The RTL is frozen at commit `c4f368f`: the freeze moved
there from `ef8adee` for the padded CORESET buffer stride, which spreads a
CCE's reads over the four buffer macros (specification, section Outline). The
outline stayed as fixed at the first freeze. Commits after `bc41900` changed
the testbench, the cases, documents and the Rev B files, not the base RTL or
its flow.

Rev B (the erasure ECO) is built by a script on the routed base database but is
**not signed off**: it misses setup at SS and its goal on added cells (section
Open). Its figures come from a whole sign-off run of commit `6c18efe`
(`runs/eco-revb.rst`).

| Target (the specification's) | Base | Rev B | Run | State |
|---|---|---|---|---|
| Core clock 1474.56 MHz at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | setup +11.7 ps | -5.4 ps (the flow at `2c4ab26`: -0.86 ps) | sign-off slack | base met, Rev B missed |
| Hold at FF, 8 ps uncertainty | +11.2 ps | +5.5 ps | sign-off slack | met |
| Ring clock 61.44 MHz, scan shift 100 MHz | positive in both modes | shift mode positive | sign-off slack | met |
| Combine cycles, reference search space, at most 230, at every input timing | 169 (back to back and paced) | 169 | testbench run workload | met |
| Release latency, at most 7 cycles | 6 | 6 | testbench run workload | met |
| Port budgets and port skew (at most 33.9 ps) | 10.2 ps | 10.3 ps | sign-off sdc, clocks | met |
| Full scan, clock gating | 8 chains shifted bit by bit on the routed netlist | 8 chains shifted, new flops on chains 4 and 5 | scan_shift | met |
| SLVT at most 28% of cells | 0.22% (282 of 129,274) | 1.15% (flow at `2c4ab26`) | layout_targets | met |
| Starting utilization 56%, 2:1 outline, die at most 78,463 um2 | 78,462 um2, core 389.448 x 194.940 um | same outline (frozen) | sign-off goals, layout_targets | met |
| Signal routing M1 to M7, power on M8 and M9 | 0 nets above M7 | 0 nets above M7 | sign-off routing | met |
| Static IR drop at most 2% per rail | VDD 1.21%, VSS 1.23% (estimate: typical-only macro power) | VDD 1.30%, VSS 1.26% (`--only power,ir` at `460227e`) | sign-off ir | met |
| Zero pin-access failures at macro pins | 0 of 5,004 signal pins | 0 | router report, layout_targets | met |
| Router DRC, DRC deck, LVS | 0, pass, pass | 0, pass, pass | sign-off routing, drc, lvs | met |
| No control output unknown after reset | none, four-state from X | none | reset_state | met |
| Netlist equal to the RTL | proved | proved (patched RTL) | equivalence steps | met |
| ECO: at most 150 cells added, 400 moved | n/a | 453 added, 0 moved; frozen ports, pins, outline and clock tree pass | sign-off frozen, goals | added missed, moved met |
| Planned size about 107,000 synthesized cells (specification, section Planned size) | 107,262 synthesized, 128,545 placed logic cells at `c4f368f` | 107,474 synthesized (sign-off count) | synthesis, final database | met |

Base figures come from the whole sign-off run of `bc41900` unless the Run
column names another; Rev B figures from the run of `6c18efe`. The plan's
first estimate was 82,000 cells; the specification's section Planned size
gives the measured size and its causes (pipelining, scan, repair).

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table with the review of the padded buffer stride
  (`doc/design_review.rst`) and integration notes for both revisions
  (`doc/integration.rst`).
- Reference model (`model/`) with the combine goal checked at 8, 16 and 20
  lanes and both input timings, and the generated cases (`tests/cases/`).
- RTL at 16 lanes with all 36 macros, frozen at `c4f368f`.
- Testbench with twelve runs, all passing: the workload run offers occasions
  back to back, and the reconfiguration run covers the largest CORESET and a
  phase A still running at the last beat. Coverage 99.88% of lines and 99.39%
  of branches. Mutants 30 of 30 and 18 of 20 in control logic (run at
  `1708824`, `runs/mutants.rst`); the two survivors are shown equivalent.
- Flow from synthesis to GDS with a timing ECO on the routed database, hand-off
  views of both revisions (`make views`, `make views-all`), and `make signoff`
  for both revisions. CI runs the flow through detailed routing and GDS and the
  Rev B testbench.
- Rev B patch (`eco/revb.patch`, `eco/README.rst`), its testbench runs, the ECO
  stage (`flow/revb_eco.tcl`) and its own checks.

Open:

- Rev B is not signed off. Its whole sign-off run of `6c18efe` gave SIGNOFF
  FAIL with 23 checks passed (`runs/eco-revb.rst`), and `signoff/pending` lists
  what failed:
  - setup -5.4 ps at SS on 11 endpoints, from `end_pipe` to the held
    thresholds. The ECO stage of `2c4ab26` gives SLVT to the new gates and
    stronger sizes to long new nets, and reaches -0.86 ps in the flow (one
    endpoint, the coarse clock gate's enable); it has not been through a whole
    sign-off run.
  - 453 cells added against the goal of 150. The erasure patch changes 600
    endpoints (held thresholds, prune and `first` flags, selects), far beyond
    the lanes' write enables that the plan sized at about 60 gates. One ECO
    attempt; a smaller patch and a difference that reuses shared enables are
    the next tries.
  - one gate-level start of the minimum-reset run, which judged outputs before
    the resets acted. The testbench is fixed (`a349dfd`) and that start passes,
    but the whole gate-level check has not been run again.
  - power and IR drop, which could not run on a workload name and pass since
    `460227e` (`--only power,ir`).
- The Rev B reviewer's case of a release cut next to an erased pass passed in
  its own run but is not a testbench run (`doc/design_review.rst`).
- Hand-off views of Rev B come from the database of `2c4ab26`, which has not
  had a whole sign-off run.
- The whole sign-off run of the base ran on `bc41900`. The testbench and cases
  changed after it (a test for mutant 99, the largest CORESET, a late phase A,
  random input timing that the bench had not applied under the sign-off
  simulator); those were checked with `--only` runs of bench, coverage and
  mutants (`runs/mutants.rst`), not with another whole run.
- Back-to-back combine counts are held to the limit of 230 but not compared
  exactly with the model, which leaves the ingress holds out and gives an upper
  bound (205 at 16 lanes, against 169 measured).
- 8 lanes would miss the combine goal with the last symbol back to back
  (model estimate 390, RTL 366 in a review's run); the design stays at 16.
- The sign-off RTL check leaves 9 compare points to random cycles; our own
  proof covers them.
- No release run (`--release`) was made, and release 1.0 is not named, since
  Rev B is not signed off.

## Using the repository

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and
OpenROAD, KLayout, Yosys, Verilator, Python 3 and ImageMagick.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks by the sign-off command (lock, design, bench, coverage, mutants), the flow through detailed routing and GDS with the floorplan check, routed slack, the sign-off placement, macro and grid checks, `--early` on the placed design, equivalence of the final netlist with the RTL, and the Rev B testbench |
| `make signoff` | from a clean checkout, for the base and then Rev B: the flow to GDS (the ECO for Rev B), the hand-off views, the whole sign-off run and then our own checks |
| `make layout` | the flow through the final database, GDS and picture |
| `make views`, `make views-all` | the hand-off views in `build/scmb/views/` (and `build/scmb_revb/views/` for Rev B): GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes |
| `make revb`, `make revb-bench` | the patched Rev B copy under `build/revb/`, and its testbench checks |
| `make revb-layout`, `make revb-own-checks` | the Rev B ECO on the base's final database, and our own checks of it |
| `make sim` | every testbench run in four-state simulation |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset benches on the routed netlist |
| `make equiv` | equivalence of the final netlist with the RTL and with the scan-swapped netlist |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/selftest.py` | the model's own checks |

`build/` is a local folder (a link to a cache folder is convenient); a run
rebuilds everything in it from the committed files. Stages rerun when the
content of their inputs changes. The layout stages run at a fixed 8 threads,
at which they repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `tb/` | testbench, the gate-level scan and reset benches, and the simulation models of the macro and the instantiated kit cells |
| `model/`, `tests/cases/` | reference model and the cases it writes |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/`, `scripts/` | layout scripts (OpenROAD commands), the floorplan check and our own sign-off checks |
| `tools/` | everything that names the tools: synthesis script, make includes, hooks |
| `eco/` | the Rev B patch, its make rules and notes |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs, run records, layout pictures, report excerpts, `signoff.csv` |
