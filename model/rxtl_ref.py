"""rxtl reference model"""

from dataclasses import dataclass, field

P, NP, CPL = 0, 1, 2
CLASS_NAMES = ("P", "NP", "Cpl")

MALFORMED, ECRC, PARITY, POISONED = 1, 2, 4, 8
ERROR_NAMES = {MALFORMED: "malformed", ECRC: "ecrc", PARITY: "parity",
               POISONED: "poisoned"}

MARK_VALID, MARK_START, MARK_END, MARK_PARITY = 1, 2, 4, 8
BEAT_DWORDS = 16
MAX_STARTS = 4
GAP_DWORDS = 2

COUNTER_MAX = 0xFFFF
CRC_POLY_REFLECTED = 0xEDB88320
ECRC_MASK = (1 << 24) | (1 << 14)


# header fields

def fmt(dw0):
    return (dw0 >> 29) & 0x7


def tlp_type(dw0):
    return (dw0 >> 24) & 0x1F


def td(dw0):
    return (dw0 >> 15) & 1


def ep(dw0):
    return (dw0 >> 14) & 1


def length(dw0):
    """Length field in dwords, 0 read as 1024."""
    return (dw0 & 0x3FF) or 1024


def ido(dw0):
    return (dw0 >> 18) & 1


def ro(dw0):
    return (dw0 >> 13) & 1


def tlp_id(dw1):
    return (dw1 >> 16) & 0xFFFF


def id_hash(ident):
    return (ident ^ (ident >> 4) ^ (ident >> 8) ^ (ident >> 12)) & 0xF


def header_dwords(dw0):
    """Header size from Fmt[0], also used for a TLP that is not in the table."""
    return 4 if fmt(dw0) & 1 else 3


def parity_bit(word):
    return bin(word & 0xFFFFFFFF).count("1") & 1


# class and credits

def tlp_class(dw0):
    kind = tlp_type(dw0)
    if kind in (0b01010, 0b01011):
        return CPL
    if kind >> 3 == 0b10 or (kind == 0 and fmt(dw0) & 0b010):
        return P
    return NP


def data_credits(dw0):
    if fmt(dw0) & 0b010:
        return (length(dw0) + 3) // 4
    return 0


# Fmt and Type table: type -> {fmt: (header dwords, payload rule)}
# Payload rule: 0 none, "len" Length 1 to 128, 1 Length must be 1.
_TABLE = {
    0b00000: {0b000: (3, 0), 0b001: (4, 0), 0b010: (3, "len"), 0b011: (4, "len")},
    0b00010: {0b000: (3, 0), 0b010: (3, 1)},
    0b00100: {0b000: (3, 0), 0b010: (3, 1)},
    0b00101: {0b000: (3, 0), 0b010: (3, 1)},
    0b01010: {0b000: (3, 0), 0b010: (3, "len")},
}
for _kind in range(0b10000, 0b11000):
    _TABLE[_kind] = {0b001: (4, 0), 0b011: (4, "len")}


def expected_size(dw0):
    """Dwords the TLP must have, or None when Fmt, Type or Length is illegal."""
    entry = _TABLE.get(tlp_type(dw0), {}).get(fmt(dw0))
    if entry is None:
        return None
    header, rule = entry
    if rule == "len":
        if not 1 <= length(dw0) <= 128:
            return None
        payload = length(dw0)
    elif rule == 1:
        if length(dw0) != 1:
            return None
        payload = 1
    else:
        payload = 0
    return header + payload + td(dw0)


# ECRC

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ CRC_POLY_REFLECTED if crc & 1 else crc >> 1
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def ecrc(dwords):
    """ECRC dword over the given dwords (every dword of the TLP but the ECRC)."""
    crc = 0xFFFFFFFF
    for index, word in enumerate(dwords):
        if index == 0:
            word |= ECRC_MASK
        for shift in (24, 16, 8, 0):
            crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ (word >> shift)) & 0xFF]
    crc ^= 0xFFFFFFFF

    # The reflected CRC leaves digest byte 0 in bits [7:0], so swap the bytes
    # to put it in [31:24] as in every other dword.
    return int.from_bytes(crc.to_bytes(4, "little"), "big")


def with_ecrc(dwords):
    """Set TD in dword 0 and append the ECRC."""
    body = [dwords[0] | (1 << 15)] + list(dwords[1:])
    return body + [ecrc(body)]


# TLP builder for tests and case generation

_KINDS = {
    "MRd32": (0b000, 0b00000), "MRd64": (0b001, 0b00000),
    "MWr32": (0b010, 0b00000), "MWr64": (0b011, 0b00000),
    "IORd": (0b000, 0b00010), "IOWr": (0b010, 0b00010),
    "CfgRd0": (0b000, 0b00100), "CfgWr0": (0b010, 0b00100),
    "CfgRd1": (0b000, 0b00101), "CfgWr1": (0b010, 0b00101),
    "Msg": (0b001, 0b10000), "MsgD": (0b011, 0b10000),
    "Cpl": (0b000, 0b01010), "CplD": (0b010, 0b01010),
}


