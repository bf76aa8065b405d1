"""Reference model of Cressida-PCL: key extraction, rules, linear search, policer and verdicts."""

from collections import namedtuple
from dataclasses import dataclass

# key layout, as (lowest bit, width)
KEY_FIELDS = {
    "dmac": (0, 48),
    "smac": (48, 48),
    "vid": (96, 12),
    "pcp": (108, 3),
    "ethertype": (111, 16),
    "src": (127, 32),
    "dst": (159, 32),
    "protocol": (191, 8),
    "dscp": (199, 6),
    "sport": (205, 16),
    "dport": (221, 16),
    "port": (237, 5),
    "vlan": (242, 1),
    "ipv4": (243, 1),
    "l4": (244, 1),
    "fragment": (245, 1),
}
KEY_BITS = 256

Key = namedtuple("Key", list(KEY_FIELDS))

TAG_TYPES = (0x8100, 0x88A8)
ETHERTYPE_IPV4 = 0x0800
L4_PROTOCOLS = (6, 17, 132)
HEADER_BYTES = 64


def key_bits(key):
    value = 0
    for name, (low, width) in KEY_FIELDS.items():
        value |= (getattr(key, name) & ((1 << width) - 1)) << low
    return value


def key_from_bits(value):
    return Key(*[(value >> low) & ((1 << width) - 1) for low, width in KEY_FIELDS.values()])


# key extraction

def extract_key(data, port, length):
    data = bytes(data[:HEADER_BYTES]).ljust(HEADER_BYTES, b"\0")

    def word(position):
        return data[position] << 8 | data[position + 1]

    def number(position, size):
        return int.from_bytes(data[position:position + size], "big")

    # tags
    vid = pcp = vlan = 0
    ethertype = word(12)
    l3 = 14
    if ethertype in TAG_TYPES:
        vlan = 1
        tci = word(14)
        vid = tci & 0xFFF
        pcp = tci >> 13
        ethertype = word(16)
        l3 = 18
        if ethertype in TAG_TYPES:
            ethertype = word(20)
            l3 = 22

    # IPv4
    version = data[l3] >> 4
    ihl = data[l3] & 0xF
    ipv4 = ethertype == ETHERTYPE_IPV4 and version == 4 and ihl >= 5
    src = dst = protocol = dscp = fragment = 0
    sport = dport = l4 = 0
    if ipv4:
        dscp = data[l3 + 1] >> 2
        more_fragments = (data[l3 + 6] >> 5) & 1
        offset = (data[l3 + 6] & 0x1F) << 8 | data[l3 + 7]
        protocol = data[l3 + 9]
        src = number(l3 + 12, 4)
        dst = number(l3 + 16, 4)
        fragment = int(more_fragments == 1 or offset != 0)

        # L4 ports
        start = l3 + 4 * ihl
        if protocol in L4_PROTOCOLS and offset == 0 and start + 4 <= min(HEADER_BYTES, length):
            l4 = 1
            sport = word(start)
            dport = word(start + 2)

    return Key(dmac=number(0, 6), smac=number(6, 6), vid=vid, pcp=pcp, ethertype=ethertype,
               src=src, dst=dst, protocol=protocol, dscp=dscp, sport=sport, dport=dport,
               port=port & 0x1F, vlan=vlan, ipv4=int(ipv4), l4=l4, fragment=fragment)


# prefix codes

def prefix_code(address, length):
    if not 0 <= length <= 32:
        raise ValueError(f"prefix length {length} is outside 0 to 32")
    shift = 32 - length
    return ((address >> shift) * 2 + 1) << shift


def prefix_of_code(code):
    """Return (address, length) for a marker-coded prefix, or (0, 0) for code 0."""
    if code == 0:
        return 0, 0
    marker = (code & -code).bit_length() - 1
    return (code >> 1) & ~((1 << marker) - 1) & 0xFFFFFFFF, 32 - marker


def prefix_matches(code, address):
    if code == 0:
        return True
    marker = (code & -code).bit_length() - 1
    return (address << 1) >> (marker + 1) == code >> (marker + 1)


def parse_prefix(text):
    address, _, length = text.partition("/")
    parts = [int(part) for part in address.split(".")]
    value = parts[0] << 24 | parts[1] << 16 | parts[2] << 8 | parts[3]
    return prefix_code(value, int(length) if length else 32)


# rules

