#!/usr/bin/env python3
"""Write the testbench inputs in tests/cases from the reference model.

Run from the project root: python3 model/make_cases.py
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsm_model as model

CASES = "tests/cases"
COMMAND = "python3 model/make_cases.py"

OP_WRITE = 0x1
OP_END = 0xF
FLAG_HOLD = 0x1
FLAG_MARK = 0x2
FLAG_END = 0xF
KIND_MATCH = 0x1
KIND_END = 0x2


# rule sets

AC_PATTERNS = [
    (1, "he"), (2, "she"), (3, "his"), (4, "hers"), (6, "get"), (8, "post"),
    (9, "http"), (10, "select"), (11, "from"), (12, "where"), (13, "err"),
    (14, "error"), (15, "or"), (16, "ab"), (17, "abab"), (18, "bab"),
]

DIGITS = "0123456789"
LETTERS = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ"


def token_lane():
    """Digits, words and spaces, with every-byte matches on digit runs."""
    symbols = [DIGITS, LETTERS, " ", "#"]
    other, digit, letter, space, hash_class = range(5)
    start, number, word, suffix, gap, number_gap, mark, unit = range(8)

    def row(state):
        after_digit = state in (number, unit)
        after_letter = state in (word, suffix)
        targets = [0] * 5
        targets[other] = start
        targets[digit] = unit if after_letter else number
        targets[letter] = suffix if after_digit else word
        targets[space] = number_gap if after_digit else gap
        targets[hash_class] = mark
        return targets

    transitions = [row(state) for state in range(8)]
    state_ids = {
        number: [100, 101],
        suffix: [102, 103, 104],
        number_gap: [105, 106, 107, 108],
        mark: [110, 111, 112, 113, 114, 115],
        unit: [9, 100],
    }
    return model.class_lane(symbols, transitions, state_ids)


def rules_w():
    lanes = [model.literal_lane(AC_PATTERNS), token_lane()]
    return lanes


STALL_IDS = {
    "a": (list(range(200, 209)), []),
    "b": (list(range(210, 214)), []),
    "c": (list(range(220, 223)), list(range(223, 226))),
    "d": (list(range(230, 238)), list(range(238, 242))),
    "e": (list(range(245, 250)), []),
    "f": (list(range(250, 254)), list(range(254, 258))),
    "g": ([], list(range(260, 272))),
    "h": ([300], [300]),
    "p": ([5], []),
    "q": ([7], []),
    "r": ([], [7, 5]),
    "v": (([400, 401, 402, 403], (1,)), []),
    "k": (list(range(280, 289)), list(range(290, 296))),
}
HEAVY = "ABCDEFGHIJKLMNOPQR"


def rules_s():
    symbols = list(STALL_IDS) + list(HEAVY)
    lane_ids = [{}, {}]
    for index, symbol in enumerate(STALL_IDS):
        for lane in range(2):
            entry = STALL_IDS[symbol][lane]
            if entry:
                lane_ids[lane][index + 1] = entry
    for index, symbol in enumerate(HEAVY):
        state = len(STALL_IDS) + index + 1
        lane_ids[0][state] = [1000 + 4 * index + j for j in range(4)]
        lane_ids[1][state] = [2000 + 4 * index + j for j in range(4)]
    return [model.direct_lane(symbols, lane_ids[0]), model.direct_lane(symbols, lane_ids[1])]


BIG_SYMBOLS = ["x", "y", "z", "a", "b", "c", "d"]

# first list word and count of states 2 to 7, which reuse state 1's list words
BIG_SHARED = {2: (0, 4), 3: (0, 1024), 4: (0, 1), 5: (0, 2), 6: (0, 3), 7: (1, 6)}


def rules_big(base=0):
    """1,024 IDs in state 1 of each lane, from base on.

    The other states list parts of the same words. State 3 lists all of them,
    so that a record can meet every ID a second time, and states 4 to 7 end
    inside a word whose later slots are valid.
    """
    lanes = [model.direct_lane(BIG_SYMBOLS, {1: list(range(base, base + 1024))}),
             model.direct_lane(BIG_SYMBOLS, {1: list(range(base + 1024, base + 2048))})]
    for lane in lanes:
        for state, (first, count) in BIG_SHARED.items():
            lane.first[state] = first
            lane.count[state] = count
    return lanes


CHAIN_STATES = 96
CHAIN_IDS = [3000, 3001, 3002, 3003]


def chain_lane(parity):
    """Each ``*`` enters the next state of a chain of CHAIN_STATES, and every other byte stays.

    A state whose number has the given parity lists one of CHAIN_IDS. Every
    other state lists a single slot whose valid bit is 0, so that it sends no
    ID and its list word is dropped.
    """
    transitions = [[state, min(state + 1, CHAIN_STATES)] for state in range(CHAIN_STATES + 1)]
    lane = model.class_lane(["*"], transitions, {})
    valid_words = []
    for pattern_id in CHAIN_IDS:
        lane.set_ids(1, [pattern_id])
        valid_words.append(lane.first[1])
    lane.set_ids(1, [CHAIN_IDS[0]], invalid_slots=(0,))
    invalid_word = lane.first[1]
    for state in range(1, CHAIN_STATES + 1):
        if state % 2 == parity:
            lane.first[state] = valid_words[(state // 2) % len(CHAIN_IDS)]
        else:
            lane.first[state] = invalid_word
        lane.count[state] = 1
    return lane


def rules_chain():
    """Both lanes step on ``*``, and exactly one of them sends an ID on each such byte."""
    return [chain_lane(1), chain_lane(0)]


ROW_SYMBOLS = "ABCDEFGHIJKLMNO"
COLUMN_SYMBOLS = "abcdefghijklmnop"


def rules_v():
    """All 256 states, state 16h + l, with every other byte re-entering the state it is in.

    Symbol h of ROW_SYMBOLS enters state 16(h + 1) from any state, and symbol l of
    COLUMN_SYMBOLS enters column l of the current row. Lane 0 gives each state four IDs
    of its own, one list word each. Lane 1 gives every state the same six IDs, two list
    words, so each first entry stalls the tile for one cycle.
    """
    symbols = list(ROW_SYMBOLS) + list(COLUMN_SYMBOLS)
    transitions = []
    for state in range(256):
        row = [state]
        row += [16 * (h + 1) for h in range(len(ROW_SYMBOLS))]
        row += [16 * (state // 16) + l for l in range(len(COLUMN_SYMBOLS))]
        transitions.append(row)
    own = model.class_lane(symbols, transitions, {state: [4 * state + j for j in range(4)] for state in range(256)})
    shared = model.class_lane(symbols, transitions, {0: list(range(1024, 1030))})
    shared.first = [0] * 256
    shared.count = [6] * 256
    shared.states_used = 256
    return [own, shared]


# records and beats

def beats_of(data, layout, rng):
    """Beats (tdata, tkeep, tlast) carrying data with the given null-byte layout."""
    if layout == "empty":
        return [(rng.getrandbits(64), 0, 1)]
    slots = []
    for byte in data:
        if layout == "nulls":
            while rng.random() < 0.25:
                slots.append(None)
        slots.append(byte)
    beats = []
    for index in range(0, len(slots), 8):
        chunk = slots[index:index + 8]
        tdata = rng.getrandbits(64)
        tkeep = 0
        for position, byte in enumerate(chunk):
            if byte is not None:
                tdata &= ~(0xFF << (8 * position))
                tdata |= byte << (8 * position)
                tkeep |= 1 << position
        beats.append([tdata, tkeep, 0])
    if layout == "trailing_null" or not beats:
        beats.append([rng.getrandbits(64), 0, 0])
    if layout == "two_trailing_nulls":
        beats.append([rng.getrandbits(64), 0, 0])
        beats.append([rng.getrandbits(64), 0, 0])
    beats[-1][2] = 1
    return [tuple(beat) for beat in beats]


class Stream:
    """Records of one run: beats with flags and the expected words per lane mask."""

    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.beats = []
        self.expect = []
        self.records = []
        self.stalls = []

    def add(self, data, layout="dense", hold_after=None, mark_first=False, mark_last=False):
        if isinstance(data, str):
            data = data.encode("latin-1")
        beats = beats_of(data, layout, self.rng)
        for index, (tdata, tkeep, tlast) in enumerate(beats):
            flag = 0
            if hold_after is not None and index == hold_after % len(beats):
                flag = FLAG_HOLD
            if (mark_first and index == 0) or (mark_last and index == len(beats) - 1):
                flag = FLAG_MARK
            self.beats.append((flag, tlast, tkeep, tdata))
        words = []
        for mask in (1, 2, 3):
            ids, count = model.scan(self.lanes, mask, data)
            words.extend((KIND_MATCH << 12) | pattern_id for pattern_id in ids)
            words.append((KIND_END << 12) | count)
        self.expect.extend(words)
        self.records.append(data)
        self.stalls.append(model.stall_cycles(self.lanes, 3, data))

    def write(self):
        rec_path = os.path.join(CASES, f"rec_{self.name}.hex")
        with open(rec_path, "w") as out:
            out.write(f"// generated by {COMMAND}: flag, tlast, tkeep, tdata\n")
            for flag, tlast, tkeep, tdata in self.beats:
                out.write(f"{flag:01x}{tlast:01x}{tkeep:02x}{tdata:016x}\n")
            out.write(f"{FLAG_END:01x}{0:019x}\n")
        exp_path = os.path.join(CASES, f"exp_{self.name}.hex")
        with open(exp_path, "w") as out:
            out.write(f"// generated by {COMMAND}: per record, words for lane masks 1, 2 and 3\n")
            for word in self.expect:
                out.write(f"{word:04x}\n")
            out.write("f000\n")
        if self.name not in ("stalls", "visits"):
            return
        stall_path = os.path.join(CASES, f"stall_{self.name}.hex")
        with open(stall_path, "w") as out:
            out.write(f"// generated by {COMMAND}: stall cycles of each record with both lanes\n")
            for cycles in self.stalls:
                out.write(f"{cycles:04x}\n")


def write_rules(name, lanes):
    path = os.path.join(CASES, f"rules_{name}.hex")
    with open(path, "w") as out:
        out.write(f"// generated by {COMMAND}: op, address, data of broadcast writes\n")
        for lane_number, lane in enumerate(lanes):
            for address, data in lane.writes(model.lane_base(None, lane_number)):
                out.write(f"{OP_WRITE:01x}{0:02x}{address:05x}{data:08x}\n")
        out.write(f"{OP_END:01x}{0:015x}\n")


# workload text

FILLER = "xkqjzuvwymnl"


def filler(rng, length):
    return "".join(rng.choice(FILLER) for _ in range(length))


def light_record(rng, length):
    """A record of mostly unmatched letters with a few tokens."""
    tokens = ["2024", "select", "7 ", "he", "from", "42x", "abab", "99"]
    text = filler(rng, length)
    for _ in range(max(1, length // 48)):
        token = rng.choice(tokens)
        where = rng.randrange(0, max(1, length - len(token)))
        text = text[:where] + token + text[where + len(token):]
    return text[:length]


def busy_record(rng, length):
    """A short record of many distinct IDs, for the report port limit."""
    parts = ["she", "his", "hers", "12 ", "get", "post", "3a", "err"]
    rng.shuffle(parts)
    return ("".join(parts) * 4)[:length]


REPORT_TOKENS = ["she", "hers", "his", "http", "select", "from", "where", "error", "abab",
                 "get", "post", "12 ", "3a", "a3", "7 "]


def report_record(lanes, rng, length, words):
    """A record of the given length that gives exactly the given report words."""
    density = 0.2
    for _ in range(2000):
        text = ""
        while len(text) < length:
            text += rng.choice(REPORT_TOKENS) if rng.random() < density else rng.choice(FILLER)
        text = text[:length]
        found = len(model.scan(lanes, 3, text.encode())[0]) + 1
        if found == words:
            return text
        density = min(1.0, max(0.02, density + (0.02 if found < words else -0.02)))
    raise SystemExit(f"no record of {length} bytes gives {words} report words")


def report_section(stream, rng, lengths, load, repeats, marks):
    """Repeated blocks of lengths whose report words per cycle at full rate are close to load."""
    texts = []
    for repeat in range(repeats):
        for position, length in enumerate(lengths):
            text = report_record(stream.lanes, rng, length, round(load * length / 4))
            texts.append(text)
            stream.add(text, mark_first=(position == 0 and repeat in marks))
    return texts


def report_load(lanes, texts):
    words = sum(len(model.scan(lanes, 3, text.encode())[0]) + 1 for text in texts)
    size = sum(len(text) for text in texts)
    return words, size


def workload(lanes):
    stream = Stream("workload", lanes, 11)
    rng = random.Random(12)

    # warm-up fills every record buffer
    for _ in range(40):
        stream.add(light_record(rng, rng.randint(16, 128)))

    # Window marks sit on first beats a whole number of periods apart, where
    # the record lengths repeat, so the buffers are filled alike at both ends.
    pattern = []
    for repeat in range(76):
        for position, length in enumerate((128, 16, 16, 16)):
            text = light_record(rng, length)
            pattern.append(text)
            stream.add(text, mark_first=(position == 0 and repeat in (8, 72)))

    # uniform mix of 16 to 128 bytes, in blocks of eight lengths
    lengths = [rng.randint(16, 128) for _ in range(8)]
    mix = []
    for repeat in range(40):
        for position, length in enumerate(lengths):
            text = light_record(rng, length)
            mix.append(text)
            stream.add(text, mark_first=(position == 0 and repeat in (4, 36)))

    # just under and over the report port limit, with the other conditions held
    lengths = [rng.randint(24, 48) for _ in range(8)]
    under = report_section(stream, rng, lengths, 0.9, 30, (4, 28))
    over = report_section(stream, rng, lengths, 1.4, 40, (20, 36))

    # far over the report port limit: short records of many IDs
    busy = [busy_record(rng, 16) for _ in range(160)]
    for index, text in enumerate(busy):
        stream.add(text, mark_first=(index == 60), mark_last=(index == len(busy) - 1))

    loads = {}
    for name, texts in (("window", pattern + mix), ("under", under[32:224]), ("over", over[160:288]),
                        ("busy", busy[60:])):
        words, size = report_load(lanes, texts)
        loads[name] = 4.0 * words / size
    assert loads["window"] < 1.0, "workload breaks the report port condition"
    assert 0.85 < loads["under"] < 1.0, "section under the limit is not close to it"
    assert 1.2 < loads["over"] < 1.6, "section over the limit is not close to it"
    assert loads["busy"] > 1.0, "busy section stays under the report port limit"
    for text in pattern + mix + under + over:
        assert model.stall_cycles(lanes, 3, text.encode()) == 0
        assert model.sent_ids(lanes, 3, text.encode()) + 2 < len(text), "workload breaks the per-tile condition"
    print(f"workload: {len(stream.records)} records, report words per cycle at full rate: "
          + ", ".join(f"{load:.2f} {name}" for name, load in loads.items()))
    return stream


def stalls(lanes):
    stream = Stream("stalls", lanes, 21)

    # alone on an idle block, four of each to reach every tile
    for symbol in "bacdefgk":
        for _ in range(4):
            stream.add("." * 8 + symbol + "." * 55, hold_after=7)

    # streamed mixes of both lanes on one byte
    rng = random.Random(22)
    for _ in range(40):
        length = rng.randint(1, 40)
        stream.add("".join(rng.choice("abcdefghkv....") for _ in range(length)))
    stream.add("hhdd" + "c" * 20)
    stream.add("kk.k" + "dk" * 6)
    stream.add("g" * 30)
    return stream


def visit_prefix(state):
    """Two bytes that enter another state and then the given one, both for the first time."""
    row, column = divmod(state, 16)
    if row == 0:
        return COLUMN_SYMBOLS[2 if column == 1 else 1] + COLUMN_SYMBOLS[column]
    if column == 0:
        return COLUMN_SYMBOLS[1] + ROW_SYMBOLS[row - 1]
    return ROW_SYMBOLS[row - 1] + COLUMN_SYMBOLS[column]


def visits(lanes):
    """For every state, four records of 128 bytes that enter it on all bytes after the first."""
    stream = Stream("visits", lanes, 131)
    for state in range(256):
        text = visit_prefix(state) + "." * 126
        data = text.encode()
        states = [0, 0]
        for byte in data[:2]:
            states = [lane.step(current, byte) for lane, current in zip(lanes, states)]
        assert states == [state, state]
        assert model.sent_ids(lanes, 3, data) + 2 < len(data), "visits break the per-tile condition"
        for _ in range(4):
            stream.add(text)
    return stream


def backpressure(lanes):
    stream = Stream("backpressure", lanes, 31)
    rng = random.Random(32)
    for index in range(48):
        if index % 3 == 2:
            stream.add("." * rng.randint(1, 60) + "b")
        else:
            heavy = list(HEAVY)
            rng.shuffle(heavy)
            text = "".join(heavy) + "".join(rng.choice(HEAVY + "abcdg") for _ in range(rng.randint(0, 100)))
            stream.add(text, layout="dense" if index % 2 else "nulls")
    return stream


def tables_stream(lanes):
    stream = Stream("tables", lanes, 41)
    stream.add("bbbbbbbb" + "." * 60, hold_after=0)
    stream.add("aq")
    return stream


def general(name, lanes, seed, count, nulls=False):
    stream = Stream(name, lanes, seed)
    rng = random.Random(seed + 1)
    texts = ["she sells 12 seashells", "select id from t where err", "http://host/get 404",
             "abababab", "his hers", "#tag 7 units", "error or warning 3x"]
    for _ in range(count):
        length = rng.randint(0, 90)
        text = ""
        while len(text) < length:
            text += rng.choice(texts + [filler(rng, 6), "  ", "1234"])
        text = text[:length]
        layout = rng.choice(["dense", "dense", "nulls", "trailing_null"]) if nulls else "dense"
        stream.add(text, layout=layout)
    return stream


def core_reset(lanes):
    """General records, then records of 47 beats, longer than a tile's record buffer."""
    stream = general("core_reset", lanes, 101, 160)
    rng = random.Random(103)
    texts = ["she sells 12 seashells", "select id from t where err", "http://host/get 404",
             "abababab", "his hers", "#tag 7 units", "error or warning 3x"]
    for _ in range(8):
        text = ""
        while len(text) < 376:
            text += rng.choice(texts + [filler(rng, 6), "  ", "1234"])
        stream.add(text[:376])
    return stream


