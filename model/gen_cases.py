#!/usr/bin/env python3
import argparse
import os
import random
import statistics
import sys

from constants import L_REL
from scmb_model import (
    Combiner, Config, ModelError, SimpleCombiner, bundle_of_cce, cce_llr_position, config_ops, encode_op,
    expect_word, hashed_candidates, make_beat, op_word, reference_config, release_timeline, require, run_ops,
    ID_VALUE, LLRS_PER_CCE, OP_BEAT, OP_COMMIT, OP_COMMIT_LOAD, OP_COMMIT_REQUEST, OP_DEC_HOLD, OP_DRAIN, OP_END,
    OP_GAP, OP_RING_WRITE, OP_STATUS, REG_COMMITS, REG_CORESET, REG_ID, REG_OCCASIONS, REG_PRUNED, REG_RELEASED,
    REG_REPETITION, REG_REQUANT, REG_TRUNCATED,
)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RELEASE_GAP = 1500      # idle cycles after an occasion, enough for one release
HOLD_START_GAP = 300    # last beat to DEC_HOLD, so that the release has begun
HOLD_EARLY_GAP = 100    # last beat to DEC_HOLD, before the release begins
SLOW_DECODER = 0.2      # slowest decoder rate (beats a cycle) at which every case must stay valid
EXACT_MARK = 0x01       # argument of an occasion's last beat when its combine count must equal the model's
COMMIT_MEASURED = 0x01  # argument of a commit whose configuration's combine counts are measured
COMMIT_LATE = 0x02      # and some pass of it must still be in phase A at its last beat
STATUS_ALL = [REG_OCCASIONS, REG_OCCASIONS + 1, REG_RELEASED, REG_RELEASED + 1, REG_PRUNED, REG_PRUNED + 1,
              REG_TRUNCATED, REG_COMMITS]


# INPUT DATA

def uniform_llrs(rng):
    return lambda occasion, position: rng.randint(-32, 31)


def faded_llrs(cfg, rng, occasions, levels=(0, 2, 5, 9, 14)):
    """Coherent LLRs whose strength changes by CCE and occasion, so that metrics spread."""
    owner = {}
    for e in range(cfg.n_cce):
        bundle = bundle_of_cce(cfg, e)
        for m in range(LLRS_PER_CCE):
            owner[cce_llr_position(cfg, bundle, m)] = e
    signs = [rng.choice((-1, 1)) for _ in range(8 * cfg.beats)]
    strength = [[rng.choice(levels) for _ in range(cfg.n_cce)] for _ in range(occasions)]

    def value(occasion, position):
        level = strength[occasion][owner[position]]
        return max(-32, min(31, signs[position] * level + rng.randint(-3, 3)))
    return value


def occasion_ops(cfg, occasion, slot_index, source, last_gap, mark=False):
    ops = []
    for symbol in range(cfg.dur):
        for w in range(cfg.symbol_words):
            beat = symbol * cfg.symbol_words + w
            last = beat == cfg.beats - 1
            if last and last_gap:
                ops.append(encode_op(OP_GAP, 0, last_gap))
            llrs = [source(occasion, 8 * beat + i) for i in range(8)]
            ops.append(encode_op(OP_BEAT, EXACT_MARK if last and mark else 0, make_beat(llrs, symbol, slot_index)))
    return ops


def phase_a_gap(cfg, lanes):
    """Pause before the last beat, so that phase A has ended when it arrives and the count is exact."""
    layout = cfg.check(lanes)
    if not layout.rows_a:
        return 0
    # 64 cycles of margin leave room for a phase A start later than the model's.
    return max(0, layout.timing["A"].last_row + 1 - cfg.symbol_words) + 64


def status_ops(registers):
    return [encode_op(OP_DRAIN)] + [encode_op(OP_STATUS, register) for register in registers]


def slot_number(occasion, base=0):
    return (base + 20 * occasion + 7) % 2048


