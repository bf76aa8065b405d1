#!/usr/bin/env python3
"""Generate the test cases in tests/cases from the reference model, with fixed seeds.

With --slices 1 the cases are built for a block with one search slice and go to tests/cases/one_slice.
"""

import argparse
import os
import random
import sys
from collections import Counter
from dataclasses import replace

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from pcl_model import (GREEN, YELLOW, RED, UNMETERED, HEADER_BYTES, L4_PROTOCOLS, TAG_TYPES,
                       TICK_WRAP, Classifier, Ipv4Rule, L2Rule, PolicerState, Profile, Verdict,
                       acceptance_edges, encode_rule, extract_key, header_tick, key_bits, meter,
                       parse_prefix, prefix_code, prefix_of_code, refill)
from pcl_tree import (NODE_INNER, NODE_LEAF, TABLE_ENTRIES, REG_CTRL, REG_DEFAULT, BuildError, Loaded,
                      Tables, apply_writes, build, check_build, check_lookups, cut, lookup, node_word,
                      profile_writes, replace_rule, root_writes, rows_for_space, rule_space,
                      spaces_overlap, table_writes)

CASES = os.path.join(HERE, "cases")
NON_IP_TYPES = (0x86DD, 0x0806, 0x88F7, 0x88CC, 0x8847, 0x88E5)
GROUP_TYPES = (0x88B5, 0x88B6, 0x88F7, 0x88CC, 0x86DD, 0x0806)


# frames

def ipv4_header(rng, src, dst, protocol, dscp=0, ihl=5, more_fragments=0, offset=0, total=64):
    header = bytearray(4 * ihl)
    header[0] = 0x40 | ihl
    header[1] = dscp << 2
    header[2:4] = total.to_bytes(2, "big")
    header[4:6] = rng.getrandbits(16).to_bytes(2, "big")
    header[6] = more_fragments << 5 | offset >> 8
    header[7] = offset & 0xFF
    header[8] = 64
    header[9] = protocol
    header[12:16] = src.to_bytes(4, "big")
    header[16:20] = dst.to_bytes(4, "big")
    for position in range(20, 4 * ihl):
        header[position] = 1
    checksum = sum(int.from_bytes(header[i:i + 2], "big") for i in range(0, len(header), 2))
    while checksum >> 16:
        checksum = (checksum & 0xFFFF) + (checksum >> 16)
    header[10:12] = (~checksum & 0xFFFF).to_bytes(2, "big")
    return header


def make_frame(rng, dmac, smac, tags=(), ethertype=0x0800, ip=None, sport=None, dport=None,
               length=64, port=0):
    """Header bytes as the parser delivers them: the first 64 bytes, zero from `length` on.

    `ip` holds the keyword arguments of ipv4_header; the L4 ports follow the IPv4 header.
    """
    frame = bytearray(dmac.to_bytes(6, "big") + smac.to_bytes(6, "big"))
    for tpid, tci in tags:
        frame += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    frame += ethertype.to_bytes(2, "big")
    if ip is not None:
        frame += ipv4_header(rng, total=max(20, length - len(frame)), **ip)
        frame += (rng.getrandbits(16) if sport is None else sport).to_bytes(2, "big")
        frame += (rng.getrandbits(16) if dport is None else dport).to_bytes(2, "big")
    frame += bytes(rng.getrandbits(8) for _ in range(max(0, HEADER_BYTES - len(frame))))
    frame = frame[:HEADER_BYTES]
    cut = min(length, HEADER_BYTES)
    return bytes(frame[:cut]) + bytes(HEADER_BYTES - cut), port & 0x1F, length


def random_mac(rng):
    return rng.getrandbits(48) & ~(1 << 40)


def random_tags(rng, count, vid=None, pcp=None):
    tags = []
    for position in range(count):
        tci = rng.getrandbits(16)
        if position == 0:
            if vid is not None:
                tci = (tci & ~0xFFF) | vid
            if pcp is not None:
                tci = (tci & 0x1FFF) | pcp << 13
        tags.append((rng.choice(TAG_TYPES), tci))
    return tags


def address_in(rng, code):
    address, length = prefix_of_code(code)
    return address | (rng.getrandbits(32) & ((1 << (32 - length)) - 1))


def mac_in(rng, mac, length):
    length = min(length, 48)
    return (mac >> (48 - length) << (48 - length)) | (rng.getrandbits(48) & ((1 << (48 - length)) - 1))


def frame_for_rule(rng, rule, length=None):
    return frame_for_rules(rng, [rule], length)


def frame_for_rules(rng, rules, length=None, tries=50):
    """A header that every rule in `rules` matches (an earlier rule may still win)."""
    for _ in range(tries):
        frame = _frame_attempt(rng, rules, length)
        if frame is not None:
            key = extract_key(*frame)
            if all(rule.matches(key) for rule in rules):
                return frame
    raise ValueError(f"no header matches all of {rules}")


def _longest(prefixes):
    return max(prefixes, key=lambda prefix: prefix[1], default=(0, 0))