def lanes_stream(lanes):
    stream = Stream("lanes", lanes, 51)
    text = "his 42 beta 9x select" * 3
    for _ in range(2):
        stream.add(text, hold_after=2)
        stream.add("she 77 hers", hold_after=-1)
    stream.add("abab 5y from", hold_after=0)
    stream.add("12 his")
    return stream


def framing(lanes):
    stream = Stream("framing", lanes, 61)
    stream.add("", layout="empty")
    stream.add("she sells", layout="nulls")
    stream.add("", layout="empty")
    stream.add("", layout="empty")
    stream.add("hers 12", layout="trailing_null")
    stream.add("abab", layout="two_trailing_nulls")
    stream.add("his" * 7, layout="nulls")
    stream.add("x", layout="dense")
    stream.add("se1ect 9 where", layout="dense")
    stream.add("", layout="empty")
    for length in range(9, 17):
        stream.add(("get post " * 3)[:length - 2] + "he")

    # a match on the last byte, then a record that would extend it
    stream.add("xxhe")
    stream.add("rs and ab")
    stream.add("xxab")
    stream.add("#ab")
    stream.add("zzhe")
    stream.add("#rs")
    stream.add("bab")
    stream.add("ab", layout="trailing_null")
    stream.add("#ab")
    return stream


