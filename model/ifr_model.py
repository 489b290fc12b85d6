#!/usr/bin/env python3
import argparse
import sys

SETS = 256
WAYS = 4
LINES_PER_REGION = 64
CLASS_STRIDE = 342
ENTRIES_PER_RECORD = 3
DESC_CLASS = 7
RING_RECORDS = 32

LINE_MASK = (1 << 46) - 1
REGION_MASK = (1 << 40) - 1
MAP_MASK = (1 << 128) - 1
ENTRY_BITS = 168


def reset_bounds(num_classes):
    return [8 * (c + 1) // num_classes - 1 for c in range(num_classes)]


def class_stamps(bounds, cls):
    """Stamps that the bounds put into class cls."""
    return [stamp for stamp in range(8) if class_of(stamp, bounds) == cls]


def first_round(num_classes):
    return RING_RECORDS // num_classes


def bounds_word(bounds):
    word = 0
    for c, bound in enumerate(bounds):
        word |= (bound & 7) << (3 * c)
    return word


# ADDRESS FIELDS

def region_of(line):
    return (line >> 6) & REGION_MASK


def index_of(line):
    return line & 63


def set_of(region):
    return region & (SETS - 1)


def line_bit(line, lane):
    return 1 << (2 * index_of(line) + lane)


# WALK TRANSFERS

class Transfer:
    """One transfer on a walk lane, with the idle cycles the bench inserts before it."""

    __slots__ = ("line_valid", "last", "age", "addr", "wait")

    def __init__(self, line_valid, last, age=0, addr=0, wait=0):
        self.line_valid = bool(line_valid)
        self.last = bool(last)
        self.age = age & 7
        self.addr = addr & LINE_MASK
        self.wait = wait

    def word(self):
        return (self.addr
                | self.age << 46
                | int(self.last) << 49
                | int(self.line_valid) << 50
                | (self.wait & 0xFF) << 52)


# REGION TABLE

class Entry:
    __slots__ = ("region", "stamp", "map")

    def __init__(self, region, stamp, bits):
        self.region = region
        self.stamp = stamp
        self.map = bits

    def key(self):
        return (self.region, self.stamp, self.map)


class Table:
    """Region table with the specified hit, merge and victim rules, one update at a time."""

    def __init__(self):
        self.sets = [[None] * WAYS for _ in range(SETS)]
        self.evictions = 0
        self.evicted = []

    def update(self, region, bits, age):
        ways = self.sets[set_of(region)]
        for entry in ways:
            if entry is not None and entry.region == region:
                entry.map |= bits
                entry.stamp = min(entry.stamp, age)
                return
        free = [w for w in range(WAYS) if ways[w] is None]
        if free:
            victim = free[0]
        else:
            largest = max(entry.stamp for entry in ways)
            victim = min(w for w in range(WAYS) if ways[w].stamp == largest)
            self.evictions += 1
            self.evicted.append(ways[victim])
        ways[victim] = Entry(region, age, bits)

    def entries(self):
        for s in range(SETS):
            for w in range(WAYS):
                if self.sets[s][w] is not None:
                    yield self.sets[s][w]

    def contents(self):
        return sorted(entry.key() for entry in self.entries())


def interleave(lanes, lane_first=0):
    """Order the line transfers of both lanes as if each lane took one per cycle."""
    timed = []
    for lane, stream in enumerate(lanes):
        cycle = 0
        for transfer in stream:
            cycle += transfer.wait
            rank = 0 if lane == lane_first else 1
            timed.append((cycle, rank, lane, transfer))
            cycle += 1
    timed.sort(key=lambda item: (item[0], item[1]))
    return [(lane, transfer) for _, _, lane, transfer in timed]


def fold_order(order):
    table = Table()
    for lane, transfer in order:
        if transfer.line_valid:
            table.update(region_of(transfer.addr), line_bit(transfer.addr, lane), transfer.age)
    return table


def fold(lanes, check_order=True):
    """Fold both walk lanes into a table.

    The order in which the table sees lines of different regions on two lanes
    is free, so a footprint whose result depends on it is refused. A stream
    that overflows a set is only defined on one lane.
    """
    table = fold_order(interleave(lanes, 0))
    if check_order:
        others = [
            fold_order(interleave(lanes, 1)),
            fold_order([(0, t) for t in lanes[0]] + [(1, t) for t in lanes[1]]),
            fold_order([(1, t) for t in lanes[1]] + [(0, t) for t in lanes[0]]),
        ]
        for other in others:
            if other.contents() != table.contents() or other.evictions != table.evictions:
                raise ValueError("footprint result depends on the order of the two lanes")
    return table


def lines_taken(lanes):
    return sum(1 for stream in lanes for t in stream if t.line_valid)


# UNLOAD AND PACKING

def class_of(stamp, bounds):
    for c, bound in enumerate(bounds):
        if bound >= stamp:
            return c
    return len(bounds) - 1


def unload(table, bounds):
    """Entries of each class in scan order (set by set, way by way)."""
    streams = [[] for _ in bounds]
    for entry in table.entries():
        streams[class_of(entry.stamp, bounds)].append(entry)
    return streams


def entry_word(region, bits):
    return (region & REGION_MASK) | (bits & MAP_MASK) << 40


def pack_record(cls, entries):
    word = cls | len(entries) << 3
    for k, (region, bits) in enumerate(entries):
        word |= entry_word(region, bits) << (8 + ENTRY_BITS * k)
    return word


def pack(streams):
    """Records of each class, three entries to a record, the partial one last."""
    records = []
    for cls, stream in enumerate(streams):
        pairs = [(e.region, e.map) for e in stream]
        records.append([pack_record(cls, pairs[k:k + ENTRIES_PER_RECORD])
                        for k in range(0, len(pairs), ENTRIES_PER_RECORD)])
    return records


def descriptor(counts):
    word = DESC_CLASS
    for cls, count in enumerate(counts):
        word |= (count & 0xFFFF) << (16 + 16 * cls)
    return word


def record_addr(base, cls, k):
    return (base + 1 + CLASS_STRIDE * cls + k) & LINE_MASK


def save_image(base, records):
    image = {base & LINE_MASK: descriptor([len(r) for r in records])}
    for cls, stream in enumerate(records):
        for k, word in enumerate(stream):
            image[record_addr(base, cls, k)] = word
    return image


# RESUME

def parse_record(word):
    cls = word & 7
    count = (word >> 3) & 3
    entries = []
    for k in range(count):
        entry = (word >> (8 + ENTRY_BITS * k)) & ((1 << ENTRY_BITS) - 1)
        entries.append((entry & REGION_MASK, entry >> 40))
    return cls, entries


def parse_descriptor(word, num_classes):
    if word & 0xFF != DESC_CLASS:
        raise ValueError("not a descriptor")
    return [(word >> (16 + 16 * c)) & 0xFFFF for c in range(num_classes)]


def prefetches(image, base, num_classes):
    """Prefetches of a save area, in expansion order: (line address, toward the L1I)."""
    counts = parse_descriptor(image[base & LINE_MASK], num_classes)
    out = []
    for cls in range(num_classes):
        for k in range(counts[cls]):
            _, entries = parse_record(image[record_addr(base, cls, k)])
            for region, bits in entries:
                for i in range(LINES_PER_REGION):
                    pair = (bits >> (2 * i)) & 3
                    if pair:
                        out.append(((region << 6 | i) & LINE_MASK, pair >> 1))
    return out


def record_lines(image, base, num_classes):
    """Line count of every record, class by class."""
    counts = parse_descriptor(image[base & LINE_MASK], num_classes)
    lines = []
    for cls in range(num_classes):
        stream = []
        for k in range(counts[cls]):
            _, entries = parse_record(image[record_addr(base, cls, k)])
            stream.append(sum(1 for _, bits in entries
                              for i in range(LINES_PER_REGION) if (bits >> (2 * i)) & 3))
        lines.append(stream)
    return lines


def record_cycles(lines):
    return max((lines + 1) // 2, 2)


def restore_gap(lines, latency, num_classes):
    """Cycles the expander waits for records, the G of the restore bound.

    Class 0's later records come back behind the first rounds of all classes,
    2S x NUM_CLASSES beats after its own first record, while its first round
    keeps the expander busy for the sum of those S records' cycles. The
    difference gives the specified 2S(NUM_CLASSES - 1) for one-line entries
    and 2S(NUM_CLASSES - 1) - S for two-line ones. When class 0 has no second
    round, the next class's second round is requested only once the
    descriptor is back, so it can wait up to L less its own first round
    (L - 2S or L - 3S). Class 0's own cycles are not subtracted there,
    because the specification gives only that upper figure. Each empty class
    hotter than the first class with records adds the 2S beats of its dropped
    first round.
    """
    first = first_round(num_classes)
    if len(lines[0]) > first:
        busy = sum(record_cycles(n) for n in lines[0][:first])
        return max(2 * first * num_classes - busy, 0)
    gap = 0
    for stream in lines[1:]:
        if len(stream) > first:
            busy = sum(record_cycles(n) for n in stream[:first])
            gap = max(latency - busy, 0)
            break
    return gap + 2 * first * empty_ahead(lines)


def empty_ahead(lines):
    """Empty classes hotter than the first class with records."""
    for cls, stream in enumerate(lines):
        if stream:
            return cls
    return 0


def restore_bound(lines, latency, num_classes):
    """Restore time of the specification with the pacer disabled, in cycles."""
    # half a cycle a line, rounded once, because lines pair across records
    halves = sum(max(n, 4) for stream in lines for n in stream)
    expand = (halves + 1) // 2
    return latency + 4 + expand + restore_gap(lines, latency, num_classes) + 30


# SUMMARY OF A CASE

class Result:
    def __init__(self, lanes, num_classes, bounds=None, base=0, latency=100, check_order=True):
        self.num_classes = num_classes
        self.bounds = bounds or reset_bounds(num_classes)
        if len(self.bounds) != num_classes:
            raise ValueError("one bound is needed for each class")
        self.table = fold(lanes, check_order)
        self.streams = unload(self.table, self.bounds)
        self.records = pack(self.streams)
        self.image = save_image(base, self.records)
        self.prefetches = prefetches(self.image, base, num_classes)
        self.record_lines = record_lines(self.image, base, num_classes)
        self.counts = [len(stream) for stream in self.record_lines]
        self.class_lines = [sum(stream) for stream in self.record_lines]
        self.gap = restore_gap(self.record_lines, latency, num_classes)
        self.bound = restore_bound(self.record_lines, latency, num_classes)
        self.lines_taken = lines_taken(lanes)


def main():
    parser = argparse.ArgumentParser(description="Fold a footprint given as walk files and print its records.")
    parser.add_argument("lane0", help="lane 0 walk file as written by gen_cases.py")
    parser.add_argument("lane1", help="lane 1 walk file")
    parser.add_argument("--classes", type=int, required=True, choices=range(2, 7), help="NUM_CLASSES of the engine")
    parser.add_argument("--latency", type=int, default=100)
    args = parser.parse_args()

    lanes = []
    for path in (args.lane0, args.lane1):
        stream = []
        with open(path) as handle:
            for text in handle:
                text = text.split("//")[0].strip()
                if not text:
                    continue
                word = int(text, 16)
                stream.append(Transfer(word >> 50 & 1, word >> 49 & 1, word >> 46 & 7,
                                       word & LINE_MASK, word >> 52 & 0xFF))
        lanes.append(stream)

    result = Result(lanes, args.classes, latency=args.latency)
    for cls in range(args.classes):
        print(f"class {cls}: {len(result.streams[cls])} entries, {result.counts[cls]} records, "
              f"{result.class_lines[cls]} lines")
    print(f"evictions {result.table.evictions}")
    print(f"prefetches {len(result.prefetches)}")
    print(f"restore bound {result.bound} cycles at latency {args.latency}, gap {result.gap}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
