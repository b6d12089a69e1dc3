#!/usr/bin/env python3
import filecmp
import os
import random
import sys
import tempfile
import traceback

import gen_cases
from constants import L_REL
from scmb_model import (
    Combiner, Config, Layout, ModelError, SimpleCombiner, config_ops, encode_op, reference_config,
    release_timeline, require, run_ops, word_phases, MAX_K, OP_COMMIT_REQUEST, OP_DRAIN, OP_END, OP_RING_WRITE,
    REG_REQUANT,
    SUPPORTED_LANES,
)

RANDOM_CONFIGS = 50


def compare(ops, lanes):
    model = Combiner(lanes)
    events = run_ops(model, ops)
    simple = SimpleCombiner()
    run_ops(simple, ops)
    require(len(model.output) == len(simple.output), "stream lengths differ")
    for index, (a, b) in enumerate(zip(model.output, simple.output)):
        require(a == b, "beat %d differs: %s against %s" % (index, a, b))
    for key, value in simple.counters.items():
        require(model.counters[key] == value, "counter %s differs" % key)
    return model, events


def reference_ops(lanes, occasions=7):
    cfg = reference_config()
    ops = config_ops(cfg)
    ops += gen_cases.traffic(cfg, lanes, gen_cases.uniform_llrs(random.Random(7)), occasions)
    return ops + [encode_op(OP_DRAIN), encode_op(OP_END)]


# REFERENCE SEARCH SPACE

def check_reference():
    outputs = {}
    for lanes in SUPPORTED_LANES:
        model, _ = compare(reference_ops(lanes), lanes)
        outputs[lanes] = model.output
        layout = model.layout
        timing_a = layout.timing["A"]
        timing_b = layout.timing["B"]
        reads = sum(timing_a.reads) + sum(timing_b.reads)
        cycles = timing_a.cycles + timing_b.cycles
        back_to_back = back_to_back_combine(lanes)
        release = next(record["release"] for record in model.pass_log if record["release"])
        print("reference, %d lanes" % lanes)
        print("  K %d  RA %d  RB %d  rows %d of %d" % (layout.k_total, layout.rows_a, layout.rows_b,
                                                     layout.rows_a + layout.rows_b, layout.depth))
        print("  phase A  %3d cycles  %3d buffer reads  %.2f a cycle" % (
            timing_a.cycles, sum(timing_a.reads), sum(timing_a.reads) / timing_a.cycles))
        print("  phase B  %3d cycles  %3d buffer reads  %.2f a cycle" % (
            timing_b.cycles, sum(timing_b.reads), sum(timing_b.reads) / timing_b.cycles))
        print("  pass     %3d cycles  %3d buffer reads  %.2f a cycle, peak %d" % (
            cycles, reads, reads / cycles, max(timing_a.reads + timing_b.reads)))
        print("  combine_cycles %d (phase A ended before the last beat), at most %d with the last symbol "
              "back to back (ingress holds left out)"
              % (layout.combine_cycles(), back_to_back))
        print("  release %d beats, %d lane read cycles, latency %d" % (
            len(release["beats"]), release["read_cycles"], L_REL))
    require(outputs[8] == outputs[16] == outputs[20], "stream depends on the lane count")


def back_to_back_combine(lanes):
    cfg = reference_config()
    ops = config_ops(cfg)
    ops += gen_cases.traffic(cfg, lanes, gen_cases.uniform_llrs(random.Random(8)), 2, exact=False)
    ops += [encode_op(OP_DRAIN), encode_op(OP_END)]
    model = Combiner(lanes)
    events = run_ops(model, ops)
    return max(release_timeline(ops, events, 1.0)["combine"])


# COMBINE GOAL
# Every lane count at both input timings, except the listed misses. A listed miss must still miss, so that
# the list stays true.

COMBINE_GOAL = 230
LISTED_MISSES = {
    (8, "back to back"): "phase A has 264 rows at 8 lanes, so it runs far past the 108 beats of the last symbol",
}


def check_combine_goal():
    figures = []
    for lanes in SUPPORTED_LANES:
        rate = reference_config().check(lanes).combine_cycles()
        for timing, cycles in (("equalizer rate", rate), ("back to back", back_to_back_combine(lanes))):
            figures.append("%d lanes %s %d" % (lanes, timing, cycles))
            if (lanes, timing) in LISTED_MISSES:
                require(cycles > COMBINE_GOAL, "listed miss at %d lanes %s now meets the goal" % (lanes, timing))
            else:
                require(cycles <= COMBINE_GOAL, "combine cycles %d over %d at %d lanes, %s" % (
                    cycles, COMBINE_GOAL, lanes, timing))
    return ", ".join(figures)