def make_tlp(kind, payload=(), ident=0x0100, tag=0, length_field=None,
             ecrc_on=False, poisoned=False, attr_ro=False, attr_ido=False,
             address=0x1000_0000):
    """Build a legal TLP of the given kind as a list of dwords."""
    fmt_bits, type_bits = _KINDS[kind]
    has_data = fmt_bits & 0b010
    header = 4 if fmt_bits & 1 else 3
    if length_field is None:
        length_field = (len(payload) if has_data else 1) & 0x3FF
    dw0 = (fmt_bits << 29) | (type_bits << 24) | length_field
    dw0 |= (attr_ido << 18) | (attr_ro << 13) | (poisoned << 14)
    dw1 = (ident << 16) | (tag << 8) | 0xFF
    rest = [address >> 32, address & 0xFFFFFFFC] if header == 4 else [address & 0xFFFFFFFC]
    dwords = [dw0, dw1] + rest[:header - 2] + (list(payload) if has_data else [])
    return with_ecrc(dwords) if ecrc_on else dwords


# one TLP

@dataclass
class Verdict:
    """Result of one TLP, in arrival order."""
    dwords: list
    error: int
    cls: int
    quads: int
    counted: bool = True

    @property
    def dropped(self):
        return self.error != 0 or not self.counted

    @property
    def header(self):
        """Header dwords 0 to 3 as received, dwords not received or past the header zero."""
        size = header_dwords(self.dwords[0])
        words = self.dwords[:size]
        return words + [0] * (4 - len(words))


def judge(dwords, parity_ok=True, framing_ok=True):
    """Verdict of one TLP from its dwords, parity and framing."""
    dw0 = dwords[0]
    size = expected_size(dw0)
    if not parity_ok:
        error = PARITY
    elif not framing_ok or size is None or size != len(dwords):
        error = MALFORMED
    elif td(dw0) and dwords[-1] != ecrc(dwords[:-1]):
        error = ECRC
    elif ep(dw0):
        error = POISONED
    else:
        error = 0
    return Verdict(list(dwords), error, tlp_class(dw0), data_credits(dw0))


def payload_of(dwords):
    """Payload dwords of an accepted TLP."""
    dw0 = dwords[0]
    if not fmt(dw0) & 0b010:
        return []
    start = header_dwords(dw0)
    return list(dwords[start:start + length(dw0)])


def split_quads(payload):
    """Payload as fab_data quads: (dwords, qstart, qend, dwend), zero padded."""
    quads = []
    for start in range(0, len(payload), 4):
        chunk = payload[start:start + 4]
        last = start + 4 >= len(payload)
        quads.append((chunk + [0] * (4 - len(chunk)), start == 0, last,
                      len(chunk) - 1 if last else 0))
    return quads


def fab_hdr(header):
    """128-bit fab_hdr value, dword 0 in [127:96]."""
    value = 0
    for word in header:
        value = (value << 32) | word
    return value


@dataclass
class Queued:
    header: list
    cls: int
    quads: list
    credits: int
    arrival: int


# the block

class Rxtl:
    """TLP behaviour of rxtl at transaction level."""

    def __init__(self):
        self.counters = {MALFORMED: 0, ECRC: 0, PARITY: 0, POISONED: 0}
        self.overflows = 0
        self.log_valid = False
        self.log_class = 0
        self.log_header = [0, 0, 0, 0]
        self.queues = ([], [], [])
        self.results = []
        self.freed_headers = [0, 0, 0]
        self.freed_quads = [0, 0, 0]
        self._arrivals = 0
        self._open = None

    # receive side

    def beat(self, data, marks):
        """One 16-dword beat: data and 4-bit marks per dword, dword 0 first."""
        for word, mark in zip(data, marks):
            self.dword(word, mark)

    def dword(self, word, mark):
        if not mark & MARK_VALID:
            if self._open is not None:
                self._open["framing_ok"] = False
            return
        if mark & MARK_START:
            if self._open is not None:
                self._open["framing_ok"] = False
                self._close()
            self._open = {"dwords": [], "parity_ok": True, "framing_ok": True}
        if self._open is None:
            return
        self._open["dwords"].append(word & 0xFFFFFFFF)
        if parity_bit(word) != (1 if mark & MARK_PARITY else 0):
            self._open["parity_ok"] = False
        if mark & MARK_END:
            self._close()

    def restart(self):
        """Drop the open TLP without counting it."""
        if self._open is not None:
            verdict = judge(self._open["dwords"])
            verdict.error = 0
            verdict.counted = False
            self._record(verdict)
            self._open = None

    def lane_overflow(self):
        self.overflows = min(self.overflows + 1, COUNTER_MAX)
        self.restart()

    def _close(self):
        state, self._open = self._open, None
        self._record(judge(state["dwords"], state["parity_ok"], state["framing_ok"]))

    def _record(self, verdict):
        self.results.append(verdict)
        if verdict.dropped:
            self.freed_headers[verdict.cls] += 1
            self.freed_quads[verdict.cls] += verdict.quads
        if verdict.error:
            self.counters[verdict.error] = min(self.counters[verdict.error] + 1, COUNTER_MAX)
            if not self.log_valid:
                self.log_valid = True
                self.log_class = verdict.error
                self.log_header = verdict.header
        if not verdict.dropped:
            payload = payload_of(verdict.dwords)
            header = verdict.header
            self.queues[verdict.cls].append(
                Queued(header, verdict.cls, split_quads(payload), verdict.quads, self._arrivals))
        self._arrivals += 1

    # registers

    def clear_counter(self, error):
        self.counters[error] = 0

    def clear_log(self):
        self.log_valid = False

    def log_status(self):
        return int(self.log_valid) | (self.log_class << 4 if self.log_valid else 0)

    # fabric side

    def issue(self, cls):
        """Take the oldest TLP of a class off its queue, freeing its credits."""
        entry = self.queues[cls].pop(0)
        self.freed_headers[cls] += 1
        self.freed_quads[cls] += len(entry.quads)
        return entry


