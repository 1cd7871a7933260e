# Tile cache read path model

import os
from dataclasses import dataclass, field

from scenes import Random

SLOTS = 24
MACROS = 8
DEPTH = 512
SLOT_PAIR_WORDS = 40
LATENCY = 4


def macro_index(slot, word):
    return (slot & 1) * 4 + (word & 3)


def macro_address(slot, word):
    return (slot >> 1) * SLOT_PAIR_WORDS + (word >> 2)


@dataclass(frozen=True)
class Read:
    valid: int = 0
    x0: int = 0
    x1: int = 0
    slot0: int = 0
    slot1: int = 0
    fx: int = 0
    fy: int = 0

    def encode(self):
        return (self.valid << 40) | (self.x0 << 29) | (self.x1 << 18) | (self.slot0 << 13) \
            | (self.slot1 << 8) | (self.fx << 4) | self.fy


@dataclass(frozen=True)
class Pixels:
    valid: int = 0
    a: int = 0
    b: int = 0
    c: int = 0
    d: int = 0
    fx: int = 0
    fy: int = 0

    def encode(self):
        if not self.valid:
            return 0
        return (1 << 40) | (self.a << 32) | (self.b << 24) | (self.c << 16) | (self.d << 8) \
            | (self.fx << 4) | self.fy


@dataclass(frozen=True)
class Fetch:
    macro: int
    byte: int


@dataclass(frozen=True)
class Latch:
    valid: int = 0
    enables: tuple = (0,) * MACROS
    addresses: tuple = (0,) * MACROS
    fetches: tuple = ()
    fx: int = 0
    fy: int = 0


class TileCacheModel:
    """Registers of the read path, one call of clock() per rising edge of pix_clk."""

    def __init__(self):
        self.memory = [[0] * DEPTH for _ in range(MACROS)]
        self.warp_register = Read()
        self.address_latch = Latch()
        self.read_register = [0] * MACROS
        self.read_select = Latch()
        self.pixel_register = Pixels()
        self.interp_register = Pixels()

    def write(self, slot, index, word):
        self.memory[macro_index(slot, index)][macro_address(slot, index)] = word

    def decode(self, read):
        if not read.valid:
            return Latch()
        enables = [0] * MACROS
        addresses = [0] * MACROS
        fetches = []
        for slot in (read.slot0, read.slot1):
            for x in (read.x0, read.x1):
                word = x >> 3
                macro = macro_index(slot, word)
                address = macro_address(slot, word)
                if enables[macro] and addresses[macro] != address:
                    raise ValueError(f"bank conflict on macro {macro} for {read}")
                enables[macro] = 1
                addresses[macro] = address
                fetches.append(Fetch(macro, x & 7))
        return Latch(1, tuple(enables), tuple(addresses), tuple(fetches), read.fx, read.fy)

    def select(self, latch):
        if not latch.valid:
            return Pixels()
        values = [(self.read_register[fetch.macro] >> (8 * fetch.byte)) & 0xFF for fetch in latch.fetches]
        return Pixels(1, values[0], values[1], values[2], values[3], latch.fx, latch.fy)

    def clock(self, read):
        """Advance one edge with `read` entering the warp address register; return the interpolator input."""
        self.interp_register = self.pixel_register
        self.pixel_register = self.select(self.read_select)
        for macro in range(MACROS):
            if self.address_latch.enables[macro]:
                self.read_register[macro] = self.memory[macro][self.address_latch.addresses[macro]]
        self.read_select = self.address_latch
        self.address_latch = self.decode(self.warp_register)
        self.warp_register = read
        return self.interp_register


# Stimulus

@dataclass
class Phase:
    name: str
    writes: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    busy: set = field(default_factory=set)
    new_width: int = 0


