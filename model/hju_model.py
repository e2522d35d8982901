"""Ballito-HJU reference model"""

MASK32 = 0xFFFFFFFF

PHASE_BUILD = 0
PHASE_PROBE = 1
PHASE_END_BUILD = 2
PHASE_END_PROBE = 3

KIND_MATCHED = 0
KIND_PROBE_ONLY = 1
KIND_BUILD_ONLY = 2
KIND_OVERFLOW = 3
KIND_END_BUILD = 4
KIND_END_JOIN = 5

BUCKETS = 1024
MATCH_WORDS = 64

RING_READ = 0x80
RING_WRITE = 0x81
REVISION_ADDRESS = 0x1F
TOP_REVISION = 0x11
BANK_REVISION = 0x11
TOP_ADDRESSES = frozenset(list(range(0x00, 0x06)) + list(range(0x10, 0x18)) + [REVISION_ADDRESS])
BANK_ADDRESSES = frozenset(list(range(0x00, 0x05)) + list(range(0x10, 0x20)))


class AmbiguousCase(Exception):
    """The specification leaves the outcome of this case free."""


# Hash
def hash_key(key, seed):
    h = (key ^ seed) & MASK32
    h ^= h >> 16
    h = (h * 0x85EBCA6B) & MASK32
    h ^= h >> 13
    h = (h * 0xC2B2AE35) & MASK32
    h ^= h >> 16
    return h


def unhash(h, seed):
    inverse_first = pow(0x85EBCA6B, -1, 1 << 32)
    inverse_second = pow(0xC2B2AE35, -1, 1 << 32)
    h &= MASK32
    h ^= h >> 16
    h = (h * inverse_second) & MASK32
    h ^= (h >> 13) ^ (h >> 26)
    h = (h * inverse_first) & MASK32
    h ^= h >> 16
    return (h ^ seed) & MASK32


def bank_of(key, seed):
    return hash_key(key, seed) & 7


def bucket_of(key, seed):
    return (hash_key(key, seed) >> 3) & 0x3FF


def key_for(bank, bucket, seed, rng):
    """Return a random key that hashes to the given bank and bucket."""
    high = rng.getrandbits(19)
    return unhash((high << 13) | (bucket << 3) | bank, seed)


# Ring registers
def ring_constant(node, command, address, data):
    """Return the data and status bytes that a frame carries on from its target node, for a register that holds
    no state: REVISION and the unmapped addresses. No frame and no core reset changes what they read."""
    mapped = TOP_ADDRESSES if node == 0 else BANK_ADDRESSES
    if address == REVISION_ADDRESS:
        value = TOP_REVISION if node == 0 else BANK_REVISION
    elif address not in mapped:
        value = 0
    else:
        raise ValueError("register %02x of node %d holds state" % (address, node))
    if command == RING_READ:
        return value, 1
    if command == RING_WRITE:
        return data, 1
    raise ValueError("command %02x is not a ring access" % command)


# Input items
def item(key, payload, phase, tag):
    return (key & MASK32) | (payload << 32) | (phase << 128) | ((tag & 0x3F) << 130)


def item_fields(value):
    key = value & MASK32
    payload = (value >> 32) & ((1 << 96) - 1)
    phase = (value >> 128) & 3
    tag = (value >> 130) & 0x3F
    return key, payload, phase, tag


def is_join_start(value):
    _, payload, phase, _ = item_fields(value)
    return phase in (PHASE_BUILD, PHASE_END_BUILD) and (payload >> 24) & 1 == 1


def join_number(value):
    _, payload, _, _ = item_fields(value)
    return (payload >> 32) & 0xFF


# Results
def result(kind, payload=0, key=0, row=0, tag=0, corrected=False, uncorrectable=False):
    flags = kind | (int(corrected) << 3) | (int(uncorrectable) << 4) | ((tag & 7) << 5)
    return (payload & ((1 << 96) - 1)) | ((key & MASK32) << 96) | ((row & 0xFFFFFF) << 128) | (flags << 152)


def result_kind(value):
    return (value >> 152) & 7


def describe_result(value):
    flags = value >> 152
    return "kind %d corr %d unc %d tag %d key %08x row %06x payload %024x" % (
        flags & 7, (flags >> 3) & 1, (flags >> 4) & 1, flags >> 5,
        (value >> 96) & MASK32, (value >> 128) & 0xFFFFFF, value & ((1 << 96) - 1))


class Slot:
    """One bucket entry: contents and the number of inverted bits in its code word."""

    def __init__(self):
        self.valid = False
        self.key = 0
        self.row = 0
        self.errors = 0