def traffic(cfg, lanes, source, occasions, first=0, gaps=None, exact=True, slot_base=0, back_to_back=()):
    """Occasions followed by `gaps` (default RELEASE_GAP). With `exact`, each occasion pauses before its last
    beat and carries the exact mark, except those in `back_to_back`, which take the pause after the occasion
    instead so that the occasions keep their spacing."""
    ops = []
    pause = phase_a_gap(cfg, lanes) if exact else 0
    for n in range(first, first + occasions):
        marked = exact and n not in back_to_back
        ops += occasion_ops(cfg, n, slot_number(n, slot_base), source, pause if marked else 0, marked)
        ops.append(encode_op(OP_GAP, 0, (gaps or {}).get(n, RELEASE_GAP) + (0 if marked else pause)))
    return ops


def measured(ops, late=False):
    """Marks the commit in `ops` so that the bench measures its configuration's combine counts."""
    flags = COMMIT_MEASURED | (COMMIT_LATE if late else 0)
    return [(code, flags, data) if code == OP_COMMIT else (code, arg, data) for code, arg, data in ops]


# CASES

def case_workload(lanes):
    cfg = reference_config()
    rng = random.Random(101)
    ops = config_ops(cfg)
    # Even occasions are offered back to back, the worst input timing for the combine count. The odd ones pause
    # before their last beat, as at the equalizer's symbol rate, and their count is compared exactly.
    ops += traffic(cfg, lanes, uniform_llrs(rng), 7, back_to_back=(0, 2, 4, 6))
    ops += status_ops(STATUS_ALL + [REG_ID])
    return ops, True


def pruning_config(lanes, ops_without_thresholds, factor):
    """Threshold steps as a fraction of the typical metric a repetition, per aggregation level."""
    model = Combiner(lanes)
    run_ops(model, ops_without_thresholds)
    per_level = {code: [] for code in range(5)}
    for record in model.pass_log:
        for (slot, c), (reps, metric) in record["combined"].items():
            per_level[model.config.cand_al[c]].append(metric / reps)
    return [min(65535, int(factor * statistics.median(values))) if values else 0
            for code, values in sorted(per_level.items())]


def first_metrics(lanes, ops):
    """Metric of every hypothesis after its first repetition, by aggregation level."""
    model = Combiner(lanes)
    run_ops(model, ops)
    per_level = {code: set() for code in range(5)}
    for record in model.pass_log:
        for (slot, c), (reps, metric) in record["combined"].items():
            if reps == 1:
                per_level[model.config.cand_al[c]].add(metric)
    return per_level


def on_boundary(steps, metrics, keep_levels):
    """Moves each step onto the nearest first-repetition metric. At the levels in keep_levels that hypothesis
    meets the threshold exactly and stays live, at the others it misses it by one and is pruned."""
    result = []
    for code, step in enumerate(steps):
        if not metrics[code]:
            result.append(step)
            continue
        nearest = min(sorted(metrics[code]), key=lambda metric: abs(metric - step))
        result.append(nearest if code in keep_levels else nearest + 1)
    return result


def case_pruning(lanes):
    cfg = reference_config()
    occasions = 8
    data = faded_llrs(cfg, random.Random(202), occasions)
    body = traffic(cfg, lanes, data, occasions) + status_ops(STATUS_ALL)
    metrics = first_metrics(lanes, config_ops(reference_config()) + body)
    for factor in (1.0, 0.9, 1.1, 0.8, 1.2, 0.7, 1.3):
        steps = pruning_config(lanes, config_ops(reference_config()) + body, factor)
        cfg.thr_step = on_boundary(steps, metrics, keep_levels=(1, 3))
        ops = config_ops(cfg) + body
        model = Combiner(lanes)
        run_ops(model, ops)
        at_rep = [reps for record in model.pass_log for (_, _, reps) in record["pruned"]]
        if at_rep.count(1) >= 3 and at_rep.count(2) >= 3 and model.counters["released"] >= 8:
            return ops, True
    raise ModelError("no threshold gives both pruned and surviving hypotheses")