def dedup(lanes):
    stream = Stream("dedup", lanes, 71)
    sequence = ["pq", "p.q", "qp", "p", "", "pq", "q..p", "r", "p", "pr", ".", "qp",
                "p.r.q", "p", "p", "pqp", "", "q", "rp", "p"]
    for _ in range(3):
        for text in sequence:
            stream.add(text)
    return stream


def dedup_big(name, lanes, seed):
    """Records of up to 2,048 distinct IDs, each met twice in the last eight records.

    Eight records in a row reach both bitmaps of every tile. The second visit
    finds every bitmap word valid and written with one-bit masks.
    """
    stream = Stream(name, lanes, seed)
    if name == "dedup_big":
        stream.add("x")
        stream.add(".y")
        stream.add("yx.x")
        stream.add("")
        for text in ("a", "b", "c", "d", "dcba"):
            stream.add(text)
    for _ in range(8):
        stream.add("xz")
    return stream


def dedup_limit(lanes):
    """Records whose IDs sent to the reporter, with start and end words, need 0.9 of each tile's dedup rate.

    The IDs repeat, so the report port carries about a quarter of a word a
    cycle. On each ``*`` one lane sends an ID and the other a list word
    without a valid slot, which the tile drops. Each record ends in four bytes
    that send nothing, so that its end word leaves the reporter at the same
    delay after its last byte.
    """
    stream = Stream("dedup_limit", lanes, 141)
    rng = random.Random(142)
    lengths = [rng.randint(32, 96) for _ in range(8)]
    texts = []
    for repeat in range(24):
        for position, length in enumerate(lengths):
            sent = round(0.9 * length) - 2
            assert sent <= CHAIN_STATES
            symbols = ["*"] * sent + ["."] * (length - sent - 4)
            rng.shuffle(symbols)
            text = "".join(symbols) + "...."
            texts.append(text)
            stream.add(text, mark_first=(position == 0 and repeat in (4, 20)))

    window = texts[32:160]
    size = sum(len(text) for text in window)
    dedup_load = sum(model.sent_ids(lanes, 3, text.encode()) + 2 for text in window) / size
    words, _ = report_load(lanes, window)
    for text in texts:
        data = text.encode()
        assert model.stall_cycles(lanes, 3, data) == 0
        assert model.sent_ids(lanes, 3, data) + 2 < len(data), "dedup_limit breaks the per-tile condition"
    assert 0.85 < dedup_load < 0.95, "dedup_limit is not close to the dedup rate"
    assert 4.0 * words / size < 1.0, "dedup_limit breaks the report port condition"
    print(f"dedup_limit: {len(texts)} records, {dedup_load:.2f} of each tile's dedup rate, "
          f"{4.0 * words / size:.2f} report words per cycle at full rate")
    return stream


