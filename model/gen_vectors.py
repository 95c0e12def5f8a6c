"""Writes the directed scenario and its expected outputs for the testbench."""

# VECTOR FORMAT
#
# Four $readmemh files in the output folder. Each starts with one "//" line naming this
# generator, then one fixed-width hex word a line, MSB first, and ends with a line whose
# cycle field is FFFFFFFF. Cycle c is the c-th rising edge of clk counted from 0. A
# stimulus line for cycle c is driven after edge c-1 so that edge c samples it. An
# expected line for cycle c is what the DUT drives from edge c.
#
#   hacc_directed_control.hex    {cycle[31:0], kind[3:0], addr[11:0], value[31:0]}
#       kind 1: rst_n = value[0] from this cycle on
#       kind 2: start an AHB write of value to addr
#       kind 3: start an AHB read of addr, expect OKAY and value
#       kind 4: end of the scenario
#   hacc_directed_intensity.hex  {cycle[31:0], 3'b0, first, data[63:0]}
#       intensity_valid high at that cycle only. No word is presented while
#       intensity_ready is expected low, so a word that is not taken is an error.
#   hacc_directed_beats.hex      {cycle[31:0], hist_in_data[383:0]}
#       hist_in_valid high at that cycle only
#   hacc_directed_expected.hex   {cycle[31:0], hist_out_data[511:0]}
#       hist_out_valid is high at exactly these cycles, with this data
#
# hresetn, scan_en and test_mode are the testbench's own (released, 0, 0). AHB accesses
# are at least 40 cycles apart and at least 300 cycles from any stimulus that depends on
# them. The expected values do not change for SAD_ELEMENTS 7, 9, 10 or 13, a set
# completion overhead up to 63 cycles, a frame store lag up to 4 cycles or an AHB access
# time up to 200 cycles (test_hacc_model checks this).

import argparse
import itertools
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hacc_model import (ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS, ADDR_WEIGHT, HEIGHT,
                        LANES, WIDTH, HaccModel, frame_to_words, pack_lanes)

COMMAND = "python3 model/gen_vectors.py --out tests/cases"
PREFIX = "hacc_directed"
END = 0xFFFFFFFF
PERIOD = 4400
TABLE = [max(0, 255 - 17 * index) for index in range(16)]
MOTION = [(0, 0), (2, 0), (-1, 1), (0, -2), (3, 3), (-2, -1), (1, -3), (-3, 2), (0, 1),
          (2, -2), (-1, 0), (0, 0), (1, 1), (-2, 2), (3, -1), (0, 0), (1, 0), (-1, -1)]
COUNTER_READS = [0x020, 0x024, 0x028, 0x02C, 0x030, 0x034, 0x038, ADDR_IRQ_STATUS]

KIND_RESET = 1
KIND_WRITE = 2
KIND_READ = 3
KIND_END = 4


