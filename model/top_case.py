"""Writer of top case files: stimulus ops played against the block model."""

import os

from bcl_top import CENTROID_BASE, COUNTERS, SLVERR, STATUS, Top
from lane_case import write_lines

# Quiet time of the call wait op, in clk cycles
CALL_QUIET = 2000
# Rough clk cycles per op, for the size estimate
AXI_CYCLES = 24
STATUS_CYCLES = 60
RESET_CYCLES = 600
CLK_PS = 8500


class TopCase:
    """Builds a top stimulus and the expected calls at the same time."""

    def __init__(self, name, link_ps=10000, ready=255):
        self.name = name
        self.top = Top()
        self.ops = []
        self.expected = []
        self.seen = 0
        self.beats_seen = 0
        self.cycles = 0
        self.beats = 0
        self.reads = 0
        self.link_ps = link_ps
        self.ready_probability = ready

    # Ops

    def beat(self, data, sof=False):
        self.ops.append(1 << 92 | int(sof) << 64 | (data & 0xFFFFFFFFFFFFFFFF))
        outcome = self.top.beat_in(data, sof)
        self.beats += 1
        self.cycles += 2 if outcome == "taken" else 1
        self.collect()
        return outcome

    def frame(self, words, sof=True):
        """Beats from a list of per-well gate count words, two wells a beat."""
        for k in range(len(words) // 2):
            self.beat(words[2 * k] | words[2 * k + 1] << 32, sof and k == 0)

    def idle(self, cycles):
        self.ops.append(2 << 92 | (cycles & 0xFFFFFFFF))
        self.cycles += cycles

    def write(self, address, data, strobe=0xF):
        response = self.top.write(address, data, strobe)
        error = int(response == SLVERR)
        self.ops.append(3 << 92 | error << 80 | (address & 0xFFF) << 64 | (strobe & 0xF if strobe != 0xF else 0) << 32 | (data & 0xFFFFFFFF))
        self.cycles += AXI_CYCLES
        return response

    def read(self, address, print_only=False):
        data, response = self.top.read(address)
        error = int(response == SLVERR)
        if data is None or (address & 0xFFC) == 0x034:
            print_only = True
            data = 0
        self.ops.append(4 << 92 | int(print_only) << 81 | error << 80 | (address & 0xFFF) << 64 | (data & 0xFFFFFFFF))
        self.cycles += AXI_CYCLES
        self.reads += 1
        return data

    def read_either(self, address):
        """Reads a centroid word that a host write met during its update: the host's value, which
        lands after the engine's write-back, or the engine's step of it, if the write reached the
        memory before the engine's read."""
        data, _ = self.top.read(address)
        index = ((address & 0xFFC) - CENTROID_BASE) >> 2
        other = self.top.step_of(index, data)
        self.ops.append(4 << 92 | 1 << 82 | (address & 0xFFF) << 64 | (other & 0xFFFFFFFF) << 32 | (data & 0xFFFFFFFF))
        self.cycles += AXI_CYCLES
        self.reads += 1
        return data, other

    def wait_status(self, mask, value):
        if self.top.status() & mask != value:
            raise ValueError(f"{self.name}: STATUS wait for {value:#x} under {mask:#x} would never end")
        self.ops.append(5 << 92 | (mask & 0xFFFFFFFF) << 32 | (value & 0xFFFFFFFF))
        self.cycles += STATUS_CYCLES

    def wait_calls(self):
        """Waits until every expected call has arrived and the stream is quiet."""
        self.ops.append(6 << 92 | len(self.expected))
        # Calls the link could not take while the beats came in
        drain = (len(self.expected) - self.seen) * self.call_cycles() - 2 * (self.beats - self.beats_seen)
        self.seen = len(self.expected)
        self.beats_seen = self.beats
        self.cycles += CALL_QUIET + max(0, drain) + 200

    def call_cycles(self):
        """clk cycles per call on the link at the present call_ready probability."""
        return self.link_ps / CLK_PS * 256.0 / max(1, self.ready_probability)

    def ready(self, probability):
        self.ops.append(7 << 92 | (probability & 0xFF))
        self.ready_probability = probability

    def reset(self, nanoseconds=100, clear=False):
        self.ops.append(8 << 92 | int(clear) << 16 | (nanoseconds & 0xFFFF))
        self.top.reset()
        if clear:
            self.expected = []
        self.cycles += RESET_CYCLES

    def reset_into_next(self, cycles, nanoseconds=100, window=None):
        """rst_n falls the given number of clk cycles into the next op, which must give the same
        expected values whether the reset drops it or not: an idle, a centroid window read, or a write
        of the value that the word holds. With window set, it falls at the first clk falling edge after
        that whose count of clk rising edges since the last release of rst_n is window modulo 4."""
        align = 0 if window is None else 4 | (window & 3)
        self.ops.append(9 << 92 | align << 48 | (cycles & 0xFFFF) << 32 | (nanoseconds & 0xFFFF))
        self.top.reset()
        self.cycles += RESET_CYCLES

    def collect(self):
        if self.top.calls:
            self.expected.extend(self.top.calls)
            self.top.calls = []

    # Helpers

    def wait_init(self):
        self.wait_status(0x1, 0x1)

    def counters(self):
        """Reads every counter (STALLS print only)."""
        for address in sorted(COUNTERS):
            self.read(address)

    def status(self):
        return self.read(STATUS)

    # Files

    def write_files(self, folder):
        self.ops.append(0)
        base = os.path.join(folder, self.name)
        write_lines(base + ".stim", [f"{op:024x}" for op in self.ops])
        write_lines(base + ".calls", [f"{len(self.expected):08x}"] + [f"{call:08x}" for call in self.expected])
        return self.summary()

    def summary(self):
        counters = self.top.counters
        return {
            "name": self.name,
            "ops": len(self.ops),
            "link_ps": self.link_ps,
            "beats": self.beats,
            "calls": len(self.expected),
            "frames": counters["frames"],
            "short_frames": counters["short_frames"],
            "overrun": counters["overrun"],
            "cycles_estimate": int(self.cycles),
        }