def case_al1(lanes):
    cfg = Config(enable=1, dur=2, rb12=3, interleaved=0, reps=5, period=2, rq_shift=3)
    placement = [(0, e) for e in range(2, 10)] + [(1, e) for e in (2, 4, 6, 8)] + [(2, 4)]
    for c, (code, first) in enumerate(placement):
        cfg.cand_en[c], cfg.cand_al[c], cfg.cand_first[c] = 1, code, first
    occasions = 9
    data = faded_llrs(cfg, random.Random(303), occasions, levels=(1, 4, 10, 31))
    ops = config_ops(cfg) + traffic(cfg, lanes, data, occasions) + status_ops(STATUS_ALL)
    return ops, True


def case_reconfig(lanes):
    first = Config(enable=1, dur=3, rb12=2, interleaved=1, size_code=2, n_shift=3, reps=2, period=2, rq_shift=0)
    for c, (code, cce) in enumerate(hashed_candidates(first.n_cce, [2, 3, 2, 1, 0], key=0x1F3)):
        first.cand_en[c], first.cand_al[c], first.cand_first[c] = 1, code, cce
    second = Config(enable=1, dur=1, rb12=6, interleaved=1, size_code=1, n_shift=5, reps=3, period=1, rq_shift=3)
    for c, (code, cce) in enumerate(hashed_candidates(second.n_cce, [3, 2, 2, 1, 0], key=0x6B1)):
        second.cand_en[c + 4], second.cand_al[c + 4], second.cand_first[c + 4] = 1, code, cce
    rng = random.Random(404)

    # Some occasions follow on without a pause, so that a first beat arrives while the previous pass runs and a
    # release is interrupted by the next pass.
    ops = config_ops(first) + traffic(first, lanes, uniform_llrs(rng), 6, gaps={0: 0, 1: 0, 4: 0})
    ops += status_ops([REG_OCCASIONS, REG_RELEASED, REG_COMMITS])

    # The added configurations draw their own data and keep an even number of occasions, so the last one
    # finds the buffer halves and data it had before.
    extra = random.Random(405)

    # Sixteen candidates on two symbols, each occasion 300 cycles after the last. In the release the read issue
    # catches up with the word locator once with three words located, four lanes free and room for a fourth
    # word in the packing buffer. It must stop at the third, because the fourth entry is stale.
    third = Config(enable=1, dur=2, rb12=4, interleaved=0, n_shift=8, reps=4, period=4, rq_shift=3)
    placement = [(0, 9), (0, 11), (0, 14), (0, 1), (0, 3), (0, 6), (1, 10), (1, 12), (1, 14), (1, 2), (1, 4),
                 (1, 6), (2, 12), (2, 4), (3, 0), (4, 0)]
    for c, (code, cce) in enumerate(placement):
        third.cand_en[c], third.cand_al[c], third.cand_first[c] = 1, code, cce
    ops += config_ops(third) + traffic(third, lanes, uniform_llrs(extra), 4, exact=False,
                                       gaps={n: 300 for n in range(4)}, slot_base=300)
    ops += status_ops([REG_OCCASIONS, REG_RELEASED, REG_COMMITS])

    # One PRB group on three symbols, filled with AL4 candidates. With the last symbol back to back, phase A
    # runs past the last beat even with the ingress holds; the odd occasions pause and are compared exactly.
    fourth = Config(enable=1, dur=3, rb12=1, interleaved=0, reps=2, period=2, rq_shift=1)
    for c, cce in enumerate([0, 2, 1, 0, 2, 2, 1, 1, 0, 2, 0, 1, 2]):
        fourth.cand_en[c], fourth.cand_al[c], fourth.cand_first[c] = 1, 2, cce
    ops += measured(config_ops(fourth), late=True)
    ops += traffic(fourth, lanes, uniform_llrs(extra), 4, slot_base=1500, back_to_back=(0, 2))
    ops += status_ops([REG_OCCASIONS, REG_RELEASED, REG_COMMITS])

    # The largest CORESET, 36 CCEs, every one covered, so the buffer is read up to position 491 in both halves.
    fifth = Config(enable=1, dur=3, rb12=6, interleaved=1, size_code=1, n_shift=7, reps=2, period=2, rq_shift=2)
    for c, (code, cce) in enumerate(hashed_candidates(fifth.n_cce, [0, 4, 4, 2, 2], key=0x5D3)):
        fifth.cand_en[c], fifth.cand_al[c], fifth.cand_first[c] = 1, code, cce
    require(all(fifth.check(lanes).cover), "a CCE of the largest CORESET is not covered")
    ops += measured(config_ops(fifth)) + traffic(fifth, lanes, uniform_llrs(extra), 4, slot_base=700)
    ops += status_ops([REG_OCCASIONS, REG_RELEASED, REG_COMMITS])

    ops += config_ops(second) + traffic(second, lanes, uniform_llrs(rng), 5, gaps={0: 0, 2: 0}, slot_base=1000)
    ops += status_ops(STATUS_ALL + [REG_CORESET, REG_REPETITION])
    return ops, False


