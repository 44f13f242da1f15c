"""Reference model of the Kafue-RSS receive path and flow-tracker banks."""

from dataclasses import dataclass, field

# sizes
KEY_BYTES = 40
TABLE_ENTRIES = 512
HEADER_BYTES = 96
BEAT_BYTES = 32
BANKS = 4
SETS = 256
WAYS = 2
CONTEXTS = 16
WINDOW = 16
SEQUENCE_MODULUS = 1 << 16
HALF_RANGE = 1 << 15

# header constants
VLAN_TPIDS = (0x8100, 0x88A8)
MAX_VLANS = 2
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17

# descriptor codes
L3_NONE = 0
L3_IPV4 = 1
L3_IPV6 = 2
L4_NONE = 0
L4_TCP = 1
L4_UDP = 2

STATUS_IN_ORDER = 0
STATUS_LATE = 1
STATUS_DUPLICATE = 2
STATUS_BEYOND = 3
STATUS_SET_FULL = 4
STATUS_NO_CONTEXT = 5
STATUS_NEW_FLOW = 6

# descriptor fields: name -> (low bit, width)
FIELDS = {
    "handle": (0, 32),
    "length": (32, 14),
    "sequence": (46, 16),
    "user": (62, 2),
    "hash": (64, 32),
    "queue": (96, 16),
    "port": (112, 2),
    "l3": (114, 2),
    "l4": (116, 2),
    "vlans": (118, 2),
    "fragment": (120, 1),
    "truncated": (121, 1),
    "status": (122, 3),
    "gap": (125, 1),
    "staged": (126, 1),
    "timeout": (127, 1),
}

# tuser fields
TUSER_FIELDS = {
    "handle": (0, 32),
    "length": (32, 14),
    "sequence": (46, 16),
    "user": (62, 2),
}


def _insert(word, fields, name, value):
    low, width = fields[name]
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit in {width} bits")
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | (value << low)


def get(descriptor, name):
    low, width = FIELDS[name]
    return (descriptor >> low) & ((1 << width) - 1)


def replace(descriptor, **values):
    for name, value in values.items():
        descriptor = _insert(descriptor, FIELDS, name, int(value))
    return descriptor


def pack(**values):
    return replace(0, **values)


def unpack(descriptor):
    return {name: get(descriptor, name) for name in FIELDS}


def pack_tuser(handle, length, sequence, user=0):
    word = 0
    for name, value in (("handle", handle), ("length", length), ("sequence", sequence), ("user", user)):
        word = _insert(word, TUSER_FIELDS, name, value)
    return word


def unpack_tuser(tuser):
    return {name: (tuser >> low) & ((1 << width) - 1) for name, (low, width) in TUSER_FIELDS.items()}


def bank_of(descriptor):
    return get(descriptor, "hash") & 0x3


def stream_of(descriptor):
    return bank_of(descriptor) >> 1


# parsing

@dataclass(frozen=True)
class Parsed:
    l3: int
    l4: int
    vlans: int
    fragment: bool
    truncated: bool
    tuple: bytes


class _Short(Exception):
    pass


def frame_from_beats(beats):
    """Bytes of a packet from (tdata, tkeep, tlast) beats, lane 0 first.

    Lanes whose tkeep bit is 0 are not part of the packet, whatever tdata holds there.
    """
    frame = bytearray()
    for tdata, tkeep, _ in beats:
        for lane in range(BEAT_BYTES):
            if (tkeep >> lane) & 1:
                frame.append((tdata >> (8 * lane)) & 0xFF)
    return bytes(frame)


