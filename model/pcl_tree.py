"""Cut-tree builder for Cressida-PCL test tables, with the lookup walk and the AHB write list."""

import math
from collections import Counter
from dataclasses import dataclass, field
from itertools import combinations

from pcl_model import (KEY_BITS, KEY_FIELDS, TAG_TYPES, ETHERTYPE_IPV4, MAC_BITS, Ipv4Rule,
                       L2Rule, Profile, decode_rule, encode_rule, key_bits, search)

TABLE_ENTRIES = 512
LANES = 4
SLICE_RULES = 2048
ROOT_WIDTH = 9
NODE_WIDTH = 8
RULE_NUMBERS = 4096
SPLIT_TRIES = 64
ROW_WRITES = 16
ENTRY_WRITES = 2

NODE_EMPTY, NODE_INNER, NODE_LEAF = 0, 1, 2


class BuildError(Exception):
    pass


# node descriptors

def node_word(kind, offset=0, width=0, base=0):
    return kind | offset << 2 | width << 10 | base << 14


def decode_node(word, max_width):
    kind = word & 3
    if kind == 3:
        kind = NODE_EMPTY
    return kind, (word >> 2) & 0xFF, min((word >> 10) & 0xF, max_width), (word >> 14) & 0x1FF


def cut(key_value, offset, width):
    return (key_value >> offset) & ((1 << width) - 1)


# key space of a rule

class _Space:
    def __init__(self):
        self.value = 0
        self.mask = 0
        self.empty = False

    def fix(self, name, value, top_bits=None):
        low, width = KEY_FIELDS[name]
        if top_bits is not None:
            low += width - top_bits
            value >>= width - top_bits
            width = top_bits
        bits = ((1 << width) - 1) << low
        value = (value << low) & bits
        if (self.value ^ value) & self.mask & bits:
            self.empty = True
        self.value |= value
        self.mask |= bits


def rule_space(rule):
    """Ternary (value, mask) over the key holding every key the rule can match, or None.

    Port ranges are widened to the common prefix of their ends, and a few facts
    of the extractor are added (an IPv4 key has EtherType 0x0800, a key that is
    not IPv4 has zero IPv4 and L4 fields), so the space only ever errs large.
    """
    if rule is None:
        return None
    space = _Space()

    if isinstance(rule, Ipv4Rule):
        space.fix("ipv4", 1)
        space.fix("ethertype", ETHERTYPE_IPV4)
        for name, code in (("src", rule.src), ("dst", rule.dst)):
            if code:
                marker = (code & -code).bit_length() - 1
                if 32 - marker:
                    space.fix(name, code >> 1, 32 - marker)
        if rule.protocol:
            space.fix("protocol", rule.protocol)
        if not rule.any_port:
            if rule.port_low > rule.port_high:
                return None
            space.fix("l4", 1)
            common = 16 - (rule.port_low ^ rule.port_high).bit_length()
            if common:
                space.fix("sport" if rule.on_source else "dport", rule.port_low, common)

    elif isinstance(rule, L2Rule):
        length = min(rule.mac_length, MAC_BITS)
        if length:
            space.fix("smac" if rule.mac_source else "dmac", rule.mac, length)
        for name in ("vid", "pcp", "ethertype", "dscp", "port", "vlan"):
            if getattr(rule, name) is not None:
                space.fix(name, getattr(rule, name))
        if rule.ethertype is not None and rule.ethertype != ETHERTYPE_IPV4:
            for name in ("ipv4", "src", "dst", "protocol", "dscp", "sport", "dport", "l4", "fragment"):
                space.fix(name, 0)
        if rule.ethertype in TAG_TYPES:
            space.fix("vlan", 1)
        if rule.dscp:
            space.fix("ipv4", 1)
            space.fix("ethertype", ETHERTYPE_IPV4)
        if rule.vlan == 0:
            space.fix("vid", 0)
            space.fix("pcp", 0)
        if rule.vid or rule.pcp:
            space.fix("vlan", 1)

    return None if space.empty else (space.value, space.mask)


def spaces_overlap(first, second):
    return ((first[0] ^ second[0]) & first[1] & second[1]) == 0