def case_hold(lanes, held_occasions, hold_gap=HOLD_START_GAP):
    """The decoder is held from `hold_gap` cycles after the first release's last occasion until after
    `held_occasions` more occasions."""
    cfg = reference_config()
    rng = random.Random(500 + held_occasions)
    source = uniform_llrs(rng)
    ops = config_ops(cfg)
    ops += traffic(cfg, lanes, source, 3, exact=False)
    ops += occasion_ops(cfg, 3, slot_number(3), source, 0)
    ops += [encode_op(OP_GAP, 0, hold_gap), encode_op(OP_DEC_HOLD, 0, 1), encode_op(OP_GAP, 0, RELEASE_GAP)]
    for n in range(4, 4 + held_occasions):
        ops += occasion_ops(cfg, n, slot_number(n), source, 0)
        if n < 3 + held_occasions:
            ops.append(encode_op(OP_GAP, 0, RELEASE_GAP))

    # two releases are queued when the decoder comes back
    ops += [encode_op(OP_GAP, 0, HOLD_START_GAP), encode_op(OP_DEC_HOLD, 0, 0),
            encode_op(OP_GAP, 0, 3 * RELEASE_GAP)]
    ops += traffic(cfg, lanes, source, 1, first=4 + held_occasions, exact=False)
    return ops + status_ops(STATUS_ALL), False


def case_reset(lanes):
    cfg = Config(enable=1, dur=2, rb12=1, interleaved=1, size_code=0, n_shift=1, reps=2, period=1, rq_shift=1)
    for c, (code, first) in enumerate([(0, 0), (0, 3), (1, 0), (1, 2), (2, 0)]):
        cfg.cand_en[c], cfg.cand_al[c], cfg.cand_first[c] = 1, code, first
    rng = random.Random(606)
    gaps = {n: 600 for n in range(3)}
    ops = config_ops(cfg) + traffic(cfg, lanes, uniform_llrs(rng), 3, gaps=gaps)
    return ops + status_ops(STATUS_ALL + [REG_ID]), True


def changed_writes(cfg, ring):
    """Ring writes of the registers that differ from `ring`, which is updated."""
    ops = []
    for address, value in cfg.registers():
        if ring.get(address, 0) != value:
            ops.append(encode_op(OP_RING_WRITE, address, value))
            ring[address] = value
    return ops


def split_occasion(ops, beats):
    """Splits an occasion's operations after its first `beats` beats."""
    seen = 0
    for index, op in enumerate(ops):
        if seen == beats:
            return ops[:index], ops[index:]
        seen += op[0] == OP_BEAT
    raise ModelError("occasion shorter than the split")


