from dataclasses import dataclass, replace

BANKS = 4
ROWS = 256
SLOTS = 4
HASH_BITS = 19

CLASS_SUBNET = 0
CLASS_HOST = 1

NEXT_HOP_MASK = (1 << 24) - 1
RESULT_CLASS_BIT = 24
RESULT_VALID_BIT = 25
RESULT_PARITY_BIT = 26
RESULT_RESERVED_LOW = 27

# row i gives output bit i, and bit j of a row selects fold bit j
HASH_SUBNET = (
    0xa3b00719, 0x53fc6291, 0x9a5e3206, 0x91c0ff10, 0x26b38acc,
    0x72615fe8, 0x2e8339db, 0x5a56d8ea, 0xa6b3508c, 0xef06d6c2,
    0x99a25d3d, 0xc35adce3, 0x42aec0f3, 0x965f28ea, 0x17e713f6,
    0xc229c4c7, 0x639a7983, 0xcdedce20, 0x9e22a33e,
)
HASH_HOST = (
    0x13de87f1, 0x968c947d, 0xd74dd3d8, 0xe089f0b5, 0x9c987324,
    0x3135c3d4, 0xa0e4cb1f, 0x972cc8d8, 0xb4d28bba, 0x55f81c91,
    0x17939d3a, 0x1ee89664, 0x1792e61e, 0x19693b0d, 0xb28b0776,
    0x1a38c0b2, 0x7d9b9a22, 0x33a44295, 0xc6725239,
)

WORD_MASK = (1 << 32) - 1
HALF_MASK = (1 << 64) - 1
RESERVED_MASK = WORD_MASK & ~((1 << RESULT_RESERVED_LOW) - 1)

# the grade has revision B's function, and revision C adds the reserved bits to the word
# check
REVISION_BASE = "base"
REVISION_B = "b"
REVISION_C = "c"
REVISIONS = (REVISION_BASE, REVISION_B, REVISION_C)
REPLAY_REVISIONS = (REVISION_B, REVISION_C)


def parity(value):
    return bin(value).count("1") & 1


# fold and hash

def fold_host(key):
    return ((key >> 96) ^ (key >> 64) ^ (key >> 32) ^ key) & WORD_MASK


def fold_subnet(key):
    return ((key >> 96) ^ (key >> 64)) & WORD_MASK


def fold(key, klass):
    return fold_host(key) if klass == CLASS_HOST else fold_subnet(key)


def hash_matrix(klass):
    return HASH_HOST if klass == CLASS_HOST else HASH_SUBNET


def hash_value(folded, matrix):
    value = 0
    for bit, row in enumerate(matrix):
        value |= parity(folded & row) << bit
    return value


@dataclass(frozen=True)
class Probe:
    klass: int
    candidate: int
    bank: int
    row: int


def candidates(key, klass):
    value = hash_value(fold(key, klass), hash_matrix(klass))
    bank0 = value & 0x3
    row0 = (value >> 2) & 0xff
    row1 = (value >> 10) & 0xff
    bank1 = bank0 ^ (((value >> 18) & 1) << 1 | 1)
    return (bank0, row0), (bank1, row1)


def probes(key):
    result = []
    for klass in (CLASS_HOST, CLASS_SUBNET):
        for candidate, (bank, row) in enumerate(candidates(key, klass)):
            result.append(Probe(klass, candidate, bank, row))
    return result


# result word

@dataclass(frozen=True)
class ResultWord:
    next_hop: int
    klass: int
    valid: bool
    parity_ok: bool
    reserved: int


def encode_result(next_hop, klass, valid=True):
    word = (next_hop & NEXT_HOP_MASK) | (klass & 1) << RESULT_CLASS_BIT
    word |= int(bool(valid)) << RESULT_VALID_BIT
    return word | parity(word) << RESULT_PARITY_BIT


def decode_result(word):
    return ResultWord(
        next_hop=word & NEXT_HOP_MASK,
        klass=(word >> RESULT_CLASS_BIT) & 1,
        valid=bool((word >> RESULT_VALID_BIT) & 1),
        parity_ok=parity(word & ((1 << RESULT_RESERVED_LOW) - 1)) == 0,
        reserved=(word & RESERVED_MASK) >> RESULT_RESERVED_LOW,
    )


def word_good(word, revision=REVISION_BASE):
    decoded = decode_result(word)
    if revision == REVISION_C:
        return decoded.parity_ok and decoded.reserved == 0
    return decoded.parity_ok


# row layout