FORMAT_EMPTY, FORMAT_DPORT, FORMAT_SPORT, FORMAT_L2 = range(4)
ANY_PORTS = (0, 0xFFFF)
MAC_BITS = 48


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Ipv4Rule:
    src: int = 1 << 32
    dst: int = 1 << 32
    protocol: int = 0
    port_low: int = 0
    port_high: int = 0xFFFF
    on_source: bool = False
    profile: int = 0

    @property
    def any_port(self):
        return (self.port_low, self.port_high) == ANY_PORTS

    def matches(self, key):
        if not key.ipv4:
            return False
        if self.protocol and self.protocol != key.protocol:
            return False
        if not (prefix_matches(self.src, key.src) and prefix_matches(self.dst, key.dst)):
            return False
        if self.any_port:
            return True
        port = key.sport if self.on_source else key.dport
        return bool(key.l4) and self.port_low <= port <= self.port_high

    def encode(self, number):
        return (
            (FORMAT_SPORT if self.on_source else FORMAT_DPORT)
            | number << 2 | self.profile << 13
            | self.src << 22 | self.dst << 55 | self.protocol << 88
            | self.port_low << 96 | self.port_high << 112
        )


@dataclass(frozen=True)
class L2Rule:
    """None in an optional field means any."""
    mac: int = 0
    mac_source: bool = False
    mac_length: int = 0
    vid: int = None
    pcp: int = None
    ethertype: int = None
    dscp: int = None
    port: int = None
    vlan: int = None
    profile: int = 0

    def matches(self, key):
        length = min(self.mac_length, MAC_BITS)
        if length:
            key_mac = key.smac if self.mac_source else key.dmac
            if key_mac >> (MAC_BITS - length) != self.mac >> (MAC_BITS - length):
                return False
        return all(
            wanted is None or wanted == seen
            for wanted, seen in (
                (self.vid, key.vid), (self.pcp, key.pcp), (self.ethertype, key.ethertype),
                (self.dscp, key.dscp), (self.port, key.port), (self.vlan, key.vlan),
            )
        )

    def encode(self, number):
        def optional(value, low, width, any_bit):
            if value is None:
                return 1 << any_bit
            return (value & ((1 << width) - 1)) << low

        return (
            FORMAT_L2 | number << 2 | self.profile << 13
            | self.mac << 22 | int(self.mac_source) << 70 | self.mac_length << 71
            | optional(self.vid, 77, 12, 89) | optional(self.pcp, 90, 3, 93)
            | optional(self.ethertype, 94, 16, 110) | optional(self.dscp, 111, 6, 117)
            | optional(self.port, 118, 5, 123) | optional(self.vlan, 124, 1, 125)
        )


def encode_rule(rule, number):
    """128-bit rule word; None is the empty rule."""
    if rule is None:
        return FORMAT_EMPTY
    if not 0 <= number < 2048:
        raise ValueError(f"local rule number {number} is outside 0 to 2047")
    if not 0 <= rule.profile < 512:
        raise ValueError(f"profile {rule.profile} is outside 0 to 511")
    return rule.encode(number)


def decode_rule(word):
    """Return (rule, local number) from a 128-bit rule word; the rule is None if empty."""
    kind = word & 3
    number = _field(word, 2, 11)
    profile = _field(word, 13, 9)
    if kind == FORMAT_EMPTY:
        return None, number
    if kind in (FORMAT_DPORT, FORMAT_SPORT):
        rule = Ipv4Rule(src=_field(word, 22, 33), dst=_field(word, 55, 33),
                        protocol=_field(word, 88, 8), port_low=_field(word, 96, 16),
                        port_high=_field(word, 112, 16), on_source=kind == FORMAT_SPORT,
                        profile=profile)
        return rule, number

    def optional(low, width, any_bit):
        return None if _field(word, any_bit, 1) else _field(word, low, width)

    rule = L2Rule(mac=_field(word, 22, 48), mac_source=bool(_field(word, 70, 1)),
                  mac_length=min(_field(word, 71, 6), MAC_BITS),
                  vid=optional(77, 12, 89), pcp=optional(90, 3, 93),
                  ethertype=optional(94, 16, 110), dscp=optional(111, 6, 117),
                  port=optional(118, 5, 123), vlan=optional(124, 1, 125), profile=profile)
    return rule, number


def rule_matches(rule, key):
    return rule is not None and rule.matches(key)


def search(rules, key):
    """Linear search of the flat list: (hit, rule number, profile)."""
    for number, rule in enumerate(rules):
        if rule is not None and rule.matches(key):
            return True, number, rule.profile
    return False, 0, 0


# policer

BUCKET_MAX = (1 << 24) - 1
TICK_CYCLES = 64
TICK_WRAP = 1 << 16
GREEN, YELLOW, RED, UNMETERED = range(4)