# tree shapes, before placement

@dataclass
class Leaf:
    offset: int
    width: int
    rows: list          # one tuple of local rule numbers per cut value


@dataclass
class Inner:
    offset: int
    width: int
    children: list


EMPTY = None
FULL_MASK = (1 << KEY_BITS) - 1


def _window_children(members, spaces, offset, width):
    """Members of each cut value, in cut order."""
    size = 1 << width
    children = [[] for _ in range(size)]
    for local in members:
        value, mask = spaces[local]
        window_value = (value >> offset) & (size - 1)
        window_mask = (mask >> offset) & (size - 1)
        free = (size - 1) & ~window_mask
        subset = free
        while True:
            children[window_value | subset].append(local)
            if subset == 0:
                break
            subset = (subset - 1) & free
    return children


def _child_sizes(members, spaces, offset, width):
    size = 1 << width
    groups = Counter()
    for local in members:
        value, mask = spaces[local]
        groups[((value >> offset) & (size - 1), (mask >> offset) & (size - 1))] += 1
    sizes = [0] * size
    for (window_value, window_mask), count in groups.items():
        free = (size - 1) & ~window_mask
        subset = free
        while True:
            sizes[window_value | subset] += count
            if subset == 0:
                break
            subset = (subset - 1) & free
    return sizes


class _SliceShaper:
    """Chooses the cuts of one slice's tree."""

    # windows built out at the root, level 1 and level 2
    CANDIDATES = (3, 8, 1)
    WORK_LIMIT = 50_000_000

    def __init__(self, spaces, root_width):
        self.spaces = spaces
        self.root_width = root_width
        self.work = 0

    def shape(self, hint=None):
        members = tuple(sorted(self.spaces))
        return self._node(0, members, 0, hint)

    def _max_width(self, level):
        return self.root_width if level == 0 else NODE_WIDTH

    def _windows(self, members, path_mask, max_width):
        ones = zeros = wild = 0
        for local in members:
            value, mask = self.spaces[local]
            ones |= value & mask
            zeros |= ~value & mask
            wild |= ~mask
        useful = ((ones & zeros) | ((ones | zeros) & wild)) & ~path_mask & FULL_MASK
        width_limit = min(max_width, len(members).bit_length() + 1)
        windows = []
        bit = 0
        while bit < KEY_BITS:
            if not (useful >> bit) & 1:
                bit += 1
                continue
            end = bit
            while end < KEY_BITS and (useful >> end) & 1:
                end += 1
            for offset in range(bit, end):
                for width in range(1, min(width_limit, end - offset) + 1):
                    windows.append((offset, width))
            bit = end
        return windows

    def _score(self, sizes, width, level):
        """Rough count of the AHB writes that the subtree will take.

        The guess only ranks the windows. Children with more than four rules
        cost more the deeper they sit, because fewer cuts are left to split them.
        """
        if level == 2:
            return ROW_WRITES * (1 << width) + sum(sizes) * 0.01
        cost = ENTRY_WRITES * (1 << width)
        for size in sizes:
            if not size:
                continue
            if size <= LANES:
                cost += ROW_WRITES
            elif level == 1 and size <= 4 * LANES:
                cost += ROW_WRITES * (1 << math.ceil(math.log2(size / 3)))
            elif level == 1:
                cost += ROW_WRITES * size * size
            else:
                cost += 8 * size + size * size // 8
        return cost

    def _node(self, level, members, path_mask, hint):
        if not members:
            return EMPTY
        if len(members) <= LANES:
            return Leaf(0, 0, [members])
        last = level == 2
        count = len(members)

        # rank the windows
        ranked = []
        for offset, width in self._windows(members, path_mask, self._max_width(level)):
            self.work += count
            if self.work > self.WORK_LIMIT:
                raise BuildError("the cut search gave up after trying too many windows")
            sizes = _child_sizes(members, self.spaces, offset, width)
            largest = max(sizes)
            if largest >= count or (last and largest > LANES):
                continue
            ranked.append((self._score(sizes, width, level), offset, width))
        ranked.sort()
        choices = [(offset, width) for _, offset, width in ranked[:self.CANDIDATES[level]]]
        if hint is not None and any((offset, width) == (hint.offset, hint.width)
                                    for _, offset, width in ranked):
            window = (hint.offset, hint.width)
            choices = [window] + [choice for choice in choices if choice != window]
        if not choices:
            where = "a level-2 leaf" if last else f"a level-{level} node"
            raise BuildError(f"a leaf row holds at most four rules, and {count} rules at "
                             f"{where} cannot be separated by any cut")

        # build below the cheapest window that works, or the hinted one
        best, failure = None, None
        for offset, width in choices:
            children = _window_children(members, self.spaces, offset, width)
            window_mask = ((1 << width) - 1) << offset
            if last:
                return Leaf(offset, width, [tuple(child) for child in children])
            hinted = isinstance(hint, Inner) and (hint.offset, hint.width) == (offset, width)
            try:
                node = Inner(offset, width, [
                    self._node(level + 1, tuple(child), path_mask | window_mask,
                               hint.children[index] if hinted else None)
                    for index, child in enumerate(children)
                ])
            except BuildError as error:
                failure = error
                continue
            if hinted:
                return node
            if best is None or tree_writes(node) < tree_writes(best):
                best = node
        if best is None:
            raise failure
        return best