# ordering rules

@dataclass
class Arrival:
    cls: int
    ident: int
    ro: bool = False
    ido: bool = False
    header: list = field(default_factory=list)

    @classmethod
    def from_header(cls, header):
        dw0, dw1 = header[0], header[1]
        return cls(tlp_class(dw0), tlp_id(dw1), bool(ro(dw0)), bool(ido(dw0)), list(header))


def _may_pass(tlp, older, by_hash):
    if tlp.cls == CPL and tlp.ro:
        return True
    if not tlp.ido:
        return False
    if by_hash:
        return id_hash(tlp.ident) != id_hash(older.ident)
    return tlp.ident != older.ident


def check_order(arrivals, issued, by_hash=True):
    """First ordering violation as (position, rule, text), or None.

    arrivals lists Arrival records in arrival order. issued lists either
    arrival indices or headers, in issue order. Headers are matched to the
    oldest arrival with the same header that has not left yet.
    """
    left = [False] * len(arrivals)
    for position, item in enumerate(issued):
        if isinstance(item, int):
            index = item
        else:
            index = next((i for i, a in enumerate(arrivals)
                          if not left[i] and a.header == list(item)), None)
            if index is None:
                return (position, 0, "header matches no waiting TLP")
        if left[index]:
            return (position, 0, f"TLP {index} issued twice")
        tlp = arrivals[index]
        for earlier in range(index):
            if left[earlier]:
                continue
            older = arrivals[earlier]
            if older.cls == tlp.cls:
                return (position, 1, f"{CLASS_NAMES[tlp.cls]} {index} passed {CLASS_NAMES[older.cls]} {earlier}")
            if older.cls == P and tlp.cls in (NP, CPL) and not _may_pass(tlp, older, by_hash):
                rule = 2 if tlp.cls == NP else 3
                return (position, rule, f"{CLASS_NAMES[tlp.cls]} {index} passed P {earlier}")
        left[index] = True
    return None


# lane beats

def pack_beats(tlps, offsets=None, corrupt=None):
    """Pack TLPs into 16-dword beats as (data, marks) lists.

    Every TLP is preceded by GAP_DWORDS gap dwords plus offsets[i] more. A
    start that would be the fifth in its beat moves to the next beat. corrupt
    is a set of (tlp index, dword index) pairs sent with wrong parity.
    """
    offsets = offsets or [0] * len(tlps)
    corrupt = corrupt or set()
    stream = []

    def starts_in_beat():
        first = len(stream) - len(stream) % BEAT_DWORDS
        return sum(1 for _, mark in stream[first:] if mark & MARK_START)

    for index, tlp in enumerate(tlps):
        stream.extend([(0, 0)] * (GAP_DWORDS + offsets[index]))
        if starts_in_beat() >= MAX_STARTS:
            stream.extend([(0, 0)] * (BEAT_DWORDS - len(stream) % BEAT_DWORDS))
        for position, word in enumerate(tlp):
            mark = MARK_VALID
            if position == 0:
                mark |= MARK_START
            if position == len(tlp) - 1:
                mark |= MARK_END
            if parity_bit(word) ^ ((index, position) in corrupt):
                mark |= MARK_PARITY
            stream.append((word, mark))
    stream.extend([(0, 0)] * (-len(stream) % BEAT_DWORDS))
    return [([w for w, _ in stream[i:i + BEAT_DWORDS]], [m for _, m in stream[i:i + BEAT_DWORDS]])
            for i in range(0, len(stream), BEAT_DWORDS)]


def beat_to_lanes(data, marks):
    """Split a beat into four (rx_laneN_data, rx_laneN_mark) integer pairs."""
    lanes = []
    for lane in range(4):
        word = mark = 0
        for d in range(4):
            word |= data[4 * lane + d] << (32 * d)
            mark |= marks[4 * lane + d] << (4 * d)
        lanes.append((word, mark))
    return lanes


def run(tlps, **pack_options):
    """Pack TLPs, feed the beats to a fresh block, return the block."""
    block = Rxtl()
    for data, marks in pack_beats(tlps, **pack_options):
        block.beat(data, marks)
    return block
