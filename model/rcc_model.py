# ============================================================================
# rcc_model.py : reference model of the hit concentrator, bunch-tick accurate
# ============================================================================
"""Reference model of the chip as the board sees it.

Time runs in bunch ticks: tick n is the bunch event of the clk_bx edge n.
A link word is given with the tick of its last nibble; it reaches its tube
filter delta ticks later, where delta is the chip's own pipeline delay.  The
specification leaves delta open, so callers run the model for a range of
delays, and a run of the chip must match the outcome of one of them.  Where
an outcome would also hang on timing inside a bunch, the model adds a note.
"""

import dataclasses

# ----------------------------------------------------------------------------
# Sizes and register map
# ----------------------------------------------------------------------------
ORBIT_MIN = 1040
ORBIT_MAX = 4095
LATENCY_MAX = 1000
QUEUE_DEPTH = 4
FIFO_WORDS = 64
EVENT_WORDS = 25
SLOT_WORDS = 4
SLOTS = 1024
REVISION = 0x02

ID = 0x000
VERSION = 0x001
CONTROL = 0x002
STATUS = 0x003
ORBIT_LENGTH = 0x004
LATENCY = 0x005
XTALK_INTERVAL = 0x006
LINK_ENABLE = 0x007
WIN_LO = 0x010
WIN_HI = 0x014
FINE_LO = 0x018
FINE_HI = 0x01C
ANODE_MASK = 0x020
CAL_BASE = 0x1000

COUNTERS = {
    "HITS_IN": 0x040,
    "HITS_STORED": 0x042,
    "DROP_WINDOW": 0x044,
    "DROP_XTALK": 0x046,
    "DROP_OVERFLOW": 0x048,
    "TRIGGERS": 0x04A,
    "TRUNCATED": 0x04C,
    "TRIGGERS_LOST": 0x04E,
    "DROP_FULL": 0x050,
}
COUNTER_BY_ADDRESS = {address: name for name, address in COUNTERS.items()}

CONTROL_CORE_RESET = 0x1
CONTROL_LINK_RESET = 0x2
CONTROL_CAL_ENABLE = 0x4
CONTROL_XTALK_ENABLE = 0x8