def tree_writes(node):
    """AHB writes that a subtree takes, before equal rows and blocks are shared."""
    if node is EMPTY:
        return 0
    if isinstance(node, Leaf):
        return ROW_WRITES << node.width
    return (ENTRY_WRITES << node.width) + sum(tree_writes(child) for child in node.children)


def find_crowded_key(spaces):
    """Five rules whose spaces share a key, which no tree can separate, else None."""
    locals_ = sorted(spaces)
    neighbours = {local: set() for local in locals_}
    for first, second in combinations(locals_, 2):
        if spaces_overlap(spaces[first], spaces[second]):
            neighbours[first].add(second)
            neighbours[second].add(first)

    def extend(clique, candidates):
        if len(clique) == LANES + 1:
            return clique
        for local in sorted(candidates):
            later = {other for other in candidates & neighbours[local] if other > local}
            found = extend(clique + [local], later)
            if found:
                return found
        return None

    for local in locals_:
        if len(neighbours[local]) >= LANES:
            found = extend([local], {other for other in neighbours[local] if other > local})
            if found:
                return found
    return None


# table images

@dataclass
class Tables:
    """What software has written into the tables and registers, per slice."""
    num_slices: int = 2
    level1: list = field(default_factory=list)
    level2: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    roots: list = field(default_factory=list)
    split: int = 0
    blocks: list = field(default_factory=list)

    def __post_init__(self):
        if not self.level1:
            self.level1 = [[None] * TABLE_ENTRIES for _ in range(self.num_slices)]
            self.level2 = [[None] * TABLE_ENTRIES for _ in range(self.num_slices)]
            self.rows = [[None] * TABLE_ENTRIES for _ in range(self.num_slices)]
            self.roots = [0] * self.num_slices
            self.blocks = [{"level1": {}, "level2": {}, "rows": {}} for _ in range(self.num_slices)]

    def copy(self):
        return Tables(self.num_slices, [list(table) for table in self.level1],
                      [list(table) for table in self.level2], [list(table) for table in self.rows],
                      list(self.roots), self.split,
                      [{name: dict(index) for name, index in blocks.items()} for blocks in self.blocks])

    def table(self, slice_, name):
        return {"level1": self.level1, "level2": self.level2, "rows": self.rows}[name][slice_]

    def forget_changed_blocks(self):
        """Drop shared blocks whose entries were overwritten since they were placed."""
        for slice_, blocks in enumerate(self.blocks):
            for name, index in blocks.items():
                entries = self.table(slice_, name)
                for content, base in list(index.items()):
                    if any(entries[(base + step) % TABLE_ENTRIES] != item
                           for step, item in enumerate(content)):
                        del index[content]