class StimulusBuilder:
    """Phases of row writes and reads; a phase never reads a slot that it writes."""

    def __init__(self, seed):
        self.random = Random(seed)
        self.widths = [0] * SLOTS
        self.phases = []

    def row_words(self, slot, width):
        count = width // 8
        return [(slot, index, int(index == count - 1), self.random.next()) for index in range(count)]

    def phase(self, name, write_slots, width):
        phase = Phase(name, busy=set(write_slots), new_width=width)
        for slot in write_slots:
            phase.writes += self.row_words(slot, width)
        self.phases.append(phase)
        return phase

    def finish(self, phase):
        for slot in phase.busy:
            self.widths[slot] = phase.new_width

    def pair(self, phase, slot0, clamped=False):
        slot1 = slot0 if clamped else (slot0 + 1) % SLOTS
        for slot in (slot0, slot1):
            if slot in phase.busy or self.widths[slot] == 0:
                raise ValueError(f"slot {slot} is not readable in phase {phase.name}")
        return slot0, slot1, min(self.widths[slot0], self.widths[slot1])

    def read(self, phase, slot0, x0, clamped=False, fx=None, fy=None):
        slot0, slot1, width = self.pair(phase, slot0, clamped)
        x0 = min(x0, width - 1)
        fx = self.random.below(16) if fx is None else fx
        fy = (0 if clamped else self.random.below(16)) if fy is None else fy
        phase.reads.append(Read(1, x0, min(x0 + 1, width - 1), slot0, slot1, fx, fy))

    def idle(self, phase, count=1):
        phase.reads += [Read()] * count

    def sweep(self, phase, slot0, start, count, clamped=False):
        """Read along a row as a warp does, advancing 0 or 1 pixel per cycle."""
        x = start
        fy = 0 if clamped else self.random.below(16)
        for _ in range(count):
            self.read(phase, slot0, x, clamped, fy=fy)
            if self.random.below(4):
                x += 1
            if self.random.below(64) == 0:
                self.idle(phase, self.random.between(1, 3))

    def scatter(self, phase, slots, count, width, edge_share=8):
        """Read random footprints, with one read in edge_share at the last column."""
        for _ in range(count):
            slot0 = slots[self.random.below(len(slots))]
            clamped = self.random.below(6) == 0
            if self.random.below(edge_share) == 0:
                x0 = width - 1
            else:
                x0 = self.random.below(width)
            self.read(phase, slot0, x0, clamped)
            if self.random.below(32) == 0:
                self.idle(phase)


def build_stimulus(seed=0x7C1):
    builder = StimulusBuilder(seed)
    wide = 1280
    narrow = 64

    # fill the whole band
    fill = builder.phase("fill", range(SLOTS), wide)
    builder.finish(fill)

    # sweep rows while the next rows arrive, across the slot wrap
    sweeps = builder.phase("sweep", range(8, 16), wide)
    for slot0 in (16, 20, 23, 3, 6):
        builder.sweep(sweeps, slot0, builder.random.below(wide - 400), 360)
    builder.sweep(sweeps, 23, wide - 120, 180)
    builder.sweep(sweeps, 7, wide - 100, 150, clamped=True)
    builder.finish(sweeps)

    # read random footprints under write traffic
    scattered = builder.phase("scatter", range(16, 24), wide)
    builder.scatter(scattered, list(range(0, 15)), 2200, wide)
    for slot0 in (0, 7, 15):
        builder.read(scattered, slot0, wide - 1, clamped=True)
    builder.finish(scattered)

    # hold the macros that the queued writes need
    contention = builder.phase("contention", range(0, 4), wide)
    for burst in range(10):
        word = 2 * (burst % 2)
        slot0 = 4 + 2 * builder.random.below(5)
        for _ in range(60 + builder.random.below(40)):
            builder.read(contention, slot0, 8 * (word + 4 * builder.random.below(39)) + 7)
        builder.scatter(contention, list(range(4, 23)), 60, wide)
    builder.read(contention, 22, wide - 1)
    builder.read(contention, 23, wide - 1, clamped=True)
    builder.finish(contention)

    # narrow rows written between wide ones
    narrowing = builder.phase("narrow_write", range(4, 12), narrow)
    builder.scatter(narrowing, list(range(12, 23)) + [0, 1, 2], 800, wide)
    builder.finish(narrowing)

    # read the narrow rows at their last column and last row
    narrow_read = builder.phase("narrow_read", range(12, 20), narrow)
    builder.scatter(narrow_read, list(range(4, 11)), 1000, narrow, edge_share=3)
    for slot0 in (4, 11):
        for _ in range(20):
            builder.read(narrow_read, slot0, narrow - 1, clamped=True)
    builder.finish(narrow_read)
    return builder.phases