def parse(frame):
    """Class, tuple, VLAN count, fragment and truncated bits of one packet.

    Reading: a packet is truncated when any byte that the parser reads to reach its class is
    missing. A frame that ends before its EtherType (behind up to two tags) is truncated, and
    a non-IP packet needs nothing past the EtherType or header length that made it non-IP.
    Reading: a truncated packet reports the VLAN tags whose TPID it holds (at most two), and
    its fragment bit is 0, because the fragment bit belongs to the IPv4 class it lost.
    Reading: a third tag gives a non-IP packet with a VLAN count of 2.
    Reading: a fragment has layer 4 type 0, as the tuple table groups it with IPv4 other.
    Reading: neither the IP version field nor the IPv4 total length is checked.
    """
    header = frame[:HEADER_BYTES]
    vlans = 0

    def byte(index):
        if index >= len(header):
            raise _Short
        return header[index]

    def span(start, count):
        if start + count > len(header):
            raise _Short
        return bytes(header[start:start + count])

    def non_ip():
        return Parsed(L3_NONE, L4_NONE, vlans, False, False, b"")

    try:
        offset = 12
        ethertype = int.from_bytes(span(offset, 2), "big")
        while ethertype in VLAN_TPIDS:
            if vlans == MAX_VLANS:
                return non_ip()
            vlans += 1
            offset += 4
            ethertype = int.from_bytes(span(offset, 2), "big")
        ip = offset + 2

        if ethertype == ETHERTYPE_IPV4:
            ihl = byte(ip) & 0xF
            if ihl < 5:
                return non_ip()
            flags = byte(ip + 6)
            fragment_offset = ((flags & 0x1F) << 8) | byte(ip + 7)
            protocol = byte(ip + 9)
            addresses = span(ip + 12, 8)
            if (flags & 0x20) or fragment_offset:
                return Parsed(L3_IPV4, L4_NONE, vlans, True, False, addresses)
            if protocol in (PROTOCOL_TCP, PROTOCOL_UDP):
                ports = span(ip + 4 * ihl, 4)
                l4 = L4_TCP if protocol == PROTOCOL_TCP else L4_UDP
                return Parsed(L3_IPV4, l4, vlans, False, False, addresses + ports)
            return Parsed(L3_IPV4, L4_NONE, vlans, False, False, addresses)

        if ethertype == ETHERTYPE_IPV6:
            next_header = byte(ip + 6)
            addresses = span(ip + 8, 32)
            if next_header in (PROTOCOL_TCP, PROTOCOL_UDP):
                ports = span(ip + 40, 4)
                l4 = L4_TCP if next_header == PROTOCOL_TCP else L4_UDP
                return Parsed(L3_IPV6, l4, vlans, False, False, addresses + ports)
            return Parsed(L3_IPV6, L4_NONE, vlans, False, False, addresses)

        return non_ip()
    except _Short:
        return Parsed(L3_NONE, L4_NONE, vlans, False, True, b"")


# hash and queue

