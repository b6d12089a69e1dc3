import itertools
import math
from collections import deque
from dataclasses import dataclass, field

from constants import G_LAT, L_B0, D_END, D_EMPTY, L_REL

# SIZES
CANDIDATES = 16
START_SLOTS = 4
WORDS_PER_CCE = 14
LLRS_PER_CCE = 108
LLRS_PER_PRB = 18
MAX_CCE = 36
BUFFER_MACROS = 4
BUFFER_DEPTH = 256
INTERLEAVER_SIZES = (2, 3, 6)
SUPPORTED_LANES = (8, 16, 20)
MAX_K = {8: 73, 16: 72, 20: 91}
READ_AHEAD = 10          # beats a release reads past a held stream, two in the output skid buffer and 32 quads packed

# OPERATION CODES
OP_END = 0x00
OP_RING_WRITE = 0x01
OP_COMMIT = 0x02
OP_BEAT = 0x03
OP_GAP = 0x04
OP_DRAIN = 0x05
OP_STATUS = 0x06
OP_DEC_HOLD = 0x07
OP_COMMIT_REQUEST = 0x08
OP_COMMIT_LOAD = 0x09

# REGISTER ADDRESSES
REG_ID = 0x00
REG_CTRL = 0x01
REG_CORESET = 0x02
REG_INTERLEAVE = 0x03
REG_SHIFT = 0x04
REG_REPETITION = 0x05
REG_REQUANT = 0x06
REG_THRESHOLD = 0x08
REG_CANDIDATE = 0x20
REG_OCCASIONS = 0x50
REG_RELEASED = 0x52
REG_PRUNED = 0x54
REG_TRUNCATED = 0x56
REG_COMMITS = 0x57
ID_VALUE = 0x5C


class ModelError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ModelError(message)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def llrs_of_word(data):
    return [to_signed(data >> (6 * i), 6) for i in range(8)]


def pack_llrs(values):
    word = 0
    for i, value in enumerate(values):
        require(-32 <= value <= 31, "LLR out of range")
        word |= (value & 63) << (6 * i)
    return word


# CONFIGURATION

@dataclass
class Config:
    enable: int = 0
    dur: int = 0
    rb12: int = 0
    interleaved: int = 0
    size_code: int = 0
    n_shift: int = 0
    reps: int = 0
    period: int = 0
    rq_shift: int = 0
    thr_step: list = field(default_factory=lambda: [0] * 5)
    cand_en: list = field(default_factory=lambda: [0] * CANDIDATES)
    cand_first: list = field(default_factory=lambda: [0] * CANDIDATES)
    cand_al: list = field(default_factory=lambda: [0] * CANDIDATES)

    @property
    def n_cce(self):
        return 2 * self.dur * self.rb12

    @property
    def symbol_llrs(self):
        return 216 * self.rb12

    @property
    def symbol_words(self):
        return 27 * self.rb12

    @property
    def beats(self):
        return self.dur * self.symbol_words

    @property
    def symbol_stride(self):
        # Padded so that symbol s starts on buffer macro s mod 4.
        return self.symbol_words + (1 - self.symbol_words) % BUFFER_MACROS

    @property
    def interleaver_size(self):
        return INTERLEAVER_SIZES[self.size_code]

    def aggregation(self, c):
        return 1 << self.cand_al[c]

    def enabled_candidates(self):
        return [c for c in range(CANDIDATES) if self.cand_en[c]]

    def registers(self):
        writes = [
            (REG_CORESET, self.dur | (self.rb12 << 4)),
            (REG_INTERLEAVE, self.interleaved | (self.size_code << 1)),
            (REG_SHIFT, self.n_shift),
            (REG_REPETITION, self.reps | (self.period << 4)),
            (REG_REQUANT, self.rq_shift),
        ]
        for code in range(5):
            writes.append((REG_THRESHOLD + 2 * code, self.thr_step[code] & 0xFF))
            writes.append((REG_THRESHOLD + 2 * code + 1, self.thr_step[code] >> 8))
        for c in range(CANDIDATES):
            writes.append((REG_CANDIDATE + 2 * c, self.cand_first[c] | (self.cand_en[c] << 7)))
            writes.append((REG_CANDIDATE + 2 * c + 1, self.cand_al[c]))
        writes.append((REG_CTRL, self.enable))
        return writes

    @classmethod
    def from_registers(cls, regs):
        cfg = cls()
        cfg.enable = regs[REG_CTRL] & 1
        cfg.dur = regs[REG_CORESET] & 3
        cfg.rb12 = (regs[REG_CORESET] >> 4) & 7
        cfg.interleaved = regs[REG_INTERLEAVE] & 1
        cfg.size_code = (regs[REG_INTERLEAVE] >> 1) & 3
        cfg.n_shift = regs[REG_SHIFT] & 0x3F
        cfg.reps = regs[REG_REPETITION] & 0xF
        cfg.period = regs[REG_REPETITION] >> 4
        cfg.rq_shift = regs[REG_REQUANT] & 3
        cfg.thr_step = [regs[REG_THRESHOLD + 2 * a] | (regs[REG_THRESHOLD + 2 * a + 1] << 8)
                        for a in range(5)]
        cfg.cand_en = [regs[REG_CANDIDATE + 2 * c] >> 7 for c in range(CANDIDATES)]
        cfg.cand_first = [regs[REG_CANDIDATE + 2 * c] & 0x3F for c in range(CANDIDATES)]
        cfg.cand_al = [regs[REG_CANDIDATE + 2 * c + 1] & 7 for c in range(CANDIDATES)]
        return cfg

    def check(self, lanes):
        require(self.enable == 1, "block not enabled")
        require(1 <= self.dur <= 3, "dur out of range")
        require(1 <= self.rb12 <= 6, "rb12 out of range")
        require(self.n_cce <= MAX_CCE, "CORESET too large")
        if self.interleaved:
            require(self.size_code <= 2, "bad interleaver size code")
            require(self.n_cce % self.interleaver_size == 0, "interleaver size does not divide N_CCE")
        require(self.n_shift < self.n_cce, "n_shift not reduced")
        require(1 <= self.reps <= 15 and 1 <= self.period <= 15, "R or P out of range")
        require(self.reps <= 4 * self.period, "R exceeds 4 P")
        for c in self.enabled_candidates():
            require(self.cand_al[c] <= 4, "AL code out of range")
            require(self.cand_first[c] + self.aggregation(c) <= self.n_cce, "candidate beyond CORESET")
        layout = Layout(self, lanes)
        require(layout.k_total <= MAX_K[lanes], "more CCE blocks than the store takes")
        require(layout.rows_a + layout.rows_b <= layout.depth, "rows do not fit a bank")
        return layout