def case_commit_live(lanes):
    """Commits requested while hypotheses are live: early in an occasion, in its last symbol, while a release
    streams, with no hypothesis live but an occasion partly in the buffer, and in mid-occasion of a one-symbol
    CORESET. Every configuration has 162 beats an occasion, so the occasion size stays fixed while its layout
    changes."""
    configs = []
    shapes = [
        dict(dur=2, rb12=3, interleaved=1, size_code=1, n_shift=2, reps=3, period=1, rq_shift=1),
        dict(dur=3, rb12=2, interleaved=0, reps=2, period=1, rq_shift=2),
        dict(dur=1, rb12=6, interleaved=1, size_code=2, n_shift=5, reps=4, period=1, rq_shift=0),
        dict(dur=2, rb12=3, interleaved=0, reps=1, period=2, rq_shift=2),
        dict(dur=3, rb12=2, interleaved=1, size_code=0, n_shift=1, reps=2, period=1, rq_shift=1),
        dict(dur=1, rb12=6, interleaved=0, reps=2, period=1, rq_shift=1),
    ]
    levels = [[2, 2, 2, 1, 0], [3, 2, 1, 1, 0], [0, 2, 2, 1, 0], [4, 2, 0, 1, 0], [2, 1, 2, 1, 0],
              [1, 1, 1, 0, 0]]
    for index, (shape, counts) in enumerate(zip(shapes, levels)):
        cfg = Config(enable=1, **shape)
        offset = 3 * index
        for c, (code, first) in enumerate(hashed_candidates(cfg.n_cce, counts, key=0x3C1 + 97 * index)):
            cand = (c + offset) % 16
            cfg.cand_en[cand], cfg.cand_al[cand], cfg.cand_first[cand] = 1, code, first
        configs.append(cfg)
    configs[1].thr_step[1] = 3460
    rng = random.Random(707)
    source = uniform_llrs(rng)
    ring = {}
    occasion = [0]

    def occasion_at(cfg):
        ops = occasion_ops(cfg, occasion[0], slot_number(occasion[0]), source, phase_a_gap(cfg, lanes))
        occasion[0] += 1
        return ops

    def run(cfg, count):
        ops = []
        for _ in range(count):
            ops += occasion_at(cfg) + [encode_op(OP_GAP, 0, RELEASE_GAP)]
        return ops

    def hold_gap(cfg):
        # The next first beat arrives after the last decision, so no hypothesis is live then, and while the
        # release of that decision still streams, so the ingress has to hold it until the load.
        return cfg.check(lanes).combine_cycles() + 64

    def request_in(cfg, beats):
        head, tail = split_occasion(occasion_at(cfg), beats)
        return head + [encode_op(OP_COMMIT_REQUEST)] + tail

    first, second, third, fourth, fifth, sixth = configs
    phase_a = (first.dur - 1) * first.symbol_words
    ops = changed_writes(first, ring) + [encode_op(OP_COMMIT)]

    # early in an occasion, two starts live, and a write while the registers are locked
    ops += run(first, 4) + changed_writes(second, ring)
    head, tail = split_occasion(occasion_at(first), 12)
    require(12 + 8 < phase_a, "request too close to the pass start")
    ops += head + [encode_op(OP_COMMIT_REQUEST), encode_op(OP_RING_WRITE, REG_REQUANT, 3)] + tail
    ops += [encode_op(OP_GAP, 0, RELEASE_GAP)] + occasion_at(first) + [encode_op(OP_GAP, 0, hold_gap(first))]

    # in the last symbol, after the pass has started and opened its start
    ops += run(second, 2) + changed_writes(third, ring)
    phase_a = (second.dur - 1) * second.symbol_words
    ops += request_in(second, phase_a + 20) + [encode_op(OP_GAP, 0, RELEASE_GAP)]
    ops += occasion_at(second) + [encode_op(OP_GAP, 0, hold_gap(second))]

    # while a release streams, three starts still live
    ops += run(third, 3) + changed_writes(fourth, ring)
    ops += occasion_at(third) + [encode_op(OP_GAP, 0, hold_gap(third) - 20), encode_op(OP_COMMIT_REQUEST, 1),
                                  encode_op(OP_GAP, 0, RELEASE_GAP)]
    ops += run(third, 2) + occasion_at(third) + [encode_op(OP_GAP, 0, hold_gap(third))]

    # nothing live, an occasion partly in the buffer
    ops += run(fourth, 1) + changed_writes(sixth, ring)
    ops += request_in(fourth, 40) + [encode_op(OP_GAP, 0, RELEASE_GAP)]

    # one symbol, mid-occasion with two starts live
    ops += run(sixth, 3) + changed_writes(fifth, ring)
    ops += request_in(sixth, 40) + [encode_op(OP_GAP, 0, RELEASE_GAP)]
    ops += occasion_at(sixth) + [encode_op(OP_GAP, 0, hold_gap(sixth))]

    ops += run(fifth, 3)
    ops += status_ops(STATUS_ALL + [REG_REQUANT, REG_REPETITION])
    return ops, False