def key_from_words(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


def key_words(key):
    if len(key) != KEY_BYTES:
        raise ValueError("the key is 40 bytes")
    return [int.from_bytes(key[4 * n:4 * n + 4], "big") for n in range(KEY_BYTES // 4)]


class Toeplitz:
    """Toeplitz hash over a 40-byte key, one lookup table per tuple byte position."""

    def __init__(self, key):
        if len(key) != KEY_BYTES:
            raise ValueError("the key is 40 bytes")
        key_value = int.from_bytes(key, "big")
        key_bits = 8 * KEY_BYTES
        windows = [(key_value >> (key_bits - 32 - i)) & 0xFFFFFFFF for i in range(key_bits - 31)]
        self.tables = []
        for position in range((key_bits - 32) // 8):
            table = [0] * 256
            for value in range(256):
                result = 0
                for bit in range(8):
                    if (value >> (7 - bit)) & 1:
                        result ^= windows[8 * position + bit]
                table[value] = result
            self.tables.append(table)

    def __call__(self, data):
        if len(data) > len(self.tables):
            raise ValueError("tuple longer than the key allows")
        result = 0
        for position, value in enumerate(data):
            result ^= self.tables[position][value]
        return result


def table_words(entries):
    if len(entries) != TABLE_ENTRIES:
        raise ValueError("the table has 512 entries")
    return [entries[2 * n] | (entries[2 * n + 1] << 16) for n in range(TABLE_ENTRIES // 2)]


def queue_of(table, hash_value):
    return table[hash_value & (TABLE_ENTRIES - 1)]


class Port:
    """One rss_port partition with its key and indirection table."""

    def __init__(self, number, key, table):
        self.number = number
        self.hash = Toeplitz(key)
        self.table = list(table)

    def descriptor(self, frame, tuser):
        parsed = parse(frame)
        attributes = unpack_tuser(tuser)
        hash_value = 0 if parsed.truncated else self.hash(parsed.tuple)
        return pack(
            handle=attributes["handle"],
            length=attributes["length"],
            sequence=attributes["sequence"],
            user=attributes["user"],
            hash=hash_value,
            queue=queue_of(self.table, hash_value),
            port=self.number,
            l3=parsed.l3,
            l4=parsed.l4,
            vlans=parsed.vlans,
            fragment=parsed.fragment,
            truncated=parsed.truncated,
        )


# flow tracking

@dataclass
class FlowEntry:
    tag: int
    expected: int
    context: int | None = None


@dataclass
class Context:
    set_index: int
    way: int
    timestamp: int
    staged: dict = field(default_factory=dict)


def distance(sequence, expected):
    return (sequence - expected) % SEQUENCE_MODULUS


class Bank:
    """One flow-tracker bank, handling descriptors one at a time in its arbiter order.

    Reading: when both ways of a full set could be replaced, the victim is given by one
    pointer per bank, which starts at way 0 after reset and toggles at each such replacement.
    A replacement where only one way lacks a context takes that way and leaves the pointer.
    Reading: a miss on a set with an empty way takes the lowest empty way.
    Reading: the gap bit is set only where the flow-tracking table names it, on the status 3
    descriptor and on the first staged descriptor after each hole. Status 5 and status 6
    descriptors skip numbers but carry no gap bit.
    Reading: a new flow whose first number is 1 to 16 keeps its entry (E = S + 1) even when
    it is delivered with status 5.
    Reading: a miss on a set whose ways both have a context gets status 4 for any S, so
    status 4 comes before status 6.
    Reading: "sequence order" and "lowest staged number" are taken modulo 65,536 from E,
    so numbers staged across the wrap leave in the order the sender numbered them.
    Reading: the free context with the lowest index is allocated, which is not visible.
    Reading: IN_ORDER counts every status 0 descriptor including slot releases, STAGED
    counts descriptors as they are staged, TIMEOUTS counts descriptors released by the scan,
    and status 6 has no counter.
    """

    def __init__(self, number):
        self.number = number
        self.sets = [[None] * WAYS for _ in range(SETS)]
        self.contexts = [None] * CONTEXTS
        self.replace_way = 0
        self.counters = dict.fromkeys(
            ("in_order", "staged", "late", "duplicate", "beyond", "set_full", "no_context", "timeouts"), 0)

    # helpers

    def _deliver(self, descriptor, status, gap=False, staged=False, timeout=False):
        name = {
            STATUS_IN_ORDER: "in_order",
            STATUS_LATE: "late",
            STATUS_DUPLICATE: "duplicate",
            STATUS_BEYOND: "beyond",
            STATUS_SET_FULL: "set_full",
            STATUS_NO_CONTEXT: "no_context",
        }.get(status)
        if name:
            self.counters[name] += 1
        if timeout:
            self.counters["timeouts"] += 1
        return replace(descriptor, status=status, gap=gap, staged=staged, timeout=timeout)

    def _free(self, entry):
        self.contexts[entry.context] = None
        entry.context = None

    def _ordered(self, context, expected):
        return sorted(context.staged, key=lambda sequence: distance(sequence, expected))

    def _lookup(self, set_index, tag):
        for way, entry in enumerate(self.sets[set_index]):
            if entry is not None and entry.tag == tag:
                return way
        return None

    # descriptors

    def handle(self, descriptor, now=0):
        if descriptor >> 122:
            raise ValueError("bits [127:122] of a port descriptor are 0")
        hash_value = get(descriptor, "hash")
        if hash_value & 0x3 != self.number:
            raise ValueError("descriptor for another bank")
        set_index = (hash_value >> 2) & 0xFF
        tag = (hash_value >> 10) & 0x3FF
        sequence = get(descriptor, "sequence")
        ways = self.sets[set_index]

        way = self._lookup(set_index, tag)
        if way is None:
            empty = [w for w in range(WAYS) if ways[w] is None]
            replaceable = [w for w in range(WAYS) if ways[w] is not None and ways[w].context is None]
            if empty:
                way = empty[0]
            elif not replaceable:
                return [self._deliver(descriptor, STATUS_SET_FULL)]
            elif len(replaceable) == WAYS:
                way = self.replace_way
                self.replace_way ^= 1
            else:
                way = replaceable[0]
            if sequence > WINDOW:
                ways[way] = FlowEntry(tag, (sequence + 1) % SEQUENCE_MODULUS)
                return [self._deliver(descriptor, STATUS_NEW_FLOW)]
            ways[way] = FlowEntry(tag, 0)

        entry = ways[way]
        d = distance(sequence, entry.expected)

        if d == 0:
            out = [self._deliver(descriptor, STATUS_IN_ORDER)]
            entry.expected = (sequence + 1) % SEQUENCE_MODULUS
            if entry.context is not None:
                context = self.contexts[entry.context]
                while entry.expected in context.staged:
                    out.append(self._deliver(context.staged.pop(entry.expected), STATUS_IN_ORDER, staged=True))
                    entry.expected = (entry.expected + 1) % SEQUENCE_MODULUS
                if context.staged:
                    context.timestamp = now
                else:
                    self._free(entry)
            return out

        if d <= WINDOW:
            if entry.context is None:
                free = [index for index in range(CONTEXTS) if self.contexts[index] is None]
                if not free:
                    entry.expected = (sequence + 1) % SEQUENCE_MODULUS
                    return [self._deliver(descriptor, STATUS_NO_CONTEXT)]
                entry.context = free[0]
                self.contexts[free[0]] = Context(set_index, way, now)
            context = self.contexts[entry.context]
            slot = sequence % WINDOW
            if any(staged % WINDOW == slot for staged in context.staged):
                if sequence not in context.staged:
                    raise AssertionError("slot holds a number outside the window")
                return [self._deliver(descriptor, STATUS_DUPLICATE)]
            context.staged[sequence] = descriptor
            self.counters["staged"] += 1
            return []

        if d < HALF_RANGE:
            out = []
            if entry.context is not None:
                context = self.contexts[entry.context]
                previous = (entry.expected - 1) % SEQUENCE_MODULUS
                for staged_sequence in self._ordered(context, entry.expected):
                    gap = staged_sequence != (previous + 1) % SEQUENCE_MODULUS
                    out.append(self._deliver(context.staged[staged_sequence], STATUS_IN_ORDER, gap=gap, staged=True))
                    previous = staged_sequence
                context.staged.clear()
                self._free(entry)
            out.append(self._deliver(descriptor, STATUS_BEYOND, gap=True))
            entry.expected = (sequence + 1) % SEQUENCE_MODULUS
            return out

        return [self._deliver(descriptor, STATUS_LATE)]

    # timeout

    def timeout(self, index, now=0):
        """Release the first run of context index as the timeout scan does.

        E jumps to the lowest staged number, which leaves with the gap bit, the consecutive
        numbers after it follow, and every descriptor of the run has the timeout bit.
        """
        context = self.contexts[index]
        if context is None:
            raise ValueError(f"context {index} of bank {self.number} is free")
        entry = self.sets[context.set_index][context.way]
        first = self._ordered(context, entry.expected)[0]
        out = [self._deliver(context.staged.pop(first), STATUS_IN_ORDER, gap=True, staged=True, timeout=True)]
        entry.expected = (first + 1) % SEQUENCE_MODULUS
        while entry.expected in context.staged:
            out.append(self._deliver(context.staged.pop(entry.expected), STATUS_IN_ORDER, staged=True, timeout=True))
            entry.expected = (entry.expected + 1) % SEQUENCE_MODULUS
        if context.staged:
            context.timestamp = now
        else:
            self._free(entry)
        return out

    def expired(self, now, limit):
        return [index for index, context in enumerate(self.contexts)
                if context is not None and now - context.timestamp > limit]

    # inspection

    def entry(self, hash_value):
        set_index = (hash_value >> 2) & 0xFF
        way = self._lookup(set_index, (hash_value >> 10) & 0x3FF)
        return None if way is None else self.sets[set_index][way]

    def context_of(self, hash_value):
        entry = self.entry(hash_value)
        return None if entry is None else entry.context

    def staged_count(self):
        return sum(len(context.staged) for context in self.contexts if context is not None)

    def contexts_in_use(self):
        return sum(context is not None for context in self.contexts)


class ReorderModel:
    """The four banks of rss_top, where banks 0 and 1 deliver on qm0 and banks 2 and 3 on qm1."""

    def __init__(self):
        self.banks = [Bank(number) for number in range(BANKS)]

    def handle(self, descriptor, now=0):
        return self.banks[bank_of(descriptor)].handle(descriptor, now)

    def timeout(self, hash_value, now=0):
        bank = self.banks[hash_value & 0x3]
        index = bank.context_of(hash_value)
        if index is None:
            raise ValueError("flow has no context")
        return bank.timeout(index, now)

    def staged_count(self):
        return sum(bank.staged_count() for bank in self.banks)

    def counters(self):
        total = dict.fromkeys(self.banks[0].counters, 0)
        for bank in self.banks:
            for name, value in bank.counters.items():
                total[name] = (total[name] + value) % (1 << 32)
        return total
