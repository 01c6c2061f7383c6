# Makes the cases behind runs/interface_figures_1.rst and reads their logs; no check runs it.
"""Probe cases for upp_top_tb and the figures taken from their port logs.

    python3 tests/probes/interface_figures.py cases DIR     write DIR/probe_*_top.hex and DIR/probes.json
    python3 tests/probes/interface_figures.py figures DIR   read DIR/probe_*.log, print the figures

The cases are built with the case builder of tests/gen_cases.py and run on
upp_top_tb with +cases=DIR. The logs are the bench's output with the EV lines
of tests/probes/port_events.sv bound into the top.
"""

import json
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

from gen_cases import FIG_LATENCY, NUM_PRB, REG_AGE_LIMIT, Case  # noqa: E402

PARTS = range(8)
AGE_LIMIT = 2
AGE_TICK = 4096
HOLD_AFTER_THIRD = 2 * AGE_TICK + 200


def optional(case, part, desc):
    for section in case.model(part).sections:
        if section.desc.section == desc.section:
            section.optional = True


# descriptors that the reader has taken, under a stalled framer

def case_served(case, info):
    """Three descriptors for one layer-symbol queued before its data, egress
    held low past the age limit. The third is marked optional, since whether
    it comes is what we measure."""
    case.reset(16)
    case.config(REG_AGE_LIMIT, AGE_LIMIT)
    case.eg_ready(0)
    thirds = {}
    for p in PARTS:
        first = case.desc(p, 1, 3, [0], start=0, count=NUM_PRB, mask=0xFFF, width=14)
        second = case.desc(p, 1, 3, [0], start=0, count=40, mask=0x888, width=9)
        thirds[p] = case.desc(p, 1, 3, [0], start=100, count=30, mask=0x111, width=12)
        info[p] = [first.section, second.section, thirds[p].section]
    for p in PARTS:
        case.bf(p, 1, 3, 0)
        optional(case, p, thirds[p])
    # The sequencer reaches the wait before the descriptors go out, so the
    # last one (partition 7's third) goes about 32 cycles into it.
    case.wait(HOLD_AFTER_THIRD + 32)
    case.eg_ready(100)
    case.sync()


# beamformer words taken behind a first word that waits for a half

def case_bf_wait(case, info, gap, rate=100):
    """Half 0 is read for a full-band section with egress held, half 1 holds a
    layer-symbol with a pending descriptor, so the first word of the third
    layer-symbol waits. `gap` is None for a third layer-symbol right behind
    the second, else the cycles the sequencer waits before sending it."""
    case.reset(16)
    case.eg_ready(0)
    case.bf_rate(rate)
    for p in PARTS:
        case.desc(p, 2, 5, [0], start=0, count=NUM_PRB, mask=0xFFF, width=16)
        case.desc(p, 2, 5, [1], start=0, count=10, mask=0x801, width=9)
    for p in PARTS:
        case.bf(p, 2, 5, 0)
        case.bf(p, 2, 5, 1, prbs=range(10 + 3 * p))
    if gap is not None:
        case.pause(gap)
    for p in PARTS:
        case.bf(p, 2, 5, 2, prbs=range(40))
        info[p] = 2
    case.pause(4000)
    case.eg_ready(100)
    case.bf_rate(100)
    case.sync()


# descriptor after its data, with the writer filling the other half

LATE_SHAPES = [
    dict(start=0, count=NUM_PRB, mask=0xFFF, width=14),
    dict(start=200, count=20, mask=0x800, width=9),
    dict(start=272, count=1, mask=0x001, width=16),
    dict(start=100, count=50, mask=0x0F0, width=12),
    dict(start=0, count=1, mask=0x001, width=8),
    dict(start=136, count=137, mask=0x421, width=11),
    dict(start=40, count=3, mask=0x00F, width=15),
]


def case_late_writer(case, info, delays):
    """Layer-symbol A waits in one half. The writer starts B in the other half,
    and A's descriptor is sent `delay` cycles after the sequencer releases B.
    With delay None, B is not sent, which is the latency case's condition."""
    case.reset(16)
    case.measure(FIG_LATENCY)
    trial = 0
    for slot in range(2):
        for pair in range(7):
            shape = LATE_SHAPES[(trial + slot) % len(LATE_SHAPES)]
            delay = delays[trial % len(delays)]
            for p in PARTS:
                case.bf(p, 4, slot, 2 * pair)
            case.sync()
            if delay is not None:
                for p in PARTS:
                    case.bf(p, 4, slot, 2 * pair + 1)
                case.pause(delay)
            for p in PARTS:
                case.desc(p, 4, slot, [2 * pair], probe=True, **shape)
            case.sync()
            info.setdefault("trials", []).append(dict(delay=delay, shape=shape))
            trial += 1
    case.figure(FIG_LATENCY)


