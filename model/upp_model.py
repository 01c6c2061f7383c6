"""Reference model of the Butterbur-UPP egress stream.

The model is cycle-free. It takes C-plane words and beamformer layer-symbols
in the order a test issues them and gives, for each partition, the sections
that must leave it, in the order they are served. A test issues its commands
so that the outcome does not depend on timing; where an outcome could depend
on timing (a credit decision, a late descriptor, an age), the model raises
TimingDependent instead of guessing, and the case has to be rearranged.
"""

NUM_PRB = 273
RES_PER_PRB = 12
WORDS_PER_PRB = 3
QUEUE_DEPTH = 16
NUM_PARTS = 8
AGE_TICK = 4096

KIND_DESC = 0
KIND_CFG = 1

REG_ROUND_MODE = 0x00
REG_AGE_LIMIT = 0x01

MASK32 = 0xFFFFFFFF

# cycles a retirement may take to come back as a credit after the events
# that caused it, used only to judge whether an age expiry is certain
RETIRE_SLACK = 64

# egress words a service must take for its layer-symbol to finish surely
# after the writer has claimed a half for the next one
FINISH_WORDS = 200

# The C-plane port takes a word every cycle outside reset, and a word reaches
# its partition's queue within CP_LATENCY cycles of being taken.
CP_COST = 1
CP_LATENCY = 40


class TimingDependent(Exception):
    """The outcome of a command depends on timing the model does not know."""


# ---------------------------------------------------------------------------
# beamformer data
# ---------------------------------------------------------------------------

def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def _sign16(v):
    return v - 0x10000 if v & 0x8000 else v


_EXTREMES = (-32768, 32767, -1, 0)


def prb_class(seed, prb):
    return mix32(seed ^ mix32(0x80000000 | prb)) & 15


def re_value(seed, prb, re):
    """(I, Q) of RE `re` (0 to 11) of PRB `prb` for a layer-symbol seed."""
    word = WORDS_PER_PRB * prb + re // 4
    lane = re % 4
    h = mix32(seed ^ mix32((word << 2) | lane))
    i = _sign16(h >> 16)
    q = _sign16(h & 0xFFFF)
    c = prb_class(seed, prb)
    if c <= 8:
        return i >> c, q >> c
    if c <= 11:
        return i >> (c + 3), q >> (c + 3)
    if c == 12:
        return _EXTREMES[(h >> 16) & 3], _EXTREMES[h & 3]
    if c == 13:
        return 0, 0
    return i, q


def word_value(seed, word):
    """128-bit beamformer word, RE 0 in bits 31 to 0."""
    prb = word // WORDS_PER_PRB
    k = word % WORDS_PER_PRB
    value = 0
    for lane in range(4):
        i, q = re_value(seed, prb, 4 * k + lane)
        value |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * lane)
    return value


# ---------------------------------------------------------------------------
# formats
# ---------------------------------------------------------------------------

def popcount(x):
    return bin(x).count("1")


def selected_res(re_mask):
    """RE indices selected by a reMask, bit 11 selecting RE 0."""
    return [r for r in range(RES_PER_PRB) if re_mask & (1 << (11 - r))]


def bfp_compress(samples, width, rounding):
    """Exponent and mantissas of one PRB's samples (I and Q interleaved)."""
    largest = max((x if x >= 0 else -x - 1) for x in samples)
    exponent = max(0, largest.bit_length() + 1 - width)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    mantissas = []
    for x in samples:
        if rounding and exponent > 0:
            v = (x + (1 << (exponent - 1))) >> exponent
            v = min(max(v, low), high)
        else:
            v = x >> exponent
        mantissas.append(v)
    return exponent, mantissas


def block_bytes(num_res, width):
    return 1 + (2 * width * num_res + 7) // 8