def mark_loads(ops, lanes):
    """Puts a load mark after the operation at which the model takes a commit requested during traffic. Its data
    is the number of output beats decided before the load."""
    if not any(op[0] == OP_COMMIT_REQUEST for op in ops):
        return ops
    model = Combiner(lanes)
    result = []
    requested = False
    for op in ops:
        if op[0] == OP_COMMIT_REQUEST:
            require(not requested, "commit requested while one is pending")
            requested = True
        elif requested:
            require(op[0] in (OP_BEAT, OP_GAP, OP_RING_WRITE), "operation %02x while a commit is pending" % op[0])
        run_ops(model, [op])
        result.append(op)
        if requested and not model.commit_pending:
            result.append(encode_op(OP_COMMIT_LOAD, 0, len(model.output)))
            requested = False
    require(not requested, "a requested commit is never loaded")
    return result


CASES = {
    "workload": case_workload,
    "pruning": case_pruning,
    "al1": case_al1,
    "reconfig": case_reconfig,
    "hold1": lambda lanes: case_hold(lanes, 1),
    "hold2": lambda lanes: case_hold(lanes, 2, HOLD_EARLY_GAP),
    "reset": case_reset,
    "commit_live": case_commit_live,
}


# EXPECTED VALUES

def status_value(register, counters, timing, ring):
    released = timing["released"]
    values = {
        REG_OCCASIONS: counters["occasions"] & 0xFF,
        REG_OCCASIONS + 1: (counters["occasions"] >> 8) & 0xFF,
        REG_RELEASED: released & 0xFF,
        REG_RELEASED + 1: (released >> 8) & 0xFF,
        REG_PRUNED: counters["pruned"] & 0xFF,
        REG_PRUNED + 1: (counters["pruned"] >> 8) & 0xFF,
        REG_TRUNCATED: min(timing["truncated"], 255),
        REG_COMMITS: counters["commits"] & 0xFF,
        REG_ID: ID_VALUE,
    }
    if register in values:
        return values[register]
    require(register < 0x40, "no expected value for register %#x" % register)
    return ring[register]