@dataclass(frozen=True)
class RowImage:
    key_upper0: int = 0
    key_upper1: int = 0
    key_lower0: int = 0
    key_lower1: int = 0
    result: int = 0

    def slot(self, slot):
        shift = 64 * (slot % 2)
        upper = (self.key_upper0, self.key_upper1)[slot // 2]
        lower = (self.key_lower0, self.key_lower1)[slot // 2]
        word = (self.result >> (32 * slot)) & WORD_MASK
        return (upper >> shift) & HALF_MASK, (lower >> shift) & HALF_MASK, word

    def with_slot(self, slot, key, word):
        shift = 64 * (slot % 2)
        half_mask = HALF_MASK << shift
        upper = ((key >> 64) & HALF_MASK) << shift
        lower = (key & HALF_MASK) << shift
        uppers = [self.key_upper0, self.key_upper1]
        lowers = [self.key_lower0, self.key_lower1]
        uppers[slot // 2] = (uppers[slot // 2] & ~half_mask) | upper
        lowers[slot // 2] = (lowers[slot // 2] & ~half_mask) | lower
        word_shift = 32 * slot
        result = (self.result & ~(WORD_MASK << word_shift)) | (word & WORD_MASK) << word_shift
        return RowImage(uppers[0], uppers[1], lowers[0], lowers[1], result)


# bank pass

@dataclass(frozen=True)
class BankResponse:
    hit: bool
    next_hop: int
    parity_error: bool
    slot: int = -1


def slot_hits(upper, lower, word, key, klass, revision=REVISION_BASE):
    decoded = decode_result(word)
    if not (decoded.valid and word_good(word, revision) and decoded.klass == klass):
        return False
    if upper != (key >> 64) & HALF_MASK:
        return False
    return klass == CLASS_SUBNET or lower == key & HALF_MASK


def row_lookup(row, key, klass, revision=REVISION_BASE):
    parity_error = False
    winner = -1
    for slot in range(SLOTS):
        upper, lower, word = row.slot(slot)
        if not word_good(word, revision):
            parity_error = True
        if winner < 0 and slot_hits(upper, lower, word, key, klass, revision):
            winner = slot
    if winner < 0:
        return BankResponse(False, 0, parity_error)
    next_hop = decode_result(row.slot(winner)[2]).next_hop
    return BankResponse(True, next_hop, parity_error, winner)


# reorder merge

@dataclass(frozen=True)
class LookupResult:
    hit: bool
    klass: int
    next_hop: int


def merge(responses):
    best = None
    for probe, response in responses:
        if not response.hit:
            continue
        rank = (-probe.klass, probe.candidate)
        if best is None or rank < best[0]:
            best = (rank, probe.klass, response.next_hop)
    if best is None:
        return LookupResult(False, 0, 0)
    return LookupResult(True, best[1], best[2])


# table

@dataclass(frozen=True)
class Update:
    bank: int
    row: int
    slot: int
    key: int
    result: int


class Table:
    def __init__(self, revision=REVISION_BASE):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %r" % (revision,))
        self.revision = revision
        self.rows = [[RowImage() for _ in range(ROWS)] for _ in range(BANKS)]

    def apply(self, update):
        row = self.rows[update.bank][update.row]
        self.rows[update.bank][update.row] = row.with_slot(update.slot, update.key, update.result)

    def probe(self, probe, key):
        return row_lookup(self.rows[probe.bank][probe.row], key, probe.klass, self.revision)

    def lookup(self, key):
        responses = [(probe, self.probe(probe, key)) for probe in probes(key)]
        parity_error = any(response.parity_error for _, response in responses)
        return merge(responses), parity_error


# bank schedule

# probe_valid at the bank pins to the address cycle, and the address cycle to resp_valid
ISSUE_DELAY = 2
RESPONSE_DELAY = 3


@dataclass(frozen=True)
class BankProbe:
    tag: int
    row: int
    key: int
    klass: int


@dataclass(frozen=True)
class BankWrite:
    row: int
    slot: int
    key: int
    result: int


@dataclass(frozen=True)
class BankEvent:
    cycle: int
    tag: int
    response: BankResponse


@dataclass(frozen=True)
class BankPass:
    cycle: int
    entry: int
    suppressed: bool = False


class BankSchedule:
    def __init__(self, revision=REVISION_BASE, rows=None):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %r" % (revision,))
        self.revision = revision
        self.rows = dict(rows or {})
        self.passes = []
        self.releases = []

    def row(self, number):
        return self.rows.get(number, RowImage())

    # arrivals are (cycle at the bank pins, BankProbe or BankWrite) in queue order
    def run(self, arrivals):
        entries = [entry for _, entry in arrivals]
        cycles = [cycle for cycle, _ in arrivals]
        if any(later <= earlier for earlier, later in zip(cycles, cycles[1:])):
            raise ValueError("at most one entry reaches the bank in a cycle, in queue order")

        events = []
        issued = {}
        images = {}
        pointer = 0
        cycle = cycles[0] + ISSUE_DELAY if cycles else 0
        while pointer < len(entries) or any(c >= cycle - 2 for c in issued):
            second = issued.get(cycle - 1)
            third = issued.get(cycle - 2)
            read_probe = second is not None and isinstance(entries[second], BankProbe)
            merge_cycle = second is not None and isinstance(entries[second], BankWrite)
            compare_probe = third is not None and isinstance(entries[third], BankProbe)
            write_cycle = third is not None and isinstance(entries[third], BankWrite)

            # compare cycle: the response register loads at the end of it
            if compare_probe:
                probe = entries[third]
                response = row_lookup(images.pop(third), probe.key, probe.klass, self.revision)
                events.append(BankEvent(cycle + 1, probe.tag, response))
                self.releases.append(cycle)

            # write cycle: revisions B and C drop the pass of a probe that read this row a cycle ago
            if write_cycle:
                update = entries[third]
                self.releases.append(cycle)
                if self.revision in REPLAY_REVISIONS and read_probe and entries[second].row == update.row:
                    del issued[cycle - 1]
                    images.pop(second)
                    self.passes[-1] = replace(self.passes[-1], suppressed=True)
                    pointer = second

            # no issue in a write cycle, and no update in the merge cycle of the one ahead
            head = entries[pointer] if pointer < len(entries) else None
            can_issue = head is not None and cycles[pointer] + ISSUE_DELAY <= cycle and not write_cycle
            if can_issue and isinstance(head, BankWrite) and merge_cycle:
                can_issue = False
            if can_issue:
                issued[cycle] = pointer
                self.passes.append(BankPass(cycle, pointer))
                if isinstance(head, BankProbe):
                    images[pointer] = self.row(head.row)
                pointer += 1

            # the three SRAM writes of the slot land at the end of the write cycle
            if write_cycle:
                self.rows[update.row] = self.row(update.row).with_slot(update.slot, update.key, update.result)
            cycle += 1
        return events

    @property
    def replays(self):
        return sum(1 for bank_pass in self.passes if bank_pass.suppressed)


# ring node

RING_IDLE = 0x0000
RING_START = 1 << 15
RING_WRITE = 1 << 14
RING_DONE = 1 << 13
RING_HOP_SHIFT = 8
RING_HOP_MASK = 0x1f

REG_CONTROL = 0x00
REG_STATUS = 0x01
REG_HIT_LOW = 0x04
REG_HIT_HIGH = 0x05
REG_MISS_LOW = 0x06
REG_MISS_HIGH = 0x07
REG_CONFLICT_LOW = 0x08
REG_CONFLICT_HIGH = 0x09

CONTROL_RESET = 0x0007
CONTROL_MASK = 0x000f


def ring_header(address, write=False, hop=0, done=False):
    word = RING_START | (hop & RING_HOP_MASK) << RING_HOP_SHIFT | (address & 0xff)
    if write:
        word |= RING_WRITE
    if done:
        word |= RING_DONE
    return word


@dataclass
class CounterCopy:
    hit: int = 0
    miss: int = 0
    conflict: int = 0
    parity_error: bool = False
    core_reset_seen: bool = False


class RingNode:
    DELAY = 2

    def __init__(self):
        self.idle = False
        self.core_in_reset = False
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.shadow = CounterCopy()
        self.latched = CounterCopy()
        self.data_action = None
        self.pipeline = [RING_IDLE] * self.DELAY

    def load_copy(self, hit, miss, conflict, parity_error=False, core_reset_seen=False):
        self.shadow = CounterCopy(hit & WORD_MASK, miss & WORD_MASK, conflict & WORD_MASK,
                                  bool(parity_error), bool(core_reset_seen))

    @property
    def enable_lookup(self):
        return bool(self.control & 1)

    @property
    def enable_update(self):
        return bool(self.control & 2)

    @property
    def enable_count(self):
        return bool(self.control & 4)

    @property
    def parity_clear(self):
        return bool(self.control & 8)

    def read_register(self, address):
        copy = self.latched
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return (int(copy.parity_error) | int(copy.core_reset_seen) << 1
                    | int(self.idle) << 2 | int(self.core_in_reset) << 3)
        counters = {
            REG_HIT_LOW: copy.hit, REG_HIT_HIGH: copy.hit >> 16,
            REG_MISS_LOW: copy.miss, REG_MISS_HIGH: copy.miss >> 16,
            REG_CONFLICT_LOW: copy.conflict, REG_CONFLICT_HIGH: copy.conflict >> 16,
        }
        return counters.get(address, 0) & 0xffff

    def write_register(self, address, value):
        if address == REG_CONTROL:
            self.control = value & CONTROL_MASK

    def logic(self, word):
        action = self.data_action
        if action is not None:
            self.data_action = None
            if action[0] == "write":
                self.write_register(action[1], word)
                return word
            if action[0] == "read":
                return self.read_register(action[1])
            return word

        if not word & RING_START:
            return word

        address = word & 0xff
        hop = (word >> RING_HOP_SHIFT) & RING_HOP_MASK
        if word & RING_DONE:
            self.data_action = ("pass",)
            return word
        if hop != 0:
            self.data_action = ("pass",)
            return word - (1 << RING_HOP_SHIFT)

        if word & RING_WRITE:
            self.data_action = ("write", address)
        else:
            self.data_action = ("read", address)
            if address == REG_HIT_LOW:
                self.latched = replace(self.shadow)
        return word | RING_DONE

    # ring_out lags ring_in by two ring_clk cycles
    def step(self, ring_in):
        ring_out = self.pipeline[0]
        self.pipeline = self.pipeline[1:] + [self.logic(ring_in & 0xffff)]
        return ring_out

    def run(self, words):
        outputs = [self.step(word) for word in list(words) + [RING_IDLE] * self.DELAY]
        return outputs[self.DELAY:]
