#!/usr/bin/env python3
"""Writes the testbench case files under tests/cases/ from the reference model."""

import argparse
import filecmp
import os
import random
import sys
import tempfile

import wsb_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
FILES = ("desc.hex", "tile.hex", "beats.hex", "expect.hex", "rows.hex", "error.hex", "count.hex")
ALL_CHILDREN = 0xFFFF


# rows

def random_byte(rng):
    return rng.randint(1, 255)


def row_with_lanes(rng, lanes):
    row = bytearray(model.ROW_BYTES)
    for lane in lanes:
        row[lane] = random_byte(rng)
    return bytes(row)


def half_row(rng):
    return row_with_lanes(rng, rng.sample(range(model.ROW_BYTES), model.ROW_BYTES // 2))


def dense_row(rng):
    return row_with_lanes(rng, range(model.ROW_BYTES))


def sparse_row(rng, density):
    return row_with_lanes(rng, [lane for lane in range(model.ROW_BYTES) if rng.random() < density])


def long_run_rows(rng, rows):
    dense = [bytes(model.ROW_BYTES) for _ in range(rows)]
    dense[-1] = bytes(model.ROW_BYTES - 1) + bytes((random_byte(rng),))
    return dense


def word_end_rows(rng, word_rows, even=False):
    """Dense rows whose run-length pairs put every store word's last value in byte 15 of a row.
    Word w holds 16 pairs with 16 x word_rows[w] output bytes, split evenly or at random, and
    every value is nonzero, so the encoder gives back exactly these pairs."""
    data = bytearray()
    for row_count in word_rows:
        lengths = [row_count if even else 1] * 16
        for _ in range(0 if even else 16 * row_count - 16):
            lengths[rng.choice([pair for pair in range(16) if lengths[pair] <= model.MAX_RUN])] += 1
        for length in lengths:
            data += bytes((length - 1, random_byte(rng)))
    out = b"".join(bytes(zeros) + bytes((value,)) for zeros, value in zip(data[0::2], data[1::2]))
    rows = [out[start:start + model.ROW_BYTES] for start in range(0, len(out), model.ROW_BYTES)]
    if model.encode_run_length(rows) != bytes(data):
        raise AssertionError("word_end_rows: the encoder does not give back the pairs")
    return rows


def random_mask(rng):
    shape = rng.randrange(4)
    if shape == 0:
        return 1 << rng.randrange(model.CHILDREN)
    if shape == 1:
        return model.partition_mask(rng.randrange(model.PARTITIONS))
    if shape == 2:
        return ALL_CHILDREN
    return rng.randint(1, ALL_CHILDREN)


# case

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.tiles = []
        self.bases = list(range(model.ROW_ADDRESSES))
        self.rng.shuffle(self.bases)
        self.tags = list(range(256))
        self.rng.shuffle(self.tags)

    def _padding(self):
        return bytes(self.rng.getrandbits(8) for _ in range(model.BEAT_BYTES))

    def _random_beat(self):
        return self.rng.getrandbits(8 * model.BEAT_BYTES)

    def descriptor(self, format, rows, beats, mask, fp8=None, reserved=0):
        # every tile has its own first row address and tag so that the bench can match it
        if fp8 is None:
            fp8 = self.rng.getrandbits(1)
        return model.Descriptor(format=format, fp8=fp8, rows=rows, beats=beats,
                                base=self.bases[len(self.tiles)], mask=mask,
                                tag=self.tags[len(self.tiles)], reserved=reserved)

    def encoded(self, format, dense):
        return model.bytes_to_beats(model.encode(format, dense), self._padding())

    def add(self, descriptor, stream, expect):
        self.tiles.append((descriptor, stream, expect))

    def legal(self, format, dense, mask, fp8=None):
        beats = self.encoded(format, dense)
        if len(beats) > model.MAX_BEATS:
            raise ValueError(f"{self.name}: tile of {len(beats)} beats")
        self.add(self.descriptor(format, len(dense), len(beats), mask, fp8), beats, model.ERR_NONE)

    def fitted(self, format, make_row, rows, mask, fp8=None):
        """A legal tile of up to `rows` rows, cut down until it fits in 128 beats."""
        while True:
            dense = [make_row() for _ in range(rows)]
            if len(self.encoded(format, dense)) <= model.MAX_BEATS:
                break
            rows = max(1, rows * 3 // 4)
        self.legal(format, dense, mask, fp8)

    def random_legal(self, mask=None):
        rng = self.rng
        format = rng.getrandbits(1)
        rows = rng.choice((1, 2, rng.randint(3, 16), rng.randint(17, 64), rng.randint(65, 256)))
        density = rng.choice((0.0, 0.05, 0.25, 0.5, 0.75, 1.0, rng.random()))
        if mask is None:
            mask = random_mask(rng)
        self.fitted(format, lambda: sparse_row(rng, density), rows, mask)

    # error tiles

    def illegal(self, stream_beats, **fields):
        rng = self.rng
        values = dict(format=rng.getrandbits(1), rows=rng.randint(1, 64),
                      beats=stream_beats, mask=random_mask(rng))
        values.update(fields)
        descriptor = self.descriptor(values["format"], values["rows"], values["beats"],
                                     values["mask"], reserved=values.get("reserved", 0))
        stream = [self._random_beat() for _ in range(stream_beats)]
        self.add(descriptor, stream, model.ERR_DESCRIPTOR)

    def short(self, format, dense, received):
        beats = self.encoded(format, dense)
        if not 1 <= received < len(beats):
            raise ValueError("a short tile sends fewer beats than its descriptor")
        descriptor = self.descriptor(format, len(dense), len(beats), ALL_CHILDREN)
        self.add(descriptor, beats[:received], model.ERR_SHORT)

    def long(self, format, dense, extra):
        beats = self.encoded(format, dense)
        stream = beats + [self._random_beat() for _ in range(extra)]
        descriptor = self.descriptor(format, len(dense), len(beats), ALL_CHILDREN)
        self.add(descriptor, stream, model.ERR_LONG)

    def underrun(self, format, dense, kept):
        beats = self.encoded(format, dense)[:kept]
        descriptor = self.descriptor(format, len(dense), kept, ALL_CHILDREN)
        self.add(descriptor, beats, model.ERR_UNDERRUN)

    def overrun_beats(self, format, dense, extra):
        beats = self.encoded(format, dense)
        beats += [self._random_beat() for _ in range(extra)]
        descriptor = self.descriptor(format, len(dense), len(beats), ALL_CHILDREN)
        self.add(descriptor, beats, model.ERR_OVERRUN)

    def overrun_pair(self, dense, excess):
        """Raise the zero count of the last pair so that it runs past the last row."""
        data = bytearray(model.encode_run_length(dense))
        zeros = data[-2]
        if zeros + excess > model.MAX_RUN:
            raise ValueError("the last pair has no zero count to spare")
        data[-2] = zeros + excess
        beats = model.bytes_to_beats(data, self._padding())
        descriptor = self.descriptor(model.FORMAT_RUN_LENGTH, len(dense), len(beats), ALL_CHILDREN)
        self.add(descriptor, beats, model.ERR_OVERRUN)

    # output

    def files(self):
        """Runs the cluster model over the case and returns the text of each file."""
        descriptors = [descriptor.pack() for descriptor, _, _ in self.tiles]
        stream = []
        for _, beats, _ in self.tiles:
            stream += [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]
        results = model.Cluster().run(descriptors, stream)

        lines = {name: [] for name in FILES}
        first_rows = set()
        beat_index = 0
        row_index = 0
        for (descriptor, beats, expect), result in zip(self.tiles, results):
            if result.error != expect:
                raise AssertionError(f"{self.name}: tile with tag {descriptor.tag:#04x} gives "
                                     f"{model.ERROR_NAMES[result.error]}, not "
                                     f"{model.ERROR_NAMES[expect]}")
            if result.rows:
                first = result.rows[0].pack()
                if first in first_rows:
                    raise AssertionError(f"{self.name}: two tiles share a first row")
                first_rows.add(first)

            lines["desc.hex"].append(f"{descriptor.pack():016x}")
            lines["tile.hex"].append(f"{beat_index:04x}{len(beats):04x}")
            lines["beats.hex"] += [f"{beat:064x}" for beat in beats]
            lines["expect.hex"].append(f"{row_index:04x}{len(result.rows):04x}")
            lines["rows.hex"] += [f"{row.pack():040x}" for row in result.rows]
            lines["error.hex"].append(f"{result.error:02x}")
            beat_index += len(beats)
            row_index += len(result.rows)

        if beat_index > 0xFFFF or row_index > 0xFFFF:
            raise AssertionError(f"{self.name}: too many beats or rows for 16-bit indices")
        lines["count.hex"].append(f"{len(self.tiles):08x}")

        # $readmemh wants at least one line, so an empty case keeps a dummy entry per file
        widths = {"desc.hex": 16, "tile.hex": 8, "beats.hex": 64, "expect.hex": 8,
                  "rows.hex": 40, "error.hex": 2}
        for name, width in widths.items():
            if not lines[name]:
                lines[name].append("0" * width)
        return {name: "\n".join(text) + "\n" for name, text in lines.items()}


# cases

def workload(case):
    rng = case.rng
    for child in range(model.CHILDREN):
        case.legal(model.FORMAT_BITMAP, [half_row(rng) for _ in range(256)], 1 << child)
    for index in range(96):
        mask = model.partition_mask(index % model.PARTITIONS)
        case.legal(model.FORMAT_BITMAP, [half_row(rng) for _ in range(32)], mask)


def idle(case):
    pass


def partial(case):
    # the workload's tiles, so that the two runs differ only in the stalled children
    workload(case)


def rle(case):
    rng = case.rng
    densities = (0.0, 0.01, 0.03, 0.1, 0.3, 0.5, 0.8, 1.0)
    for index in range(40):
        fp8 = index % 2
        if index == 5:
            case.legal(model.FORMAT_RUN_LENGTH, long_run_rows(rng, 256), ALL_CHILDREN, fp8)
        elif index in (2, 13, 27):
            case.legal(model.FORMAT_RUN_LENGTH, [sparse_row(rng, 0.4)], random_mask(rng), fp8)
        else:
            density = densities[index % len(densities)]
            rows = rng.choice((8, 32, 64, 128, 256))
            case.fitted(model.FORMAT_RUN_LENGTH, lambda: sparse_row(rng, density), rows,
                        random_mask(rng), fp8)

    # Every pair (15, v) fills one row, so each word completes 16 rows and ends in byte 15. The
    # last two tiles queue on one child, back to back.
    case.legal(model.FORMAT_RUN_LENGTH, word_end_rows(rng, [16] * 16, even=True), ALL_CHILDREN, 0)
    case.legal(model.FORMAT_RUN_LENGTH, word_end_rows(rng, [16] * 16, even=True), 1 << 6, 1)
    case.legal(model.FORMAT_RUN_LENGTH, word_end_rows(rng, [16] * 8, even=True), 1 << 6, 0)

    # words of 3 to 24 rows, each ending in byte 15
    for index in range(12):
        word_rows = []
        while len(word_rows) < 16:
            rows = rng.randint(3, 24)
            if sum(word_rows) + rows > model.MAX_ROWS:
                break
            word_rows.append(rows)
        case.legal(model.FORMAT_RUN_LENGTH, word_end_rows(rng, word_rows), random_mask(rng), index % 2)


def errors(case):
    rng = case.rng
    bitmap = model.FORMAT_BITMAP
    run_length = model.FORMAT_RUN_LENGTH

    def rows(count, density=0.5):
        return [sparse_row(rng, density) for _ in range(count)]

    def legal():
        case.fitted(rng.getrandbits(1), lambda: sparse_row(rng, rng.random()),
                    rng.randint(4, 48), ALL_CHILDREN)

    # the first error is a descriptor error, so the dispatcher records it first
    legal()
    case.illegal(2, rows=0)
    legal()
    case.short(bitmap, rows(64), received=3)
    legal()
    case.long(run_length, rows(20), extra=2)
    legal()
    case.underrun(bitmap, rows(60), kept=9)
    legal()
    case.underrun(run_length, rows(40, 0.3), kept=5)
    legal()
    case.overrun_beats(bitmap, rows(24), extra=1)
    legal()
    case.overrun_pair([sparse_row(rng, 0.3) for _ in range(30)] + [half_row(rng)], excess=9)
    legal()
    case.illegal(1, rows=300)
    case.illegal(1, beats=0)
    legal()
    case.illegal(3, beats=200)
    case.illegal(2, mask=0)
    legal()
    case.illegal(2, reserved=1 << 10)
    case.illegal(1, reserved=1)
    legal()
    case.short(run_length, rows(40, 0.6), received=7)
    case.short(bitmap, rows(50), received=1)
    legal()
    case.long(bitmap, rows(12), extra=1)
    legal()
    case.underrun(bitmap, rows(100, 0.9), kept=30)
    case.underrun(run_length, rows(10, 0.9), kept=1)
    legal()
    case.overrun_beats(run_length, rows(16, 0.4), extra=3)
    legal()
    case.overrun_pair([sparse_row(rng, 0.6) for _ in range(7)] + [bytes(15) + bytes((7,))],
                      excess=200)
    legal()


def mixed(case):
    rng = case.rng
    for _ in range(60):
        case.random_legal(ALL_CHILDREN if rng.random() < 0.5 else random_mask(rng))


def credits(case):
    rng = case.rng
    for index in range(40):
        if index in (3, 30):
            case.legal(model.FORMAT_BITMAP, [bytes(model.ROW_BYTES)] * 256, ALL_CHILDREN)
        elif index in (8, 21):
            case.legal(model.FORMAT_RUN_LENGTH, long_run_rows(rng, 256), ALL_CHILDREN)
        else:
            rows = rng.choice((16, 32, 64, 128))
            case.legal(model.FORMAT_BITMAP, [half_row(rng) for _ in range(rows)], ALL_CHILDREN)


def dense(case):
    # four tiles to a partition in turn, so both children expand while the next tiles arrive
    rng = case.rng
    for index in range(32):
        mask = model.partition_mask(index // 4 % model.PARTITIONS)
        case.legal(model.FORMAT_BITMAP, [dense_row(rng) for _ in range(64)], mask)


def random_case(case):
    for _ in range(100):
        case.random_legal()


CASES = {
    "workload": (workload, 101),
    "idle": (idle, 102),
    "partial": (partial, 103),
    "rle": (rle, 104),
    "errors": (errors, 105),
    "core_reset": (mixed, 106),
    "fabric_reset": (mixed, 107),
    "ahb": (mixed, 108),
    "credits": (credits, 109),
    "dense": (dense, 110),
    "random": (random_case, 111),
}


def build(name):
    fill, seed = CASES[name]
    case = Case(name, seed)
    fill(case)
    return case.files()


def write(root, names):
    for name in names:
        folder = os.path.join(root, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, text in build(name).items():
            with open(os.path.join(folder, file_name), "w", newline="\n") as handle:
                handle.write(text)


def check(root):
    """Regenerate into a temporary folder and list every file that differs."""
    problems = []
    with tempfile.TemporaryDirectory() as scratch:
        write(scratch, CASES)
        for name in CASES:
            for file_name in FILES:
                committed = os.path.join(root, name, file_name)
                fresh = os.path.join(scratch, name, file_name)
                if not os.path.exists(committed):
                    problems.append(f"missing {name}/{file_name}")
                elif not filecmp.cmp(committed, fresh, shallow=False):
                    problems.append(f"differs {name}/{file_name}")
    for entry in sorted(os.listdir(root)) if os.path.isdir(root) else []:
        path = os.path.join(root, entry)
        if os.path.isdir(path) and entry not in CASES:
            problems.append(f"unknown case folder {entry}")
        elif os.path.isdir(path):
            for file_name in sorted(os.listdir(path)):
                if file_name not in FILES:
                    problems.append(f"unknown file {entry}/{file_name}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIR, help="folder of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    root = os.path.normpath(args.out)
    if args.check:
        problems = check(root)
        for problem in problems:
            print(f"make_cases: {problem}")
        if problems:
            print(f"make_cases: FAIL, {root} does not match the generator")
            return 1
        print(f"make_cases: PASS, {len(CASES)} cases in {root} match the generator")
        return 0

    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases: {' '.join(unknown)}")
    write(root, names)
    print(f"make_cases: wrote {len(names)} cases to {root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