def align(lanes):
    stream = Stream("align", lanes, 91)
    stream.add("select his and hers from there", hold_after=1)
    for text in ["she 12", "abab", "get post", "", "error 5x"]:
        stream.add(text)
    return stream


def check_model(lanes):
    """The DFA lane must agree with plain substring search."""
    rng = random.Random(5)
    for _ in range(400):
        text = "".join(rng.choice("abehisrtopgl xy") for _ in range(rng.randint(0, 40))).encode()
        dfa_ids, _ = model.scan(lanes, 1, text)
        plain = model.naive_ids(AC_PATTERNS, text)
        if dfa_ids != plain:
            raise SystemExit(f"model check failed on {text!r}: {dfa_ids} against {plain}")


def main():
    os.makedirs(CASES, exist_ok=True)
    w_lanes = rules_w()
    s_lanes = rules_s()
    big_lanes = rules_big()
    high_lanes = rules_big(2048)
    v_lanes = rules_v()
    chain_lanes = rules_chain()
    check_model(w_lanes)

    write_rules("w", w_lanes)
    write_rules("s", s_lanes)
    write_rules("big", big_lanes)
    write_rules("big_high", high_lanes)
    write_rules("v", v_lanes)
    write_rules("chain", chain_lanes)

    streams = [
        workload(w_lanes),
        stalls(s_lanes),
        visits(v_lanes),
        dedup_limit(chain_lanes),
        backpressure(s_lanes),
        tables_stream(s_lanes),
        core_reset(w_lanes),
        general("cfg_reset", w_lanes, 111, 160),
        lanes_stream(w_lanes),
        framing(w_lanes),
        dedup(s_lanes),
        dedup_big("dedup_big", big_lanes, 81),
        dedup_big("dedup_high", high_lanes, 82),
        align(w_lanes),
        general("random", w_lanes, 121, 300, nulls=True),
    ]
    for stream in streams:
        stream.write()
    size = sum(os.path.getsize(os.path.join(CASES, name)) for name in os.listdir(CASES))
    print(f"{len(streams)} streams, {size} bytes in {CASES}")


if __name__ == "__main__":
    main()