def _frame_attempt(rng, rules, length):
    ipv4_rules = [rule for rule in rules if isinstance(rule, Ipv4Rule)]
    l2_rules = [rule for rule in rules if isinstance(rule, L2Rule)]

    def wanted(name):
        values = {getattr(rule, name) for rule in l2_rules} - {None}
        return values.pop() if values else None

    # L2 fields
    macs = [random_mac(rng), random_mac(rng)]
    for side in (0, 1):
        mac, size = _longest([(rule.mac, rule.mac_length) for rule in l2_rules
                              if rule.mac_length and int(rule.mac_source) == side])
        if size:
            macs[side] = mac_in(rng, mac, size)
    vid, pcp, vlan, dscp = wanted("vid"), wanted("pcp"), wanted("vlan"), wanted("dscp")
    tagged = vlan if vlan is not None else int(vid is not None or pcp is not None or rng.random() < 0.3)
    tags = random_tags(rng, rng.choice((1, 1, 2)) if tagged else 0, vid, pcp)
    l3 = 14 + 4 * len(tags)
    ethertype = wanted("ethertype")
    if ethertype is None:
        ethertype = 0x0800 if ipv4_rules or dscp else rng.choice((0x0800,) + NON_IP_TYPES)
    port = wanted("port")
    port = rng.getrandbits(5) if port is None else port
    size = length or rng.choice((64, 64, 128, 256, 594, 1518))
    if ethertype != 0x0800 or (not ipv4_rules and dscp is None and rng.random() < 0.1):
        return make_frame(rng, macs[0], macs[1], tags, ethertype, length=size, port=port)

    # IPv4 and L4 fields
    ports = [(0, 0xFFFF), (0, 0xFFFF)]
    needs_ports = False
    for rule in ipv4_rules:
        if not rule.any_port:
            side = 0 if rule.on_source else 1
            needs_ports = True
            ports[side] = (max(ports[side][0], rule.port_low), min(ports[side][1], rule.port_high))
    if any(low > high for low, high in ports):
        return None
    protocols = {rule.protocol for rule in ipv4_rules} - {0}
    if len(protocols) > 1:
        return None
    choices = L4_PROTOCOLS if needs_ports else (6, 17, 132, 1, 47)
    protocol = protocols.pop() if protocols else rng.choice(choices)
    ihl = 5 if rng.random() < 0.8 else rng.randint(6, (HEADER_BYTES - 4 - l3) // 4)
    if needs_ports:
        size = max(size, l3 + 4 * ihl + 4)
    more_fragments, offset = 0, 0
    if not needs_ports and rng.random() < 0.1:
        more_fragments, offset = rng.choice(((1, 0), (0, 185), (1, 370)))
    elif needs_ports and rng.random() < 0.1:
        more_fragments = 1
    addresses = []
    for name in ("src", "dst"):
        address, bits = _longest([prefix_of_code(getattr(rule, name)) for rule in ipv4_rules])
        addresses.append(address_in(rng, prefix_code(address, bits)))
    ip = dict(src=addresses[0], dst=addresses[1], protocol=protocol,
              dscp=rng.getrandbits(6) if dscp is None else dscp, ihl=ihl,
              more_fragments=more_fragments, offset=offset)
    return make_frame(rng, macs[0], macs[1], tags, 0x0800, ip, rng.randint(*ports[0]),
                      rng.randint(*ports[1]), size, port)


def random_frame(rng, length=None):
    """A header from outside the addresses that the rule lists use."""
    tag_count = rng.choice((0, 0, 1, 2))
    size = length or rng.choice((64, 64, 100, 512, 1518))
    if rng.random() < 0.6:
        ip = dict(src=(203 << 24) | rng.getrandbits(24), dst=(198 << 24) | (18 << 16) | rng.getrandbits(16),
                  protocol=rng.choice((6, 17, 132, 1, 2)), dscp=rng.getrandbits(6),
                  ihl=rng.choice((5, 5, 5, 6)))
        return make_frame(rng, random_mac(rng), random_mac(rng), random_tags(rng, tag_count), 0x0800,
                          ip, length=size, port=rng.getrandbits(5))
    return make_frame(rng, random_mac(rng), random_mac(rng), random_tags(rng, tag_count),
                      rng.choice((0x88B5, 0x9000, 0x0842)), length=size, port=rng.getrandbits(5))


# rule lists

class RuleMaker:
    """Random rules whose key spaces mostly do not overlap, so the trees stay small."""

    def __init__(self, rng):
        self.rng = rng
        self.networks = set()
        self.macs = set()
        self.ethertype = 0x9100

    def network(self):
        while True:
            network = (10 << 24) | self.rng.getrandbits(16) << 8
            if network not in self.networks:
                self.networks.add(network)
                return network

    def ports(self):
        choice = self.rng.random()
        if choice < 0.4:
            return 0, 0xFFFF
        if choice < 0.6:
            port = self.rng.choice((53, 80, 443, 5000, 8080, self.rng.getrandbits(16)))
            return port, port
        low = self.rng.getrandbits(16)
        return low, min(0xFFFF, low + self.rng.choice((1, 10, 255, 1000, 20000)))

    def ipv4(self, profile, network=None):
        rng = self.rng
        network = self.network() if network is None else network
        dst = prefix_code(network | rng.getrandbits(8), rng.choice((24, 24, 28, 32)))
        src = 1 << 32
        if rng.random() < 0.5:
            src = prefix_code((172 << 24) | rng.getrandbits(24), rng.choice((8, 12, 16, 24, 32)))
        low, high = self.ports()
        if (low, high) == (0, 0xFFFF):
            protocol = rng.choice((0, 6, 17, 1, 47))
        else:
            protocol = rng.choice((0, 6, 17, 132))
        return Ipv4Rule(src=src, dst=dst, protocol=protocol, port_low=low, port_high=high,
                        on_source=rng.random() < 0.3, profile=profile)

    def l2(self, profile):
        rng = self.rng
        while True:
            mac = random_mac(rng)
            if mac >> 8 not in self.macs:
                self.macs.add(mac >> 8)
                break
        if rng.random() < 0.2:
            self.ethertype += 1
            return L2Rule(mac=mac, mac_source=True, mac_length=rng.choice((40, 48)),
                          ethertype=self.ethertype, profile=profile)
        vid = rng.getrandbits(12) if rng.random() < 0.3 else None
        return L2Rule(mac=mac, mac_length=rng.choice((40, 44, 48)), vid=vid,
                      pcp=rng.getrandbits(3) if rng.random() < 0.2 else None,
                      ethertype=rng.choice(NON_IP_TYPES),
                      port=rng.getrandbits(5) if rng.random() < 0.2 else None,
                      vlan=1 if vid is not None and rng.random() < 0.5 else None, profile=profile)


# refresh

# The block refreshes every policer at least once in 2^21 cycles. The model meters headers only, so
# for traffic with longer gaps we refill every policer at each multiple of 2^20 cycles, which gives
# the same buckets as the block's own refresh slots.
REFRESH_CYCLES = 1 << 20


def refresh(profile, state, tick):
    tick %= TICK_WRAP
    elapsed = (tick - state.stamp) % TICK_WRAP
    state.committed = refill(state.committed, elapsed, profile.committed_rate, profile.committed_burst)
    state.peak = refill(state.peak, elapsed, profile.peak_rate, profile.peak_burst)
    state.stamp = tick


def refresh_between(profiles, states, before, edge):
    for mark in range(before // REFRESH_CYCLES + 1, edge // REFRESH_CYCLES + 1):
        for index, state in states.items():
            refresh(profiles[index], state, header_tick(mark * REFRESH_CYCLES))


class RefreshedClassifier(Classifier):
    def run(self, headers):
        edges = acceptance_edges([header[3] for header in headers])
        verdicts, before = [], 0
        for (data, port, length, _), edge in zip(headers, edges):
            refresh_between(self.profiles, self.states, before, edge)
            before = edge
            verdicts.append(self.classify(extract_key(data, port, length), length, header_tick(edge)))
        return verdicts


# case files

def ahb_lines(writes):
    return [f"{1 << 63 | address << 32 | data:016x}" for address, data in writes]


def header_lines(headers):
    lines = []
    for data, port, length, gap in headers:
        require(port < 1 << 5 and length < 1 << 14 and gap < 1 << 16, "a header field is too wide")
        word = 1 << 575 | gap << 531 | length << 517 | port << 512 | int.from_bytes(data, "little")
        lines.append(f"{word:0144x}")
    return lines


def verdict_lines(verdicts):
    return [f"{verdict.word():08x}" for verdict in verdicts]


def load_writes(built, profiles, default_tag, default_action):
    return (built.writes + profile_writes(profiles)
            + [(REG_DEFAULT, default_action << 8 | default_tag)] + built.switch + [(REG_CTRL, 1)])


def verify(tables, rules, headers, rng, extra=2000):
    """Walk the trees for every header and for random keys, against the linear search."""
    check_build(tables, rules)
    keys = [extract_key(*header[:3]) for header in headers]
    keys += [extract_key(*random_frame(rng)) for _ in range(extra // 2)]
    for rule in rng.sample(rules, min(len(rules), extra // 2)):
        if rule is not None and rule_space(rule) is not None:
            keys.append(extract_key(*frame_for_rule(rng, rule)))
    return check_lookups(tables, rules, keys)[:len(headers)]


class Case:
    def __init__(self, name, seed, slices=2):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.slices = slices
        self.files = {}
        self.notes = ""

    def add(self, filename, lines):
        self.files[filename] = lines

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        for old in os.listdir(path):
            if old.endswith(".hex") and old not in self.files:
                os.remove(os.path.join(path, old))
        size = 0
        for filename, lines in self.files.items():
            command = "tests/gen_cases.py" if self.slices == 2 else f"tests/gen_cases.py --slices {self.slices}"
            text = f"// generated by {command} (case {self.name}, seed {self.seed})\n"
            text += "\n".join(lines) + "\n"
            with open(os.path.join(path, filename), "w") as handle:
                handle.write(text)
            size += len(text)
        return size


def colors_of(verdicts):
    return Counter(verdict.color for verdict in verdicts)


def lanes_hit(found):
    return {(entry.slice, entry.lane) for entry in found if entry.hit}


def every_lane(slices):
    return {(slice_, lane) for slice_ in range(slices) for lane in range(4)}


def require(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


# workload

def workload_profiles(rng):
    profiles = {}
    for policer in range(512):
        kind = policer % 4
        tag = rng.getrandbits(8)
        actions = (0, rng.choice((0, 2)), 1)
        if kind == 0:
            profiles[policer] = Profile((255, 6), (255, 7), (255, 4), (255, 5), tag, actions)
        elif kind == 1:
            profiles[policer] = Profile((64, 4), (64, 6), (128, 0), (128, 2), tag, actions)
        elif kind == 2:
            profiles[policer] = Profile((128, 1), (128, 2), (64, 0), (192, 0), tag, actions)
        else:
            profiles[policer] = Profile((32, 2), (0, 0), (128, 1), (64, 2), tag, actions)
    return profiles


def case_workload(slices):
    case = Case("workload", 1001, slices)
    rng = case.rng
    maker = RuleMaker(rng)
    rules = []
    for number in range(640):
        profile = number % 512
        rules.append(maker.ipv4(profile) if rng.random() < 0.75 else maker.l2(profile))
    profiles = workload_profiles(rng)
    built = build(rules, slices)

    # every rule once, then random targets, all 64-byte frames back to back
    targets = list(range(len(rules))) + [rng.randrange(len(rules)) for _ in range(10000 - len(rules))]
    rng.shuffle(targets)
    headers = [frame_for_rule(rng, rules[number], 64) + (0,) for number in targets]

    found = verify(built.tables, rules, headers, rng)
    verdicts = Classifier(rules, profiles, 0x3C, 2).run(headers)
    require(lanes_hit(found) == every_lane(slices), "a lane is never hit")
    require(len({rules[entry.rule].profile for entry in found if entry.hit}) == 512, "a policer is unused")
    require({GREEN, YELLOW, RED} <= set(colors_of(verdicts)), "a color never occurs")

    case.add("ahb.hex", ahb_lines(load_writes(built, profiles, 0x3C, 2)))
    case.add("hdr.hex", header_lines(headers))
    case.add("exp.hex", verdict_lines(verdicts))
    case.notes = summary(built, rules, headers, verdicts)
    return case


def summary(built, rules, headers, verdicts, extra=""):
    used = check_build(built.tables, rules)
    colors = colors_of(verdicts)
    hits = sum(verdict.hit for verdict in verdicts)
    slots = f"B = {built.split}, rule slots {used[0]} + {used[1]}" if len(used) > 1 else f"rule slots {used[0]}"
    return (f"{len(headers)} headers ({hits} hits; green {colors[GREEN]}, yellow {colors[YELLOW]}, "
            f"red {colors[RED]}), {len(rules)} rules, {slots}{extra}")


# random

def case_random(slices):
    case = Case("random", 2002, slices)
    rng = case.rng
    maker = RuleMaker(rng)
    profiles = {}
    for policer in rng.sample(range(512), 64):
        cbs = (rng.randint(64, 255), rng.randint(0, 4))
        pbs = (min(255, cbs[0] + rng.randint(0, 100)), cbs[1] + rng.randint(0, 2))
        cir = (rng.randint(0, 255), rng.randint(0, 10))
        pir = (rng.randint(cir[0], 255), min(15, cir[1] + rng.randint(0, 3)))
        profiles[policer] = Profile(cir, pir, cbs, pbs, rng.getrandbits(8),
                                    tuple(rng.getrandbits(2) for _ in range(3)))
    policers = sorted(profiles)

    # mostly disjoint rules, with nested networks and a few broad rules for overlap
    rules = []
    while len(rules) < 400:
        choice = rng.random()
        profile = rng.choice(policers)
        if choice < 0.55:
            rules.append(maker.ipv4(profile))
        elif choice < 0.65 and rules:
            anchors = [rule for rule in rules if isinstance(rule, Ipv4Rule)]
            if anchors:
                network, _ = prefix_of_code(rng.choice(anchors).dst)
                rules.append(maker.ipv4(profile, network & 0xFFFFFF00))
        elif choice < 0.97:
            rules.append(maker.l2(profile))
        elif choice < 0.98:
            rules.append(L2Rule(ethertype=rng.choice(NON_IP_TYPES), port=rng.getrandbits(5),
                                pcp=rng.getrandbits(3), vlan=1, profile=profile))
        else:
            rules.append(Ipv4Rule(dst=prefix_code(rng.choice(sorted(maker.networks)), 16),
                                  protocol=rng.choice((6, 17)), port_low=1024, port_high=4095,
                                  on_source=rng.random() < 0.5, profile=profile))
    rules[rng.randrange(len(rules))] = None
    rules.insert(rng.randrange(len(rules)), Ipv4Rule(port_low=9, port_high=3, profile=policers[0]))
    built = build(rules, slices)

    # a quarter of the headers match two rules at once
    headers = []
    live = [rule for rule in rules if rule is not None and rule_space(rule) is not None]
    spaces = [rule_space(rule) for rule in live]
    pairs = [(live[first], live[second])
             for first in range(len(live)) for second in range(first + 1, len(live))
             if spaces_overlap(spaces[first], spaces[second])]
    for _ in range(2000):
        choice = rng.random()
        frame = None
        if choice < 0.25:
            try:
                frame = frame_for_rules(rng, list(rng.choice(pairs)))
            except ValueError:
                frame = None
        if frame is None:
            frame = random_frame(rng) if choice > 0.9 else frame_for_rule(rng, rng.choice(live))
        headers.append(frame + (rng.randint(0, 3),))

    found = verify(built.tables, rules, headers, rng)
    verdicts = Classifier(rules, profiles, 0x81, 3).run(headers)
    require(lanes_hit(found) == every_lane(slices), "a lane is never hit")
    case.add("ahb.hex", ahb_lines(load_writes(built, profiles, 0x81, 3)))
    case.add("hdr.hex", header_lines(headers))
    case.add("exp.hex", verdict_lines(verdicts))
    case.notes = summary(built, rules, headers, verdicts)
    return case


# overlap

MAC_R2 = 0x02005E000002
MAC_R3 = 0x02005E000003
ADDRESS_R0 = "192.0.2.10"
ADDRESS_R1 = "198.51.100.20"


def review_list(profiles):
    """The five rules of review finding R1."""
    return [
        Ipv4Rule(src=parse_prefix(ADDRESS_R0 + "/32"), profile=profiles[0]),
        Ipv4Rule(dst=parse_prefix(ADDRESS_R1 + "/32"), profile=profiles[1]),
        L2Rule(mac=MAC_R2, mac_length=48, profile=profiles[2]),
        L2Rule(mac=MAC_R3, mac_source=True, mac_length=48, profile=profiles[3]),
        L2Rule(ethertype=0x0800, profile=profiles[4]),
    ]


def review_frame(rng, subset, length=64):
    """A header matching the rules of the review list named in `subset` (numbers 0 to 4)."""
    to_ip = lambda text: int.from_bytes(bytes(int(part) for part in text.split(".")), "big")
    dmac = MAC_R2 if 2 in subset else random_mac(rng)
    smac = MAC_R3 if 3 in subset else random_mac(rng)
    if {0, 1, 4} & set(subset):
        src = to_ip(ADDRESS_R0) if 0 in subset else (203 << 24) | rng.getrandbits(24)
        dst = to_ip(ADDRESS_R1) if 1 in subset else (203 << 24) | rng.getrandbits(24)
        ip = dict(src=src, dst=dst, protocol=rng.choice((6, 17, 1)), dscp=rng.getrandbits(6))
        return make_frame(rng, dmac, smac, random_tags(rng, rng.choice((0, 1, 2))), 0x0800, ip,
                          length=length, port=rng.getrandbits(5))
    return make_frame(rng, dmac, smac, random_tags(rng, rng.choice((0, 1))), rng.choice(NON_IP_TYPES),
                      length=length, port=rng.getrandbits(5))


def overlap_groups(rng, profiles, count):
    """Groups of rules that all match one key: IPv4 triples (R4 makes four) and L2 quadruples."""
    rules, anchors = [], []
    for group in range(count):
        if group % 2 == 0:
            network = (10 << 24) | (group + 1) << 16
            dst_host = network | rng.getrandbits(16)
            members = [
                Ipv4Rule(dst=prefix_code(dst_host, 32), protocol=17, port_low=5000, port_high=5010,
                         profile=rng.choice(profiles)),
                Ipv4Rule(dst=prefix_code(network, 16), src=prefix_code((172 << 24) | group << 16, 16),
                         profile=rng.choice(profiles)),
                Ipv4Rule(dst=prefix_code(dst_host, 24), protocol=17, port_low=4000, port_high=6000,
                         on_source=True, profile=rng.choice(profiles)),
            ]
        else:
            ethertype = GROUP_TYPES[group // 2]
            mac = random_mac(rng)
            members = [
                L2Rule(mac=mac, mac_length=48, ethertype=ethertype),
                L2Rule(mac=mac, mac_length=24, ethertype=ethertype, vlan=1),
                L2Rule(mac=mac, mac_length=32, ethertype=ethertype, pcp=group % 8),
                L2Rule(ethertype=ethertype, vid=100 + group, port=group % 32),
            ]
            members = [replace(rule, profile=rng.choice(profiles)) for rule in members]
        rng.shuffle(members)
        rules += members
        anchors.append(members)
    return rules, anchors


def case_overlap(slices):
    case = Case("overlap", 3003, slices)
    rng = case.rng
    policers = rng.sample(range(512), 24)
    profiles = {policer: Profile((rng.randint(50, 255), 8), (255, 9), (200, 2), (255, 3),
                                 rng.getrandbits(8), (0, 2, 1)) for policer in policers}
    head = review_list(policers[:5])
    groups, anchors = overlap_groups(rng, policers[5:], 12)

    # All five rules of the review list match one key, so one slice cannot hold them. At one slice
    # we keep R0, R1 and R4: R4 still makes four of each IPv4 triple, and the MAC rules R2 and R3
    # would make five.
    if slices == 1:
        try:
            build(head, 1)
            raise SystemExit("gen_cases: the review list loads into one slice")
        except BuildError:
            head = [head[0], head[1], head[4]]
    rules = head + groups
    built = build(rules, slices)
    if slices == 2:
        require(built.split in range(1, 5), f"the review list did not split (B = {built.split})")

    headers = []
    subsets = [tuple(number for number in range(5) if mask >> number & 1) for mask in range(32)]
    subsets += [(0, 1, 2, 3), (0, 1, 2, 3, 4)] * 8
    for _ in range(600):
        headers.append(review_frame(rng, rng.choice(subsets)) + (rng.randint(0, 2),))
    for _ in range(900):
        members = rng.choice(anchors)
        chosen = rng.sample(members, rng.randint(1, len(members)))
        headers.append(frame_for_rules(rng, chosen) + (rng.randint(0, 2),))
    rng.shuffle(headers)

    verify(built.tables, rules, headers, rng)
    verdicts = Classifier(rules, profiles, 0x42, 1).run(headers)
    ranges = ((0, built.split), (built.split, len(rules))) if slices == 2 else ((0, len(rules)),)
    for start, end in ranges:
        crowded = sum(1 for header in headers
                      if sum(rule.matches(extract_key(*header[:3])) for rule in rules[start:end]) == 4)
        require(crowded > 50, f"only {crowded} headers match four rules of rules {start} to {end - 1}")
    case.add("ahb.hex", ahb_lines(load_writes(built, profiles, 0x42, 1)))
    case.add("hdr.hex", header_lines(headers))
    case.add("exp.hex", verdict_lines(verdicts))
    case.notes = summary(built, rules, headers, verdicts)
    return case


# policer

def case_policer(slices):
    case = Case("policer", 4004, slices)
    rng = case.rng
    profiles = {
        7: Profile((146, 12), (146, 13), (192, 4), (192, 5), 0x17, (0, 2, 1)),
        300: Profile((100, 10), (200, 10), (64, 1), (192, 1), 0xC3, (3, 2, 1)),
        301: Profile((255, 15), (255, 15), (255, 15), (255, 15), 0x5E, (0, 3, 1)),
        511: Profile((0, 0), (200, 4), (100, 0), (250, 1), 0xA0, (2, 0, 3)),
        128: Profile((128, 15), (128, 15), (100, 0), (200, 0), 0x80, (0, 2, 1)),
    }
    rules = [
        Ipv4Rule(dst=parse_prefix("10.7.0.0/16"), profile=7),
        Ipv4Rule(dst=parse_prefix("10.44.0.0/16"), profile=300),
        L2Rule(ethertype=0x88F7, profile=301),
        Ipv4Rule(dst=parse_prefix("10.99.0.0/16"), protocol=17, profile=511),
        Ipv4Rule(dst=parse_prefix("10.128.0.0/16"), profile=128),
    ]
    built = build(rules, slices)

    def frame(number, length):
        return frame_for_rule(rng, rules[number], length)

    # one policer, back to back, then across tick boundaries
    headers = []
    for _ in range(3):
        headers += [frame(0, rng.choice((64, 65, 128, 200))) + (0,) for _ in range(150)]
        headers += [frame(0, 64) + (rng.choice((40, 60, 63, 64, 65, 130, 700)),) for _ in range(30)]

    # two policers at distances 1 to 7
    for distance in range(1, 8):
        for _ in range(30):
            pattern = [1] + [0] * (distance - 1)
            for number in pattern:
                headers.append(frame(number, rng.choice((64, 96, 128))) + (0,))
    for _ in range(300):
        number = rng.choice((0, 1, 1, 3))
        gap = rng.choice((0, 0, 0, 1, 2, 5, 20, 63))
        headers.append(frame(number, rng.choice((64, 80, 150, 300))) + (gap,))

    # 2^22 a tick for exactly 4 and 8 ticks refills 2^24 and 2^25 units, which a short
    # product would lose; the traffic in between is dense, so no refresh slot helps
    for elapsed in (4, 8):
        edge = acceptance_edges([header[3] for header in headers] + [64])[-1]
        start = len(headers)
        headers.append(frame(4, 100) + (64 - edge % 64,))
        headers += [frame(4, 100) + (0,) for _ in range(3)]
        edge = acceptance_edges([header[3] for header in headers])[-1]
        filler = 64 * elapsed - 4 - edge % 64 + 8
        headers += [frame(0, 64) + (0,) for _ in range(filler)]
        headers.append(frame(4, 100) + (0,))
        ticks = [edge // 64 for edge in acceptance_edges([header[3] for header in headers])[start:]]
        require(ticks[-1] - ticks[0] == elapsed and ticks[3] == ticks[0], f"refill ticks {ticks}")

    # long idle, large rates, a miss and an unlimited policer in between
    headers.append(frame(1, 64) + (5000,))
    headers += [frame(2, rng.choice((64, 1518, 9000))) + (0,) for _ in range(40)]
    headers += [random_frame(rng, 64) + (0,) for _ in range(10)]
    for _ in range(400):
        number = rng.choice((0, 1, 3))
        headers.append(frame(number, rng.choice((64, 64, 128))) + (rng.choice((0, 0, 1, 3, 7, 64)),))

    found = verify(built.tables, rules, headers, rng)
    verdicts = Classifier(rules, profiles, 0x99, 0).run(headers)
    colors = colors_of(verdicts)
    require(all(colors[color] > 50 for color in (GREEN, YELLOW, RED)), f"colors {colors}")
    case.add("ahb.hex", ahb_lines(load_writes(built, profiles, 0x99, 0)))
    case.add("hdr.hex", header_lines(headers))
    case.add("exp.hex", verdict_lines(verdicts))
    case.notes = summary(built, rules, headers, verdicts)
    return case


# l4

def case_l4(slices):
    case = Case("l4", 5005, slices)
    rng = case.rng
    policers = [3, 64, 65, 200, 201, 202, 410, 411]
    profiles = {policer: Profile((255, 10), (255, 11), (255, 6), (255, 7), policer & 0xFF, (0, 2, 1))
                for policer in policers}
    server = parse_prefix("10.20.30.40/32")
    network = parse_prefix("10.20.30.0/24")
    rules = [
        Ipv4Rule(dst=server, protocol=17, port_low=0, port_high=1023, profile=3),
        Ipv4Rule(dst=server, protocol=6, port_low=80, port_high=80, profile=64),
        Ipv4Rule(dst=server, port_low=1000, port_high=1999, on_source=True, profile=65),
        Ipv4Rule(dst=server, protocol=1, profile=200),
        Ipv4Rule(dst=server, profile=201),
        Ipv4Rule(dst=network, protocol=132, port_low=2000, port_high=2999, profile=202),
        Ipv4Rule(dst=network, port_low=0, port_high=0xFFFF, profile=410),
        L2Rule(ethertype=0x0800, dscp=46, profile=411),
    ]
    # Rules 0, 2, 4, 6 and 7 can all match one key, so one slice cannot hold the list. At one slice
    # it goes without rule 4, the server's catch-all, whose traffic then falls to rule 6.
    if slices == 1:
        del rules[4]
    built = build(rules, slices)

    def header():
        tag_count = rng.choice((0, 1, 1, 2, 2, 3))
        tags = [(rng.choice(TAG_TYPES), rng.getrandbits(16)) for _ in range(tag_count)]
        l3 = 14 + 4 * tag_count
        ihl = rng.choice((5, 5, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15))
        kind = rng.choice(("icmp", "tcp", "tcp", "udp", "sctp", "sctp", "gre", "first", "later", "short",
                           "badip"))
        protocol = {"icmp": 1, "tcp": 6, "udp": 17, "sctp": 132, "gre": 47}.get(kind)
        protocol = protocol or rng.choice(L4_PROTOCOLS)
        more_fragments, offset = 0, 0
        if kind == "first":
            more_fragments = 1
        elif kind == "later":
            more_fragments, offset = rng.choice((0, 1)), rng.choice((1, 185, 8191))
        ports_end = l3 + 4 * ihl + 4
        length = rng.choice((64, 128, 1500))
        if kind == "short":
            length = rng.randint(max(l3 + 20, ports_end - 4), ports_end - 1) if ports_end <= 64 else 40
        dst = address_in(rng, rng.choice((server, server, network, network, parse_prefix("10.0.0.0/8"))))
        sport = rng.choice((rng.randint(1000, 1999), rng.getrandbits(16)))
        dport = rng.choice((53, 80, 80, 443, 2500, 2999, 0, rng.getrandbits(16)))
        ip = dict(src=rng.getrandbits(32), dst=dst, protocol=protocol,
                  dscp=rng.choice((0, 46, rng.getrandbits(6))), ihl=ihl,
                  more_fragments=more_fragments, offset=offset)
        data, port, length = make_frame(rng, random_mac(rng), random_mac(rng), tags, 0x0800, ip,
                                        sport, dport, length, rng.getrandbits(5))
        if kind == "badip":
            data = bytearray(data)
            data[l3] = rng.choice((0x45 ^ 0x10, 0x44, 0x42, 0x65))
            data = bytes(data)
        return data, port, length, rng.randint(0, 2)

    headers = [header() for _ in range(1500)]
    found = verify(built.tables, rules, headers, rng)
    verdicts = Classifier(rules, profiles, 0x0F, 2).run(headers)
    keys = [extract_key(*header[:3]) for header in headers]
    hit_rules = Counter(verdict.rule for verdict in verdicts if verdict.hit)
    require(all(hit_rules[number] > 10 for number in range(len(rules))), f"rule hits {hit_rules}")
    require(sum(1 for key in keys if key.fragment and not key.l4 and key.ipv4) > 50, "few fragments")
    case.add("ahb.hex", ahb_lines(load_writes(built, profiles, 0x0F, 2)))
    case.add("hdr.hex", header_lines(headers))
    case.add("exp.hex", verdict_lines(verdicts))
    case.notes = summary(built, rules, headers, verdicts)
    return case


# tables

SPLIT_FIRST, SPLIT_SECOND = 1000, 999
REPLACED = 999

# With one slice the live tree and its rebuild share the 512 rows of slice 0, so the list is
# shorter, and the rebuild cuts at most 6 bits at the root where the first tree cuts 7, which
# gives it new nodes and rows throughout.
ONE_SLICE_RULES = 700
ONE_SLICE_REPLACED = 599
ONE_SLICE_REBUILD_ROOT = 6


def replacement(rng, tables, rules, maker, replaced=REPLACED):
    """A different rule for `replaced` that the tree already sends to its own row and lane."""
    old = rules[replaced]
    word = encode_rule(old, replaced)
    places = [(row, lane) for row in range(TABLE_ENTRIES) if tables.rows[0][row]
              for lane, stored in enumerate(tables.rows[0][row]) if stored == word]
    require(len(places) == 1, f"rule {replaced} sits in {len(places)} lanes")
    row, lane = places[0]
    for _ in range(500):
        network, _ = prefix_of_code(old.dst)
        candidate = maker.ipv4(rng.choice(sorted({rule.profile for rule in rules if rule} - {old.profile})),
                               network & 0xFFFFFF00)
        candidate = Ipv4Rule(src=candidate.src, dst=old.dst, protocol=candidate.protocol,
                             port_low=candidate.port_low, port_high=candidate.port_high,
                             on_source=candidate.on_source, profile=candidate.profile)
        if candidate == old or candidate.protocol == old.protocol:
            continue
        if rows_for_space(tables, 0, rule_space(candidate)) == {row}:
            return candidate, row, lane
    raise SystemExit("gen_cases: no replacement fits the row of the replaced rule")


def case_tables(slices):
    case = Case("tables", 6006, slices)
    rng = case.rng
    maker = RuleMaker(rng)
    policers = rng.sample(range(512), 128)
    largest = (255, 15)
    profiles = {policer: Profile(largest, largest, largest, largest, rng.getrandbits(8),
                                 (rng.getrandbits(2), 0, 1)) for policer in policers}
    count, replaced = (1100, REPLACED) if slices == 2 else (ONE_SLICE_RULES, ONE_SLICE_REPLACED)
    first = []
    while len(first) < count:
        profile = rng.choice(policers)
        if len(first) == replaced or rng.random() < 0.7:
            first.append(maker.ipv4(profile))
        else:
            first.append(maker.l2(profile))
    if slices == 2:
        built = build(first, split=SPLIT_FIRST, root_width=8)
    else:
        built = build(first, 1, root_width=8)

    # one rule replaced in place
    tables = built.tables.copy()
    new_rule, row, lane = replacement(rng, tables, first, maker, replaced)
    second = list(first)
    second[replaced] = new_rule
    writes2 = replace_rule(tables, 0, row, lane, encode_rule(new_rule, replaced))
    check_build(tables, second)

    # rebuild with the split point moved by one (at one slice, with a narrower root), then switch
    if slices == 2:
        rebuilt = build(second, split=SPLIT_SECOND, tables=tables, hints=built.shapes, root_width=8)
    else:
        rebuilt = build(second, 1, tables=tables, root_width=ONE_SLICE_REBUILD_ROOT)
        require((rebuilt.roots[0] ^ built.roots[0]) & 0x3FFC, "the rebuild cuts the live tree's root field")
    for slice_ in range(slices):
        for name in ("level1", "level2", "rows"):
            before, after = tables.table(slice_, name), rebuilt.tables.table(slice_, name)
            require(all(b is None or b == a for b, a in zip(before, after)),
                    f"the rebuild overwrote a live {name} entry")

    # headers, a third near the moved and replaced rules
    near = [number for number in range(replaced - 9, replaced + 17)]
    headers = []
    for _ in range(9000):
        choice = rng.random()
        length = rng.choice((64, 64, 128, 256))
        if choice < 0.1:
            frame = frame_for_rule(rng, new_rule, length)
        elif choice < 0.2:
            frame = frame_for_rule(rng, first[replaced], length)
        elif choice < 0.4:
            frame = frame_for_rule(rng, first[rng.choice(near)], length)
        elif choice < 0.95:
            frame = frame_for_rule(rng, first[rng.randrange(len(first))], length)
        else:
            frame = random_frame(rng, length)
        headers.append(frame + (rng.randint(0, 3),))

    verify(built.tables, first, headers, rng)
    verify(tables, second, headers, rng)
    verify(rebuilt.tables, second, headers, rng)
    verdicts1 = Classifier(first, profiles, 0x24, 0).run(headers)
    verdicts2 = Classifier(second, profiles, 0x24, 0).run(headers)
    differing = sum(1 for one, two in zip(verdicts1, verdicts2) if one != two)
    require(all(verdict.color in (GREEN, UNMETERED) for verdict in verdicts1 + verdicts2),
            "a metered header is not green")
    require(differing > 500, f"only {differing} verdicts differ between the lists")

    case.add("ahb.hex", ahb_lines(load_writes(built, profiles, 0x24, 0)))
    case.add("ahb2.hex", ahb_lines(writes2))
    case.add("ahb3.hex", ahb_lines(rebuilt.writes + rebuilt.switch))
    case.add("hdr.hex", header_lines(headers))
    case.add("exp.hex", verdict_lines(verdicts1))
    case.add("exp2.hex", verdict_lines(verdicts2))
    rebuild = f"B = {rebuilt.split}" if slices == 2 else f"a {(rebuilt.roots[0] >> 10) & 0xF}-bit root"
    case.notes = summary(built, first, headers, verdicts1,
                         f"; rule {replaced} replaced at row {row} lane {lane}, {differing} verdicts "
                         f"differ; rebuild with {rebuild}, rule slots "
                         f"{'+'.join(str(n) for n in check_build(rebuilt.tables, second))}, "
                         f"{len(rebuilt.writes) + len(rebuilt.switch)} writes in ahb3.hex")
    return case


# root9

# Slice 0 cuts IPv4 destination bits 24:16 at the root, so 10.b.x.x reaches level-1 word b and
# 11.b.x.x word 256 + b. Slice 1 cuts source MAC bits 47:39 with base 256, so its cuts of 256 and
# more wrap to the low words. All 512 words of both slices are written, the empty ones as 0.
# With one slice there is no second list, and slice 0's root takes base 256 instead, so 10.b.x.x
# reaches word 256 + b and 11.b.x.x wraps to word b.
ROOT9_POLICERS = (3, 70, 140, 255, 256, 300, 444, 511)


def root9_rules():
    net = parse_prefix
    first = [
        # level-1 word 256, one row
        Ipv4Rule(dst=net("11.0.0.0/16"), protocol=17, port_low=5000, port_high=5010),
        Ipv4Rule(dst=net("11.0.1.0/24")),
        Ipv4Rule(dst=net("11.0.0.0/16"), protocol=6, port_low=80, port_high=80),
        Ipv4Rule(dst=net("11.0.0.0/16")),
        # word 257, an inner node cutting destination bits 9:8
        Ipv4Rule(dst=net("11.1.0.0/24")),
        Ipv4Rule(dst=net("11.1.1.0/24")),
        Ipv4Rule(dst=net("11.1.2.0/24"), protocol=17),
        Ipv4Rule(dst=net("11.1.3.0/24"), src=net("172.16.0.0/12")),
        Ipv4Rule(dst=net("11.1.4.0/22")),
        # words 260 and 261, the /15 copied into both rows
        Ipv4Rule(dst=net("11.4.0.0/16"), protocol=6, port_low=1000, port_high=1999, on_source=True),
        Ipv4Rule(dst=net("11.5.7.0/24")),
        Ipv4Rule(dst=net("11.4.0.0/15")),
        # word 293
        Ipv4Rule(dst=net("11.37.0.0/16"), protocol=1),
        # word 384, a leaf cutting destination bit 15 into two rows
        Ipv4Rule(dst=net("11.128.0.0/16"), protocol=17),
        Ipv4Rule(dst=net("11.128.0.0/17")),
        Ipv4Rule(dst=net("11.128.128.0/17")),
        # word 456
        Ipv4Rule(dst=net("11.200.0.0/16"), protocol=17, port_low=53, port_high=53),
        # word 511
        Ipv4Rule(dst=net("11.255.255.0/24")),
        Ipv4Rule(dst=net("11.255.0.0/16")),
        # words 0, 10 and 255
        Ipv4Rule(dst=net("10.0.0.0/16")),
        Ipv4Rule(dst=net("10.10.0.0/16"), protocol=6),
        Ipv4Rule(dst=net("10.255.0.0/16")),
        Ipv4Rule(dst=net("10.10.20.0/24")),
    ]
    second = [
        L2Rule(mac=0x8000 << 32, mac_source=True, mac_length=16, ethertype=0x88F7),
        L2Rule(mac=0x8000 << 32, mac_source=True, mac_length=16),
        L2Rule(mac=0xFF80 << 32, mac_source=True, mac_length=16),
        L2Rule(mac=0x9A4012 << 24, mac_source=True, mac_length=24, vlan=1),
        L2Rule(mac=0xC2C3 << 32, mac_source=True, mac_length=16),
        L2Rule(mac=0x0200 << 32, mac_source=True, mac_length=16),
        L2Rule(mac=0x7F80 << 32, mac_source=True, mac_length=16),
    ]
    rules = [replace(rule, profile=ROOT9_POLICERS[number % len(ROOT9_POLICERS)])
             for number, rule in enumerate(first + second)]
    return rules, len(first)


def root9_tables(rules, split, slices=2):
    tables = Tables(slices)
    tables.split = split if slices == 2 else 0
    base = 0 if slices == 2 else 256

    def row(slice_, index, locals_):
        start = 0 if slice_ == 0 else split
        image = [0] * 4
        for lane, local in zip((3, 1, 0, 2), locals_):
            image[lane] = encode_rule(rules[start + local], local)
        tables.rows[slice_][index] = tuple(image)

    def leaf(slice_, entry, locals_):
        row(slice_, entry, locals_)
        tables.level1[slice_][entry] = node_word(NODE_LEAF, 0, 0, entry)

    # slice 0, entry (base + cut) mod 512
    def word(cut_value):
        return (base + cut_value) % TABLE_ENTRIES

    tables.roots[0] = node_word(NODE_INNER, 175, 9, base)
    tables.level1[0] = [0] * TABLE_ENTRIES
    leaf(0, word(256), (0, 1, 2, 3))
    tables.level1[0][word(257)] = node_word(NODE_INNER, 167, 2, 100)
    for step in range(4):
        row(0, 100 + step, (4 + step, 8))
        tables.level2[0][100 + step] = node_word(NODE_LEAF, 0, 0, 100 + step)
    leaf(0, word(260), (9, 11))
    leaf(0, word(261), (10, 11))
    leaf(0, word(293), (12,))
    tables.level1[0][word(384)] = node_word(NODE_LEAF, 174, 1, word(384))
    row(0, word(384), (13, 14))
    row(0, word(385), (13, 15))
    leaf(0, word(456), (16,))
    leaf(0, word(511), (17, 18))
    leaf(0, word(0), (19,))
    leaf(0, word(10), (20, 22))
    leaf(0, word(255), (21,))
    if slices == 1:
        return tables

    # slice 1, entry (256 + cut) mod 512 for a cut of source MAC bits 47:39
    tables.roots[1] = node_word(NODE_INNER, 87, 9, 256)
    tables.level1[1] = [0] * TABLE_ENTRIES
    for prefix, locals_ in ((0x8000, (0, 1)), (0xFF80, (2,)), (0x9A40, (3,)), (0xC2C3, (4,)),
                            (0x0200, (5,)), (0x7F80, (6,))):
        leaf(1, (256 + (prefix >> 7)) % TABLE_ENTRIES, locals_)
    return tables


def case_root9(slices):
    case = Case("root9", 7007, slices)
    rng = case.rng
    profiles = {policer: Profile((255, 15), (255, 15), (255, 15), (255, 15), 0x90 + number, (0, 2, 1))
                for number, policer in enumerate(ROOT9_POLICERS)}
    rules, split = root9_rules()
    base = 0
    if slices == 1:
        rules, base = rules[:split], 256
    tables = root9_tables(rules, split, slices)

    headers = []
    for rule in rules:
        headers += [frame_for_rule(rng, rule, rng.choice((64, 64, 128, 1518))) + (rng.randint(0, 3),)
                    for _ in range(8)]
    for network in ("11.77.0.0/16", "11.254.0.0/16", "11.1.9.0/24", "10.99.0.0/16", "10.254.0.0/16"):
        for _ in range(6):
            address = address_in(rng, parse_prefix(network))
            ip = dict(src=rng.getrandbits(32), dst=address, protocol=rng.choice((1, 6, 17)))
            headers.append(make_frame(rng, random_mac(rng), random_mac(rng), (), 0x0800, ip, length=64,
                                      port=rng.getrandbits(5)) + (rng.randint(0, 3),))
    headers += [random_frame(rng, 64) + (rng.randint(0, 3),) for _ in range(60)]
    rng.shuffle(headers)

    found = verify(tables, rules, headers, rng)
    verdicts = Classifier(rules, profiles, 0x5B, 3).run(headers)

    # level-1 words that the hits came through, per slice
    words = [Counter() for _ in range(slices)]
    for header, entry in zip(headers, found):
        if entry.hit:
            value = key_bits(extract_key(*header[:3]))
            word = (base + cut(value, 175, 9) if entry.slice == 0 else 256 + cut(value, 87, 9)) % TABLE_ENTRIES
            words[entry.slice][word] += 1
    hit_rules = Counter(verdict.rule for verdict in verdicts if verdict.hit)
    require(all(hit_rules[number] > 0 for number in range(len(rules))), f"rule hits {hit_rules}")
    limits = ((0, 40, 10), (1, 10, 10)) if slices == 2 else ((0, 10, 40),)
    for slice_, high_least, low_least in limits:
        high = sum(count for word, count in words[slice_].items() if word >= 256)
        low = sum(count for word, count in words[slice_].items() if word < 256)
        require(high > high_least and low > low_least,
                f"slice {slice_}: {high} hits through words 256 to 511, {low} below")
    edges = {(base + cut_value) % TABLE_ENTRIES for cut_value in (255, 256, 511)}
    require(edges <= set(words[0]), f"slice 0 words {sorted(words[0])}")
    require(sum(not verdict.hit for verdict in verdicts) > 30, "too few misses")

    writes = (table_writes(Tables(slices), tables) + profile_writes(profiles) + [(REG_DEFAULT, 3 << 8 | 0x5B)]
              + root_writes(tables.roots, split if slices == 2 else None) + [(REG_CTRL, 1)])
    case.add("ahb.hex", ahb_lines(writes))
    case.add("hdr.hex", header_lines(headers))
    case.add("exp.hex", verdict_lines(verdicts))
    high = [sum(count for word, count in words[s].items() if word >= 256) for s in range(slices)]
    split_text = f"B = {split}, " if slices == 2 else ""
    case.notes = (f"{len(headers)} headers ({sum(hit_rules.values())} hits, {' + '.join(map(str, high))} "
                  f"through level-1 words 256 to 511), {len(rules)} rules, {split_text}"
                  f"rule slots {'+'.join(str(n) for n in check_build(tables, rules))}")
    return case


# wrap

# The case is timed from the first edge with hdr_ready high (n = 0), and the 16-bit tick wraps at
# n = 2^22. Policer 17 is metered only at tick 32 and again 65,541 ticks later, so only the
# refresh keeps its elapsed time right. Policer 200 is emptied 300 ticks before the wrap and probed
# 60 ticks after it, and policer 450 takes back-to-back headers from tick 65,532 to tick 3.
WRAP_EDGE = 1 << 22
WRAP_FIRST = 32 * 64
MAC_UNTOUCHED = 0x02_57_00_00_00_11
MAC_IDLE = 0x02_57_00_00_00_C8
MAC_DENSE = 0x02_57_00_00_01_C2


def case_wrap(slices):
    case = Case("wrap", 8008, slices)
    rng = case.rng
    profiles = {
        17: Profile((1, 0), (1, 1), (64, 0), (128, 0), 0x11, (0, 2, 1)),
        200: Profile((1, 8), (255, 15), (255, 2), (255, 8), 0xC8, (0, 2, 1)),
        450: Profile((64, 8), (255, 15), (255, 0), (255, 8), 0xC2, (0, 2, 1)),
    }
    rules = [L2Rule(mac=MAC_UNTOUCHED, mac_length=48, profile=17),
             L2Rule(mac=MAC_IDLE, mac_length=48, profile=200),
             L2Rule(mac=MAC_DENSE, mac_length=48, profile=450)]
    built = build(rules, slices)

    headers, places = [], []
    last = -1

    def place(edge, rule, length):
        nonlocal last
        while edge - last - 1 > 0xFFFF:
            gap = min(0xFFFF, edge - last - 2)
            headers.append(random_frame(rng, 64) + (gap,))
            last += 1 + gap
        headers.append(frame_for_rule(rng, rules[rule], length) + (edge - last - 1,))
        places.append((len(headers) - 1, edge))
        last = edge

    def tick_edge(lap, tick, offset=0):
        return lap * WRAP_EDGE + tick * 64 + offset

    place(WRAP_FIRST, 0, 64)
    place(WRAP_FIRST + 1, 0, 64)
    place(tick_edge(0, 65536 - 300, 10), 1, 1020)
    for step in range(512):
        place(WRAP_EDGE - 256 + step, 2, 64)
    for step in range(3):
        place(tick_edge(1, 37, step), 0, 64)
    # emptied 300 ticks before the wrap, probed 60 ticks after it
    level = refill(0, 300 + 60, profiles[200].committed_rate, profiles[200].committed_burst) // 256
    for step, length in enumerate((level + 1, level, 64)):
        place(tick_edge(1, 60, 10 + step), 1, length)
    place(tick_edge(1, 80), 2, 255)
    place(tick_edge(1, 80, 1), 2, 64)

    edges = acceptance_edges([header[3] for header in headers])
    require(all(edges[index] == edge for index, edge in places), "a policer header is off its edge")
    verify(built.tables, rules, headers, rng)
    verdicts = RefreshedClassifier(rules, profiles, 0x77, 0).run(headers)
    plain = Classifier(rules, profiles, 0x77, 0).run(headers)

    # the colors that show the wrap
    placed = {index for index, _ in places}
    require(all(not verdicts[index].hit for index in range(len(headers)) if index not in placed),
            "a filler header hits a rule")
    colors = [verdicts[index].color for index, _ in places]
    require(colors[:3] == [GREEN, YELLOW, GREEN], f"colors before the wrap {colors[:3]}")
    untouched = colors[515:518]
    require(untouched == [GREEN, YELLOW, RED], f"policer 17 after the wrap {untouched}")
    require([plain[index].color for index, _ in places[515:518]] == [RED, RED, RED],
            "policer 17 does not depend on the refresh")
    require(colors[518:521] == [YELLOW, GREEN, YELLOW], f"policer 200 after the wrap {colors[518:521]}")
    dense = colors[3:515]
    firsts = [dense[step] for step in range(0, 512, 64)]
    require(all(color == GREEN for color in firsts) and dense.count(GREEN) == 3 + 7,
            f"policer 450 across the wrap: {dense.count(GREEN)} green")

    case.add("ahb.hex", ahb_lines(load_writes(built, profiles, 0x77, 0)))
    case.add("hdr.hex", header_lines(headers))
    case.add("exp.hex", verdict_lines(verdicts))
    case.notes = (f"{len(headers)} headers over {edges[-1] + 1} cycles from the ready edge, the last at "
                  f"tick {header_tick(edges[-1]) % TICK_WRAP} after the wrap; policer 200 probed at "
                  f"{level} bytes; " + summary(built, rules, headers, verdicts))
    return case


# reading the files back

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def replay(folder, ahb_files, expected_file, slices=2):
    """Load the tables from the written files and check every verdict in `expected_file`."""
    loaded = Loaded(Tables(slices))
    for name in ahb_files:
        words = read_hex(os.path.join(folder, name))
        apply_writes(loaded, [((word >> 32) & 0x1FFFF, word & 0xFFFFFFFF) for word in words if word >> 63])
    headers = [word for word in read_hex(os.path.join(folder, "hdr.hex")) if word >> 575]
    expected = read_hex(os.path.join(folder, expected_file))
    require(len(expected) == len(headers), f"{expected_file} and hdr.hex differ in length")

    states = {index: PolicerState.full(profile) for index, profile in loaded.profiles.items()}
    edges = acceptance_edges([(word >> 531) & 0xFFFF for word in headers])
    before = 0
    for number, (word, edge, wanted) in enumerate(zip(headers, edges, expected)):
        refresh_between(loaded.profiles, states, before, edge)
        before = edge
        length = (word >> 517) & 0x3FFF
        key = extract_key((word & ((1 << 512) - 1)).to_bytes(64, "little"), (word >> 512) & 0x1F, length)
        found = lookup(loaded.tables, key) if loaded.enabled else None
        if found and found.hit:
            profile = loaded.profiles[found.profile]
            color = meter(profile, states[found.profile], length, header_tick(edge))
            verdict = Verdict(True, found.rule, profile.tag, profile.actions[color], color)
        else:
            verdict = Verdict(False, 0, loaded.default & 0xFF, loaded.default >> 8, UNMETERED)
        require(verdict.word() == wanted, f"{folder}: header {number} replays to {verdict.word():08x}, "
                                          f"{expected_file} holds {wanted:08x}")


REPLAYS = {
    "tables": [(["ahb.hex"], "exp.hex"), (["ahb.hex", "ahb2.hex"], "exp2.hex"),
               (["ahb.hex", "ahb2.hex", "ahb3.hex"], "exp2.hex")],
}


MAKERS = {
    "workload": case_workload,
    "random": case_random,
    "overlap": case_overlap,
    "policer": case_policer,
    "l4": case_l4,
    "tables": case_tables,
    "root9": case_root9,
    "wrap": case_wrap,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help=f"cases to generate (default all: {' '.join(MAKERS)})")
    parser.add_argument("--slices", type=int, choices=(1, 2), default=2,
                        help="search slices of the block (default 2)")
    parser.add_argument("--out", help="folder of the case folders (default tests/cases, or "
                                      "tests/cases/one_slice with one slice)")
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(MAKERS)
    if unknown:
        parser.error(f"unknown case {' '.join(sorted(unknown))}")
    out = arguments.out or (CASES if arguments.slices == 2 else os.path.join(CASES, "one_slice"))
    for name in arguments.cases or MAKERS:
        case = MAKERS[name](arguments.slices)
        size = case.write(out)
        for ahb_files, expected_file in REPLAYS.get(name, [(["ahb.hex"], "exp.hex")]):
            replay(os.path.join(out, name), ahb_files, expected_file, arguments.slices)
        lines = {filename: len(lines) for filename, lines in case.files.items()}
        print(f"{name}: {case.notes}; {size} bytes; "
              + ", ".join(f"{filename} {count}" for filename, count in lines.items()))


if __name__ == "__main__":
    main()