# WORD PHASES

def check_phases():
    expected = {
        3: ([0, 1, 2, 3, 7, 8, 9, 10], [4, 5, 6, 11, 12, 13]),
        2: ([0, 1, 5, 9, 10], [2, 3, 4, 6, 7, 8, 11, 12, 13]),
        1: ([], list(range(14))),
    }
    for dur, lists in expected.items():
        require(word_phases(dur) == lists, "word phases for %d symbols" % dur)


# COMMIT WHILE BUSY

def check_commit_pending():
    first = reference_config()
    second = reference_config()
    second.dur, second.rb12, second.reps = 2, 3, 2
    second.cand_en = [1] * 8 + [0] * 8
    second.cand_al = [0] * 16
    second.cand_first = list(range(16))
    rng = random.Random(9)
    source = gen_cases.uniform_llrs(rng)
    ops = config_ops(first) + gen_cases.traffic(first, 16, source, 6)
    ops += config_ops(second)
    ops += [encode_op(OP_RING_WRITE, REG_REQUANT, 3)]
    ops += gen_cases.traffic(first, 16, source, 3, first=6)
    ops += gen_cases.traffic(second, 16, source, 4, first=9)
    ops += [encode_op(OP_DRAIN), encode_op(OP_END)]
    model, _ = compare(ops, 16)
    opened = [record["opened"] for record in model.pass_log]
    require(opened[6:9] == [None, None, None], "a start opened while the commit was pending")
    require(model.counters["commits"] == 2 and model.config.dur == 2, "pending commit never loaded")
    require(model.config.rq_shift == first.rq_shift, "a write was taken while the registers were locked")
    require(opened[9] == 0, "first start after the load")


def check_commit_one_symbol():
    first = Config(enable=1, dur=1, rb12=6, reps=2, period=1)
    for c, code in enumerate((0, 1, 2)):
        first.cand_en[c], first.cand_al[c] = 1, code
    second = Config(enable=1, dur=1, rb12=6, reps=1, period=1)
    second.cand_en[0] = 1
    source = gen_cases.uniform_llrs(random.Random(11))
    ops = config_ops(first) + gen_cases.traffic(first, 16, source, 3, exact=False)
    head, tail = gen_cases.split_occasion(gen_cases.occasion_ops(first, 3, 3, source, 0), 40)
    ops += config_ops(second)[:-1] + head + [encode_op(OP_COMMIT_REQUEST)] + tail
    ops += gen_cases.traffic(first, 16, source, 2, first=4, exact=False)
    ops += [encode_op(OP_DRAIN), encode_op(OP_END)]
    model, _ = compare(ops, 16)
    opened = [record["opened"] for record in model.pass_log]

    # the pass of a one-symbol occasion starts at its first beat, before the request
    require(opened[:5] == [0, 1, 2, 3, None], "start of a one-symbol occasion blocked by a later request")
    require(model.counters["commits"] == 2 and model.config.reps == 1, "pending commit never loaded")


# STORE SIZE

def blocks_config(dur, k_total):
    cfg = Config(enable=1, dur=dur, rb12=6, reps=1, period=1)
    level_code = min(4, (cfg.n_cce.bit_length() - 1))
    c = 0
    while k_total > 0:
        while (1 << level_code) > k_total:
            level_code -= 1
        cfg.cand_en[c], cfg.cand_al[c], cfg.cand_first[c] = 1, level_code, 0
        k_total -= 1 << level_code
        c += 1
        require(c <= 16, "too many blocks for sixteen candidates")
    return cfg


def check_store_limit():
    for lanes in SUPPORTED_LANES:
        over = False
        for dur in (1, 2, 3):
            layout = Layout(blocks_config(dur, MAX_K[lanes]), lanes)
            require(layout.rows_a + layout.rows_b <= layout.depth, "largest legal K does not fit")
            layout = Layout(blocks_config(dur, MAX_K[lanes] + 1), lanes)
            over = over or layout.rows_a + layout.rows_b > layout.depth
        require(over, "K limit is not tight at %d lanes" % lanes)


# RANDOM CONFIGURATIONS