class ModelError(Exception):
    """Raised on an input that the chip's specification does not allow."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def walk_correction(segment, tot):
    """Correction in fine units from a 32-bit {offset, slope} segment."""
    offset = signed(segment >> 16, 16)
    slope = signed(segment, 16)
    product = signed(slope * tot, 24)
    return (offset + (product >> 6)) >> 4


def max_span(depth):
    return 4 * (depth - 1) - 2


def latency_guard(depth):
    """Ticks from the largest hi_eff to LAT_MIN (Specification, section 4.5)."""
    return (4 * depth + 12) // 3


# ----------------------------------------------------------------------------
# Link word and event word packing
# ----------------------------------------------------------------------------
def link_word(channel, bunch, fine, tot):
    if not (0 <= channel < 32 and 0 <= bunch < 4096 and 0 <= fine < 256
            and 0 <= tot < 128):
        raise ModelError("link word field out of range")
    return (channel << 27) | (bunch << 15) | (fine << 7) | tot


def unpack_link_word(word):
    return (word >> 27) & 0x1F, (word >> 15) & 0xFFF, (word >> 7) & 0xFF, word & 0x7F


def header_word(unsync, truncated, lost, count, requested):
    return (0x8000 | (unsync << 14) | (truncated << 13) | (min(lost, 7) << 10)
            | (count << 6) | (requested & 0x3F))


def hit_words(offset, tube, anode, fine, tot):
    word_a = (offset << 12) | (tube << 10) | (anode << 4) | (fine >> 4)
    word_b = 0x4000 | ((fine & 0xF) << 10) | (tot << 3)
    return word_a, word_b


def adjacent(anode_a, anode_b):
    row_a, col_a = anode_a >> 3, anode_a & 7
    row_b, col_b = anode_b >> 3, anode_b & 7
    if row_a == row_b and abs(col_a - col_b) == 1:
        return True
    return col_a == col_b and abs(row_a - row_b) == 1


# ----------------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------------
class Registers:
    def __init__(self, depth):
        self.depth = depth
        self.values = {}
        self.reset()

    def reset(self):
        self.values = {
            CONTROL: 0,
            ORBIT_LENGTH: 3564,
            LATENCY: 500,
            XTALK_INTERVAL: 16,
            LINK_ENABLE: 0xFF,
        }
        for tube in range(4):
            self.values[WIN_LO + tube] = 0
            self.values[WIN_HI + tube] = 16
            self.values[FINE_LO + tube] = 0
            self.values[FINE_HI + tube] = 255
            for quarter in range(4):
                self.values[ANODE_MASK + 4 * tube + quarter] = 0
        self.rejected = 0

    def __getitem__(self, address):
        return self.values[address]

    def hi_eff(self, tube, win_lo=None, win_hi=None):
        low = self.values[WIN_LO + tube] if win_lo is None else win_lo
        high = self.values[WIN_HI + tube] if win_hi is None else win_hi
        return min(high, low + max_span(self.depth))

    def latency_min(self):
        return max(self.hi_eff(tube) for tube in range(4)) + latency_guard(self.depth)

    def accepts(self, address, data):
        """Whether a write of data to a configuration address is accepted."""
        if data >> 16:
            raise ModelError("SPI data is 16 bits")
        if address == CONTROL:
            return data < 16
        if address == ORBIT_LENGTH:
            return ORBIT_MIN <= data <= ORBIT_MAX
        if address == LATENCY:
            return self.latency_min() <= data <= LATENCY_MAX
        if address == XTALK_INTERVAL:
            return data < 4096
        if address == LINK_ENABLE:
            return data < 256
        if WIN_LO <= address < WIN_LO + 4 or WIN_HI <= address < WIN_HI + 4:
            if data >= 256:
                return False
            tube = address & 3
            if address < WIN_HI:
                new_hi = self.hi_eff(tube, win_lo=data)
            else:
                new_hi = self.hi_eff(tube, win_hi=data)
            return new_hi + latency_guard(self.depth) <= self.values[LATENCY]
        if FINE_LO <= address < FINE_HI + 4:
            return data < 256
        if ANODE_MASK <= address < ANODE_MASK + 16:
            return True
        return False

    def anode_masked(self, tube, anode):
        mask = self.values[ANODE_MASK + 4 * tube + (anode >> 4)]
        return (mask >> (anode & 15)) & 1


# ----------------------------------------------------------------------------
# Output records
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Event:
    tick: int
    words: list                 # [(value, care mask)]
    unsync: bool = False
    truncated: bool = False
    hits: int = 0


@dataclasses.dataclass
class Entry:
    tube: int
    anode: int
    bunch: int
    fine: int
    tot: int
    slot: int
    expiry: int
    order: int
    dropped: bool = False


# ----------------------------------------------------------------------------
# Chip model
# ----------------------------------------------------------------------------
class RccModel:
    """One run of the chip for one pipeline delay (delta, in bunch ticks)."""

    def __init__(self, depth=12, delta=2):
        if not 8 <= depth <= 16:
            raise ModelError("WINDOW_DEPTH must be 8 to 16")
        self.depth = depth
        self.delta = delta
        self.registers = Registers(depth)
        self.calibration = [dict(), dict()]
        self.staging = [0, 0, 0]
        self.events = []
        self.reads = {}
        self.notes = []
        self.reset_start = {}
        self.reset_end = {}
        self.last_reset = -1000
        self.now = 0
        self.reset_all()

    # Reset
    def reset_all(self):
        self.registers.reset()
        self.staging = [0, 0, 0]
        self.queue_state = []
        self.fifo_words = 0
        self.fifo_exact = True
        self.lost_pending = 0
        self.busy = 0
        self.recent_triggers = []
        self.snapshot = {}
        self.reset_core()
        self.bunch_known = False

    def reset_core(self):
        self.bunch_now = 0
        self.slot_now = 0
        self.synced = False
        self.sync_tick = None
        self.counts = [0] * SLOTS
        self.store = [[None] * SLOT_WORDS for _ in range(SLOTS)]
        self.windows = [[] for _ in range(4)]
        self.leaving_now = []
        self.released_at = {}
        self.order = 0
        self.counters = {name: 0 for name in COUNTERS}
        self.bunch_known = False

    @property
    def core_reset(self):
        return bool(self.registers[CONTROL] & CONTROL_CORE_RESET)

    @property
    def link_reset(self):
        return bool(self.registers[CONTROL] & CONTROL_LINK_RESET)

    # SPI writes and reads
    def write(self, address, data):
        if address >= CAL_BASE and self.core_reset:
            self.registers.rejected = 1
            return False
        if address >= CAL_BASE:
            self._write_calibration(address, data)
            return True
        if not self.registers.accepts(address, data):
            self.registers.rejected = 1
            return False
        self.registers.values[address] = data
        if address == CONTROL and data & CONTROL_CORE_RESET:
            self.reset_core()
        return True

    def _write_calibration(self, address, data):
        if address >= CAL_BASE + 0x1000:
            raise ModelError("calibration address out of range")
        pipe = (address >> 11) & 1
        word = (address >> 2) & 0x1FF
        quarter = address & 3
        if quarter < 3:
            self.staging[quarter] = data
            return
        value = (data << 48) | (self.staging[2] << 32) | (self.staging[1] << 16) | self.staging[0]
        self.calibration[pipe][word] = value

    def read(self, address):
        if address == ID:
            return 0x5243
        if address == VERSION:
            return (self.depth << 8) | REVISION
        # STATUS.rejected holds until the read that returns it
        if address == STATUS:
            value = int(self.synced and not self.core_reset) | (self.registers.rejected << 1)
            self.registers.rejected = 0
            return value
        if address in COUNTER_BY_ADDRESS:
            value = self.counters[COUNTER_BY_ADDRESS[address]]
            self.snapshot[address + 1] = (value >> 16) & 0xFFFF
            return value & 0xFFFF
        if address - 1 in COUNTER_BY_ADDRESS:
            return self.snapshot.get(address, 0)
        if address >= CAL_BASE and self.core_reset:
            return 0xFFFF
        if address >= CAL_BASE:
            pipe = (address >> 11) & 1
            word = (address >> 2) & 0x1FF
            if word not in self.calibration[pipe]:
                return None
            return (self.calibration[pipe][word] >> (16 * (address & 3))) & 0xFFFF
        if address in self.registers.values:
            return self.registers.values[address]
        return None

    # Bunch tick
    def tick(self, bunch_zero):
        if self.core_reset:
            return
        self.slot_now = (self.slot_now + 1) % SLOTS
        if bunch_zero:
            self.bunch_now = 0
            if not self.synced:
                self.sync_tick = self.now
            self.synced = True
            self.bunch_known = True
        else:
            self.bunch_now = (self.bunch_now + 1) % self.registers[ORBIT_LENGTH]
        self.counts[self.slot_now] = 0

    # Walk correction
    def correction(self, link, channel, tot):
        """Walk correction in fine units for a hit, zero with calibration off."""
        if not self.registers[CONTROL] & CONTROL_CAL_ENABLE:
            return 0
        pipe = link >> 2
        address = ((link & 3) << 7) | (channel << 2) | (tot >> 5)
        if address not in self.calibration[pipe]:
            raise ModelError("hit uses calibration word %d of pipe %d, never loaded"
                             % (address, pipe))
        word = self.calibration[pipe][address]
        segment = (word >> 32) & 0xFFFFFFFF if (tot >> 4) & 1 else word & 0xFFFFFFFF
        return walk_correction(segment, tot)

    def correct(self, link, channel, bunch, fine, tot):
        orbit = self.registers[ORBIT_LENGTH]
        if bunch >= orbit:
            raise ModelError("bunch number beyond the orbit")
        time = bunch * 256 + fine - self.correction(link, channel, tot)
        new_bunch, new_fine = time >> 8, time & 0xFF
        if new_bunch < 0:
            new_bunch += orbit
        elif new_bunch >= orbit:
            new_bunch -= orbit
        return new_bunch, new_fine

    # Tube filter
    def filter_hit(self, link, word):
        channel, bunch, fine, tot = unpack_link_word(word)
        tube = link >> 1
        anode = ((link & 1) << 5) | channel
        bunch, fine = self.correct(link, channel, bunch, fine, tot)
        orbit = self.registers[ORBIT_LENGTH]
        win_lo = self.registers[WIN_LO + tube]
        hi_eff = self.registers.hi_eff(tube)
        fine_lo = self.registers[FINE_LO + tube]
        fine_hi = self.registers[FINE_HI + tube]
        age = (self.bunch_now - bunch) % orbit
        if fine_lo <= fine_hi:
            fine_pass = fine_lo <= fine <= fine_hi
        else:
            fine_pass = fine >= fine_lo or fine <= fine_hi
        if (not self.synced or self.registers.anode_masked(tube, anode) or not fine_pass
                or not win_lo <= age <= hi_eff):
            self.counters["DROP_WINDOW"] += 1
            return
        if len(self.windows[tube]) >= self.depth:
            self.counters["DROP_FULL"] += 1
            return
        entry = Entry(tube, anode, bunch, fine, tot, (self.slot_now - age) % SLOTS,
                      self.now + hi_eff + 2 - age, self.order)
        self.order += 1
        if self.registers[CONTROL] & CONTROL_XTALK_ENABLE:
            interval = self.registers[XTALK_INTERVAL]
            for held in self.leaving_now:
                if held.tube == tube and self.paired(held, anode, bunch, fine, interval):
                    self.notes.append("tick %d: hit meets a neighbour leaving the window"
                                      % self.now)
            for held in self.windows[tube]:
                if not self.paired(held, anode, bunch, fine, interval):
                    continue
                if held.tot < tot and not held.dropped:
                    held.dropped = True
                    self.counters["DROP_XTALK"] += 1
                elif tot < held.tot and not entry.dropped:
                    entry.dropped = True
                    self.counters["DROP_XTALK"] += 1
        self.windows[tube].append(entry)

    def paired(self, held, anode, bunch, fine, interval):
        if not adjacent(held.anode, anode):
            return False
        orbit = self.registers[ORBIT_LENGTH]
        bunch_diff = (bunch - held.bunch) % orbit
        if bunch_diff > orbit // 2:
            bunch_diff -= orbit
        return abs(bunch_diff * 256 + fine - held.fine) <= interval

    def release(self):
        leaving = []
        for tube in range(4):
            keep = []
            for entry in self.windows[tube]:
                (leaving if entry.expiry <= self.now else keep).append(entry)
            self.windows[tube] = keep
        self.leaving_now = leaving
        self.released_at[self.now] = len([entry for entry in leaving if not entry.dropped])
        leaving = [entry for entry in leaving if not entry.dropped]
        per_slot = {}
        for entry in leaving:
            per_slot.setdefault(entry.slot, []).append(entry)
        for slot, entries in per_slot.items():
            if len(entries) > 1 and self.counts[slot] + len(entries) > SLOT_WORDS:
                if self.counts[slot] < SLOT_WORDS:
                    self.notes.append("tick %d: slot %d overflows among hits released together"
                                      % (self.now, slot))
            if len(entries) > 1 and len({entry.fine for entry in entries}) < len(entries):
                self.notes.append("tick %d: equal fine times released together in slot %d"
                                  % (self.now, slot))
            for entry in sorted(entries, key=lambda item: (item.tube, item.order)):
                if self.counts[slot] >= SLOT_WORDS:
                    self.counters["DROP_OVERFLOW"] += 1
                    continue
                self.store[slot][self.counts[slot]] = entry
                self.counts[slot] += 1
                self.counters["HITS_STORED"] += 1

    # Readout
    def trigger(self):
        if not self.core_reset:
            self.counters["TRIGGERS"] += 1
        orbit = self.registers[ORBIT_LENGTH]
        latency = self.registers[LATENCY]
        self.recent_triggers = [tick for tick in self.recent_triggers if self.now - tick < 21]
        self.recent_triggers.append(self.now)
        if len(self.recent_triggers) > QUEUE_DEPTH:
            self.notes.append("tick %d: more triggers than the queue holds within the fetch bound"
                              % self.now)
        requested = (self.bunch_now - latency) % orbit
        unsync = (self.core_reset or not self.synced
                  or self.now - self.sync_tick <= latency)
        free = FIFO_WORDS - self.fifo_words
        if not self.fifo_exact and min(abs(free - EVENT_WORDS), abs(free - 1)) <= 4:
            self.notes.append("tick %d: output FIFO room depends on drain timing" % self.now)
        need = 1 if unsync else EVENT_WORDS
        if free < 1:
            self.lost_pending += 1
            if not self.core_reset:
                self.counters["TRIGGERS_LOST"] += 1
            return
        care = 0xFFFF if self.bunch_known and not self.core_reset else 0xFFC0
        if unsync or free < need:
            truncated = not unsync
            if truncated and not self.core_reset:
                self.counters["TRUNCATED"] += 1
            header = header_word(int(unsync), int(truncated), self.lost_pending, 0, requested)
            self.lost_pending = 0
            self.fifo_words += 1
            self.events.append(Event(self.now, [(header, care)], unsync, truncated, 0))
            return
        hits = []
        slot_requested = (self.slot_now - latency) % SLOTS
        for offset in range(3):
            slot = (slot_requested + offset - 1) % SLOTS
            bunch = (requested + offset - 1) % orbit
            found = []
            for index in range(self.counts[slot]):
                entry = self.store[slot][index]
                if entry.expiry >= self.now - 1 and self.released_at.get(entry.expiry, 0) > 2:
                    self.notes.append("tick %d: fetch meets a late store write" % self.now)
                if entry.bunch >> 3 == bunch >> 3:
                    found.append(entry)
            for entry in sorted(found, key=lambda item: item.fine):
                hits.append((offset, entry))
        words = [(header_word(0, 0, self.lost_pending, len(hits), requested), 0xFFFF)]
        for offset, entry in hits:
            for value in hit_words(offset, entry.tube, entry.anode, entry.fine, entry.tot):
                words.append((value, 0xFFFF))
        self.lost_pending = 0
        self.fifo_words += len(words)
        self.events.append(Event(self.now, words, False, False, len(hits)))

    def drain(self):
        if self.busy:
            return
        if self.fifo_words:
            self.fifo_words -= 1
            self.fifo_exact = False
        else:
            self.fifo_exact = True

    # Run
    def run(self, stimulus):
        """Run a list of (tick, kind, *arguments) records; returns self.

        Records: (tick, "word", link, word) with the tick of the last nibble,
        (tick, "trig"), (tick, "bxz"), (tick, "write", address, data),
        (tick, "read", address, key), (tick, "busy", level), (tick, "reset").
        """
        by_tick = {}
        for record in stimulus:
            tick = record[0]
            if record[1] == "word":
                tick += self.delta
            by_tick.setdefault(tick, []).append(record)
        if not by_tick:
            return self
        rank = {"reset": 0, "write": 1, "busy": 2, "bxz": 3, "trig": 3, "word": 4, "read": 5}
        for self.now in range(min(by_tick), max(by_tick) + 1):
            records = sorted(by_tick.get(self.now, []), key=lambda item: rank[item[1]])
            for record in records:
                if record[1] == "reset":
                    if self.fifo_words:
                        self.notes.append("tick %d: reset_n with words in the output FIFO" % self.now)
                    self.reset_all()
                    self.last_reset = self.now
                elif record[1] == "write":
                    self.control_write(record[2], record[3])
                elif record[1] == "busy":
                    self.busy = record[2]
            self.tick(any(record[1] == "bxz" for record in records))
            if not self.core_reset:
                self.release()
            if any(record[1] == "trig" for record in records):
                if abs(self.now - self.last_reset) <= 5:
                    self.notes.append("tick %d: trigger next to reset_n" % self.now)
                self.trigger()
            for record in records:
                if record[1] == "word":
                    self.take_word(record[0], record[2], record[3], len(record) > 4 and record[4])
            for record in records:
                if record[1] == "read":
                    self.reads[record[3]] = self.read(record[2])
            self.drain()
        return self

    def control_write(self, address, data):
        old = self.registers[CONTROL]
        self.write(address, data)
        new = self.registers[CONTROL]
        for bit, name in ((CONTROL_CORE_RESET, "core"), (CONTROL_LINK_RESET, "link")):
            if old & bit and not new & bit:
                self.reset_end[name] = self.now
            if new & bit and not old & bit:
                self.reset_start[name] = self.now

    def take_word(self, last_tick, link, word, forced=False):
        """Deliver a word; a forced word is taken even beside a reset edge."""
        first_tick = last_tick - 7
        if forced:
            if not (self.core_reset or self.link_reset) and (self.registers[LINK_ENABLE] >> link) & 1:
                self.counters["HITS_IN"] += 1
                self.filter_hit(link, word)
            return
        for name, start in (("link", first_tick), ("core", last_tick)):
            edges = (self.reset_start.get(name), self.reset_end.get(name))
            for edge in edges:
                if edge is not None and start - 6 <= edge <= self.now + 2:
                    self.notes.append("tick %d: word of link %d next to a %s_reset edge"
                                      % (self.now, link + 1, name))
            end = self.reset_end.get(name)
            if end is not None and end >= start:
                return
        if abs(first_tick - self.last_reset) <= 8:
            self.notes.append("tick %d: word of link %d next to reset_n" % (self.now, link + 1))
        if first_tick <= self.last_reset + 4:
            return
        if self.core_reset or self.link_reset:
            return
        if not (self.registers[LINK_ENABLE] >> link) & 1:
            return
        self.counters["HITS_IN"] += 1
        self.filter_hit(link, word)


def run_model(stimulus, depth=12, delta=2):
    """Run the model on a stimulus list and return the finished model."""
    return RccModel(depth, delta).run(stimulus)