class _Placer:
    """Writes one slice's tree into free entries, sharing equal blocks and rows."""

    def __init__(self, tables, slice_, rules, start):
        self.tables = tables
        self.slice = slice_
        self.rules = rules
        self.start = start

    def row_image(self, members):
        image = [0] * LANES
        turn = sum(members) % LANES
        for position, local in enumerate(sorted(members)):
            image[(position + turn) % LANES] = encode_rule(self.rules[self.start + local], local)
        return tuple(image)

    def allocate(self, name, content):
        index = self.tables.blocks[self.slice][name]
        if content in index:
            return index[content]
        entries = self.tables.table(self.slice, name)
        size = len(content)
        for base in range(TABLE_ENTRIES):
            if all(entries[(base + step) % TABLE_ENTRIES] is None for step in range(size)):
                for step, item in enumerate(content):
                    entries[(base + step) % TABLE_ENTRIES] = item
                index[content] = base
                return base
        what = {"rows": "rule rows", "level1": "level-1 entries", "level2": "level-2 entries"}[name]
        raise BuildError(f"slice {self.slice} has no {size} free {what} in a block "
                         f"({TABLE_ENTRIES} per slice)")

    def place(self, node, level):
        if node is EMPTY:
            return node_word(NODE_EMPTY)
        if isinstance(node, Leaf):
            base = self.allocate("rows", tuple(self.row_image(members) for members in node.rows))
            return node_word(NODE_LEAF, node.offset, node.width, base)
        words = tuple(self.place(child, level + 1) for child in node.children)
        base = self.allocate("level1" if level == 0 else "level2", words)
        return node_word(NODE_INNER, node.offset, node.width, base)


@dataclass
class Build:
    tables: Tables
    split: int
    roots: list
    shapes: list
    writes: list        # table words, in free entries
    switch: list        # roots, split point and SWITCH


def _slice_ranges(count, num_slices, split):
    if num_slices == 1:
        return [(0, count)]
    return [(0, split), (split, count)]


def _shape_slice(rules, start, end, root_width, hint):
    if end - start > SLICE_RULES:
        raise BuildError(f"a slice holds at most {SLICE_RULES} local rule numbers, "
                         f"and rules {start} to {end - 1} are {end - start}")
    spaces = {}
    for local in range(end - start):
        space = rule_space(rules[start + local])
        if space is not None:
            spaces[local] = space
    crowded = find_crowded_key(spaces)
    if crowded:
        numbers = ", ".join(str(start + local) for local in crowded)
        raise BuildError(f"a leaf row holds at most four rules, and rules {numbers} "
                         f"can all match one key")
    return _SliceShaper(spaces, root_width).shape(hint)