def random_config(rng, lanes):
    cfg = Config(enable=1, dur=rng.randint(1, 3), rb12=rng.randint(1, 6))
    n = cfg.n_cce
    cfg.interleaved = rng.randint(0, 1)
    cfg.size_code = rng.choice([code for code, size in enumerate((2, 3, 6)) if n % size == 0])
    cfg.n_shift = rng.randrange(n)
    cfg.period = rng.randint(1, 4)
    cfg.reps = rng.randint(1, min(15, 4 * cfg.period))
    cfg.rq_shift = rng.randint(0, 3)
    k_total = 0
    for c in sorted(rng.sample(range(16), rng.randint(1, 16))):
        code = rng.choice([a for a in range(5) if (1 << a) <= n])
        level = 1 << code
        if k_total + level > MAX_K[lanes]:
            continue
        if rng.random() < 0.7:
            first = level * rng.randrange(n // level)
        else:
            first = rng.randrange(n - level + 1)
        cfg.cand_en[c], cfg.cand_al[c], cfg.cand_first[c] = 1, code, first
        k_total += level
    if rng.random() < 0.5:
        cfg.thr_step = [int(rng.uniform(0, 14) * 108 * (1 << code)) for code in range(5)]
    return cfg


def check_random(index):
    rng = random.Random(1000 + index)
    lanes = rng.choice(SUPPORTED_LANES)
    cfg = random_config(rng, lanes)
    layout = cfg.check(lanes)
    occasions = min(cfg.reps + 2 * cfg.period + 3, 24)
    source = gen_cases.uniform_llrs(rng)
    if rng.random() < 0.5:
        source = gen_cases.faded_llrs(cfg, rng, occasions)
    ops = config_ops(cfg) + gen_cases.traffic(cfg, lanes, source, occasions)
    ops += [encode_op(OP_DRAIN), encode_op(OP_END)]
    model, events = compare(ops, lanes)
    timeline = release_timeline(ops, events, 1.0)
    require(not timeline["cut"], "release cut without a held decoder")
    require(not any(timeline["phase_a_late"]), "phase A still running at the last beat")
    require(set(timeline["combine"]) == {layout.combine_cycles()}, "combine count varies")
    return "%2d lanes dur %d rb12 %d %s K %2d rows %3d R %d P %d  pruned %3d released %3d combine %3d" % (
        lanes, cfg.dur, cfg.rb12, "ilv%d" % cfg.interleaver_size if cfg.interleaved else "flat",
        layout.k_total, layout.rows_a + layout.rows_b, cfg.reps, cfg.period,
        model.counters["pruned"], model.counters["released"], layout.combine_cycles())


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def check_cases_current():
    committed = os.path.join(gen_cases.REPOSITORY, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for name in gen_cases.CASES:
            ops, model, meta, _ = gen_cases.build(name, 16)
            gen_cases.write_case(os.path.join(scratch, name), ops, model, meta)
            for file in ("ops.hex", "expect.hex", "meta.hex"):
                require(filecmp.cmp(os.path.join(scratch, name, file), os.path.join(committed, name, file),
                                    shallow=False), "%s/%s is out of date" % (name, file))

    # read back as the testbench does, bit fields taken from the file format
    for name in gen_cases.CASES:
        folder = os.path.join(committed, name)
        words = read_hex(os.path.join(folder, "ops.hex"))
        expected = read_hex(os.path.join(folder, "expect.hex"))
        meta = read_hex(os.path.join(folder, "meta.hex"))
        require(meta[0] == len(words) and meta[1] == len(expected), name + ": counts in meta.hex")
        require(words[-1] >> 72 == OP_END, name + ": last operation is not END")
        simple = SimpleCombiner()
        run_ops(simple, [(word >> 72, (word >> 64) & 0xFF, word & (2 ** 64 - 1)) for word in words])
        require(len(simple.output) == len(expected), name + ": beat count")
        for word, (release_id, desc, last, llrs) in zip(expected, simple.output):
            require(word >> 144 == release_id and (word >> 112) & 0xFFFFFFFF == desc, name + ": descriptor")
            require((word >> 96) & 0xFFFF == last, name + ": last flag")
            require(all(((word >> (6 * i)) & 63) == llrs[i] & 63 for i in range(16)), name + ": LLRs")


def main():
    checks = [("phases", check_phases), ("reference", check_reference), ("combine", check_combine_goal),
              ("store limit", check_store_limit),
              ("commit", check_commit_pending), ("commit dur 1", check_commit_one_symbol)]
    checks += [("random %d" % i, lambda i=i: check_random(i)) for i in range(RANDOM_CONFIGS)]
    checks.append(("case files", check_cases_current))
    passed = failed = 0
    for name, check in checks:
        try:
            note = check()
            passed += 1
            if note:
                print("%-10s %s" % (name, note))
        except (ModelError, AssertionError, OSError):
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(limit=3)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