def prb_block(samples, width, rounding):
    exponent, mantissas = bfp_compress(samples, width, rounding)
    bits = 0
    nbits = 0
    for v in mantissas:
        bits = (bits << width) | (v & ((1 << width) - 1))
        nbits += width
    pad = (-nbits) % 8
    bits <<= pad
    nbits += pad
    return bytes([exponent]) + (bits.to_bytes(nbits // 8, "big") if nbits else b"")


def section_header(section, start_prb, num_prb, re_mask, width, rounding):
    v = (section & 0xFFF) << 36
    v |= (start_prb & 0x1FF) << 27
    v |= (num_prb & 0x1FF) << 18
    v |= (re_mask & 0xFFF) << 6
    v |= (width & 0xF) << 2
    v |= (rounding & 1) << 1
    return v.to_bytes(6, "big")


def message_header(layer, slot, symbol):
    return bytes([layer & 7, slot & 15, symbol & 15, 0])


def section_length(num_prb, re_mask, width):
    return 6 + num_prb * block_bytes(popcount(re_mask), width)


def message_words(header, sections):
    """A whole message as 16-byte words, only the last one zero-padded."""
    stream = bytes(header) + b"".join(sections)
    stream += bytes((-len(stream)) % 16)
    return [stream[i:i + 16] for i in range(0, len(stream), 16)]


class Tag:
    __slots__ = ("layer", "slot", "symbol")

    def __init__(self, layer, slot, symbol):
        self.layer = layer
        self.slot = slot
        self.symbol = symbol

    def value(self):
        return (self.layer << 8) | (self.slot << 4) | self.symbol

    def __eq__(self, other):
        return self.value() == other.value()

    def __hash__(self):
        return self.value()

    def __repr__(self):
        return "L%d/N%d/S%d" % (self.layer, self.slot, self.symbol)


def slot_distance(older, newer):
    return (newer - older) % 16


# ---------------------------------------------------------------------------
# C-plane words
# ---------------------------------------------------------------------------

class Descriptor:
    __slots__ = ("carrier", "layer", "slot", "section", "start_prb", "num_prb",
                 "re_mask", "symbols", "width")

    def __init__(self, carrier, layer, slot, section, start_prb, num_prb,
                 re_mask, symbols, width):
        self.carrier = carrier
        self.layer = layer
        self.slot = slot
        self.section = section
        self.start_prb = start_prb
        self.num_prb = num_prb
        self.re_mask = re_mask
        self.symbols = symbols
        self.width = width

    @property
    def partition(self):
        return 2 * self.carrier + (self.layer >> 3)

    @property
    def local_layer(self):
        return self.layer & 7

    def valid(self):
        return (self.num_prb != 0 and self.start_prb + self.num_prb <= NUM_PRB
                and self.re_mask != 0 and 8 <= self.width <= 16)

    def symbol_list(self):
        return [s for s in range(14) if self.symbols & (1 << s)]

    def encode(self):
        w = KIND_DESC << 94
        w |= (self.carrier & 3) << 92
        w |= (self.layer & 15) << 88
        w |= (self.slot & 15) << 84
        w |= (self.section & 0xFFF) << 72
        w |= (self.start_prb & 0x1FF) << 63
        w |= (self.num_prb & 0x1FF) << 54
        w |= (self.re_mask & 0xFFF) << 42
        w |= (self.symbols & 0x3FFF) << 28
        w |= (self.width & 0x1F) << 23
        return w

    @classmethod
    def decode(cls, w):
        return cls(carrier=(w >> 92) & 3, layer=(w >> 88) & 15,
                   slot=(w >> 84) & 15, section=(w >> 72) & 0xFFF,
                   start_prb=(w >> 63) & 0x1FF, num_prb=(w >> 54) & 0x1FF,
                   re_mask=(w >> 42) & 0xFFF, symbols=(w >> 28) & 0x3FFF,
                   width=(w >> 23) & 0x1F)


def config_word(address, value, partition=None):
    """Configuration packet; partition None writes all eight."""
    w = KIND_CFG << 94
    if partition is None:
        w |= 1 << 93
    else:
        w |= (partition & 7) << 90
    w |= (address & 0xFF) << 82
    w |= value & MASK32
    return w


def cp_kind(word):
    return (word >> 94) & 3


# ---------------------------------------------------------------------------
# partition
# ---------------------------------------------------------------------------

FREE, FILLING, FULL = "free", "filling", "full"


class Clock:
    """Bounds on elapsed cycles between the events of a test.

    `lo` sums the cycles that are certain to pass (sync quiet windows and
    waits). Between syncs the partitions work in parallel, so the most that
    can have passed at an event of partition p is the C-plane work plus p's
    own work issued since the last sync, on top of `anchor`, the most that
    can have passed up to the end of that sync.
    """

    def __init__(self):
        self.lo = 0
        self.anchor = 0
        self.cp_pending = 0
        self.part_pending = [0] * NUM_PARTS
        self.cp_words = 0

    def advance_cp(self, hi):
        self.cp_pending += hi
        self.cp_words += 1

    def advance_part(self, part, hi):
        self.part_pending[part] += hi

    def hi(self, part):
        return self.anchor + self.cp_pending + CP_LATENCY + self.part_pending[part]

    def settle(self, lo, hi):
        self.lo += lo
        self.anchor += self.cp_pending + CP_LATENCY + max(self.part_pending) + hi
        self.cp_pending = 0
        self.part_pending = [0] * NUM_PARTS

    def stamp(self):
        return (self.lo, self.anchor)


class LayerSymbol:
    """One layer-symbol as the writer received it."""

    __slots__ = ("tag", "seed", "written", "sync_epoch", "held", "evicted_sync",
                 "uncertain", "full_seq", "full_time", "service_seq",
                 "service_sync", "age_unknown")

    def __init__(self, tag, seed, written, sync_epoch):
        self.tag = tag
        self.seed = seed
        self.written = written
        self.sync_epoch = sync_epoch
        self.held = True
        self.evicted_sync = None
        self.uncertain = False
        self.full_seq = None
        self.full_time = None
        self.service_seq = -1
        self.service_sync = -1
        self.age_unknown = False

    def samples(self, prb, res):
        out = []
        for r in res:
            if prb in self.written:
                i, q = re_value(self.seed, prb, r)
            else:
                i, q = 0, 0
            out.append(i)
            out.append(q)
        return out


class Half:
    __slots__ = ("state", "content")

    def __init__(self):
        self.state = FREE
        self.content = None


class Entry:
    __slots__ = ("desc", "rounding", "arrival", "served", "maybe", "order")

    def __init__(self, desc, rounding, arrival, order=0):
        self.desc = desc
        self.rounding = rounding
        self.arrival = arrival
        self.served = 0
        self.maybe = False
        self.order = order

    def matches(self, tag):
        d = self.desc
        return (d.local_layer == tag.layer and d.slot == tag.slot
                and (d.symbols >> tag.symbol) & 1)

    def unserved(self, tag):
        return self.matches(tag) and not (self.served >> tag.symbol) & 1

    def done(self):
        return (self.served & self.desc.symbols) == self.desc.symbols


class Section:
    """One expected section: its message tag and its bytes."""

    __slots__ = ("tag", "data", "num_res", "epoch", "optional", "desc")

    def __init__(self, tag, data, num_res, epoch, desc):
        self.tag = tag
        self.data = data
        self.num_res = num_res
        self.epoch = epoch
        self.optional = False
        self.desc = desc


def retires_by(entry, tag):
    """A finished layer-symbol with this tag retires the entry (rule 2)."""
    d = slot_distance(entry.desc.slot, tag.slot)
    return 2 <= d <= 7 or (d == 1 and entry.desc.local_layer == tag.layer)


class Partition:
    def __init__(self, index, clock):
        self.index = index
        self.clock = clock
        self.sections = []
        self.epoch = 0
        self.sync_epoch = 0
        self._reset_state()

    # state ------------------------------------------------------------------

    def _reset_state(self):
        self.halves = [Half(), Half()]
        self.queue = []
        self.history = []
        self.rounding = 1
        self.age_limit = 255
        self.open_half = None
        self.full_counter = 0
        self.service_counter = 0
        self.retired_since_sync = 0
        self.invalid_since_sync = 0
        self.retention_unknown = 0
        self.deferred = None
        self.claimed_from = None
        self.arrivals = 0

    def reset(self):
        self.epoch += 1
        self.sync_epoch += 1
        self._reset_state()

    def sync(self):
        self._resolve_finish(None, False)
        self.sync_epoch += 1
        self.retired_since_sync = 0
        self.invalid_since_sync = 0

    # credits ----------------------------------------------------------------

    def outstanding(self):
        """Least and most number of credits the partition may hold now."""
        alive = sum(1 for e in self.queue if not e.maybe)
        maybe = sum(1 for e in self.queue if e.maybe)
        return alive, alive + maybe + self.retired_since_sync + self.invalid_since_sync

    def outstanding_certain(self):
        low, high = self.outstanding()
        return low if low == high else None

    def _retire(self, entry):
        self.queue.remove(entry)
        self.retired_since_sync += 1

    # configuration ----------------------------------------------------------

    def configure(self, address, value):
        if address == REG_ROUND_MODE:
            self.rounding = value & 1
        elif address == REG_AGE_LIMIT:
            self.age_limit = value & 0xFF

    # age ----------------------------------------------------------------------

    def _age_state(self, stamp):
        """'alive', 'expired' or None (not known) for something stamped then."""
        if self.age_limit == 0:
            return "alive"
        shortest = self.clock.lo - stamp[0]
        longest = self.clock.hi(self.index) - stamp[1]
        if longest <= (self.age_limit - 1) * AGE_TICK:
            return "alive"
        if shortest >= self.age_limit * AGE_TICK + RETIRE_SLACK:
            return "expired"
        return None

    def apply_age(self, synced):
        for entry in list(self.queue):
            state = self._age_state(entry.arrival)
            if state == "expired":
                self.queue.remove(entry)
                if not synced:
                    self.retired_since_sync += 1
            elif state is None:
                entry.maybe = True
        expired = False
        for half in self.halves:
            if half.state != FULL:
                continue
            state = self._age_state(half.content.full_time)
            if state == "expired":
                half.content.uncertain = False
                self._evict(half)
                expired = True
            elif state is None:
                half.content.uncertain = True
                half.content.age_unknown = True
        # once both halves have aged out, whatever either may have held is gone
        if expired and all(h.state == FREE for h in self.halves):
            self.retention_unknown = 0
            for content in self.history:
                content.uncertain = False

    def _evict(self, half):
        content = half.content
        content.held = False
        content.evicted_sync = self.sync_epoch
        half.state = FREE
        half.content = None

    # descriptors ---------------------------------------------------------------

    def descriptor(self, desc):
        self.apply_age(synced=False)
        if not desc.valid():
            self.invalid_since_sync += 1
            return
        self._check_late(desc)
        self.arrivals += 1
        entry = Entry(desc, self.rounding, self.clock.stamp(), self.arrivals)
        for content in self.history:
            if content.sync_epoch == self.sync_epoch and retires_by(entry, content.tag):
                entry.maybe = True
        self.queue.append(entry)
        full = [h for h in self.halves if h.state == FULL]
        full.sort(key=lambda h: h.content.full_seq)
        for half in full:
            if entry in self.queue and entry.unserved(half.content.tag):
                self._serve(half, refinish=True)
        self._continuous_check()

    def late_problem(self, desc):
        """Why serving this descriptor would depend on timing, else None."""
        probe = Entry(desc, 0, None)
        for content in self.history:
            if not probe.matches(content.tag):
                continue
            if self.retention_unknown:
                return "late descriptor %d while half retention is not known" % desc.section
            if content.uncertain:
                return "late descriptor %d matches %r, which may or may not be held" % (
                    desc.section, content.tag)
            if content.held:
                continue
            if content.evicted_sync >= self.sync_epoch:
                return "late descriptor %d matches %r, evicted without a sync in between" % (
                    desc.section, content.tag)
        return None

    def _check_late(self, desc):
        problem = self.late_problem(desc)
        if problem:
            raise TimingDependent("partition %d: %s" % (self.index, problem))

    # beamformer ----------------------------------------------------------------

    def layer_symbol(self, tag, prbs, seed, last=True):
        self.apply_age(synced=False)
        if self.open_half is not None:
            self._complete(self.open_half)
        half = self._claim()
        previous = self.claimed_from
        written = frozenset(p for p in prbs if p < NUM_PRB)
        content = LayerSymbol(tag, seed, written, self.sync_epoch)
        self.history.append(content)
        half.state = FILLING
        half.content = content
        self.open_half = half
        if self.deferred is not None and previous is self.deferred[0]:
            self._resolve_finish(None, False)
        else:
            prompt = previous is None or previous.service_sync != self.sync_epoch
            self._resolve_finish(half, prompt)
        if last:
            self._complete(half)
        self._continuous_check()

    def _claim(self):
        """Take a half for a new layer-symbol, as the writer would."""
        unknown = [h for h in self.halves if h.state == FULL and h.content.age_unknown]
        full = [h for h in self.halves if h.state == FULL]
        may_be_busy = False
        if len(full) == 2:
            older, younger = sorted(full, key=lambda h: h.content.full_seq)
            # the older half may still be read when the first word comes, and
            # the writer then takes the younger one if nothing needs it
            busy_older = older.content.service_sync == self.sync_epoch
            busy_younger = younger.content.service_sync == self.sync_epoch
            may_be_busy = busy_older and (
                not busy_younger or younger.content.service_seq < older.content.service_seq)
        choices = set()
        for aged in range(1 << len(unknown)):
            gone = [h for k, h in enumerate(unknown) if (aged >> k) & 1]
            for busy in (False, True) if may_be_busy else (False,):
                choices.add(id(self._choose(gone, busy)))
        half = self._choose([], False)
        if self.retention_unknown:
            self.retention_unknown -= 1
        if len(choices) > 1:
            for other in full:
                other.content.uncertain = True
            self.retention_unknown = 2
        self.claimed_from = half.content
        if half.state == FULL:
            self._evict(half)
        return half

    def _choose(self, gone, older_busy):
        free = [h for h in self.halves if h.state == FREE or h in gone]
        if free:
            return free[0]
        older, younger = sorted(self.halves, key=lambda h: h.content.full_seq)
        return younger if older_busy else older

    def _complete(self, half):
        half.state = FULL
        self.full_counter += 1
        half.content.full_seq = self.full_counter
        half.content.full_time = self.clock.stamp()
        self.open_half = None
        self._serve(half, refinish=False)

    def _serve(self, half, refinish):
        content = half.content
        tag = content.tag
        served = False
        length = 0
        last_length = 0
        for entry in list(self.queue):
            if not entry.unserved(tag):
                continue
            if entry.maybe:
                raise TimingDependent(
                    "partition %d: %r matches descriptor %d that may have retired"
                    % (self.index, tag, entry.desc.section))
            self._emit(content, entry)
            last_length = len(self.sections[-1].data)
            length += last_length
            entry.served |= 1 << tag.symbol
            served = True
        if served:
            self.service_counter += 1
            content.service_seq = self.service_counter
            content.service_sync = self.sync_epoch
        for entry in list(self.queue):
            if entry.done():
                self._retire(entry)
        if refinish:
            for entry in self.queue:
                if served and retires_by(entry, tag) and not self._blocked(entry):
                    entry.maybe = True
        else:
            # it stops being pending when its last section is taken
            self.deferred = (content, (length - last_length) // 16, self.clock.cp_words,
                             self.arrivals)

    def _resolve_finish(self, new_half, prompt):
        """Apply rule 2 for the last layer-symbol that became full.

        It finishes when the reader takes its last section, by when the writer
        may have claimed `new_half` for the next layer-symbol, which then
        counts as filling. That order is certain only when the next
        layer-symbol took a half that nobody was reading (`prompt`), with no
        C-plane word in between to hold it back, and the sections before the
        last one take at least FINISH_WORDS words; otherwise an entry that
        only the new half keeps is left in doubt.
        """
        if self.deferred is None:
            return
        content, words, cp_words, arrivals = self.deferred
        self.deferred = None
        after = (new_half is not None and prompt and words >= FINISH_WORDS
                 and cp_words == self.clock.cp_words)
        for entry in list(self.queue):
            if not retires_by(entry, content.tag):
                continue
            early = self._blocked(entry, skip=new_half)
            late = self._blocked(entry)
            if entry.order > arrivals:
                # it came after the layer-symbol was full, maybe after it finished
                if not early or not late:
                    entry.maybe = True
            elif not late:
                self._retire(entry)
            elif not early and not after:
                entry.maybe = True

    def _blocked(self, entry, skip=None):
        for half in self.halves:
            if half is skip:
                continue
            if half.state in (FILLING, FULL) and entry.unserved(half.content.tag):
                return True
        return False

    def _continuous_check(self):
        for half in self.halves:
            if half.state != FULL:
                continue
            if self.deferred is not None and half.content is self.deferred[0]:
                continue
            for entry in self.queue:
                if retires_by(entry, half.content.tag) and not self._blocked(entry):
                    entry.maybe = True

    def _emit(self, content, entry):
        d = entry.desc
        res = selected_res(d.re_mask)
        data = bytearray(section_header(d.section, d.start_prb, d.num_prb,
                                        d.re_mask, d.width, entry.rounding))
        for prb in range(d.start_prb, d.start_prb + d.num_prb):
            data += prb_block(content.samples(prb, res), d.width, entry.rounding)
        self.sections.append(Section(content.tag, bytes(data), d.num_prb * len(res),
                                     self.epoch, d))


# ---------------------------------------------------------------------------
# top
# ---------------------------------------------------------------------------

class Top:
    """Eight partitions behind the C-plane steering and its credits."""

    def __init__(self):
        self.clock = Clock()
        self.parts = [Partition(p, self.clock) for p in range(NUM_PARTS)]
        self.drops = [0] * NUM_PARTS

    def cp(self, word):
        """Returns (partition, dropped) for a descriptor, else (None, False)."""
        self.clock.advance_cp(CP_COST)
        kind = cp_kind(word)
        if kind == KIND_DESC:
            desc = Descriptor.decode(word)
            part = self.parts[desc.partition]
            low, high = part.outstanding()
            if high < QUEUE_DEPTH:
                part.descriptor(desc)
                return desc.partition, False
            if low >= QUEUE_DEPTH:
                self.drops[desc.partition] += 1
                return desc.partition, True
            raise TimingDependent(
                "partition %d: credit for descriptor %d depends on timing (%d to %d held)"
                % (desc.partition, desc.section, low, high))
        if kind == KIND_CFG:
            address = (word >> 82) & 0xFF
            value = word & MASK32
            if (word >> 93) & 1:
                for part in self.parts:
                    part.configure(address, value)
            else:
                self.parts[(word >> 90) & 7].configure(address, value)
        return None, False

    def layer_symbol(self, partition, tag, prbs, seed, last=True, cost=0):
        """A layer-symbol that may take up to `cost` cycles to pass."""
        self.clock.advance_part(partition, cost)
        self.parts[partition].layer_symbol(tag, prbs, seed, last)

    def sync(self, lo, hi):
        """Everything issued so far has completed."""
        self.clock.settle(lo, hi)
        for part in self.parts:
            part.apply_age(synced=True)
            part.sync()

    def wait(self, cycles):
        """A pause after a sync."""
        self.sync(cycles, cycles)

    def reset(self, truncate):
        for part in self.parts:
            if truncate:
                for section in part.sections:
                    if section.epoch == part.epoch:
                        section.optional = True
            part.reset()
        self.drops = [0] * NUM_PARTS