class Scenario:

    def __init__(self, seed=2024):
        self.rng = np.random.default_rng(seed)
        self.control = []          # (cycle, kind, addr, value)
        self.words = []            # (cycle, first, data)
        self.beats = []            # (cycle, counts)
        self.world = self.rng.integers(0, 256, (HEIGHT + 80, WIDTH + 80))
        self.position = [40, 40]
        self.motion = itertools.cycle(MOTION)
        self.ahb_cycle = 0

    # STIMULUS
    def ahb(self, cycle, kind, addr, value=0):
        cycle = max(cycle, self.ahb_cycle + 40)
        self.control.append((cycle, kind, addr, value))
        self.ahb_cycle = cycle
        return cycle

    def setup(self, cycle):
        for index, value in enumerate(TABLE):
            cycle = self.ahb(cycle, KIND_WRITE, ADDR_WEIGHT + 4 * index, value)
        cycle = self.ahb(cycle, KIND_WRITE, ADDR_IRQ_ENABLE, 0xF)
        return self.ahb(cycle + 300, KIND_WRITE, ADDR_CTRL, 1)

    def read_counters(self, cycle):
        for addr in COUNTER_READS:
            cycle = self.ahb(cycle, KIND_READ, addr)
        return cycle

    def image(self):
        # moving crop of a textured scene, with noise that grows towards the south
        dx, dy = next(self.motion)
        self.position[0] += dx
        self.position[1] += dy
        x, y = self.position
        crop = self.world[y:y + HEIGHT, x:x + WIDTH]
        amplitude = 20 * (np.arange(HEIGHT) // 4)[:, None]
        noise = self.rng.integers(-1000, 1001, (HEIGHT, WIDTH)) * amplitude // 1000
        return np.clip(crop + noise, 0, 255).astype(np.uint8)

    def frame(self, last, stride=1, words=256):
        """One frame whose word 255 is taken at cycle last."""
        start = last - stride * 255
        for index, word in enumerate(frame_to_words(self.image())[:words]):
            self.words.append((start + stride * index, index == 0, word))
        return last

    def burst(self, start, beats=512, pause_after=None, pause=0):
        cycle = start
        for index in range(beats):
            self.beats.append((cycle, self.rng.integers(0, 4096, LANES)))
            cycle += 1
            if index == pause_after:
                cycle += pause
        return cycle - 1

    # MODEL INPUT
    def events(self, ahb_time=40, sync_time=3):
        events = []
        for cycle, kind, addr, value in self.control:
            if kind == KIND_RESET:
                events.append((cycle + (0 if value == 0 else sync_time), "reset", value == 0))
            elif kind == KIND_WRITE:
                events.append((cycle + ahb_time, "write", addr, value))
            elif kind == KIND_READ:
                events.append((cycle + ahb_time, "read", addr))
        events += [(cycle, "word", first, data) for cycle, first, data in self.words]
        events += [(cycle, "beat", counts) for cycle, counts in self.beats]
        return events


def build():
    scenario = Scenario()
    scenario.control.append((0, KIND_RESET, 0, 0))
    scenario.control.append((40, KIND_RESET, 0, 1))
    scenario.setup(100)

    # regular frames and bursts, frame 5 early so that burst 4 is late
    complete = [scenario.frame(2000)]
    for tag in range(1, 10):
        if tag == 5:
            complete.append(scenario.frame(complete[4] + 1300))
        elif tag == 3:
            complete.append(scenario.frame(complete[2] + PERIOD, stride=2))
        else:
            complete.append(scenario.frame(complete[tag - 1] + PERIOD))
        if tag == 5:
            scenario.burst(complete[5] + 200)
        elif tag == 8:
            scenario.burst(complete[8] + 400, beats=300)
        elif tag == 9:
            scenario.burst(complete[9] + 400, beats=515)
        else:
            scenario.burst(complete[tag] + 400)
        if tag in (3, 7):
            scenario.read_counters(complete[tag] + 1500)

    # short frame after set 9 is complete, then a new chain
    scenario.frame(complete[9] + 1500 + 255, words=50)
    scenario.read_counters(complete[9] + 2000)
    for tag in range(10, 13):
        complete.append(scenario.frame(complete[tag - 1] + PERIOD))
        if tag < 12:
            scenario.burst(complete[tag] + 400)
    scenario.read_counters(complete[11] + 1500)
    scenario.ahb(complete[11] + 2500, KIND_WRITE, ADDR_IRQ_STATUS, 0x6)
    scenario.ahb(complete[11] + 2600, KIND_WRITE, 0x034, 0)
    scenario.ahb(complete[11] + 2700, KIND_READ, ADDR_IRQ_STATUS)
    scenario.ahb(complete[11] + 2800, KIND_READ, 0x034)

    # core reset in a burst's 7-cycle pause, with an intensity frame under way
    start = complete[12] + 400
    last = scenario.burst(start, beats=512, pause_after=199, pause=7)
    scenario.frame(start + 299, words=150)
    reset = start + 200 + 7
    scenario.control.append((reset, KIND_RESET, 0, 0))
    scenario.control.append((reset + 100, KIND_RESET, 0, 1))
    scenario.ahb_cycle = reset + 100
    enable = scenario.setup(last + 100)
    scenario.read_counters(enable + 100)

    # words of the cut frame come back without a marker and are dropped
    words = frame_to_words(scenario.image())[150:]
    scenario.words += [(enable + 400 + index, False, word) for index, word in enumerate(words)]
    after = [scenario.frame(enable + 1500)]
    for tag in range(1, 3):
        after.append(scenario.frame(after[-1] + PERIOD))
        scenario.burst(after[tag] + 400)
    end = scenario.read_counters(after[2] + 1500) + 400
    scenario.control.append((end, KIND_END, 0, 0))
    scenario.control.sort(key=lambda line: line[0])
    return scenario, end


def run_model(scenario, end, sad_elements=7, set_overhead=20, frame_lag=1, ahb_time=40):
    model = HaccModel(sad_elements=sad_elements, set_overhead=set_overhead, frame_lag=frame_lag)
    return model.run(scenario.events(ahb_time=ahb_time), until=end)


# FILES
def write_file(folder, name, lines):
    path = os.path.join(folder, f"{PREFIX}_{name}.hex")
    with open(path, "w") as handle:
        handle.write(f"// generated by model/gen_vectors.py: {COMMAND}\n")
        for line in lines:
            handle.write(line + "\n")
    return path


def write(folder):
    scenario, end = build()
    result = run_model(scenario, end)
    if result.warnings:
        raise RuntimeError(f"scenario breaks the stream rules: {result.warnings[:3]}")
    read_values = iter(value for _, _, value in result.reads)

    control = []
    for cycle, kind, addr, value in scenario.control:
        if kind == KIND_READ:
            value = next(read_values)
        control.append(f"{cycle:08x}{kind:01x}{addr:03x}{value:08x}")
    control.append(f"{END:08x}{0:012x}")
    intensity = [f"{cycle:08x}{int(first):01x}{data:016x}" for cycle, first, data in scenario.words]
    intensity.append(f"{END:08x}{0:017x}")
    beats = [f"{cycle:08x}{pack_lanes(counts, 12):096x}" for cycle, counts in scenario.beats]
    beats.append(f"{END:08x}{0:096x}")
    expected = [f"{cycle:08x}{pack_lanes(data, 16):0128x}" for cycle, data in result.out_beats]
    expected.append(f"{END:08x}{0:0128x}")

    os.makedirs(folder, exist_ok=True)
    paths = [write_file(folder, "control", control), write_file(folder, "intensity", intensity),
             write_file(folder, "beats", beats), write_file(folder, "expected", expected)]
    return [(path, len(lines)) for path, lines in zip(paths, (control, intensity, beats, expected))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="output folder")
    for path, lines in write(parser.parse_args().out):
        print(f"{path}: {lines} lines, {os.path.getsize(path)} bytes")


if __name__ == "__main__":
    main()