def rate_units(mantissa, exponent):
    return mantissa << exponent


def burst_units(mantissa, exponent):
    return min(mantissa << (exponent + 8), BUCKET_MAX)


@dataclass(frozen=True)
class Profile:
    cir: tuple = (0, 0)
    pir: tuple = (0, 0)
    cbs: tuple = (0, 0)
    pbs: tuple = (0, 0)
    tag: int = 0
    actions: tuple = (0, 0, 0)

    @property
    def committed_rate(self):
        return rate_units(*self.cir)

    @property
    def peak_rate(self):
        return rate_units(*self.pir)

    @property
    def committed_burst(self):
        return burst_units(*self.cbs)

    @property
    def peak_burst(self):
        return burst_units(*self.pbs)

    def encode(self):
        word = 0
        for low, (mantissa, exponent) in zip((0, 12, 24, 36), (self.cir, self.pir, self.cbs, self.pbs)):
            if not (0 <= mantissa < 256 and 0 <= exponent < 16):
                raise ValueError(f"rate or burst ({mantissa}, {exponent}) does not fit 8 and 4 bits")
            word |= (mantissa | exponent << 8) << low
        green, yellow, red = self.actions
        return word | self.tag << 48 | green << 56 | yellow << 58 | red << 60

    @classmethod
    def decode(cls, word):
        def pair(low):
            return _field(word, low, 8), _field(word, low + 8, 4)

        return cls(cir=pair(0), pir=pair(12), cbs=pair(24), pbs=pair(36), tag=_field(word, 48, 8),
                   actions=(_field(word, 56, 2), _field(word, 58, 2), _field(word, 60, 2)))


@dataclass
class PolicerState:
    committed: int = 0
    peak: int = 0
    stamp: int = 0

    @classmethod
    def full(cls, profile, tick=0):
        return cls(profile.committed_burst, profile.peak_burst, tick % TICK_WRAP)


def refill(level, elapsed, rate, burst):
    return min(level + min(elapsed * rate, BUCKET_MAX), burst)


def meter(profile, state, length, tick):
    """Meter a packet of `length` bytes at `tick` and update `state`; returns the color."""
    tick %= TICK_WRAP
    elapsed = (tick - state.stamp) % TICK_WRAP
    committed = refill(state.committed, elapsed, profile.committed_rate, profile.committed_burst)
    peak = refill(state.peak, elapsed, profile.peak_rate, profile.peak_burst)
    size = length * 256

    if peak < size:
        color = RED
    elif committed < size:
        color = YELLOW
        peak -= size
    else:
        color = GREEN
        committed -= size
        peak -= size

    state.committed, state.peak, state.stamp = committed, peak, tick
    return color


# traffic timing

FORCED_IDLE_RUN = 4095


def acceptance_edges(gaps):
    """Acceptance edge of every header, counted from n0."""
    edges = []
    last = -1
    run = 0
    for gap in gaps:
        edge = last + 1 + gap
        if edge > last + 1:
            run = 0
        if run == FORCED_IDLE_RUN:
            edge += 1
            run = 0
        edges.append(edge)
        run += 1
        last = edge
    return edges


def header_tick(edge):
    return edge // TICK_CYCLES


# verdicts

class Verdict(namedtuple("Verdict", "hit rule tag action color")):
    def word(self):
        return (1 << 31 | self.color << 23 | self.action << 21 | self.tag << 13
                | int(self.hit) << 12 | self.rule)


class Classifier:
    """The block as seen at its ports, for traffic without table writes in between."""

    def __init__(self, rules, profiles, default_tag=0, default_action=0, enabled=True):
        self.rules = list(rules)
        self.profiles = dict(profiles)
        self.default = Verdict(False, 0, default_tag, default_action, UNMETERED)
        self.enabled = enabled
        self.states = {index: PolicerState.full(profile) for index, profile in self.profiles.items()}

    def classify(self, key, length, tick):
        if not self.enabled:
            return self.default
        hit, number, index = search(self.rules, key)
        if not hit:
            return self.default
        if index not in self.profiles:
            raise KeyError(f"rule {number} uses policer {index}, whose profile is not loaded")
        profile = self.profiles[index]
        color = meter(profile, self.states[index], length, tick)
        return Verdict(True, number, profile.tag, profile.actions[color], color)

    def run(self, headers):
        """headers: (data, port, length, gap) in order; returns one verdict each."""
        edges = acceptance_edges([header[3] for header in headers])
        return [
            self.classify(extract_key(data, port, length), length, header_tick(edge))
            for (data, port, length, _), edge in zip(headers, edges)
        ]