def build(name, lanes):
    ops, exact = CASES[name](lanes)

    # An exact case measures every configuration, the others only those of marked commits. Exact marks are
    # dropped where nothing is measured.
    kept = []
    measuring = False
    for code, arg, data in ops:
        if code == OP_COMMIT:
            arg |= COMMIT_MEASURED if exact else 0
            measuring = bool(arg & COMMIT_MEASURED)
        elif code == OP_COMMIT_REQUEST:
            measuring = False
        elif code == OP_BEAT and not measuring:
            arg = 0
        kept.append((code, arg, data))
    ops = mark_loads(kept + [encode_op(OP_END)], lanes)

    # A commit carries its configuration's beats an occasion and, where measured, its exact combine count.
    model = Combiner(lanes)
    events = []
    loaded = []
    for op in ops:
        events += run_ops(model, [op])
        require(not (op[0] == OP_COMMIT and model.commit_pending), name + ": commit waits for traffic")
        if op[0] == OP_COMMIT:
            count = model.layout.combine_cycles() if op[1] & COMMIT_MEASURED else 0
            require(count < 1 << 16 and model.config.beats < 1 << 16, name + ": commit data too wide")
            op = (op[0], op[1], model.config.beats | (count << 16))
        loaded.append(op)
    ops = loaded
    simple = SimpleCombiner()
    run_ops(simple, ops)
    require(model.output == simple.output, name + ": the two computations disagree on the stream")
    for key in simple.counters:
        require(model.counters[key] == simple.counters[key], name + ": counters disagree")

    fast = release_timeline(ops, events, 1.0)
    slow = release_timeline(ops, events, SLOW_DECODER)
    require(fast["cut"] == slow["cut"], name + ": cut releases depend on the decoder rate")
    held = any(op[0] == OP_DEC_HOLD for op in ops)
    require(held or not fast["cut"], name + ": a release is cut without a held decoder")

    # status values at each read, replayed alongside the functional run
    result = []
    status_index = 0
    for op, event in zip(ops, events):
        if op[0] == OP_STATUS:
            register = op[1]
            timing = fast["statuses"][status_index]
            if register in (REG_RELEASED, REG_RELEASED + 1):
                require(timing["released"] == slow["statuses"][status_index]["released"],
                        name + ": released count depends on the decoder rate")
            if register == REG_TRUNCATED:
                require(timing["truncated"] == slow["statuses"][status_index]["truncated"],
                        name + ": truncated count depends on the decoder rate")
            op = encode_op(OP_STATUS, register, status_value(register, event[1], timing, event[2]))
            status_index += 1
        result.append(op)

    layouts = {id(record["layout"]): record["layout"] for record in model.pass_log}
    beats_per_occasion = {layout.cfg.beats for layout in layouts.values()}

    # passes with their exact mark and the commit in force
    passes = []
    commit = (0, 0)
    for op, event in zip(ops, events):
        if op[0] == OP_COMMIT:
            commit = (op[1], op[2] >> 16)
        elif op[0] == OP_COMMIT_REQUEST:
            commit = (0, 0)
        if event and event[0] == "end":
            passes.append((op[1] & EXACT_MARK, commit, event[1]["layout"]))
    require(len(passes) == len(fast["combine"]), name + ": timeline passes differ")

    # At one beat a cycle, a marked occasion must end phase A before its last beat, so that its count is exact.
    # An unmarked one of a measured configuration must not, or it would not test a late phase A.
    late_flags = iter(fast["phase_a_late"])
    fast["late_estimates"] = []
    late_wanted = {}
    for (mark, (flags, count), layout), cycles in zip(passes, fast["combine"]):
        late = next(late_flags) if layout.rows_a else False
        if not flags & COMMIT_MEASURED:
            continue
        require(count == layout.combine_cycles(), name + ": pass of another configuration than its commit")
        if mark:
            require(not late, name + ": phase A still running at a marked last beat")
            require(cycles == count, name + ": combine count of a marked occasion varies")
        else:
            require(late, name + ": phase A ends before the last beat of an unmarked occasion")
            fast["late_estimates"].append(cycles)
        if flags & COMMIT_LATE:
            late_wanted[id(layout)] = late_wanted.get(id(layout), False) or not mark
    require(next(late_flags, None) is None, name + ": timeline passes differ")
    require(all(late_wanted.values()), name + ": a configuration that must run phase A late has no unmarked pass")

    first_commit = next((op for op in ops if op[0] == OP_COMMIT), (OP_COMMIT, 0, 0))
    combine = first_commit[2] >> 16
    beats = beats_per_occasion.pop() if len(beats_per_occasion) == 1 else 0
    meta = [len(result), len(model.output), combine, beats, model.pass_count, L_REL]
    return result, model, meta, fast


def write_case(folder, ops, model, meta):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "ops.hex"), "w") as handle:
        handle.writelines("%020x\n" % op_word(op) for op in ops)
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.writelines("%040x\n" % expect_word(beat) for beat in model.output)
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        handle.writelines("%08x\n" % value for value in meta)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected results.")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES), help=", ".join(CASES))
    args = parser.parse_args()
    for name in args.cases:
        if name not in CASES:
            parser.error("no case named " + name)

    saturated = {"sum": 0, "output": 0}
    for name in args.cases:
        ops, model, meta, timing = build(name, args.lanes)
        write_case(os.path.join(args.out, name), ops, model, meta)
        late = timing["late_estimates"]
        estimate = ("  back to back about %d" % max(late)) if late else ""
        print("%-9s ops %5d  beats %5d  combine %3d%s  occasions %2d  releases %2d  saturated %4d %4d  cut %s" % (
            name, meta[0], meta[1], meta[2], estimate, meta[4], model.release_count, model.saturations["sum"],
            model.saturations["output"], timing["cut"] or "none"))
        for kind in saturated:
            saturated[kind] += model.saturations[kind]
    require(len(args.cases) < len(CASES) or all(saturated.values()), "no case saturates a sum or an output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
