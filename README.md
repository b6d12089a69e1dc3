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
in strips at the top and bottom of the middle region. The base carries a pool
of 1,313 spare cells in 72 fixed clusters (`runs/scmb-spares.png`).

Rev B's, Rev C's and Rev D's routed layouts (`runs/scmb_revb-routed.png`,
`runs/scmb_revc-routed.png`, `runs/scmb_revd-routed.png`) are the same at
this scale. Rev B adds 105 cells and takes 38 spare gates in the control
logic of the hypothesis table, the lanes and the release unit. Rev C is built
from 23 spares and new wiring only, and Rev D from two more spare gates.

## Status

Release 1.0 is commit `5759f4d`: the base and Rev B, signed off there
(`runs/release.rst`). It stays buildable from that commit.

Release 1.1 is commit `4a983de`. It puts a spare-cell pool into the base,
rebuilds Rev B on it, and adds Rev C, the erasure enable, as a metal-only ECO
on Rev B. The RTL of the base stays frozen at `c4f368f`.

Release 1.2 is commit `da0d81b`. It added Rev D, the revision for the chip:
Rev C with the erratum of the enabling load mended, as a metal-only ECO on
Rev C. With CTRL bit 1 at 0 it behaves as the base and with it 1 as Rev B.
Its release runs are recorded in `runs/release.rst`. Its layouts were built
and signed off with `scan_en` held at 1 in mode `shift`.

Since release 1.2, mode `shift` times `scan_en` against both clocks, the size
check compares against the plan of 82,000 cells, and all four revisions were
rebuilt on that and signed off again (`runs/scan-enable-shift.rst`). The
figures below come from whole recorded runs (`--record`), each on a clean
clone of the commit named with it and reading the locked limits, so the lock
was compared. The base's and Rev B's layouts are the same at `83dff2c`, and
all four at `4b39cfe` (byte for byte, rebuilt), whose RTL, constraints and
flow are those of every later commit up to this README's.

- Base (flow of `6812e8e`): **signed off**. SIGNOFF PASS with 28 checks passed
  (frozen not applicable, record written), 76 minutes at 8 jobs on `6812e8e`.
  All eight of our own checks passed on the same layout (`make own-checks`).
- Rev B (ECO of `6812e8e`): **signed off**. SIGNOFF PASS with 29 checks passed
  (record written), 86 minutes at 6 jobs on `35e15b4`, beside another run; 105
  cells added, 18 removed and 1 moved (goals: at most 150 added and 400
  moved). All seven of our own checks passed on the same layout (`make
  revb-own-checks`).
- Rev C (ECO of `83dff2c`): **signed off**. SIGNOFF PASS with 29 checks passed
  (record written), 65 minutes at 8 jobs on `3ccebad`; metal-only, 0 cells
  added, removed, resized or moved, 76 nets rerouted. All seven of our own
  checks passed on the same layout (`make revc-own-checks`).
- Rev D (ECO of `83dff2c`), the revision for the chip: **signed off**.
  SIGNOFF PASS with 29 checks passed (record written), 58 minutes at 8 jobs
  on `3ccebad`; metal-only, 0 cells added, removed, resized or moved, 6 nets
  rerouted. All seven of our own checks passed on the same layout
  (`make revd-own-checks`).

An earlier layout of Rev C and Rev D, whose Rev C ECO had wired a spare gate to
the port net `ring_in_data[1]`, failed electrical (`port_buffers`) in Rev D's
run on `35e15b4`; `83dff2c` mends the ECO stages' choice of nets (same
record). `runs/signoff.csv` holds the recorded figures of every revision from
the runs above, which every later run must meet within 2%.