# descriptor queued before its data: last bf word to first payload word

def case_desc_first(case, info, seed):
    rng = random.Random(seed)
    case.reset(16)
    trials = []
    for n in range(60):
        slot = (n // 14) % 16
        symbol = n % 14
        for p in PARTS:
            pick = rng.random()
            if pick < 0.25:
                prbs = list(range(NUM_PRB))
            elif pick < 0.5:
                start = rng.randrange(NUM_PRB)
                prbs = list(range(start, min(NUM_PRB, start + rng.randint(1, 120))))
            elif pick < 0.75:
                prbs = sorted(rng.sample(range(NUM_PRB), rng.randint(1, 60)))
            else:
                prbs = [rng.randrange(NUM_PRB)]
            count = rng.choice((1, 2, 5, 20, 100, NUM_PRB))
            start = rng.randint(0, NUM_PRB - count)
            mask = rng.choice((0xFFF, 0x800, 0x001, 0x111, 0x888, 0xAAA, 0x0F0, 0xC03,
                               rng.randint(1, 0xFFF)))
            width = rng.randint(8, 16)
            sections = rng.choice((1, 1, 1, 2, 3))
            for k in range(sections):
                case.desc(p, 3, slot, [symbol], start=start if k == 0 else rng.randint(0, 200),
                          count=count if k == 0 else rng.randint(1, 73), mask=mask, width=width)
            case.bf(p, 3, slot, symbol, prbs=prbs)
            trials.append(dict(part=p, symbol=symbol, slot=slot, start=start, count=count,
                               mask=mask, width=width, sections=sections,
                               prbs=len(prbs), last_prb=prbs[-1]))
        case.sync()
    info["trials"] = trials


def short_first_fields(rng):
    """A section of one to three PRBs, often shorter than a word with the
    message and section headers, so that a word holds more than one section."""
    mask = rng.choice((0x800, 0x001, 0x080, 0x008, 0x100, 0x010, 0x111, 0x888, 0xFFF,
                       0xF00, 0x0F0, 0x00F, 0xC03, 0x801, 0x081, 0x808,
                       rng.randint(1, 0xFFF)))
    count = rng.choice((1, 1, 2, 3))
    return dict(start=rng.randint(0, NUM_PRB - count), count=count, mask=mask,
                width=rng.choice((8, 8, 9, 12, 14, 16)))


def case_desc_first_short(case, info, seed):
    rng = random.Random(seed)
    case.reset(16)
    trials = []
    for n in range(80):
        slot = (n // 14) % 16
        symbol = n % 14
        for p in PARTS:
            sections = rng.choice((1, 2, 2, 3, 4))
            for k in range(sections):
                fields = short_first_fields(rng) if k == 0 or rng.random() < 0.6 else dict(
                    start=rng.randint(0, 200), count=rng.randint(1, 73),
                    mask=rng.randint(1, 0xFFF), width=rng.randint(8, 16))
                case.desc(p, 3, slot, [symbol], **fields)
            first = rng.randrange(NUM_PRB)
            prbs = list(range(first, min(NUM_PRB, first + rng.choice((1, 2, 10, 100, 273)))))
            case.bf(p, 3, slot, symbol, prbs=prbs)
            trials.append(dict(part=p, sections=sections))
        case.sync()
    info["trials"] = trials


def case_desc_first_stream(case, info, seed):
    """One descriptor queued before each of two layer-symbols A and B, B sent
    right behind A, so the writer fills the other half while A's first
    payload word is on its way."""
    rng = random.Random(seed)
    case.reset(16)
    for n in range(60):
        slot = (n // 7) % 16
        symbol = 2 * (n % 7)
        for p in PARTS:
            if rng.random() < 0.5:
                fields = short_first_fields(rng)
            else:
                count = rng.randint(1, NUM_PRB)
                fields = dict(start=rng.randint(0, NUM_PRB - count), count=count,
                              mask=rng.randint(1, 0xFFF), width=rng.randint(8, 16))
            case.desc(p, 2, slot, [symbol], **fields)
            case.desc(p, 2, slot, [symbol + 1], start=0, count=1, mask=0x800, width=8)
            first = rng.randrange(NUM_PRB)
            case.bf(p, 2, slot, symbol, prbs=range(first, min(NUM_PRB, first + rng.randint(1, 90))))
            case.bf(p, 2, slot, symbol + 1)
        case.sync()


def case_late_groups(case, info, seed):
    """A held layer-symbol gets two to four descriptors back to back, the first
    short, with the partition idle when the first arrives. Only the first is
    a latency probe."""
    rng = random.Random(seed)
    case.reset(16)
    case.measure(FIG_LATENCY)
    for n in range(40):
        slot = 8 + (n // 14) % 8
        symbol = n % 14
        for p in PARTS:
            case.bf(p, 5, slot, symbol, prbs=range(rng.randint(0, 200), NUM_PRB))
        case.sync()
        for p in PARTS:
            for k in range(rng.randint(2, 4)):
                case.desc(p, 5, slot, [symbol], probe=(k == 0), **short_first_fields(rng))
        case.sync()
    case.figure(FIG_LATENCY)


def case_late_single(case, info, seed):
    """One descriptor of random shape for a held layer-symbol, with the writer
    filling the other half in every second trial."""
    rng = random.Random(seed)
    case.reset(16)
    case.measure(FIG_LATENCY)
    for n in range(28):
        slot = 12 + n // 7
        symbol = 2 * (n % 7)
        for p in PARTS:
            case.bf(p, 6, slot, symbol, prbs=range(rng.randint(0, 250), NUM_PRB))
        case.sync()
        if n % 2:
            for p in PARTS:
                case.bf(p, 6, slot, symbol + 1)
            case.pause(rng.randint(0, 700))
        for p in PARTS:
            if rng.random() < 0.5:
                fields = short_first_fields(rng)
            else:
                count = rng.randint(1, NUM_PRB)
                fields = dict(start=rng.randint(0, NUM_PRB - count), count=count,
                              mask=rng.randint(1, 0xFFF), width=rng.randint(8, 16))
            case.desc(p, 6, slot, [symbol], probe=True, **fields)
        case.sync()
    case.figure(FIG_LATENCY)


# a descriptor against the reclaim of its half

def case_race(case, info, t_prbs):
    """As the fill_race case: with egress held, half 1 is read for C's section,
    so U's first word can reclaim only T's half. The race descriptor for T
    goes at a swept delay from T's first word."""
    trials = list(range(2, 13 + t_prbs * 3))
    for delay in trials:
        case.reset(16)
        case.eg_ready(0)
        for p in PARTS:
            for k in range(6):
                case.desc(p, 7, 4, [0], start=2 * k, count=2, mask=0x801, width=8)
            case.desc(p, 0, 1, [1], start=0, count=NUM_PRB, mask=0x800, width=8)
        for p in PARTS:
            case.bf(p, 0, 1, 0, prbs=range(1 + 4 * p))
            case.bf(p, 0, 1, 1, prbs=[0])
            case.bf(p, 0, 1, 2, prbs=range(t_prbs))
            filled = len(case.layer_symbols[p]) - 1
            case.bf(p, 0, 1, 3, prbs=[0])
            case.bf(p, 0, 2, 0, prbs=[0])
            later = len(case.layer_symbols[p]) - 1
            case.race(p, 0, 1, [2], filled, later, delay, False,
                      start=0, count=min(2, t_prbs), mask=0xA5A, width=11)
        case.pause(8, races=True)
        case.eg_ready(100)
    case.sync()
    info["delays"] = trials


# resets of several lengths, two cutting traffic

def case_reset(case, info):
    case.reset(16)
    for p in PARTS:
        case.desc(p, 0, 1, [0], start=0, count=20, mask=0xFFF, width=12)
        case.bf(p, 0, 1, 0, prbs=range(40))
    case.reset(17)
    for p in PARTS:
        case.desc(p, 1, 2, [0], start=0, count=NUM_PRB, mask=0xFFF, width=16)
        case.bf(p, 1, 2, 0)
    # egress is busy about 1,000 cycles after the descriptors
    case.reset(16, delay=1200, truncate=True)
    case.reset(24)
    # Seventeen descriptors for partition 0, with rst_n first sampled low a few
    # cycles either side of the seventeenth, which is dropped if it goes out.
    # They go out from the eighth cycle after the reset before.
    for delay in range(21, 28):
        for k in range(17):
            case.desc(0, 6, 6, [3], start=k, count=1, mask=0x800, width=8)
        case.reset(16, delay=delay, truncate=True)
    case.reset(40)
    case.sync()


def build_cases():
    info = {}
    cases = []

    def add(name, builder, max_cycles, *args):
        case = Case(name, "top", max_cycles)
        meta = {}
        builder(case, meta, *args)
        cases.append(case)
        info[name] = meta

    add("probe_served", case_served, 60000)
    add("probe_bf_wait_idle", case_bf_wait, 60000, 2000)
    add("probe_bf_wait_behind", case_bf_wait, 60000, None)
    add("probe_bf_wait_gaps", case_bf_wait, 60000, None, 60)
    add("probe_late_idle", case_late_writer, 200000, [None])
    add("probe_late_writer", case_late_writer, 200000, [0, 20, 100, 300, 600, 800])
    add("probe_desc_first", case_desc_first, 400000, 5)
    for seed in (6, 16, 26):
        add("probe_desc_first_short%d" % seed, case_desc_first_short, 400000, seed)
    add("probe_desc_first_stream", case_desc_first_stream, 400000, 9)
    for seed in (7, 17, 27):
        add("probe_late_groups%d" % seed, case_late_groups, 400000, seed)
    for seed in (8, 18):
        add("probe_late_single%d" % seed, case_late_single, 400000, seed)
    add("probe_race_2", case_race, 200000, 2)
    add("probe_race_6", case_race, 200000, 6)
    add("probe_reset", case_reset, 60000)
    return cases, info


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    cases, info = build_cases()
    for case in cases:
        path = os.path.join(directory, "%s_top.hex" % case.name)
        with open(path, "w") as handle:
            handle.write(case.render())
        print(path)
    with open(os.path.join(directory, "probes.json"), "w") as handle:
        json.dump(info, handle, indent=1, sort_keys=True)


# ---------------------------------------------------------------------------
# log reading
# ---------------------------------------------------------------------------

EVENT = re.compile(r"^EV (\d+) (\w+) ?(.*)$")


def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            match = EVENT.match(line)
            if match:
                events.append((int(match.group(1)), match.group(2), match.group(3).split()))
    return events


def bench_verdict(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    return ("PASS" if "BENCH PASS" in lines and not fails else "FAIL"), fails


def section_length(header):
    count = (header >> 18) & 0x1FF
    mask = (header >> 6) & 0xFFF
    width = (header >> 2) & 0xF or 16
    res = bin(mask).count("1")
    return 6 + count * (1 + (2 * width * res + 7) // 8)


def messages(events, part):
    """Messages of one partition from its egress words: (first edge, last
    edge, tag bytes, [(section id, edge of the word holding its header)])."""
    found = []
    data = bytearray()
    edges = []
    start = None
    for edge, kind, fields in events:
        if kind != "EG" or int(fields[0]) != part:
            continue
        sop = fields[1] == "1"
        eop = fields[2] == "1"
        if sop:
            data = bytearray()
            edges = []
            start = edge
        data += bytes.fromhex(fields[3])
        edges += [edge] * 16
        if eop:
            sections = []
            position = 4
            while position + 6 <= len(data):
                header = int.from_bytes(data[position:position + 6], "big")
                if header == 0:
                    break
                sections.append((header >> 36, edges[position]))
                position += section_length(header)
            found.append((start, edge, bytes(data[:3]), sections))
    return found


def levels(events, kind):
    return [(edge, fields[0]) for edge, k, fields in events if k == kind]


def bf_words(events, part):
    return [(edge, fields[1] == "1", fields[2] == "1") for edge, kind, fields in events
            if kind == "BF" and int(fields[0]) == part]


def cp_words(events):
    return [(edge, int(fields[0], 16)) for edge, kind, fields in events if kind == "CP"]


def desc_part(word):
    return 2 * ((word >> 92) & 3) + ((word >> 91) & 1)


def report_served(events, meta):
    print("probe_served: AGE_LIMIT %d, eg_ready low until the edge below" % AGE_LIMIT)
    rise = [edge for edge, k, f in events if k == "EGREADY" and f[0] == "1111"]
    descs = [(edge, w) for edge, w in cp_words(events) if w >> 94 == 0]
    for p in PARTS:
        ids = meta[str(p)]
        mine = [edge for edge, w in descs if desc_part(w) == p]
        third_at = mine[2]
        release = [edge for edge in rise if edge > third_at][0]
        takes = [(edge, int(f[1])) for edge, k, f in events if k == "TAKE" and int(f[0]) == p]
        credits = [edge for edge, k, f in events if k == "CREDIT" and int(f[0]) == p]
        got = [s for m in messages(events, p) for s in m[3]]
        sent = [section for section, _ in got]
        print("  partition %d: descriptors at %s, eg_ready high from %d (%d after the third)"
              % (p, mine, release, release - third_at))
        print("    takes (edge, entry) %s, credits %s" % (takes, credits))
        print("    sections sent %s (ids %s), first section's header word at %s"
              % (sent, ids, got[0][1] if got else None))
        if len(takes) >= 2 and len(credits) >= 3:
            print("    second take %d cycles after the first; credits after the first take: +%s;"
                  " third credit %d cycles after its descriptor"
                  % (takes[1][0] - takes[0][0], [c - takes[0][0] for c in credits[:2]],
                     credits[2] - mine[2]))


def report_bf_wait(events, meta, name):
    print("%s: words the top takes from the waiting first word until bf_ready falls" % name)
    counts = []
    for p in PARTS:
        words = bf_words(events, p)
        firsts = [i for i, (edge, first, last) in enumerate(words) if first]
        index = firsts[meta[str(p)]]
        first_edge = words[index][0]
        previous_last = words[index - 1][0]
        falls = [edge for edge, value in levels(events, "BFREADY")
                 if edge > first_edge and value[7 - p] == "0"]
        fall = falls[0]
        taken = [w for w in words[index:] if w[0] < fall]
        after = [w for w in words[index:] if w[0] >= fall]
        resumed = after[0][0] if after else None
        counts.append(len(taken))
        print("  partition %d: previous last word at %d, first word at %d, bf_ready low from %d,"
              " %d words taken (first + %d), next word at %s"
              % (p, previous_last, first_edge, fall, len(taken), len(taken) - 1, resumed))
    print("  most: first + %d" % (max(counts) - 1))


def report_latency(events, name, path):
    with open(path) as handle:
        values = [int(m.group(1)) for m in re.finditer(r"latency probe partition \d+: (\d+) cycles",
                                                        handle.read())]
    print("%s: %d probes, descriptor to first payload word %d to %d cycles"
          % (name, len(values), min(values), max(values)))
    if name != "probe_late_writer":
        return
    # beamformer words the partition took between the descriptor and its first payload word
    overlap = []
    for p in PARTS:
        words = bf_words(events, p)
        found = messages(events, p)
        for edge, word in cp_words(events):
            if word >> 94 != 0 or desc_part(word) != p:
                continue
            sop = [m[0] for m in found if m[0] > edge][0]
            overlap.append((sum(1 for w in words if edge <= w[0] <= sop), sop - edge))
    print("  words written on the partition's bf port from the descriptor to the first payload"
          " word: %d to %d, in every one of those cycles for %d of %d probes"
          % (min(n for n, _ in overlap), max(n for n, _ in overlap),
             sum(1 for n, lag in overlap if n == lag + 1), len(overlap)))


def report_desc_first(events, meta, name):
    """Last bf word of each layer-symbol to its first payload word. In the
    stream case only the first of each pair counts, and we also count the
    words written into the other half meanwhile."""
    lags = {}
    written = []
    for p in PARTS:
        words = bf_words(events, p)
        lasts = [edge for edge, first, last in words if last]
        found = messages(events, p)
        queued = [t["sections"] for t in meta.get("trials", []) if t["part"] == p]
        for index, last_edge in enumerate(lasts):
            if name.endswith("stream") and index % 2:
                continue
            after = [m[0] for m in found if m[0] > last_edge]
            lag = after[0] - last_edge
            group = lags.setdefault(queued[index] if queued else 1, {})
            group[lag] = group.get(lag, 0) + 1
            written.append(sum(1 for w in words if last_edge < w[0] <= after[0]) >= lag)
    print("%s: last bf word to first payload word, by descriptors queued for the layer-symbol"
          % name)
    for count in sorted(lags):
        seen = lags[count]
        print("  %d: %d layer-symbols, %d to %d cycles, histogram %s"
              % (count, sum(seen.values()), min(seen), max(seen), dict(sorted(seen.items()))))
    if name.endswith("stream"):
        print("  the next layer-symbol written in every cycle of the window for %d of %d"
              % (sum(written), len(written)))


def report_race(events, meta, name, path):
    # outcome by race descriptor: its section id is the last one of its trial
    with open(path) as handle:
        sweeps = [line for line in handle.read().splitlines() if line.startswith("race sweep")]
    rows = {}
    resets = [edge for edge, value in levels(events, "RST") if value == "1"]
    for p in PARTS:
        words = bf_words(events, p)
        descs = [(edge, w) for edge, w in cp_words(events)
                 if w >> 94 == 0 and desc_part(w) == p and (w >> 84) & 0xF == 1
                 and (w >> 28) & 0x3FFF == 1 << 2]
        found = messages(events, p)
        for edge, word in descs:
            section = (word >> 72) & 0xFFF
            trial_start = max(r for r in resets if r < edge)
            trial_words = [w for w in words if w[0] > trial_start]
            firsts = [w[0] for w in trial_words if w[1]]
            # X, D, T, U, W: U's first word is the fourth first word
            claim_word = firsts[3]
            served = any(s == section for m in found for s, _ in m[3])
            rows.setdefault(edge - claim_word, set()).add(served)
    print("%s: race descriptor transfer minus the transfer of U's first word, and outcomes" % name)
    for offset in sorted(rows):
        outcome = rows[offset]
        text = "served" if outcome == {True} else "lost" if outcome == {False} else "mixed"
        print("  %+d: %s" % (offset, text))
    for line in sweeps:
        print("  bench: " + line)


def report_reset(events, name):
    rst = levels(events, "RST")
    ready = levels(events, "CPREADY")
    bf_ready = levels(events, "BFREADY")
    eg_valid = levels(events, "EGVALID")
    drops = [edge for edge, k, f in events if k == "DROP"]
    print("%s: edges counted from the first edge that samples rst_n at its new level" % name)
    for index, (edge, value) in enumerate(rst):
        if index == 0:
            continue
        end = rst[index + 1][0] if index + 1 < len(rst) else None
        if value == "1":
            cp = [e for e, v in ready if e > edge and v == "1"][0]
            bf = [e for e, v in bf_ready if e > edge and v == "11111111"][0]
            print("  rst_n high at %d: cp_ready first sampled high %+d, bf_ready all high %+d"
                  % (edge, cp - edge, bf - edge))
        else:
            cp = [e for e, v in ready if e > edge and v == "0"]
            bf = [e for e, v in bf_ready if e > edge and v == "00000000"]
            before = [v for e, v in eg_valid if e <= edge]
            eg = [e for e, v in eg_valid if e > edge and v == "0000"]
            if before and before[-1] == "0000":
                eg = []
            near = [d - edge for d in drops if edge - 4 <= d < (end or edge + 100)]
            cps = [e - edge for e, w in cp_words(events) if edge - 4 <= e <= edge + 4]
            print("  rst_n low at %d (length %d): cp_ready sampled low %+d, bf_ready %+d,"
                  " eg_valid %s, cp transfers at %s, cp_drop pulses at %s"
                  % (edge, (end - edge) if end else -1, cp[0] - edge, bf[0] - edge,
                     ("%+d" % (eg[0] - edge)) if eg else "low already", cps, near))
            rise = [e for e, v in ready if e > edge and v == "1"]
            if rise:
                quiet = [d for d in drops if edge + 2 < d < rise[0] + 2]
                print("    cp_drop pulses after +2 and before two cycles after cp_ready rose"
                      " (at %+d): %s" % (rise[0] - edge, quiet or "none"))


def figures(directory):
    with open(os.path.join(directory, "probes.json")) as handle:
        info = json.load(handle)
    for name in sorted(info):
        path = os.path.join(directory, "%s.log" % name)
        verdict, fails = bench_verdict(path)
        print("== %s: BENCH %s" % (name, verdict))
        for line in fails[:6]:
            print("  " + line)
        events = read_events(path)
        meta = info[name]
        if name == "probe_served":
            report_served(events, meta)
        elif name.startswith("probe_bf_wait"):
            report_bf_wait(events, meta, name)
        elif name.startswith("probe_late"):
            report_latency(events, name, path)
        elif name.startswith("probe_desc_first"):
            report_desc_first(events, meta, name)
        elif name.startswith("probe_race"):
            report_race(events, meta, name, path)
        report_reset(events, name)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("cases", "figures"):
        print(__doc__.strip())
        return 2
    if sys.argv[1] == "cases":
        write_cases(sys.argv[2])
    else:
        figures(sys.argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