def expected_trace(phases):
    """Interpolator input for each cycle of each read window, from the first read to four cycles after the last."""
    model = TileCacheModel()
    traces = []
    for phase in phases:
        trace = []
        if phase.reads:
            for read in phase.reads + [Read()] * LATENCY:
                trace.append(model.clock(read))
        traces.append(trace)
        for slot, index, _, word in phase.writes:
            model.write(slot, index, word)
        for _ in range(LATENCY + 1):
            model.clock(Read())
    return traces


def write_stimulus(directory, generated):
    phases = build_stimulus()
    traces = expected_trace(phases)
    os.makedirs(directory, exist_ok=True)

    header = [len(phases)]
    rows = 0
    for phase in phases:
        header += [len(phase.writes), len(phase.reads), rows]
        rows += sum(last for _, _, last, _ in phase.writes)

    writes = [(last << 77) | (slot << 72) | (index << 64) | word
              for phase in phases for slot, index, last, word in phase.writes]
    reads = [read.encode() for phase in phases for read in phase.reads]
    expects = [pixels.encode() for trace in traces for pixels in trace]

    files = {
        "phase.hex": "".join(f"{value:08x}\n" for value in header),
        "write.hex": "".join(f"{value:020x}\n" for value in writes),
        "read.hex": "".join(f"{value:012x}\n" for value in reads),
        "expect.hex": "".join(f"{value:012x}\n" for value in expects),
        "README.rst": stimulus_readme(generated, phases),
    }
    for name, text in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)
    return phases


def stimulus_readme(generated, phases):
    lines = ["Tile cache stimulus", "===================", "", generated, "",
             "The tile cache testbench reads these files. Each phase starts once every row of the earlier "
             "phases has been reported by ``row_written``. It then drives its reads on consecutive cycles and "
             "offers its row writes from the same cycle on, as fast as ``wr_ready`` takes them. "
             "A phase never reads a slot that it writes.", "",
             "=============  ======================================================================",
             "file           line",
             "=============  ======================================================================",
             "phase.hex      phase count, then per phase: writes, read cycles, rows written before it",
             "write.hex      [77] last, [76:72] slot, [71:64] word index, [63:0] word",
             "read.hex       [40] valid, [39:29] x0, [28:18] x1, [17:13] slot0, [12:8] slot1, [7:4] fx, [3:0] fy",
             "expect.hex     per read cycle plus 4: [40] px_valid, [39:8] px_a to px_d, [7:4] px_fx, [3:0] px_fy",
             "=============  ======================================================================",
             "", "Line j of a phase's expected trace is the interpolator input register after edge j of the "
             "phase, where edge 0 loads the first read into the warp address register. So read i appears "
             "at line i + 4.", ""]
    header = ["phase", "writes", "reads"]
    rows = [[phase.name, str(len(phase.writes)), str(len(phase.reads))] for phase in phases]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    print("writing the tile cache stimulus")
    for phase in write_stimulus(os.path.join(root, "tests", "unit", "tile_cache"),
                                "Generated by model/gen_cases.py. Do not edit by hand."):
        print(f"phase {phase.name}: {len(phase.writes)} writes, {len(phase.reads)} reads")