class Bank:
    """One bank: table, match words, injection and counters."""

    def __init__(self, number):
        self.number = number
        self.table = {}
        self.match_bits = [0] * MATCH_WORDS
        self.match_errors = [0] * MATCH_WORDS
        self.armed = None
        self.overflow_flag = False
        self.clear_counters()

    def clear_counters(self):
        self.counters = dict(builds=0, overflows=0, probes=0, matches=0, unmatched=0, corrected=0,
                             uncorrectable=0)

    def arm(self, target_match, bit0, bit1, two):
        width = 39 if target_match else 128
        bits = sorted({bit for bit in ([bit0, bit1] if two else [bit0]) if bit < width})
        self.armed = (target_match, bits)

    def slots(self, bucket):
        if bucket not in self.table:
            self.table[bucket] = [Slot(), Slot()]
        return self.table[bucket]

    # Decode a bucket and return its corrected and uncorrectable status
    def decode_bucket(self, bucket):
        corrected = False
        uncorrectable = False
        for slot in self.slots(bucket):
            if slot.errors == 1:
                corrected = True
                self.counters["corrected"] += 1
            elif slot.errors >= 2:
                uncorrectable = True
                self.counters["uncorrectable"] += 1
        return corrected, uncorrectable

    # Apply an armed injection to a bucket write
    def write_bucket(self, bucket):
        if self.armed is None or self.armed[0]:
            return
        for bit in self.armed[1]:
            self.slots(bucket)[bit // 64].errors += 1
        self.armed = None

    def write_match(self, word):
        if self.armed is None or not self.armed[0]:
            return
        bits = self.armed[1]
        self.armed = None
        if self.match_errors[word] < 2:
            self.match_errors[word] = min(2, self.match_errors[word] + len(bits))
            return

        # Invert bits of the fixed uncorrectable word (bits 0 and 1 set); only bits 0 and 1 have a stated outcome
        if bits == [0] or bits == [1]:
            self.match_bits[word] = 0
            self.match_errors[word] = 1
        elif bits == [0, 1]:
            self.match_bits[word] = 0
            self.match_errors[word] = 0
        elif bits:
            raise AmbiguousCase("an injection of bits %s into a poisoned match word has no stated outcome" % bits)

    def build(self, bucket, key, row, tag):
        self.counters["builds"] += 1
        corrected, uncorrectable = self.decode_bucket(bucket)
        slots = self.slots(bucket)

        # Take the lowest free entry; an uncorrectable entry counts as taken
        free = [index for index, slot in enumerate(slots) if not slot.valid and slot.errors < 2]
        for slot in slots:
            if slot.errors == 1:
                slot.errors = 0

        # Write the word back even on an overflow, with its corrections
        if not free:
            self.counters["overflows"] += 1
            self.overflow_flag = True
            self.write_bucket(bucket)
            return [result(KIND_OVERFLOW, key=key, row=row, tag=tag, corrected=corrected,
                           uncorrectable=uncorrectable)]
        chosen = slots[free[0]]
        chosen.valid = True
        chosen.key = key
        chosen.row = row
        chosen.errors = 0
        self.write_bucket(bucket)
        return []

    def probe(self, bucket, key, payload, tag):
        self.counters["probes"] += 1
        corrected, uncorrectable = self.decode_bucket(bucket)
        results = []
        matched_slots = []
        for index, slot in enumerate(self.slots(bucket)):
            if slot.valid and slot.errors < 2 and slot.key == key:
                matched_slots.append(index)
                results.append(result(KIND_MATCHED, payload=payload, key=key, row=slot.row, tag=tag,
                                      corrected=corrected, uncorrectable=uncorrectable))
        self.counters["matches"] += len(results)
        if not results:
            return [result(KIND_PROBE_ONLY, payload=payload, key=key, tag=tag, corrected=corrected,
                           uncorrectable=uncorrectable)]

        # Update the match word by read-modify-write
        word = bucket * 2 // 32
        if self.match_errors[word] == 1:
            self.counters["corrected"] += 1
            self.match_errors[word] = 0
        elif self.match_errors[word] >= 2:
            self.counters["uncorrectable"] += 1
        for index in matched_slots:
            self.match_bits[word] |= 1 << ((bucket * 2 + index) % 32)
        self.write_match(word)
        return results

    def scan(self):
        if self.armed is not None and self.armed[0]:
            raise AmbiguousCase("an armed match injection would hit a scan clear")
        results = []

        # Decode every match word once
        for word in range(MATCH_WORDS):
            if self.match_errors[word] == 1:
                self.counters["corrected"] += 1
            elif self.match_errors[word] >= 2:
                self.counters["uncorrectable"] += 1

        for bucket in sorted(self.table):
            word = bucket * 2 // 32
            word_errors = self.match_errors[word]
            for index, slot in enumerate(self.table[bucket]):
                entry = bucket * 2 + index
                if slot.errors == 1:
                    self.counters["corrected"] += 1
                elif slot.errors >= 2:
                    self.counters["uncorrectable"] += 1
                    results.append(result(KIND_BUILD_ONLY, uncorrectable=True))
                    continue
                if not slot.valid:
                    continue
                if word_errors >= 2:
                    results.append(result(KIND_BUILD_ONLY, key=slot.key, row=slot.row, uncorrectable=True,
                                          corrected=slot.errors == 1))
                    continue
                if (self.match_bits[word] >> (entry % 32)) & 1:
                    continue
                results.append(result(KIND_BUILD_ONLY, key=slot.key, row=slot.row,
                                      corrected=slot.errors == 1 or word_errors == 1))
        self.table = {}
        self.match_bits = [0] * MATCH_WORDS
        self.match_errors = [0] * MATCH_WORDS
        self.counters["unmatched"] += len(results)

        # An armed bucket injection goes into the lowest bucket of the first address cleared
        self.write_bucket(0)
        return results


class Unit:
    """The unit seen from its ports: lane phases, the join gate, the hash and eight banks."""

    def __init__(self):
        self.banks = [Bank(number) for number in range(8)]
        self.dropped = 0
        self.joins = 0

    def core_reset(self):
        self.banks = [Bank(number) for number in range(8)]
        self.dropped = 0
        self.joins = 0

    def run_join(self, lanes, seed, before_build=None, before_probe=None, before_scan=None):
        """Run one join from each lane's join start to its end-of-probe marker.

        before_build maps (lane, build row index) to a step taken just before that row is built, such as an
        injection armed in mid-build, and before_probe does the same for probe rows. before_scan is a step taken
        once every probe has been made. Returns the results of the join (end results included) as a list.
        """
        build_rows = [[] for _ in range(4)]
        probe_rows = [[] for _ in range(4)]
        for lane, items in enumerate(lanes):
            if not items or not is_join_start(items[0]):
                raise ValueError("lane %d of a join must begin with a join start" % lane)
            phase = "build"
            for position, value in enumerate(items):
                key, payload, code, tag = item_fields(value)
                if phase == "build":
                    if code == PHASE_BUILD:
                        build_rows[lane].append((key, payload & 0xFFFFFF, tag))
                    elif code == PHASE_END_BUILD:
                        phase = "probe"
                    else:
                        self.dropped += 1
                elif phase == "probe":
                    if code == PHASE_PROBE:
                        probe_rows[lane].append((key, payload, tag))
                    elif code == PHASE_END_PROBE:
                        phase = "done"
                        if position != len(items) - 1:
                            raise ValueError("items follow the end-of-probe marker inside a join")
                    else:
                        self.dropped += 1
            if phase != "done":
                raise ValueError("lane %d of a join has no end-of-probe marker" % lane)

        self.check_build_order(build_rows, seed)
        self.check_probe_order(probe_rows, seed)

        results = []
        for lane in range(4):
            for index, (key, row, tag) in enumerate(build_rows[lane]):
                if before_build and (lane, index) in before_build:
                    before_build[(lane, index)](self)
                results += self.banks[bank_of(key, seed)].build(bucket_of(key, seed), key, row, tag)
        results.append(result(KIND_END_BUILD))
        for lane in range(4):
            for index, (key, payload, tag) in enumerate(probe_rows[lane]):
                if before_probe and (lane, index) in before_probe:
                    before_probe[(lane, index)](self)
                results += self.banks[bank_of(key, seed)].probe(bucket_of(key, seed), key, payload, tag)
        if before_scan:
            before_scan(self)
        for bank in self.banks:
            results += bank.scan()
        results.append(result(KIND_END_JOIN))
        self.joins = (self.joins + 1) & 0xFF
        return results

    # Reject builds whose outcome would depend on the order between lanes
    def check_build_order(self, build_rows, seed):
        lanes_of_bucket = {}
        rows_of_bucket = {}
        lanes_of_bank = {}
        for lane, rows in enumerate(build_rows):
            for key, _, _ in rows:
                place = (bank_of(key, seed), bucket_of(key, seed))
                lanes_of_bucket.setdefault(place, set()).add(lane)
                rows_of_bucket[place] = rows_of_bucket.get(place, 0) + 1
                lanes_of_bank.setdefault(place[0], set()).add(lane)
        for place, lanes in lanes_of_bucket.items():
            if len(lanes) > 1 and rows_of_bucket[place] > 2:
                raise AmbiguousCase("bucket %s can overflow from more than one lane" % (place,))
        for bank in self.banks:
            if bank.armed is not None and not bank.armed[0] and len(lanes_of_bank.get(bank.number, ())) > 1:
                raise AmbiguousCase("bank %d has an armed bucket injection and builds from two lanes" %
                                    bank.number)

    def check_probe_order(self, probe_rows, seed):
        lanes_of_bank = {}
        for lane, rows in enumerate(probe_rows):
            for key, _, _ in rows:
                lanes_of_bank.setdefault(bank_of(key, seed), set()).add(lane)
        for bank in self.banks:
            if bank.armed is not None and bank.armed[0] and len(lanes_of_bank.get(bank.number, ())) > 1:
                raise AmbiguousCase("bank %d has an armed match injection and probes from two lanes" %
                                    bank.number)
