"""Self-checks of the reference model, with examples worked by hand."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from pcl_model import (GREEN, YELLOW, RED, UNMETERED, BUCKET_MAX, Classifier, Ipv4Rule, L2Rule,
                       PolicerState, Profile, Verdict, acceptance_edges, burst_units, decode_rule,
                       encode_rule, extract_key, header_tick, key_bits, key_from_bits, meter,
                       parse_prefix, prefix_code, prefix_matches, prefix_of_code, refill, search)
from pcl_tree import (BuildError, Tables, build, check_build, check_lookups, decode_node, lookup,
                      node_word, rule_writes)


def frame(*chunks, length=64):
    data = bytes.fromhex("".join(chunks))
    return data[:64].ljust(64, b"\0"), length


MACS = "020000000001" "020000000002"
SERVER = parse_prefix("10.20.30.40/32")

# untagged ICMP echo to 10.20.30.40; the type and checksum sit where L4 ports would
ICMP = frame(MACS, "0800", "45000054", "00004000", "4001", "0000", "c0000201", "0a141e28",
             "0800f7ff", "00010001")

# UDP 5001 -> 53 to 10.20.30.40, same layout
UDP = frame(MACS, "0800", "45000054", "00000000", "4011", "0000", "c0000201", "0a141e28",
            "13890035", "00400000")

# 0x88A8 outer tag (PCP 3, VID 0x123), 0x8100 inner tag, IPv4 with IHL 6 and DSCP 46
DOUBLE_TAGGED = frame(MACS, "88a8", "6123", "8100", "0456", "0800", "46b80040", "00000000",
                      "4011", "0000", "0a000001", "0a141e28", "01010101", "13890035")


# keys

def test_double_tagged_frame():
    data, length = DOUBLE_TAGGED
    key = extract_key(data, 7, length)
    assert (key.vlan, key.vid, key.pcp, key.ethertype) == (1, 0x123, 3, 0x0800)
    assert (key.ipv4, key.dscp, key.protocol) == (1, 46, 17)
    assert (key.src, key.dst) == (0x0A000001, 0x0A141E28)
    assert (key.l4, key.sport, key.dport, key.fragment, key.port) == (1, 5001, 53, 0, 7)


def test_third_tag_is_not_skipped():
    data, length = frame(MACS, "8100", "0001", "8100", "0002", "8100", "0003", "0800", "45000054")
    key = extract_key(data, 0, length)
    assert (key.ethertype, key.vid, key.ipv4, key.l4) == (0x8100, 1, 0, 0)


def test_l4_ports_need_a_first_fragment_inside_the_header():
    data, length = UDP
    assert extract_key(data, 0, length).l4 == 1

    # MF set, offset 0: still the first fragment
    first = bytearray(data)
    first[20] = 0x20
    key = extract_key(bytes(first), 0, length)
    assert (key.l4, key.fragment, key.dport) == (1, 1, 53)

    # offset 185: a later fragment
    later = bytearray(data)
    later[20:22] = b"\x00\xb9"
    key = extract_key(bytes(later), 0, length)
    assert (key.l4, key.fragment, key.sport, key.dport) == (0, 1, 0, 0)

    # the ports end at byte 38, so hdr_len 37 cuts them and 38 keeps them
    assert extract_key(data, 0, 37).l4 == 0
    assert extract_key(data, 0, 38).l4 == 1


def test_key_packing():
    key = extract_key(*DOUBLE_TAGGED[:1], 7, 64)
    value = key_bits(key)
    assert (value >> 96) & 0xFFF == 0x123
    assert (value >> 111) & 0xFFFF == 0x0800
    assert (value >> 221) & 0xFFFF == 53
    assert (value >> 242) & 0xF == 0b0111
    assert key_from_bits(value) == key
    assert (key_bits(extract_key(ICMP[0], 0, 64)) >> 242) & 0xF == 0b0010


# rules

def test_prefix_codes():
    assert prefix_code(0, 0) == 0x1_0000_0000
    assert prefix_code(0x0A010000, 16) == 0x0_1403_0000
    for address in (0, 0x0A010203, 0xFFFFFFFF):
        assert prefix_matches(0x1_0000_0000, address)
        assert prefix_matches(0, address)
    assert prefix_matches(parse_prefix("10.1.0.0/16"), 0x0A01FFFF)
    assert not prefix_matches(parse_prefix("10.1.0.0/16"), 0x0A020000)
    assert prefix_matches(parse_prefix("10.1.2.3/32"), 0x0A010203)
    assert not prefix_matches(parse_prefix("10.1.2.3/32"), 0x0A010202)


def test_icmp_against_port_rules():
    icmp = extract_key(*ICMP[:1], 0, ICMP[1])
    udp = extract_key(*UDP[:1], 0, UDP[1])
    assert (icmp.l4, icmp.sport, icmp.dport) == (0, 0, 0)

    # 0x0800 is inside the range, so a frame read wrongly would match
    ranged = Ipv4Rule(dst=SERVER, port_low=0, port_high=0x0FFF)
    any_port = Ipv4Rule(dst=SERVER, port_low=0, port_high=0xFFFF)
    protocol = Ipv4Rule(dst=SERVER, protocol=1)
    assert not ranged.matches(icmp)
    assert any_port.matches(icmp)
    assert protocol.matches(icmp)
    assert ranged.matches(udp) and any_port.matches(udp) and not protocol.matches(udp)
    assert not Ipv4Rule(dst=SERVER, port_low=60, port_high=50).matches(udp)

    rules = [ranged, protocol, any_port]
    assert search(rules, icmp) == (True, 1, 0)
    assert search(rules, udp) == (True, 0, 0)


def test_l2_rule_fields():
    key = extract_key(*DOUBLE_TAGGED[:1], 7, 64)
    assert L2Rule(mac=0x020000000001, mac_length=48, vid=0x123, pcp=3, vlan=1, port=7).matches(key)
    assert L2Rule(mac=0x020000000002, mac_source=True, mac_length=47, dscp=46).matches(key)
    assert L2Rule(mac=0x030000000000, mac_length=7).matches(key)
    assert not L2Rule(mac=0x030000000000, mac_length=8).matches(key)
    assert not L2Rule(vlan=0).matches(key)
    assert not L2Rule(ethertype=0x86DD).matches(key)


def test_rule_words():
    rule = Ipv4Rule(src=parse_prefix("192.0.2.0/24"), dst=SERVER, protocol=17, port_low=5000,
                    port_high=5010, on_source=True, profile=300)
    word = encode_rule(rule, 1005)
    assert word & 3 == 2
    assert (word >> 2) & 0x7FF == 1005
    assert (word >> 13) & 0x1FF == 300
    assert (word >> 88) & 0xFF == 17
    assert (word >> 96) & 0xFFFF == 5000 and word >> 112 == 5010
    assert decode_rule(word) == (rule, 1005)

    rule = L2Rule(mac=0x0200005E0001, mac_length=48, ethertype=0x88F7, port=4, profile=9)
    word = encode_rule(rule, 3)
    assert word & 3 == 3
    assert (word >> 89) & 1 and (word >> 93) & 1 and not (word >> 110) & 1
    assert (word >> 94) & 0xFFFF == 0x88F7 and (word >> 118) & 0x1F == 4
    assert decode_rule(word) == (rule, 3)
    assert decode_rule(0)[0] is None
    assert [data for _, data in rule_writes(0, 0, 0, word)] == [
        word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF, (word >> 64) & 0xFFFFFFFF, word >> 96]


# trees

M2, M3 = 0x02005E000002, 0x02005E000003
REVIEW_LIST = [
    Ipv4Rule(src=parse_prefix("192.0.2.10/32"), profile=1),
    Ipv4Rule(dst=parse_prefix("198.51.100.20/32"), profile=2),
    L2Rule(mac=M2, mac_length=48, profile=3),
    L2Rule(mac=M3, mac_source=True, mac_length=48, profile=4),
    L2Rule(ethertype=0x0800, profile=5),
]


def review_key(subset):
    """Key of a frame that matches the rules of REVIEW_LIST numbered in `subset`."""
    data = bytearray(64)
    data[0:6] = (M2 if 2 in subset else 0x0A0000000001).to_bytes(6, "big")
    data[6:12] = (M3 if 3 in subset else 0x0A0000000002).to_bytes(6, "big")
    if {0, 1, 4} & set(subset):
        data[12:16] = b"\x08\x00\x45\x00"
        data[23] = 6
        data[26:30] = bytes((192, 0, 2, 10)) if 0 in subset else bytes((203, 0, 113, 1))
        data[30:34] = bytes((198, 51, 100, 20)) if 1 in subset else bytes((203, 0, 113, 2))
    else:
        data[12:14] = b"\x86\xdd"
    return extract_key(bytes(data), 0, 64)


def test_review_list_loads_only_across_slices():
    try:
        build(REVIEW_LIST, num_slices=1)
    except BuildError as error:
        assert "four rules" in str(error)
    else:
        raise AssertionError("five rules sharing a key loaded into one slice")

    built = build(REVIEW_LIST)
    assert 1 <= built.split <= 4
    check_build(built.tables, REVIEW_LIST)
    subsets = [[number for number in range(5) if mask >> number & 1] for mask in range(32)]
    keys = [review_key(subset) for subset in subsets]
    for subset, key in zip(subsets, keys):
        assert search(REVIEW_LIST, key)[1] == (min(subset) if subset else 0)
    check_lookups(built.tables, REVIEW_LIST, keys)


def test_node_descriptors():
    assert decode_node(node_word(1, 200, 12, 511), 8) == (1, 200, 8, 511)
    assert decode_node(node_word(2, 3, 12, 5), 9) == (2, 3, 9, 5)
    assert decode_node(3 | 5 << 14, 8)[0] == 0


def test_hand_built_tree():
    # root cuts the EtherType's low bit into level 1, the IPv4 child cuts dst bit 3 into rows
    tables = Tables(1)
    ip = Ipv4Rule(dst=SERVER, profile=6)
    other = L2Rule(ethertype=0x86DD, profile=7)
    tables.roots[0] = node_word(1, 111, 1, 510)
    tables.level1[0][510] = node_word(2, 162, 1, 100)
    tables.level1[0][511] = node_word(2, 0, 0, 7)
    tables.rows[0][100] = (0, 0, 0, 0)
    tables.rows[0][101] = (encode_rule(ip, 0), 0, 0, 0)
    tables.rows[0][7] = (0, 0, encode_rule(other, 1), 0)
    found = lookup(tables, extract_key(*UDP[:1], 0, 64))
    assert (found.hit, found.profile, found.row, found.lane) == (True, 6, 101, 0)
    ipv6 = bytearray(64)
    ipv6[12:14] = b"\x86\xdd"
    found = lookup(tables, extract_key(bytes(ipv6), 0, 64))
    assert (found.hit, found.rule, found.profile, found.row, found.lane) == (True, 1, 7, 7, 2)


def test_random_lists_walk_like_the_linear_search():
    rng = random.Random(7)
    rules = []
    for number in range(60):
        network = 0x0A000000 | rng.getrandbits(12) << 8
        if number % 3:
            rules.append(Ipv4Rule(dst=prefix_code(network, rng.choice((20, 24, 32))),
                                  protocol=rng.choice((0, 6, 17)), profile=number))
        else:
            rules.append(L2Rule(mac=rng.getrandbits(48), mac_length=rng.choice((24, 48)),
                                ethertype=rng.choice((0x86DD, 0x0806)), profile=number))
    built = build(rules)
    check_build(built.tables, rules)
    keys = []
    for _ in range(400):
        data = bytearray(rng.getrandbits(8) for _ in range(64))
        rule = rng.choice(rules)
        if isinstance(rule, Ipv4Rule):
            network, _ = prefix_of_code(rule.dst)
            data[12:15] = b"\x08\x00\x45"
            data[23] = rng.choice((6, 17))
            data[30:34] = (network | rng.getrandbits(8)).to_bytes(4, "big")
        else:
            data[0:6] = rule.mac.to_bytes(6, "big")
            data[12:14] = rule.ethertype.to_bytes(2, "big")
        keys.append(extract_key(bytes(data), 0, 64))
    assert sum(search(rules, key)[0] for key in keys) > 100
    check_lookups(built.tables, rules, keys)


# policer

def test_number_formats():
    assert burst_units(100, 0) == 25600
    assert burst_units(255, 8) == 255 << 16
    assert burst_units(128, 9) == BUCKET_MAX
    assert refill(0, 3, 255 << 15, BUCKET_MAX) == BUCKET_MAX
    assert refill(1000, 2, 300, 1500) == 1500
    assert refill(1000, 1, 300, 1500) == 1300


def test_policer_sequence():
    # 1 byte a tick committed, 2 peak, bursts of 100 and 200 bytes, 64-byte packets
    profile = Profile(cir=(1, 8), pir=(2, 8), cbs=(100, 0), pbs=(200, 0), tag=0x5A, actions=(0, 2, 1))
    state = PolicerState.full(profile)
    assert (state.committed, state.peak) == (25600, 51200)

    steps = [
        # tick, bytes, color, committed after, peak after
        (0, 64, GREEN, 9216, 34816),
        (0, 64, YELLOW, 9216, 18432),
        (0, 64, YELLOW, 9216, 2048),
        (0, 64, RED, 9216, 2048),
        (0, 8, GREEN, 7168, 0),
        (10, 64, RED, 9728, 5120),
        (40, 64, GREEN, 1024, 4096),
        (41, 5, GREEN, 0, 3328),
        (41, 6, YELLOW, 0, 1792),
        (41, 7, YELLOW, 0, 0),
        (65535, 64, GREEN, 25600 - 16384, 51200 - 16384),
        (3, 64, YELLOW, 9216 + 4 * 256, 34816 + 4 * 512 - 16384),
    ]
    for tick, size, color, committed, peak in steps:
        assert meter(profile, state, size, tick) == color
        assert (state.committed, state.peak, state.stamp) == (committed, peak, tick)


def test_acceptance_timing():
    edges = acceptance_edges([0] * 8200)
    assert edges[4094] == 4094 and edges[4095] == 4096
    assert edges[8189] == 8190 and edges[8190] == 8192
    assert acceptance_edges([0, 3, 0, 1]) == [0, 4, 5, 7]
    assert acceptance_edges([5]) == [5]

    # an idle edge restarts the count
    edges = acceptance_edges([0] * 4000 + [1] + [0] * 4094)
    assert edges[-1] == edges[-2] + 1
    assert [header_tick(edge) for edge in (0, 63, 64, 4096)] == [0, 0, 1, 64]


def test_verdicts():
    profile = Profile(cir=(0, 0), pir=(0, 0), cbs=(1, 0), pbs=(1, 0), tag=0xAB, actions=(1, 2, 3))
    rules = [Ipv4Rule(dst=SERVER, protocol=17, profile=9)]
    udp = (UDP[0], 0, 200, 0)
    icmp = (ICMP[0], 0, 64, 0)
    verdicts = Classifier(rules, {9: profile}, default_tag=0x5C, default_action=2).run([udp, icmp])
    assert verdicts == [Verdict(True, 0, 0xAB, 3, RED), Verdict(False, 0, 0x5C, 2, UNMETERED)]
    assert verdicts[0].word() == 1 << 31 | RED << 23 | 3 << 21 | 0xAB << 13 | 1 << 12
    assert verdicts[1].word() == 0x81CB_8000

    disabled = Classifier(rules, {9: profile}, 0x5C, 2, enabled=False).run([udp])
    assert disabled == [Verdict(False, 0, 0x5C, 2, UNMETERED)]


def test_profile_word():
    profile = Profile(cir=(0x12, 0x3), pir=(0x45, 0x6), cbs=(0x78, 0x9), pbs=(0xAB, 0xC), tag=0xDE,
                      actions=(1, 2, 3))
    assert profile.encode() == 0x39DE_CAB9_7864_5312
    assert Profile.decode(profile.encode()) == profile


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