| Target (the specification's) | Base | Rev B | Rev C | Rev D | Sign-off item | State |
|---|---|---|---|---|---|---|
| Core clock 1474.56 MHz at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | setup +8.0 ps | setup +8.0 ps | setup +7.2 ps | setup +7.8 ps | slack | met |
| Hold at FF, 8 ps uncertainty | +7.7 ps | +7.7 ps | +7.7 ps | +7.7 ps | slack | met |
| Ring clock 61.44 MHz, scan shift 100 MHz | positive in both modes (shift +5.81 ns setup at SS) | positive in both modes (shift +5.81 ns setup at SS) | positive in both modes (shift +5.81 ns setup at SS) | positive in both modes (shift +5.81 ns setup at SS) | slack | met |
| Combine cycles, reference search space, at most 230, at every input timing | 169 | 169 | 169 | 169 | bench, run workload | met |
| Release latency, at most 7 cycles | 6 | 6 | 6 | 6 | bench, run workload | met |
| Port budgets and port skew (at most 33.9 ps) | 18.0 ps | 18.0 ps | 18.1 ps | 18.1 ps | sdc, clocks | met |
| Static IR drop at most 2% per rail | VDD 1.49%, VSS 1.28% | VDD 1.49%, VSS 1.28% | VDD 1.49%, VSS 1.28% | VDD 1.49%, VSS 1.28% | ir | met |
| Router DRC, DRC deck, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | routing, drc, lvs | met |
| Signal routing M1 to M7, power on M8 and M9 | 0 nets above M7 | 0 nets above M7 | 0 nets above M7 | 0 nets above M7 | routing | met |
| Netlist equal to the RTL | proved | proved | proved | proved | equiv, rtl, own equivalence checks | met |
| Full scan, clock gating | 8 chains shifted bit by bit on the routed netlist, spare flops on their chains | 8 chains shifted, new flops on chains 4 and 5 | 8 chains shifted, the two spare flops on chains 4 and 7 | 8 chains shifted, chains as Rev C's | own check scan_shift | met |
| `scan_en` in mode `shift`, 2 ns budget against both clocks, to every scan flop and the 17 clock gates (`make scan-enable`) | setup +5,761.5 ps at SS, hold +71.9 ps at FF | +5,760.0 ps, +71.9 ps | +5,759.8 ps, +72.2 ps | +5,760.2 ps, +72.2 ps | slack (mode shift), `make scan-enable` | met |
| SLVT at most 28% of cells | 0.18% (243 of 131,944) | 0.41% (535 of 132,031) | 0.41% (no cell swapped) | 0.41% (no cell swapped) | own check layout_targets | met |
| Starting utilization 56%, 2:1 outline, die at most 78,463 um2 | 78,462 um2, core 389.448 x 194.940 um | same outline (frozen) | same outline (frozen) | same outline (frozen) | goals, own check layout_targets | met |
| Zero pin-access failures at macro pins | 0 of 5,004 signal pins | 0 | 0 | 0 | own check layout_targets | met |
| No control output unknown after reset | none, four-state from X | none | none | none | own check reset_state | met |
| ECO: Rev B at most 150 cells added and 400 moved; Rev C and Rev D metal-only (0 added, 0 moved) | n/a | 105 added (38 spares taken), 18 removed, 1 moved | 0 added, 0 moved (23 spares wired, 76 nets rerouted) | 0 added, 0 moved (2 spares wired, 6 nets rerouted) | frozen, goals | met |
| Planned size 82,000 cells at 16 lanes; the size check fails above 1.5 times the plan (123,000 synthesized) | 107,226 synthesized (1.31 times the plan), 131,944 placed | 107,383 synthesized (1.31 times the plan), 132,031 placed | 107,813 synthesized (1.31 times the plan), 132,031 placed | 107,480 synthesized (1.31 times the plan), 132,031 placed | size | met |
| No beat kept in the cycle after an enabling load (interface, section Rev D) | erratum (`make revd-erratum-base` fails) | erratum | erratum (`make revd-erratum-revc` fails) | mended, bench run `erasure_commit` with `enabling_load` | bench | met in Rev D only |

Figures come from the recorded run of each revision named above, unless the
item names one of our own checks or `make scan-enable`, whose figures come
from the same layouts. Power on the workload: 174.6 mW for the base and 174.7
mW for Rev B, Rev C and Rev D (estimates: the macros' power is typical only;
the IR drop uses the same estimate). The specification's section Planned size
gives the measured size against the plan of 82,000 cells and its causes
(pipelining, scan, repair).

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`, with the sections *Spare cells*, *Rev B
  change*, *Rev C change* and *Rev D change*), interface (`doc/interface.rst`,
  with Rev D's behaviour at an enabling load), design review table with the
  reviews of the padded buffer stride, both Rev B patches, Rev C with the
  spare pool and Rev D (`doc/design_review.rst`), and integration notes for
  all four revisions with the spare pool for a chip's ECO
  (`doc/integration.rst`).
- Reference model (`model/`) with the combine goal checked at 8, 16 and 20
  lanes and both input timings, and the generated cases (`tests/cases/`).
- RTL at 16 lanes with all 36 macros, frozen at `c4f368f`.
- Testbench with twelve runs, all passing, coverage 99.88% of lines and 99.39%
  of branches, and mutants 30 of 30 and 18 of 20 in control logic, whose two
  survivors are shown equivalent (`runs/mutants.rst`).
- Flow from synthesis to GDS with the spare-pool stage (`flow/spares.tcl`)
  and a timing ECO on the routed database, hand-off views of every revision
  (`make views`, `make views-all`), and `make signoff` for all four.
- Rev B: the patch (`eco/revb.patch`, `eco/README.rst`) with six erasure runs
  in place of six base runs, which also play a release cut next to an erased
  pass (`erasure_last`), `prune_held` held over two erased passes with stale
  flags (`erasure_pruning`, `erasure_void`) and a void close with a snapshot
  two cycles before `dec_pass_done` (`erasure_void`), the ECO on the routed
  base (`flow/revb_eco.tcl`, `scripts/eco_difference.py`), which takes spares
  where they serve, its own checks, and its record (`runs/eco-revb.rst`).
- Rev C: the patch on top of Rev B's (`eco/revc.patch`) with its bench runs,
  coverage 99.88% and 99.55%, mutants 30 of 30 and 17 of 20; the metal-only
  ECO (`flow/revc_eco.tcl`) with every cut of the difference script proved by
  a SAT solver; its own checks and its record (`runs/eco-revc.rst`). Mutant
  109 of the Rev C copy (the flag store's write mask on the changed ingress
  line) survives the sign-off command's mutant check, whose own proof of it
  stays undecided, and our own proof on the patched block (`make revc-proof`,
  k-induction, with a reach check and a broken copy that must fail) shows it
  equivalent (`runs/mutants.rst`).
- Rev D: the erratum of the enabling load mended (`eco/revd.patch`). The ready
  register falls on the load decision, so the beat offered in the cycle after
  the load is refused and `eq_ready` is still a register output. The bench
  holds every Rev C run and plays the erratum case `enabling_load` and the
  near cases (eq_valid held high through enabling loads, commits that keep the
  block enabled, a disabling commit with a beat waiting, a core reset in the
  load cycle and ring resets around it) within its twelve runs: 12 of 12,
  coverage 99.88% and 99.55%, mutants 30 of 30 and 17 of 20. The erratum case
  fails on the base's and Rev C's RTL (`make revd-erratum-base`,
  `make revd-erratum-revc`, first mismatch in `eco/README.rst`). The
  metal-only ECO on Rev C's final database (`flow/revd_eco.tcl`) builds the
  change from a spare INV and a spare OR2 on the ready cone's input with the
  most slack, and 6 rerouted nets, where the difference script proves every
  endpoint whose cone reads a rare net (`runs/eco-revd.rst`,
  `runs/scan-enable-shift.rst`). Flow slack +12.10 ps setup and +6.08 ps hold.
- Mode `shift` times `scan_en` against both clocks with the 2 ns tester budget,
  with the two clocks in phase, and the flow repairs those paths
  (`make scan-enable` reports them per revision, `runs/scan-enable-shift.rst`).
  The size check compares against the plan of 82,000 cells. All four
  revisions are signed off with both (section Status).
- CI (`.ci/run`, `make ci`) runs the sign-off function checks, the base flow
  through detailed routing and GDS with its checks and equivalence, and the
  Rev B, Rev C and Rev D testbenches (25 minutes on this machine at `2894f3d`,
  with an empty HOME, on a clean clone; the commits after it change this
  README only). The ECO stages of Rev B, Rev C and Rev D run in `make signoff`
  (about 20 minutes after the base), not in CI.

Open:

- Sign-off setup margin is +8.0 ps in the base (release 1.2: +14.35 ps),
  +7.2 ps in Rev C and +7.8 ps in Rev D, on the through-bus input
  `tb_in_data[27]`. Traced on release 1.2's base built again
  (`runs/scan-enable-shift.rst`, section Setup margin of the rebuilt base):
  there the timing ECO had given the hold buffers of 210 of the 256
  through-bus inputs their SLVT twins, and on the rebuilt base those of only
  29, because the flow read the other paths above its 12 ps margin. The flow
  reads these port paths about 5 ps better than sign-off, and its margin does
  not allow for that; raising it would change the base's layout and all four
  revisions, so it is left for the next base-layer revision.
- The erratum of the enabling load stays in the base, Rev B and Rev C, whose
  layouts are released as they were. With them the equalizer holds
  `eq_valid` low from the commit request until COMMIT reads 0 (interface,
  section Configuration limits). `make revd-erratum-base` and
  `make revd-erratum-revc` show the fault, and the case is kept out of their
  sign-off benches because their interface excludes that input.
- Mutants 92, 102 and 109 survive the sign-off command's mutant check on the
  Rev D copy as on Rev C, because the command's own proofs of them end
  undecided. Our own proofs settle all three (`runs/mutants.rst`). In
  `make revd-proof`, 109 is proved on the patched block, where the absence of
  a beat in the load cycle is now a proved lemma rather than an assumption,
  and 92 by a miter of the scheduler. `make revd-proof-102` proves 102 by a
  k-induction on the patched block whose step is checked in eight parts.
  Each proof has a reach check and a broken copy that must fail.
- The load decision that Rev D's ready register reads is high during a core
  reset whenever a request is seen, without a load. No port shows it, because
  both the shadow's and the ready register's resets take priority.
- Rev B's change is larger than the plan's sizing of about 60 gates and three
  flops: on the base with spares it takes 111 gates (38 of them spares) and
  four flops, because the held thresholds, repetition counts and `first`
  flags, the release unit's repetitions and the count of entries closed with
  every repetition erased change more than the lanes' write enables.
- Rev C rebuilds the read-back cone of CTRL bit 1 (16 of its 21 gates), where
  one or two gates ORed into the old cone would do, because random patterns
  never reach the read strobe. The endpoint proofs that found Rev D's change
  do not apply where a new register reaches an endpoint, and Rev C's stage
  was not run with them.
- Every spare flop hangs on a domain root, so a register behind a clock gate
  (two of Rev B's four flops) cannot be built metal-only from this pool.
- A pass with both a void close and real prunes, one of the cases of the
  review of Rev B, cannot occur (`eco/README.rst`), so the bench plays the
  nearest case that can. The case that found the Rev B model's fault (a
  release held behind a cut one) was fixed in the Rev B model only. The base
  model keeps the simpler timeline, which no base case reaches.
- Back-to-back combine counts are held to the limit of 230 but not compared
  exactly with the model, which leaves the ingress holds out and gives an upper
  bound (205 at 16 lanes, against 169 measured).
- 8 lanes would miss the combine goal. The RTL at 8 lanes gives 228 combine
  cycles at the equalizer's rate, 366 for one occasion after an idle block
  with the last symbol back to back, and 522 with occasions back to back
  (`make lane-combine`, `runs/lane-count.rst`); the design stays at 16.
- The sign-off RTL check leaves compare points to random cycles; our own
  proof covers them.
- The clock spread at SS of release 1.0 (89.9 ps at `bc41900`) came from two
  lane macros whose clock buffers the clock-tree stage had copied from a small
  leaf buffer (`doc/integration.rst`, section Clock-tree spread at SS). The
  base of release 1.1 has no such buffer (spread 35.9 ps), nor has the base
  rebuilt with `scan_en` timed in shift (35.8 ps), but the stage still copies
  the nearest leaf, so a later rebuild can bring it back. Sizing each
  macro buffer for its own load would change the base's tree, and with it all
  four layouts, so it is left for the next base-layer revision.

## Using the repository

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, and
OpenROAD, KLayout, Yosys, Verilator, Python 3 and ImageMagick.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks by the sign-off command (lock, design, bench, coverage, mutants), the flow through detailed routing and GDS with the floorplan check, routed slack, the sign-off placement, macro and grid checks, `--early` on the placed design, equivalence of the final netlist with the RTL, and the Rev B, Rev C and Rev D testbenches |
| `make signoff` | from a clean checkout, for the base, Rev B, Rev C and Rev D: the flow to GDS (the ECOs for Rev B, Rev C and Rev D), the hand-off views, the whole sign-off run and then our own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars (`make signoff-base`, `make signoff-revb`, `make signoff-revc`, `make signoff-revd` run one revision) |
| `make layout` | the flow through the final database, GDS and picture |
| `make views`, `make views-all` | the hand-off views in `build/scmb/views/` (and `build/scmb_revb/views/`, `build/scmb_revc/views/`, `build/scmb_revd/views/`): GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC of both modes |
| `make revb`, `make revb-bench` | the patched Rev B copy under `build/revb/`, and its testbench checks |
| `make revb-layout`, `make revb-own-checks` | the Rev B ECO on the base's final database, and our own checks of it |
| `make revc`, `make revc-bench`, `make revc-layout`, `make revc-own-checks` | the same for Rev C, whose metal-only ECO runs on Rev B's final database |
| `make revc-proof` | the proof that mutant 109 of the Rev C copy is equivalent (`runs/mutants.rst`) |
| `make revd`, `make revd-bench`, `make revd-layout`, `make revd-own-checks` | the same for Rev D, whose metal-only ECO runs on Rev C's final database |
| `make revd-erratum-base`, `make revd-erratum-revc`, `make revd-erratum-revd` | the erratum case (`enabling_load`) with Rev D's testbench on the RTL of the base, Rev C or Rev D; it fails on the first two |
| `make spares-picture` | the spare pool over the floorplan (`runs/scmb-spares.png`) |
| `make scan-enable` (`RUN=scmb_revb` and so on) | the shift-mode paths from `scan_en` on a final layout, setup at SS and hold at FF against both clocks and at the 17 clock gates; fails where a pair has no path |
| `make lane-combine` | combine counts of the reference search space at 8 lanes (`LANE_COUNT`), paced, with the last symbol back to back, and with occasions back to back |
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
| `eco/` | the Rev B, Rev C and Rev D patches, their make rules and notes |
| `proof/` | the formal model and proof of mutant 109 of Rev C |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs, run records (the release runs in `runs/release.rst`), layout pictures, report excerpts, `signoff.csv` |