def build(rules, num_slices=2, split=None, tables=None, hints=None, root_width=ROOT_WIDTH):
    """Build the trees of `rules` into the free entries of `tables` (empty tables if None).

    With no split given, the split point is searched outward from the middle of
    the list. Rows and node blocks that already hold exactly the wanted words are
    shared, so a rebuild only writes what changed.
    """
    if num_slices not in (1, 2):
        raise BuildError("NUM_SLICES is 1 or 2")
    if root_width > ROOT_WIDTH:
        raise BuildError(f"the root cut is at most {ROOT_WIDTH} bits")
    rules = list(rules)
    count = len(rules)
    if count > num_slices * SLICE_RULES:
        raise BuildError(f"{count} rules exceed {num_slices * SLICE_RULES} local rule numbers")
    before = tables or Tables(num_slices)
    if before.num_slices != num_slices:
        raise BuildError("the tables were made for another number of slices")

    if num_slices == 1:
        candidates = [0]
    elif split is not None:
        if not (0 <= split <= count and count - split <= SLICE_RULES and split <= SLICE_RULES):
            raise BuildError(f"split point {split} leaves a slice with more than {SLICE_RULES} "
                             f"rules or lies outside the list of {count}")
        candidates = [split]
    else:
        lowest, highest = max(0, count - SLICE_RULES), min(count, SLICE_RULES)
        middle = min(max((count + 1) // 2, lowest), highest)
        candidates = sorted(range(lowest, highest + 1), key=lambda point: (abs(point - middle), point))
        candidates = candidates[:SPLIT_TRIES]

    shapes_cache = {}
    failure = None
    for point in candidates:
        try:
            shapes = []
            for slice_, (start, end) in enumerate(_slice_ranges(count, num_slices, point)):
                if (start, end) not in shapes_cache:
                    try:
                        hint = hints[slice_] if hints else None
                        shapes_cache[start, end] = _shape_slice(rules, start, end, root_width, hint)
                    except BuildError as error:
                        shapes_cache[start, end] = error
                if isinstance(shapes_cache[start, end], BuildError):
                    raise shapes_cache[start, end]
                shapes.append(shapes_cache[start, end])

            after = before.copy()
            roots = []
            for slice_, (start, end) in enumerate(_slice_ranges(count, num_slices, point)):
                roots.append(_Placer(after, slice_, rules, start).place(shapes[slice_], 0))
        except BuildError as error:
            failure = error
            continue
        after.roots = list(roots)
        after.split = point if num_slices == 2 else 0
        return Build(after, after.split, roots, shapes, table_writes(before, after),
                     root_writes(roots, after.split if num_slices == 2 else None))

    if split is None and num_slices == 2:
        raise BuildError(f"no split point loads the list; the last attempt failed because {failure}")
    raise failure


# AHB writes

REGISTERS = 0x1F000
REG_CTRL, REG_DEFAULT, REG_ROOT0, REG_ROOT1, REG_SPLIT, REG_SWITCH = (
    REGISTERS + offset for offset in (0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C))
NODES = 0x10000
PROFILES = 0x14000


def rule_address(slice_, row, lane, piece):
    return slice_ << 15 | row << 6 | lane << 4 | piece << 2


def node_address(slice_, level, entry, piece):
    return NODES | slice_ << 13 | (level - 1) << 12 | entry << 3 | piece << 2


def profile_address(policer, piece):
    return PROFILES | policer << 3 | piece << 2


def pieces(word, count):
    return [(word >> (32 * piece)) & 0xFFFFFFFF for piece in range(count)]


def rule_writes(slice_, row, lane, word):
    return [(rule_address(slice_, row, lane, piece), data) for piece, data in enumerate(pieces(word, 4))]


def table_writes(before, after):
    """Writes that turn the image `before` into `after`: rows, then level-2, then level-1 nodes."""
    writes = []
    for slice_ in range(after.num_slices):
        for row in range(TABLE_ENTRIES):
            if after.rows[slice_][row] != before.rows[slice_][row]:
                for lane, word in enumerate(after.rows[slice_][row]):
                    writes += rule_writes(slice_, row, lane, word)
        for level, tables_before, tables_after in ((2, before.level2, after.level2),
                                                   (1, before.level1, after.level1)):
            for entry in range(TABLE_ENTRIES):
                word = tables_after[slice_][entry]
                if word != tables_before[slice_][entry]:
                    writes += [(node_address(slice_, level, entry, piece), data)
                               for piece, data in enumerate(pieces(word, 2))]
    return writes


def profile_writes(profiles):
    writes = []
    for policer in sorted(profiles):
        writes += [(profile_address(policer, piece), data)
                   for piece, data in enumerate(pieces(profiles[policer].encode(), 2))]
    return writes


def root_writes(roots, split):
    writes = [(REG_ROOT0, roots[0])]
    if split is not None:
        writes += [(REG_ROOT1, roots[1]), (REG_SPLIT, split)]
    return writes + [(REG_SWITCH, 1)]


def replace_rule(tables, slice_, row, lane, word):
    """Overwrite one lane in place; returns the four writes of the commit."""
    image = list(tables.rows[slice_][row])
    image[lane] = word
    tables.rows[slice_][row] = tuple(image)
    tables.forget_changed_blocks()
    return rule_writes(slice_, row, lane, word)


# replaying writes

@dataclass
class Loaded:
    """The block's tables and registers after a list of AHB writes."""
    tables: Tables
    profiles: dict = field(default_factory=dict)
    default: int = 0
    enabled: bool = False
    staged_roots: list = field(default_factory=lambda: [0, 0])
    staged_split: int = 0


def apply_writes(loaded, writes):
    """Apply 32-bit AHB writes as the block would, including the piece staging of table words."""
    tables = loaded.tables
    staged_word, staged = None, {}
    for address, data in writes:
        if address < NODES:
            word, piece, count = ("rule", address >> 4), (address >> 2) & 3, 4
        elif address < PROFILES:
            word, piece, count = ("node", address >> 3), (address >> 2) & 1, 2
        elif address < PROFILES + 0x1000:
            word, piece, count = ("profile", address >> 3), (address >> 2) & 1, 2
        elif address in (REG_CTRL, REG_DEFAULT, REG_ROOT0, REG_ROOT1, REG_SPLIT, REG_SWITCH):
            if address == REG_CTRL:
                loaded.enabled = bool(data & 1)
            elif address == REG_DEFAULT:
                loaded.default = data & 0x3FF
            elif address in (REG_ROOT0, REG_ROOT1):
                loaded.staged_roots[(address - REG_ROOT0) // 4] = data & 0x7FFFFF
            elif address == REG_SPLIT:
                loaded.staged_split = data & 0xFFF
            else:
                tables.roots = list(loaded.staged_roots[:tables.num_slices])
                tables.split = loaded.staged_split if tables.num_slices == 2 else 0
            continue
        else:
            raise ValueError(f"write to address {address:#x}, which has no register or table")

        # a piece for another word drops what was staged
        if word != staged_word:
            staged_word, staged = word, {}
        staged[piece] = data
        if piece < count - 1:
            continue
        if len(staged) != count:
            raise ValueError(f"commit at {address:#x} without its earlier pieces")
        value = sum(staged[index] << (32 * index) for index in range(count))
        staged_word, staged = None, {}

        if word[0] == "rule":
            slice_, row, lane = (address >> 15) & 1, (address >> 6) & 0x1FF, (address >> 4) & 3
            image = list(tables.rows[slice_][row] or (None,) * LANES)
            image[lane] = value
            tables.rows[slice_][row] = tuple(image)
        elif word[0] == "node":
            slice_, level, entry = (address >> 13) & 1, (address >> 12) & 1, (address >> 3) & 0x1FF
            (tables.level2 if level else tables.level1)[slice_][entry] = value
        else:
            loaded.profiles[(address >> 3) & 0x1FF] = Profile.decode(value)
    return loaded


# lookup

@dataclass(frozen=True)
class Found:
    hit: bool
    rule: int = 0
    profile: int = 0
    slice: int = 0
    row: int = 0
    lane: int = 0


def _read(entries, index, what):
    word = entries[index]
    if word is None:
        raise LookupError(f"the walk reached {what} {index}, which was never written")
    return word


def slice_lookup(tables, slice_, key, key_value):
    word, level = tables.roots[slice_], 0
    while True:
        kind, offset, width, base = decode_node(word, ROOT_WIDTH if level == 0 else NODE_WIDTH)
        if kind == NODE_EMPTY or (kind == NODE_INNER and level == 2):
            return None
        index = (base + cut(key_value, offset, width)) % TABLE_ENTRIES
        if kind == NODE_LEAF:
            break
        level += 1
        entries = tables.level1[slice_] if level == 1 else tables.level2[slice_]
        word = _read(entries, index, f"slice {slice_} level-{level} entry")

    best = None
    for lane, rule_word in enumerate(_read(tables.rows[slice_], index, f"slice {slice_} row")):
        if rule_word is None:
            raise LookupError(f"the walk reached lane {lane} of slice {slice_} row {index}, "
                              f"which was never written")
        rule, local = decode_rule(rule_word)
        if rule is not None and rule.matches(key) and (best is None or local < best.rule):
            best = Found(True, local, rule.profile, slice_, index, lane)
    return best


def lookup(tables, key):
    """The block's search: slice 0's match if any, else slice 1's, with the global number."""
    key_value = key_bits(key)
    for slice_ in range(tables.num_slices):
        found = slice_lookup(tables, slice_, key, key_value)
        if found:
            if slice_ == 1:
                found = Found(True, (found.rule + tables.split) % RULE_NUMBERS, found.profile,
                              found.slice, found.row, found.lane)
            return found
    return Found(False)


def check_lookups(tables, rules, keys):
    """Compare the walk with the linear search for every key; returns the walk results."""
    results = []
    for key in keys:
        found = lookup(tables, key)
        expected = search(rules, key)
        if (found.hit, found.rule, found.profile) != expected:
            raise AssertionError(f"walk gives {found} but the linear search gives {expected} "
                                 f"for key {key}")
        results.append(found)
    return results


# structural check

def leaf_paths(tables, slice_):
    """(row, path value, path mask) for every row that some key can reach."""
    paths = []

    def window(value, mask, offset, width, cut_value):
        bits = ((1 << width) - 1) << offset
        wanted = (cut_value << offset) & bits
        if wanted >> KEY_BITS:
            return None
        if (value ^ wanted) & mask & bits:
            return None
        return value | wanted, mask | bits

    def visit(word, level, value, mask):
        kind, offset, width, base = decode_node(word, ROOT_WIDTH if level == 0 else NODE_WIDTH)
        if kind == NODE_EMPTY or (kind == NODE_INNER and level == 2):
            return
        for cut_value in range(1 << width):
            narrowed = window(value, mask, offset, width, cut_value)
            if narrowed is None:
                continue
            index = (base + cut_value) % TABLE_ENTRIES
            if kind == NODE_LEAF:
                paths.append((index, *narrowed))
            else:
                entries = tables.level1[slice_] if level == 0 else tables.level2[slice_]
                visit(_read(entries, index, f"slice {slice_} level-{level + 1} entry"),
                      level + 1, *narrowed)

    visit(tables.roots[slice_], 0, 0, 0)
    return paths


def rows_for_space(tables, slice_, space):
    """Rows reached by the keys of a ternary space; None stands for a walk that ends empty."""
    value, mask = space
    rows = set()

    def visit(word, level):
        kind, offset, width, base = decode_node(word, ROOT_WIDTH if level == 0 else NODE_WIDTH)
        if kind == NODE_EMPTY or (kind == NODE_INNER and level == 2):
            rows.add(None)
            return
        bits = (1 << width) - 1
        for cut_value in range(1 << width):
            if ((value >> offset) ^ cut_value) & (mask >> offset) & bits:
                continue
            index = (base + cut_value) % TABLE_ENTRIES
            if kind == NODE_LEAF:
                rows.add(index)
            else:
                entries = tables.level1[slice_] if level == 0 else tables.level2[slice_]
                visit(_read(entries, index, f"slice {slice_} level-{level + 1} entry"), level + 1)

    visit(tables.roots[slice_], 0)
    return rows


def check_build(tables, rules):
    """Check the builder's limits on live tables; returns rule slots used per slice."""
    count = len(rules)
    ranges = _slice_ranges(count, tables.num_slices, tables.split)
    used = []
    for slice_, (start, end) in enumerate(ranges):
        if end - start > SLICE_RULES:
            raise AssertionError(f"slice {slice_} holds {end - start} rules")
        spaces = {local: rule_space(rules[start + local]) for local in range(end - start)}
        rows = set()
        for row, value, mask in leaf_paths(tables, slice_):
            rows.add(row)
            image = _read(tables.rows[slice_], row, f"slice {slice_} row")
            stored = {}
            for word in image:
                rule, local = decode_rule(word)
                if rule is None:
                    continue
                if not 0 <= local < end - start or word != encode_rule(rules[start + local], local):
                    raise AssertionError(f"slice {slice_} row {row} holds a rule word that is not "
                                         f"rule {start + local} numbered {local}")
                stored[local] = word
            for local, space in spaces.items():
                if space is not None and spaces_overlap(space, (value, mask)) and local not in stored:
                    raise AssertionError(f"rule {start + local} overlaps a leaf of slice {slice_} "
                                         f"that reaches row {row} but is not in it")
        used.append(sum(1 for row in rows for word in tables.rows[slice_][row] if word & 3))
    return used