def reference_config():
    """The reference search space: 24 CCEs, 16 candidates a start, four starts."""
    cfg = Config(enable=1, dur=3, rb12=4, interleaved=1, size_code=0, n_shift=0,
                 reps=4, period=1, rq_shift=2)
    placement = hashed_candidates(cfg.n_cce, [2, 6, 5, 2, 1], key=0x2A5D)
    for c, (code, first) in enumerate(placement):
        cfg.cand_en[c] = 1
        cfg.cand_al[c] = code
        cfg.cand_first[c] = first
    return cfg


def hashed_candidates(n_cce, counts, key):
    """First CCEs by the NR search-space hash, with Y stepped once a level; one level never overlaps itself."""
    placement = []
    y = key
    for code, count in enumerate(counts):
        y = (39827 * y) % 65537
        level = 1 << code
        positions = n_cce // level
        require(count <= positions, "too many candidates for the level")
        for m in range(count):
            index = (y + (m * n_cce) // (level * count)) % positions
            placement.append((code, level * index))
    return placement


# CORESET GEOMETRY

def bundle_of_cce(cfg, e):
    if not cfg.interleaved:
        return e
    size = cfg.interleaver_size
    columns = cfg.n_cce // size
    r = e % size
    c = e // size
    return (r * columns + c + cfg.n_shift) % cfg.n_cce


def segment_start(cfg, bundle, symbol):
    return symbol * cfg.symbol_llrs + LLRS_PER_CCE * bundle // cfg.dur


def segment_words(cfg, bundle, symbol):
    first = segment_start(cfg, bundle, symbol)
    last = first + LLRS_PER_CCE // cfg.dur - 1
    return list(range(first // 8, last // 8 + 1))


def cce_llr_position(cfg, bundle, m):
    j = m // LLRS_PER_PRB
    k = m % LLRS_PER_PRB
    symbol = j % cfg.dur
    return segment_start(cfg, bundle, symbol) + (j // cfg.dur) * LLRS_PER_PRB + k


def buffer_position(cfg, beat):
    """Word position of an occasion's beat in the CORESET buffer: macro position % 4, address position // 4."""
    symbol, offset = divmod(beat, cfg.symbol_words)
    return symbol * cfg.symbol_stride + offset


def word_phases(dur):
    phase_a, phase_b = [], []
    for q in range(WORDS_PER_CCE):
        real = range(8 * q, min(8 * q + 8, LLRS_PER_CCE))
        last_symbol = any((m // LLRS_PER_PRB) % dur == dur - 1 for m in real)
        (phase_b if last_symbol else phase_a).append(q)
    return phase_a, phase_b


def lane_of(col, row, lanes):
    return (col + row) % lanes


# PASS SEQUENCE AND STORAGE LAYOUT

class Layout:
    def __init__(self, cfg, lanes):
        require(lanes in SUPPORTED_LANES, "unsupported lane count")
        self.cfg = cfg
        self.lanes = lanes
        self.groups_per_row = lanes // 4
        self.depth = 512 if lanes == 8 else 256
        self.phase_list = dict(zip("AB", word_phases(cfg.dur)))
        self.phase_of_word = {}
        self.index_in_phase = {}
        for phase, words in self.phase_list.items():
            for qi, q in enumerate(words):
                self.phase_of_word[q] = phase
                self.index_in_phase[q] = qi

        self.cover = []
        for e in range(cfg.n_cce):
            self.cover.append([c for c in cfg.enabled_candidates()
                               if cfg.cand_first[c] <= e < cfg.cand_first[c] + cfg.aggregation(c)])
        self.k_prefix = []
        total = 0
        for e in range(cfg.n_cce):
            self.k_prefix.append(total)
            total += len(self.cover[e])
        self.k_total = total
        self.rank = {(c, e): r for e in range(cfg.n_cce) for r, c in enumerate(self.cover[e])}

        gpr = self.groups_per_row
        self.rows_a = -(-len(self.phase_list["A"]) * total // gpr)
        self.rows_b = -(-len(self.phase_list["B"]) * total // gpr)
        self.base = {"A": 0, "B": gpr * self.rows_a}
        self.first_row = {"A": 0, "B": self.rows_a}
        self.row_count = {"A": self.rows_a, "B": self.rows_b}

        # group table
        self.group_item = {}
        for phase in "AB":
            n_phase = len(self.phase_list[phase])
            for e in range(cfg.n_cce):
                for rank, c in enumerate(self.cover[e]):
                    for qi, q in enumerate(self.phase_list[phase]):
                        group = self.base[phase] + n_phase * (self.k_prefix[e] + rank) + qi
                        require(group not in self.group_item, "two items on one group")
                        self.group_item[group] = (phase, e, c, q)

        # rows as issued
        self.rows = {}
        self.row_cces = {}
        for phase in "AB":
            rows = []
            for row in range(self.first_row[phase], self.first_row[phase] + self.row_count[phase]):
                words = []
                cces = set()
                for col in range(lanes):
                    index = row * lanes + col
                    item = self.group_item.get(index // 4)
                    lane = lane_of(col, row, lanes)
                    if item is None:
                        words.append((lane, row, None))
                        continue
                    require(item[0] == phase, "row mixes phases")
                    words.append((lane, row, (index % 4, item[2], item[1], item[3])))
                    cces.add(item[1])
                rows.append(words)
                self.row_cces[row] = sorted(cces)
            self.rows[phase] = rows
        self.timing = {phase: simulate_phase(self, phase) for phase in "AB"}

    def location(self, slot, c, e, q):
        """Lane and bank row of word q of block (slot, c, e), straight from the formula."""
        phase = self.phase_of_word[q]
        n_phase = len(self.phase_list[phase])
        group = self.base[phase] + n_phase * (self.k_prefix[e] + self.rank[(c, e)]) + self.index_in_phase[q]
        index = 4 * group + slot
        row = index // self.lanes
        col = index % self.lanes
        return lane_of(col, row, self.lanes), row

    def cce_words(self, phase, e):
        symbols = range(self.cfg.dur - 1) if phase == "A" else range(self.cfg.dur)
        bundle = bundle_of_cce(self.cfg, e)
        words = []
        for symbol in symbols:
            words.extend(segment_words(self.cfg, bundle, symbol))
        return words

    def combine_cycles(self):
        if self.k_total == 0:
            return D_EMPTY
        return L_B0 + self.timing["B"].last_row + D_END


# GATHER AND ROW ISSUE

class PhaseTiming:
    def __init__(self):
        self.row_issue = []
        self.reads = []
        self.read_log = {}
        self.last_row = -1

    @property
    def cycles(self):
        return self.last_row + 1


def simulate_phase(layout, phase, reader=None):
    """Cycle by cycle gather and row issue of one phase; cycle 0 is the gather start."""
    timing = PhaseTiming()
    rows = layout.rows[phase]
    if not rows:
        return timing
    first_row = layout.first_row[phase]
    cce_list = [e for e in range(layout.cfg.n_cce) if layout.cover[e]]
    word_lists = [layout.cce_words(phase, e) for e in cce_list]
    for words in word_lists:
        per_macro = [0] * BUFFER_MACROS
        for word in words:
            per_macro[buffer_position(layout.cfg, word) % BUFFER_MACROS] += 1
        require(max(per_macro) <= -(-len(words) // BUFFER_MACROS), "a CCE's words crowd one buffer macro")
    position = {e: i for i, e in enumerate(cce_list)}
    row_uses = [[position[e] for e in layout.row_cces[first_row + r]] for r in range(len(rows))]
    last_use = {}
    for r, uses in enumerate(row_uses):
        for i in uses:
            last_use[i] = r

    ready_at = {}
    released_at = {}
    slots = [None, None]
    loading = None
    loaded_words = 0
    next_load = 0
    previous_last_read = -1
    row_position = 0
    cycle = 0
    while row_position < len(rows):
        require(cycle < 100000, "phase does not finish")

        # gather
        reads = 0
        if loading is None and next_load < len(cce_list) and cycle > previous_last_read:
            for s in range(2):
                holder = slots[s]
                if holder is None or released_at.get(holder, cycle) < cycle:
                    slots[s] = next_load
                    loading = next_load
                    loaded_words = 0
                    next_load += 1
                    timing.read_log[cce_list[loading]] = {}
                    break
        if loading is not None:
            words = word_lists[loading]
            macros = set()
            while loaded_words < len(words) and reads < 4:
                word = words[loaded_words]
                macro = buffer_position(layout.cfg, word) % BUFFER_MACROS
                if macro in macros:
                    break
                macros.add(macro)
                timing.read_log[cce_list[loading]][word] = reader(word) if reader else cycle
                loaded_words += 1
                reads += 1
            if loaded_words == len(words):
                ready_at[loading] = cycle + G_LAT
                previous_last_read = cycle
                loading = None
        timing.reads.append(reads)

        # row issue
        uses = row_uses[row_position]
        if all(ready_at.get(i, math.inf) <= cycle for i in uses):
            for i in uses:
                require(i in slots, "row uses a CCE outside the window")
                if last_use[i] == row_position:
                    released_at[i] = cycle
            timing.row_issue.append(cycle)
            row_position += 1
        cycle += 1
    timing.last_row = timing.row_issue[-1]
    return timing


# HYPOTHESIS TABLE

class Entry:
    __slots__ = ("live", "reps", "deadline", "metric", "metric_acc")

    def __init__(self):
        self.live = 0
        self.reps = 0
        self.deadline = 0
        self.metric = 0
        self.metric_acc = 0

    def open(self):
        self.live = 1
        self.reps = 0
        self.deadline = 0
        self.metric = 0
        self.metric_acc = 0


def threshold(cfg, c, reps):
    return cfg.thr_step[cfg.cand_al[c]] * reps


def descriptor(cfg, c, slot, reps, slot_index):
    return (c | (cfg.cand_al[c] << 4) | (cfg.cand_first[c] << 7) | (slot << 13)
            | (reps << 15) | (slot_index << 19))


def release_beats(cfg, release_id, released, slot, reps, slot_index, sums_of, stats=None):
    """Beats of one release; sums_of(c, e) gives the 108 soft sums of CCE e of candidate c."""
    beats = []
    for c in released:
        values = []
        for e in range(cfg.cand_first[c], cfg.cand_first[c] + cfg.aggregation(c)):
            shifted = [s >> cfg.rq_shift for s in sums_of(c, e)]
            values.extend(saturate(s, 6) for s in shifted)
            if stats is not None:
                stats["output"] += sum(1 for s in shifted if not -32 <= s <= 31)
        desc = descriptor(cfg, c, slot, reps, slot_index)
        count = -(-len(values) // 16)
        values.extend([0] * (16 * count - len(values)))
        for b in range(count):
            beats.append((release_id, desc, int(b == count - 1), values[16 * b:16 * b + 16]))
    return beats


# BLOCK MODEL (STORAGE AS BUILT)

class Combiner:
    def __init__(self, lanes=16):
        self.lanes = lanes
        self.ring = [0] * 256
        self.ring[REG_ID] = ID_VALUE
        self.config = Config()
        self.layout = None
        self.layouts = {}
        self.table = {(s, c): Entry() for s in range(START_SLOTS) for c in range(CANDIDATES)}
        self.counters = {"occasions": 0, "released": 0, "pruned": 0, "commits": 0}
        self.occasion = 0
        self.ingress_occasion = 0
        self.beat_index = 0
        self.slot_index = 0
        self.buffer = [[None] * BUFFER_DEPTH for _ in range(BUFFER_MACROS)]
        self.occasion_words = set()
        self.banks = [[[None] * 512 for _ in range(2)] for _ in range(lanes)]
        self.sel = [0] * lanes
        self.pass_count = 0
        self.release_count = 0
        self.output = []
        self.pass_log = []
        self.read_counts = []
        self.saturations = {"sum": 0, "output": 0}
        self.release_words = set()
        self.release_pass = -2
        self.commit_pending = False
        self.start_blocked = False

    # ring and commit

    def ring_write(self, address, value):
        require(address != REG_ID and address < 0x40, "write to a read-only register")
        if not self.commit_pending:
            self.ring[address] = value & 0xFF

    def idle(self):
        live = any(entry.live for entry in self.table.values())
        return not live and self.beat_index == 0

    def commit(self):
        self.commit_pending = True
        self.load_if_idle()

    def load_if_idle(self):
        if not self.commit_pending or not self.idle():
            return
        self.commit_pending = False
        cfg = Config.from_registers(self.ring)
        key = tuple(self.ring[:0x40])
        if key not in self.layouts:
            self.layouts[key] = cfg.check(self.lanes)
        self.layout = self.layouts[key]
        self.config = cfg
        self.occasion = 0
        self.counters["commits"] += 1

    # ingress

    def beat(self, data):
        cfg = self.config
        require(cfg.enable, "beat while the block is disabled")
        w = self.beat_index
        if w == 0:
            self.slot_index = (data >> 52) & 0x7FF
        half = 128 * (self.ingress_occasion % 2)
        position = buffer_position(cfg, w)
        require(position // BUFFER_MACROS < 128, "occasion beyond its buffer half")
        require(position not in self.occasion_words, "buffer word written twice in one occasion")
        self.occasion_words.add(position)
        self.buffer[position % BUFFER_MACROS][half + position // BUFFER_MACROS] = data
        self.beat_index += 1
        event = None
        # A start is opened when its pass starts, so a commit requested later in the occasion does not block it.
        # A one-symbol pass starts at the first beat.
        if cfg.dur > 1 and self.beat_index == (cfg.dur - 1) * cfg.symbol_words:
            event = ("phase_a", self.layout)
            self.start_blocked = self.commit_pending
        if cfg.dur == 1 and self.beat_index == 1:
            self.start_blocked = self.commit_pending
        if self.beat_index == cfg.beats:
            event = ("end", self.combine_pass())
            self.beat_index = 0
            self.occasion_words = set()
            self.ingress_occasion += 1
            self.occasion += 1
            self.load_if_idle()
        return event

    def buffer_read(self, word):
        require(word < self.config.beats, "read beyond the occasion")
        half = 128 * (self.ingress_occasion % 2)
        position = buffer_position(self.config, word)
        data = self.buffer[position % BUFFER_MACROS][half + position // BUFFER_MACROS]
        require(data is not None, "read of an unwritten buffer word")
        return data

    # combine pass

    def combine_pass(self):
        cfg = self.config
        layout = self.layout
        opened = None
        if self.occasion % cfg.period == 0 and not self.start_blocked:
            opened = (self.occasion // cfg.period) % START_SLOTS
            for c in cfg.enabled_candidates():
                self.table[(opened, c)].open()
        prune = {}
        for (s, c), entry in self.table.items():
            prune[(s, c)] = bool(entry.live and entry.reps >= 1 and entry.metric < threshold(cfg, c, entry.reps))

        # A release may still read its words during the next pass, never in the one after.
        self.release_words = self.release_words if self.pass_count == self.release_pass + 1 else set()
        reads = {}
        writes = {}
        live_words = 0
        buffer_reads = 0
        for phase in "AB":
            timing = simulate_phase(layout, phase, reader=self.buffer_read)
            require(timing.row_issue == layout.timing[phase].row_issue, "gather timing depends on data")
            buffer_reads += sum(timing.reads)
            for row in layout.rows[phase]:
                seen = set()
                for lane, address, item in row:
                    require(lane not in seen, "two words of one row in one lane")
                    seen.add(lane)
                    if item is None:
                        continue
                    slot, c, e, q = item
                    require(layout.location(slot, c, e, q) == (lane, address), "location formula disagrees")
                    entry = self.table[(slot, c)]
                    if not entry.live or prune[(slot, c)]:
                        continue
                    llrs = self.window_llrs(timing.read_log[e], e, q)
                    tag = (slot, c, e, q)
                    if entry.reps == 0:
                        new = llrs
                    else:
                        stored = self.banks[lane][self.sel[lane]][address]
                        require(stored is not None and stored[1] == tag and stored[2] == self.pass_count - 1,
                                "accumulator read finds another word")
                        reads[(lane, address)] = reads.get((lane, address), 0) + 1
                        exact = [a + b for a, b in zip(stored[0], llrs)]
                        new = [saturate(value, 8) for value in exact]
                        self.saturations["sum"] += sum(1 for value in exact if value != saturate(value, 8))
                    require((lane, 1 - self.sel[lane], address) not in self.release_words,
                            "pass writes a word of the open release")
                    self.banks[lane][1 - self.sel[lane]][address] = (new, tag, self.pass_count)
                    writes[(lane, address)] = writes.get((lane, address), 0) + 1
                    entry.metric_acc += sum(abs(v) for v in new)
                    live_words += 1
                require(len(seen) == self.lanes, "a lane has no word in a row")
        require(all(n == 1 for n in reads.values()), "lane word read twice in a pass")
        require(all(n == 1 for n in writes.values()), "lane word written twice in a pass")
        require(len(writes) == live_words, "live word count mismatch")
        self.read_counts.append(buffer_reads)

        # decisions
        released = []
        pruned = []
        combined = {}
        release_slot = None
        for (s, c), entry in sorted(self.table.items()):
            if not entry.live:
                continue
            if prune[(s, c)]:
                entry.live = 0
                pruned.append((s, c, entry.reps))
                continue
            entry.reps += 1
            entry.deadline += 1
            entry.metric = entry.metric_acc
            entry.metric_acc = 0
            combined[(s, c)] = (entry.reps, entry.metric)
            if entry.deadline == cfg.reps:
                entry.live = 0
                require(release_slot in (None, s), "two slots reach a deadline in one pass")
                release_slot = s
                released.append(c)
        self.sel = [1 - s for s in self.sel]
        self.counters["occasions"] += 1
        self.counters["pruned"] += len(pruned)

        release = None
        self.release_words = set()
        if released:
            reps = self.table[(release_slot, released[0])].reps
            beats = release_beats(cfg, self.release_count, released, release_slot, reps, self.slot_index,
                                  lambda c, e: self.stored_sums(release_slot, c, e), self.saturations)
            self.release_pass = self.pass_count
            release = {"id": self.release_count, "pass": self.pass_count, "candidates": released,
                       "beats": beats, "read_cycles": self.release_read_cycles(release_slot, released)}
            self.release_count += 1
            self.output.extend(beats)
            self.counters["released"] += len(released)
        record = {"pass": self.pass_count, "occasion": self.occasion, "opened": opened, "pruned": pruned,
                  "release": release, "layout": layout, "combined": combined}
        self.pass_log.append(record)
        self.pass_count += 1
        return record

    def window_llrs(self, window, e, q):
        cfg = self.config
        bundle = bundle_of_cce(cfg, e)
        llrs = []
        for m in range(8 * q, 8 * q + 8):
            if m >= LLRS_PER_CCE:
                llrs.append(0)
                continue
            position = cce_llr_position(cfg, bundle, m)
            require(position // 8 in window, "gather did not read a needed word")
            llrs.append(to_signed(window[position // 8] >> (6 * (position % 8)), 6))
        return llrs

    def stored_sums(self, slot, c, e):
        sums = []
        for q in range(WORDS_PER_CCE):
            lane, address = self.layout.location(slot, c, e, q)
            self.release_words.add((lane, self.sel[lane], address))
            stored = self.banks[lane][self.sel[lane]][address]
            require(stored is not None and stored[1] == (slot, c, e, q) and stored[2] == self.pass_count,
                    "release reads another word")
            if q == WORDS_PER_CCE - 1:
                require(stored[0][4:] == [0, 0, 0, 0], "pad sums are not zero")
                sums.extend(stored[0][:4])
            else:
                sums.extend(stored[0])
        return sums

    def release_read_cycles(self, slot, released):
        """Read cycles of a release: up to four words a cycle, one a lane, stopping at a lane conflict."""
        cycles = 0
        for c in released:
            lanes = [self.layout.location(slot, c, e, q)[0]
                     for e in range(self.config.cand_first[c], self.config.cand_first[c] + self.config.aggregation(c))
                     for q in range(WORDS_PER_CCE)]
            position = 0
            while position < len(lanes):
                used = set()
                while position < len(lanes) and len(used) < 4 and lanes[position] not in used:
                    used.add(lanes[position])
                    position += 1
                cycles += 1
        return cycles


# BLOCK MODEL (PER HYPOTHESIS SUMS)

class SimpleCombiner:
    """Second computation: sums kept per hypothesis, LLRs found through the REG numbering."""

    def __init__(self):
        self.ring = [0] * 256
        self.config = None
        self.occasion = 0
        self.stream = []
        self.slot_index = 0
        self.hypotheses = {}
        self.counters = {"occasions": 0, "released": 0, "pruned": 0, "commits": 0}
        self.release_count = 0
        self.output = []
        self.pending = False
        self.start_blocked = False

    def ring_write(self, address, value):
        if not self.pending:
            self.ring[address] = value & 0xFF

    def commit(self):
        self.pending = True
        if not self.hypotheses and not self.stream:
            self.load()

    def load(self):
        self.pending = False
        self.config = Config.from_registers(self.ring)
        self.occasion = 0
        self.counters["commits"] += 1

    def interleaver(self):
        cfg = self.config
        n = cfg.n_cce
        if not cfg.interleaved:
            return list(range(n))
        size = cfg.interleaver_size
        columns = n // size
        matrix = [[None] * columns for _ in range(size)]
        for x in range(n):
            matrix[x % size][x // size] = x
        order = [x for row in matrix for x in row]
        table = [0] * n
        for position, x in enumerate(order):
            table[x] = (position + cfg.n_shift) % n
        return table

    def cce_llrs(self, e):
        cfg = self.config
        bundle = self.interleaver()[e]
        values = []
        for j in range(6):
            reg = 6 * bundle + j
            symbol = reg % cfg.dur
            prb = reg // cfg.dur
            start = symbol * LLRS_PER_PRB * 12 * cfg.rb12 + LLRS_PER_PRB * prb
            values.extend(self.stream[start:start + LLRS_PER_PRB])
        return values

    def beat(self, data):
        if not self.stream:
            self.slot_index = (data >> 52) & 0x7FF
        self.stream.extend(llrs_of_word(data))
        cfg = self.config
        if len(self.stream) == 8 * max(cfg.dur - 1, 1) * cfg.symbol_words:
            if cfg.dur > 1:
                self.start_blocked = self.pending
        if cfg.dur == 1 and len(self.stream) == 8:
            self.start_blocked = self.pending
        if len(self.stream) == 8 * cfg.beats:
            self.combine()
            self.stream = []
            self.occasion += 1
            if self.pending and not self.hypotheses:
                self.load()

    def combine(self):
        cfg = self.config
        if self.occasion % cfg.period == 0 and not self.start_blocked:
            slot = (self.occasion // cfg.period) % START_SLOTS
            for c in cfg.enabled_candidates():
                self.hypotheses[(slot, c)] = {"reps": 0, "metric": 0, "sums": None}
        released = []
        release_slot = None
        for (slot, c) in sorted(self.hypotheses):
            h = self.hypotheses[(slot, c)]
            if h["reps"] >= 1 and h["metric"] < cfg.thr_step[cfg.cand_al[c]] * h["reps"]:
                del self.hypotheses[(slot, c)]
                self.counters["pruned"] += 1
                continue
            llrs = []
            for e in range(cfg.cand_first[c], cfg.cand_first[c] + cfg.aggregation(c)):
                llrs.extend(self.cce_llrs(e))
            if h["sums"] is None:
                h["sums"] = llrs
            else:
                h["sums"] = [max(-128, min(127, a + b)) for a, b in zip(h["sums"], llrs)]
            h["reps"] += 1
            h["metric"] = sum(abs(v) for v in h["sums"])
            if h["reps"] == cfg.reps:
                released.append(c)
                release_slot = slot
        self.counters["occasions"] += 1
        if released:
            def sums_of(c, e):
                offset = LLRS_PER_CCE * (e - cfg.cand_first[c])
                return self.hypotheses[(release_slot, c)]["sums"][offset:offset + LLRS_PER_CCE]
            self.output.extend(release_beats(cfg, self.release_count, released, release_slot, cfg.reps,
                                             self.slot_index, sums_of))
            for c in released:
                del self.hypotheses[(release_slot, c)]
            self.release_count += 1
            self.counters["released"] += len(released)


# OPERATIONS

def encode_op(op, arg=0, data=0):
    return (op, arg, data)


def config_ops(cfg):
    writes = [encode_op(OP_RING_WRITE, address, value) for address, value in cfg.registers()]
    return writes + [encode_op(OP_COMMIT)]


def make_beat(llrs, symbol, slot_index):
    return pack_llrs(llrs) | (symbol << 48) | ((slot_index & 0x7FF) << 52)


def run_ops(model, ops):
    """Functional run; returns the model event of every op (None for most)."""
    events = []
    for op, arg, data in ops:
        event = None
        if op == OP_RING_WRITE:
            model.ring_write(arg, data & 0xFF)
        elif op in (OP_COMMIT, OP_COMMIT_REQUEST):
            model.commit()
        elif op == OP_BEAT:
            event = model.beat(data)
        elif op == OP_STATUS:
            event = ("status", dict(model.counters), list(model.ring))
        events.append(event)
        if op == OP_END:
            break
    return events


# RELEASE TIMELINE

def release_timeline(ops, events, rate):
    """Coarse cycle timeline of the op list: beats at one a cycle, decoder taking `rate` beats a cycle.

    Gives the releases cut by the rule of the second pass, the candidates whose last beat is delivered, and the
    combine cycles seen with this input timing.
    """
    time = 0
    hold = False
    passes = []
    queue = deque()
    counts = {"released": 0, "truncated": 0}
    cut_ids = []
    last_decision = -1
    phase_a_late = []
    combine = []
    state = {"cycle": 0}

    def active(cycle):
        return any(p["start"] <= cycle <= p["decision"] for p in passes)

    # Beats read before a cut are still delivered, so a candidate whose last beat was read by then counts.
    def cut(release):
        counts["truncated"] += 1
        cut_ids.append(release["id"])
        ends = release["ends"]
        require(not any(release["read"] - 2 < end <= release["read"] + 1 for end in ends[release["counted"]:]),
                "a candidate of a cut release ends too near the read position")
        while release["counted"] < len(ends) and ends[release["counted"]] <= release["read"]:
            release["counted"] += 1
            counts["released"] += 1

    def advance(until):
        for cycle in range(state["cycle"], until):
            for p in passes:
                if p["start"] == cycle:
                    for release in list(queue):
                        if release["pass"] <= p["pass"] - 2:
                            cut(release)
                            queue.remove(release)
            if not queue or active(cycle):
                continue
            release = queue[0]
            if cycle < release["ready"]:
                continue
            release["read"] = min(release["ends"][-1], release["delivered"] + READ_AHEAD)
            if hold:
                continue
            release["delivered"] += rate
            ends = release["ends"]
            while release["counted"] < len(ends) and release["delivered"] >= ends[release["counted"]] - 1e-9:
                release["counted"] += 1
                counts["released"] += 1
            if release["counted"] == len(ends):
                queue.popleft()
                if queue:
                    queue[0]["ready"] = max(queue[0]["ready"], cycle + 1)
        state["cycle"] = max(state["cycle"], until)

    def settle(reason):
        limit = state["cycle"] + 200000
        while queue or state["cycle"] <= last_decision:
            require(not hold, reason + " while the decoder is held")
            require(state["cycle"] < limit, reason + " does not finish")
            advance(state["cycle"] + 1)
        return state["cycle"]

    pending = None
    pass_number = 0
    first_beat = True
    statuses = []
    previous = None
    for (op, arg, data), event in zip(ops, events):
        if op == OP_BEAT:
            time += 1
            advance(time)
            if first_beat and pass_number >= 2:
                require(passes[pass_number - 2]["decision"] < time, "occasion arrives before its buffer half is free")
            first_beat = False
            if event and event[0] == "phase_a" and event[1].rows_a:
                pending = {"pass": pass_number, "start": max(time + L_B0, last_decision + 1),
                           "decision": math.inf}
                passes.append(pending)
            if event and event[0] == "end":
                record = event[1]
                layout = record["layout"]
                if layout.k_total == 0:
                    pending = {"pass": pass_number, "start": time, "decision": time + D_EMPTY}
                    passes.append(pending)
                elif layout.rows_a:
                    a_end = pending["start"] + layout.timing["A"].last_row
                    phase_a_late.append(a_end + 1 > time + L_B0)
                    phase_b = max(time + L_B0, a_end + 1)
                    pending["decision"] = phase_b + layout.timing["B"].last_row + D_END
                else:
                    phase_b = max(time + L_B0, last_decision + 1)
                    pending = {"pass": pass_number, "start": phase_b,
                               "decision": phase_b + layout.timing["B"].last_row + D_END}
                    passes.append(pending)
                require(pending["pass"] == record["pass"], "timeline lost a pass")
                pass_number += 1
                last_decision = pending["decision"]
                combine.append(last_decision - time)
                release = record["release"]
                if release:
                    queue.append({"id": release["id"], "pass": record["pass"], "ready": last_decision + L_REL,
                                  "ends": list(itertools.accumulate(candidate_sizes(release["beats"]))),
                                  "counted": 0, "delivered": 0.0, "read": 0})
                pending = None
                first_beat = True
        elif op == OP_GAP:
            time += data
            advance(time)
        elif op == OP_DEC_HOLD:
            advance(time)
            hold = bool(data & 1)
        elif op == OP_DRAIN:
            time = settle("drain")
        elif op in (OP_COMMIT, OP_COMMIT_LOAD):
            time = settle("commit")
        elif op == OP_STATUS:
            require(previous in (OP_DRAIN, OP_STATUS), "status read without a drain before it")
            statuses.append(dict(counts))
        previous = op
    return {"released": counts["released"], "truncated": counts["truncated"], "cut": cut_ids, "statuses": statuses,
            "phase_a_late": phase_a_late, "combine": combine}


def candidate_sizes(beats):
    sizes = []
    count = 0
    for beat in beats:
        count += 1
        if beat[2]:
            sizes.append(count)
            count = 0
    return sizes


# FILE FORMATS

def expect_word(beat):
    release_id, desc, last, llrs = beat
    llr_bits = 0
    for i, value in enumerate(llrs):
        llr_bits |= (value & 63) << (6 * i)
    return (release_id << 144) | (desc << 112) | (last << 96) | llr_bits


def op_word(op):
    code, arg, data = op
    return (code << 72) | (arg << 64) | data
