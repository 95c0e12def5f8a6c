import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hacc_model import (ADDR_CTRL, ADDR_ID, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS, ADDR_STATUS, ADDR_WEIGHT,
                        BEATS_PER_BURST, HEIGHT,
                        LANES, WIDTH, ZONES, HaccModel, accumulate, burst_events,
                        frame_events, frame_to_words, match_frame, matching_cycles,
                        pack_lanes, round_offset, sad_table, unpack_lanes, weight_events,
                        weight_index, words_to_frame, CANDIDATES)

PERIOD = 4200
OVERHEAD = 40


def zone_number(zx, zy):
    return zy * 16 + zx


def candidate(dx, dy):
    return CANDIDATES.index((dy, dx))


def random_image(seed):
    return np.random.default_rng(seed).integers(0, 256, (HEIGHT, WIDTH), dtype=np.uint8)


def shift_image(image, dx, dy):
    """Image whose pixel (x, y) is image(x + dx, y + dy), with 0 outside like the padding."""
    padded = np.zeros((HEIGHT + 6, WIDTH + 6), dtype=np.uint8)
    padded[3:3 + HEIGHT, 3:3 + WIDTH] = image
    return padded[3 + dy:3 + dy + HEIGHT, 3 + dx:3 + dx + WIDTH].copy()


def random_counts(seed, beats=BEATS_PER_BURST):
    return np.random.default_rng(seed).integers(0, 4096, (beats, LANES))


def reference_sad(current, reference, zx, zy, dx, dy):
    total = 0
    for y in range(4 * zy, 4 * zy + 4):
        for x in range(4 * zx, 4 * zx + 4):
            rx, ry = x + dx, y + dy
            value = int(reference[ry, rx]) if 0 <= rx < WIDTH and 0 <= ry < HEIGHT else 0
            total += abs(int(current[y, x]) - value)
    return total


def outputs_by_burst(result):
    """Out beats grouped by burst, as arrays (beats, 32)."""
    groups = []
    for burst in result.bursts:
        first = burst.first_edge + 6
        beats = [data for edge, data in result.out_beats
                 if first <= edge <= burst.last_edge + 6]
        groups.append(np.array(beats))
    return groups


class Scenario:
    """Regular stream: frame k completes near PERIOD * (k + 1), burst k 300 edges after frame k+1."""

    def __init__(self, table=None, enable_edge=10):
        self.events = weight_events(0, table if table is not None else [255] * 16)
        self.events.append((enable_edge, "write", ADDR_CTRL, 1))

    def frame(self, edge, image):
        self.events += frame_events(edge, image)
        return edge + 255

    def burst(self, edge, counts, beats=BEATS_PER_BURST):
        self.events += burst_events(edge, counts, beats)
        return edge + beats - 1

    def run(self, until, **options):
        options.setdefault("set_overhead", OVERHEAD)
        model = HaccModel(**options)
        return model, model.run(self.events, until=until)


# MATCHING
class MatchingTest(unittest.TestCase):

    def test_sad_against_direct_sum(self):
        current, reference = random_image(1), random_image(2)
        table = sad_table(current, reference)
        for zx, zy in [(0, 0), (15, 0), (0, 7), (15, 7), (7, 3), (1, 6)]:
            for dy in range(-3, 4):
                for dx in range(-3, 4):
                    self.assertEqual(table[candidate(dx, dy), zone_number(zx, zy)],
                                     reference_sad(current, reference, zx, zy, dx, dy))

    def test_zero_padding_at_every_edge(self):
        flat = np.full((HEIGHT, WIDTH), 10, dtype=np.uint8)
        table = sad_table(flat, flat)

        # pixels that fall outside the frame read 0, so each costs 10
        self.assertEqual(table[candidate(-1, 0), zone_number(0, 3)], 40)
        self.assertEqual(table[candidate(-3, 0), zone_number(0, 3)], 120)
        self.assertEqual(table[candidate(2, 0), zone_number(15, 3)], 80)
        self.assertEqual(table[candidate(0, -2), zone_number(6, 0)], 80)
        self.assertEqual(table[candidate(0, 3), zone_number(6, 7)], 120)
        self.assertEqual(table[candidate(-3, -3), zone_number(0, 0)], 150)
        self.assertEqual(table[candidate(3, 3), zone_number(15, 7)], 150)
        self.assertEqual(table[candidate(3, -3), zone_number(15, 0)], 150)
        self.assertEqual(table[candidate(-3, 3), zone_number(0, 7)], 150)
        self.assertEqual(table[candidate(3, 3), zone_number(7, 3)], 0)
        self.assertEqual(table[candidate(1, 0), zone_number(14, 3)], 0)

        # padding makes the edge zones pick (0, 0) even for a flat frame
        for zone, match in enumerate(match_frame(flat, flat)):
            self.assertEqual((match.dx, match.dy, match.sad), (0, 0, 0), zone)

    def test_padding_beats_a_bright_border(self):
        current = np.zeros((HEIGHT, WIDTH), dtype=np.uint8)
        reference = np.full((HEIGHT, WIDTH), 200, dtype=np.uint8)

        # a dark zone at the west edge matches the zero padding best
        match = match_frame(current, reference)[zone_number(0, 3)]
        self.assertEqual((match.dx, match.sad), (-3, 4 * 200))
        match = match_frame(current, reference)[zone_number(0, 0)]
        self.assertEqual((match.dx, match.dy, match.sad), (-3, -3, 200))

    def test_tie_goes_to_smallest_distance(self):
        rows = np.arange(HEIGHT, dtype=np.uint8)[:, None] * 5
        current = np.repeat(rows, WIDTH, axis=1)
        reference = np.roll(current, 1, axis=0)

        # every dx ties at dy = +1 in an interior zone
        match = match_frame(current, reference)[zone_number(6, 3)]
        self.assertEqual((match.dx, match.dy, match.sad), (0, 1, 0))

    def test_tie_goes_to_raster_order(self):
        rows = (np.arange(HEIGHT) % 2 * 100).astype(np.uint8)[:, None]
        current = np.repeat(rows, WIDTH, axis=1)
        reference = np.roll(current, 1, axis=0)

        # dy = -3, -1, 1, 3 all match, distance picks dy = +-1, raster order dy = -1
        match = match_frame(current, reference)[zone_number(6, 3)]
        self.assertEqual((match.dx, match.dy, match.sad), (0, -1, 0))

        columns = (np.arange(WIDTH) % 2 * 100).astype(np.uint8)[None, :]
        current = np.repeat(columns, HEIGHT, axis=0)
        reference = np.roll(current, 1, axis=1)
        match = match_frame(current, reference)[zone_number(6, 3)]
        self.assertEqual((match.dx, match.dy, match.sad), (-1, 0, 0))

    def test_offset_rounding(self):
        self.assertEqual([round_offset(delta) for delta in range(-3, 4)], [-1, -1, 0, 0, 0, 1, 1])

        reference = random_image(3)
        for shift, offset in [(2, 1), (1, 0), (-2, -1), (-1, 0), (3, 1), (-3, -1)]:
            current = shift_image(reference, shift, 0)
            match = match_frame(current, reference)[zone_number(7, 3)]
            self.assertEqual((match.dx, match.ox), (shift, offset))
            self.assertEqual(match.source, zone_number(7 + offset, 3))
            current = shift_image(reference, 0, shift)
            match = match_frame(current, reference)[zone_number(7, 3)]
            self.assertEqual((match.dy, match.oy), (shift, offset))
            self.assertEqual(match.source, zone_number(7, 3 + offset))

    def test_source_outside_grid(self):
        reference = random_image(4)
        current = shift_image(reference, 2, 0)
        matches = match_frame(current, reference)
        self.assertEqual((matches[zone_number(7, 2)].source_valid,
                          matches[zone_number(7, 2)].source), (1, zone_number(8, 2)))
        self.assertEqual((matches[zone_number(14, 2)].dx, matches[zone_number(14, 2)].source_valid),
                         (2, 1))

        # zone 15 matches x 64..65 of the padding
        east = matches[zone_number(15, 2)]
        self.assertEqual((east.dx, east.ox, east.sad, east.source_valid, east.source), (2, 1, 0, 0, 0))
        current = shift_image(reference, 0, -3)
        north = match_frame(current, reference)[zone_number(4, 0)]
        self.assertEqual((north.dy, north.oy, north.source_valid, north.source), (-3, -1, 0, 0))

    def test_weight_index(self):
        self.assertEqual([weight_index(sad) for sad in (0, 255, 256, 511, 512, 3839, 3840, 4080)],
                         [0, 0, 1, 1, 2, 14, 15, 15])


# DATAPATH
class DatapathTest(unittest.TestCase):

    def test_truncation(self):
        self.assertEqual(int(accumulate(128, 255, 0)), 127)
        self.assertEqual(int(accumulate(1, 128, 0)), 0)
        self.assertEqual(int(accumulate(1, 255, 0)), 0)
        self.assertEqual(int(accumulate(256, 255, 3)), 258)
        self.assertEqual(int(accumulate(65535, 255, 0)), 65279)

    def test_saturation(self):
        self.assertEqual(int(accumulate(65535, 255, 4095)), 65535)
        self.assertEqual(int(accumulate(65535, 255, 256)), 65535)
        self.assertEqual(int(accumulate(65535, 255, 255)), 65534)
        self.assertEqual(int(accumulate(65535, 255, 257)), 65535)

    def test_zero_weight(self):
        self.assertEqual(int(accumulate(65535, 0, 17)), 17)
        self.assertEqual(int(accumulate(0, 255, 4095)), 4095)

    def test_packing(self):
        counts = list(range(4064, 4096))
        self.assertEqual(list(unpack_lanes(pack_lanes(counts, 12), 12)), counts)
        image = random_image(5)
        words = frame_to_words(image)
        self.assertEqual(words[9] & 0xFF, int(image[1, 8]))
        self.assertEqual(words[9] >> 56, int(image[1, 15]))
        self.assertTrue(np.array_equal(words_to_frame(words), image))


# SETS AND BURSTS
def regular_stream(frames, bursts, table=None, images=None, counts=None):
    """frames complete every PERIOD; burst k starts 300 edges after frame k+1 completes."""
    scenario = Scenario(table)
    images = images or [random_image(10)] * frames
    complete = []
    for tag in range(frames):
        complete.append(scenario.frame(PERIOD * (tag + 1) - 255, images[tag]))
    for tag in range(bursts):
        scenario.burst(complete[tag + 1] + 300, counts[tag] if counts else random_counts(100 + tag))
    return scenario, complete


class SetTest(unittest.TestCase):

    def test_first_frame_weight_zero(self):
        table = [200] * 16
        counts = [random_counts(20 + tag) for tag in range(3)]
        scenario, _ = regular_stream(4, 3, table, counts=counts)
        model, result = scenario.run(PERIOD * 6)
        outputs = outputs_by_burst(result)
        self.assertTrue(result.sets[0].zero)

        # burst 0 takes the zero set: set form, counts straight through
        self.assertEqual((result.bursts[0].form, result.bursts[0].event), ("set", None))
        self.assertTrue(np.array_equal(outputs[0], counts[0]))

        # burst 1 scales the whole previous burst by table[0]
        self.assertEqual(result.bursts[1].form, "set")
        self.assertTrue(np.array_equal(outputs[1], np.minimum(65535, outputs[0] * 200 // 256 + counts[1])))
        self.assertTrue(np.array_equal(outputs[2], np.minimum(65535, outputs[1] * 200 // 256 + counts[2])))
        self.assertEqual(result.counters["late_bursts"] + result.counters["noset_bursts"], 0)
        self.assertEqual((result.counters["frames"], result.counters["bursts"]), (4, 3))

    def test_burst_before_second_frame_has_no_set(self):
        scenario = Scenario()
        done = scenario.frame(100, random_image(1))
        scenario.burst(done + 300, random_counts(1))
        _, result = scenario.run(PERIOD)
        self.assertEqual((result.bursts[0].form, result.bursts[0].event), ("weight0", "noset"))
        self.assertEqual(result.counters["noset_bursts"], 1)

    def test_set_serves_one_burst(self):
        scenario = Scenario()
        first = scenario.frame(100, random_image(1))
        second = scenario.frame(first + 10, random_image(1))
        end = scenario.burst(second + 300, random_counts(1))
        scenario.burst(end + 50, random_counts(2))
        _, result = scenario.run(PERIOD)
        self.assertEqual([(burst.form, burst.event) for burst in result.bursts],
                         [("set", None), ("weight0", "noset")])

    def test_weight_lookup_and_source(self):
        reference = random_image(7)
        current = shift_image(reference, 2, 0)
        brighter = current.astype(np.int64) + 5 * (np.arange(WIDTH) // 4)
        current = np.minimum(255, brighter).astype(np.uint8)
        table = [16 * index + 1 for index in range(16)]
        scenario, _ = regular_stream(3, 2, table, images=[reference, current, current])
        _, result = scenario.run(PERIOD * 5)
        matches = result.sets[1].matches
        self.assertGreater(len({weight_index(match.sad) for match in matches}), 3)
        burst = result.bursts[1]
        for zone in range(ZONES):
            self.assertEqual(burst.weight[zone], table[weight_index(matches[zone].sad)])
            self.assertEqual(burst.source[zone], matches[zone].source)
            self.assertEqual(burst.source_valid[zone], bool(matches[zone].source_valid))
        self.assertEqual(burst.source[zone_number(3, 4)], zone_number(4, 4))

    def test_accumulate_from_shifted_source(self):
        reference = random_image(8)
        current = shift_image(reference, 2, 0)
        counts = [random_counts(30 + tag) for tag in range(2)]
        scenario, _ = regular_stream(3, 2, [255] * 16, images=[reference, current, current],
                                     counts=counts)
        _, result = scenario.run(PERIOD * 5)
        outputs = outputs_by_burst(result)
        burst = result.bursts[1]
        for zone in (0, 17, 46, 127):
            beats = slice(4 * zone, 4 * zone + 4)
            if burst.source_valid[zone]:
                source = burst.source[zone]
                previous = outputs[0][4 * source:4 * source + 4]
            else:
                previous = 0
            expected = np.minimum(65535, previous * burst.weight[zone] // 256 + counts[1][beats])
            self.assertTrue(np.array_equal(outputs[1][beats], expected), zone)
        self.assertFalse(burst.source_valid[zone_number(15, 1)])

    def test_weights_are_taken_during_matching(self):
        scenario, complete = regular_stream(4, 3, [200] * 16)
        scenario.events += weight_events(complete[2] + 100, [100] * 16)
        _, result = scenario.run(PERIOD * 6)

        # set 1 was complete before the table changed, set 2 looks up zone 0 before it
        self.assertEqual([int(burst.weight[5]) for burst in result.bursts], [0, 200, 100])
        self.assertEqual(int(result.bursts[2].weight[0]), 200)

    def test_late_set_boundary(self):
        # set 1 is taken from edge start + set_lag on
        for offset, form in [(-1, "weight0"), (0, "set"), (1, "set")]:
            scenario = Scenario()
            first = scenario.frame(100, random_image(1))
            second = scenario.frame(first + 10, random_image(2))
            third = scenario.frame(second + 10, random_image(3))
            model = HaccModel(set_overhead=OVERHEAD)
            start = second + 1
            scenario.burst(start + matching_cycles(7) + OVERHEAD + offset, random_counts(1))
            result = model.run(scenario.events, until=third + 8000)
            self.assertEqual(result.sets[1].start, start)
            self.assertEqual(result.bursts[0].form, form, offset)
            self.assertEqual(result.counters["late_bursts"], int(form == "weight0"))

    def test_late_burst_costs_two_bursts(self):
        # frame 3 comes early, so burst 2 starts while set 2 is still being matched
        scenario = Scenario([255] * 16)
        image = random_image(9)
        complete = [scenario.frame(PERIOD * (tag + 1) - 255, image) for tag in range(3)]
        complete.append(scenario.frame(complete[2] + 1000, image))
        complete += [scenario.frame(PERIOD * (tag + 1) - 255, image) for tag in range(4, 8)]
        for tag in range(6):
            scenario.burst(complete[tag + 1] + 300, random_counts(40 + tag))
        model, result = scenario.run(PERIOD * 9)

        summary = [(burst.form, burst.event) for burst in result.bursts]
        self.assertEqual(summary, [("set", None), ("set", None), ("weight0", "late"),
                                   ("weight0", "noset"), ("set", None), ("set", None)])
        self.assertEqual(result.sets[2].state, "abandoned")
        self.assertTrue(model.frames[3].skipped)
        self.assertNotIn(3, model.sets)

        # burst 3 finds set 4 being matched, which is not its own: no second abandon
        self.assertEqual(result.sets[3].tag, 4)
        self.assertLess(result.sets[3].start, result.bursts[3].first_edge)
        self.assertEqual(result.sets[3].state, "complete")
        self.assertEqual((result.counters["late_bursts"], result.counters["noset_bursts"]), (1, 1))
        self.assertTrue(result.bursts[4].weight.any())

    def test_several_pending_frames_match_newest(self):
        scenario = Scenario()
        edge = 100
        for tag in range(5):
            edge = scenario.frame(edge, random_image(tag)) + 20
        model, result = scenario.run(edge + 9000)
        self.assertEqual([motion.tag for motion in result.sets], [0, 1, 4])
        self.assertTrue(model.frames[2].skipped and model.frames[3].skipped)

        # set 0 can no longer be selected once frame 4 is complete, so frame 4 takes its half as soon
        # as the array is free, ahead of set 1's last store writes
        self.assertLess(result.sets[2].start, result.sets[1].complete_edge)
        self.assertTrue(result.sets[2].half != result.sets[1].half)

    def test_discard_runs_old_sets_with_weight_zero(self):
        # a short frame after set 2 is complete, before frame 3
        scenario = Scenario([255] * 16)
        image = random_image(11)
        complete = [scenario.frame(PERIOD * (tag + 1) - 255, image) for tag in range(3)]
        scenario.events += frame_events(complete[2] + 3700, image)[:100]
        complete += [scenario.frame(PERIOD * (tag + 1) - 255, image) for tag in range(3, 6)]
        for tag in range(5):
            scenario.burst(complete[tag + 1] + 300, random_counts(50 + tag))
        model, result = scenario.run(PERIOD * 8)

        summary = [(burst.form, burst.set_tag, burst.event) for burst in result.bursts]
        self.assertEqual(summary, [("set", 0, None), ("set", 1, None), ("weight0", 2, "noset"),
                                   ("set", 3, None), ("set", 4, None)])
        self.assertEqual(model.sets[2].state, "complete")
        self.assertFalse(model.sets[2].valid)
        self.assertTrue(model.sets[3].zero)
        self.assertFalse(result.bursts[3].weight.any())
        self.assertTrue(result.bursts[4].weight.any())
        self.assertEqual(result.counters["short_frames"], 1)
        self.assertEqual(model.read(ADDR_IRQ_STATUS) & 8, 8)

    def test_discard_during_matching(self):
        # the short frame ends while set 2 is being matched: that matching is abandoned
        scenario = Scenario([255] * 16)
        image = random_image(12)
        complete = [scenario.frame(PERIOD * (tag + 1) - 255, image) for tag in range(3)]
        scenario.events += frame_events(complete[2] + 100, image)[:10]
        complete.append(scenario.frame(complete[2] + 400, image))
        complete += [scenario.frame(PERIOD * (tag + 1) - 255, image) for tag in range(4, 6)]
        for tag in range(5):
            scenario.burst(complete[tag + 1] + 300, random_counts(60 + tag))
        model, result = scenario.run(PERIOD * 8)
        self.assertEqual(model.sets[2].state, "abandoned")
        self.assertEqual([(burst.form, burst.event) for burst in result.bursts],
                         [("set", None), ("set", None), ("weight0", "noset"), ("set", None),
                          ("set", None)])
        self.assertTrue(model.sets[3].zero)
        self.assertEqual(model.sets[4].start, complete[4] + 1)

    def test_words_before_first_marker_are_dropped(self):
        scenario = Scenario()
        image = random_image(13)
        scenario.events += [(50 + index, "word", False, 0xFFFF) for index in range(300)]
        scenario.frame(400, image)
        scenario.events += [(700 + index, "word", False, 0) for index in range(30)]
        model, result = scenario.run(2000)
        self.assertEqual(result.counters["frames"], 1)
        self.assertTrue(np.array_equal(model.frames[0].image, image))

    def test_short_frame_restarts_at_marker(self):
        scenario = Scenario()
        first, second = random_image(14), random_image(15)
        scenario.events += frame_events(100, first)[:255]
        scenario.frame(400, second)
        model, result = scenario.run(2000)
        self.assertEqual((result.counters["short_frames"], result.counters["frames"]), (1, 1))
        self.assertTrue(np.array_equal(model.frames[0].image, second))
        self.assertFalse(model.frames[0].has_reference)


class BurstTest(unittest.TestCase):

    def run_bursts(self, plan, table=None):
        """plan: list of (start edge, beats); frames complete well before."""
        scenario = Scenario(table or [255] * 16)
        first = scenario.frame(100, random_image(1))
        scenario.frame(first + 10, random_image(1))
        counts = []
        for index, (start, beats) in enumerate(plan):
            counts.append(random_counts(70 + index, beats))
            scenario.burst(start, counts[-1], beats)
        model, result = scenario.run(plan[-1][0] + plan[-1][1] + 100)
        return model, result, counts

    def test_short_burst_invalidates_its_bank(self):
        start = 1000
        model, result, counts = self.run_bursts([(start, 512), (start + 600, 300), (start + 1000, 512),
                                                 (start + 1600, 512)])
        self.assertEqual([burst.read_valid for burst in result.bursts], [False, True, False, True])
        self.assertEqual([burst.write_bank for burst in result.bursts], [0, 1, 0, 1])
        self.assertEqual((result.counters["short_bursts"], result.counters["bursts"]), (1, 3))
        outputs = outputs_by_burst(result)
        self.assertTrue(np.array_equal(outputs[2], counts[2]))
        self.assertEqual(model.read(ADDR_IRQ_STATUS) & 2, 2)

    def test_gap_of_seven_continues_the_burst(self):
        start = 1000
        _, result, _ = self.run_bursts([(start, 256), (start + 256 + 7, 256)])
        self.assertEqual(len(result.bursts), 1)
        self.assertEqual(result.bursts[0].beats, 512)
        _, result, _ = self.run_bursts([(start, 256), (start + 256 + 8, 256)])
        self.assertEqual([burst.beats for burst in result.bursts], [256, 256])
        self.assertEqual(result.counters["short_bursts"], 2)

    def test_beat_over_512th(self):
        start = 1000
        _, result, _ = self.run_bursts([(start, 520), (start + 524, 40), (start + 600, 512)])
        self.assertEqual([burst.beats for burst in result.bursts], [512, 512])
        self.assertTrue(result.bursts[0].overrun)
        self.assertEqual(result.counters["overrun_bursts"], 1)
        self.assertEqual(result.counters["bursts"], 2)
        self.assertEqual(len(result.out_beats), 1024)
        self.assertEqual(result.bursts[1].first_edge, start + 600)

    def test_rearm_needs_eight_idle_edges(self):
        start = 1000
        _, result, _ = self.run_bursts([(start, 520), (start + 527, 10), (start + 545, 512)])
        self.assertEqual([burst.first_edge for burst in result.bursts], [start, start + 545])
        _, result, _ = self.run_bursts([(start, 520), (start + 528, 10), (start + 550, 512)])
        self.assertEqual([burst.first_edge for burst in result.bursts], [start, start + 528, start + 550])
        self.assertEqual(result.counters["overrun_bursts"], 1)

    def test_latency(self):
        start = 1000
        _, result, counts = self.run_bursts([(start, 512)])
        self.assertEqual(result.out_beats[0][0], start + 6)
        self.assertEqual(result.out_beats[-1][0], start + 511 + 6)

    def test_arming_after_enable(self):
        scenario = Scenario(enable_edge=1000)
        scenario.burst(990, random_counts(1), 30)
        scenario.burst(1030, random_counts(2), 20)
        _, result = scenario.run(2000)

        # beats up to edge 1019 are dropped, and 1020..1029 is the gap
        self.assertEqual(len(result.bursts), 1)
        self.assertEqual((result.bursts[0].first_edge, result.bursts[0].beats), (1030, 20))

        # the gap may include the enable edge itself
        for first, taken in [(1007, False), (1008, True)]:
            scenario = Scenario(enable_edge=1000)
            scenario.burst(first, random_counts(1), 20)
            _, result = scenario.run(2000)
            self.assertEqual(len(result.bursts), int(taken), first)

    def test_disable_drops_beats(self):
        scenario = Scenario()
        scenario.burst(1000, random_counts(1), 512)
        scenario.events.append((1100, "write", ADDR_CTRL, 0))
        _, result = scenario.run(3000)
        self.assertEqual(result.bursts[0].beats, 100)
        self.assertEqual(result.out_beats[-1][0], 1099 + 6)
        self.assertEqual(result.counters["short_bursts"], 1)

    def test_reset_in_mid_stream(self):
        scenario = Scenario([255] * 16)
        image = random_image(16)
        complete = [scenario.frame(PERIOD * (tag + 1) - 255, image) for tag in range(3)]
        scenario.burst(complete[1] + 300, random_counts(80))
        start = complete[2] + 300
        scenario.burst(start, random_counts(81))
        scenario.events += [(start + 200, "reset", True), (start + 230, "reset", False)]
        scenario.events += weight_events(start + 300, [128] * 16)
        scenario.events.append((start + 310, "write", ADDR_CTRL, 1))

        # words before the marker are dropped, bursts restart after a gap
        words = frame_events(start + 400, image)
        scenario.events += words[100:]
        complete = [scenario.frame(start + 400 + PERIOD * (tag + 1), image) for tag in range(3)]
        for tag in range(2):
            scenario.burst(complete[tag + 1] + 300, random_counts(90 + tag))
        model, result = scenario.run(complete[-1] + 2000)

        self.assertEqual(len([edge for edge, _ in result.out_beats if start <= edge - 6 < start + 512]), 194)
        self.assertEqual(result.bursts[1].end_edge, start + 200)
        self.assertTrue(result.bursts[1].lost_to_reset)
        self.assertEqual([(burst.form, burst.set_tag) for burst in result.bursts[2:]],
                         [("set", 0), ("set", 1)])
        self.assertEqual(result.counters["frames"], 3)
        self.assertEqual(result.counters["bursts"], 2)
        self.assertEqual(model.read(ADDR_WEIGHT), 128)
        self.assertEqual(result.bursts[3].weight[0], 128)
        self.assertFalse(result.bursts[3].read_valid is False)

    def test_enable_starts_afresh(self):
        scenario, complete = regular_stream(3, 2)
        restart = complete[2] + 2000
        scenario.events += [(restart, "write", ADDR_CTRL, 0), (restart + 50, "write", ADDR_CTRL, 1)]
        again = [scenario.frame(restart + 500 + PERIOD * tag, random_image(10)) for tag in range(3)]
        for tag in range(2):
            scenario.burst(again[tag + 1] + 300, random_counts(120 + tag))
        model, result = scenario.run(again[-1] + 2000)

        # tags restart at 0, the first burst reads an invalid bank, counters keep counting
        self.assertEqual([(burst.set_tag, burst.form, burst.read_valid) for burst in result.bursts],
                         [(0, "set", False), (1, "set", True), (0, "set", False), (1, "set", True)])
        self.assertEqual([frame.tag for frame in result.frames], [0, 1, 2, 0, 1, 2])
        self.assertTrue(result.sets[3].zero and result.sets[3].start > restart)
        self.assertEqual((result.counters["frames"], result.counters["bursts"]), (6, 4))
        self.assertEqual(result.bursts[2].write_bank, 0)

    def test_disable_abandons_matching(self):
        scenario, complete = regular_stream(2, 0)
        scenario.events += [(complete[1] + 1000, "write", ADDR_CTRL, 0)]
        model, result = scenario.run(complete[1] + 9000)
        self.assertEqual(result.sets[1].state, "abandoned")

    def test_counters_saturate_and_clear(self):
        model = HaccModel()
        model.counters["short_frames"] = 0xFFFE
        events = [(10, "write", ADDR_CTRL, 1)]
        events += [(100 + 10 * index, "word", True, 0) for index in range(4)]
        events += [(200, "read", 0x030), (300, "write", 0x030, 0), (301, "read", 0x030)]
        result = model.run(events)
        self.assertEqual(result.reads, [(200, 0x030, 0xFFFF), (301, 0x030, 0)])


# REQUESTS THAT MEET
class MeetingTest(unittest.TestCase):

    def short_burst(self, extra):
        """One-beat burst at edge 1000, which ends at 1009, with extra events."""
        scenario = Scenario()
        scenario.burst(1000, random_counts(3), 1)
        scenario.events += extra
        return scenario.run(1100)

    def test_clear_wins_over_increment(self):
        for clear, expected in [(1008, 1), (1009, 0), (1010, 0)]:
            _, result = self.short_burst([(clear, "write", 0x028, 0), (1050, "read", 0x028)])
            self.assertEqual(result.reads, [(1050, 0x028, expected)], clear)

        # an overrun is counted at the edge of the dropped beat, after a write on that edge in event order
        for clear, expected in [(1511, 1), (1512, 0)]:
            scenario = Scenario()
            scenario.burst(1000, random_counts(8, 513), 513)
            scenario.events += [(clear, "write", 0x02C, 0), (1600, "read", 0x02C)]
            _, result = scenario.run(1700)
            self.assertEqual(result.reads, [(1600, 0x02C, expected)], clear)

    def test_event_wins_over_irq_clear(self):
        for clear, expected in [(1008, 2), (1009, 2), (1010, 0)]:
            _, result = self.short_burst([(clear, "write", ADDR_IRQ_STATUS, 0xF),
                                          (1050, "read", ADDR_IRQ_STATUS)])
            self.assertEqual(result.reads, [(1050, ADDR_IRQ_STATUS, expected)], clear)

    def test_counter_holds_at_ceiling_and_clears(self):
        model = HaccModel()
        for name in ("short_bursts", "noset_bursts"):
            model.counters[name] = 0xFFFF
        events = [(10, "write", ADDR_CTRL, 1)]
        events += [(1000 + 20 * index, "beat", random_counts(index, 1)[0]) for index in range(3)]
        events += [(1200, "read", 0x024), (1200, "read", 0x028), (1300, "write", 0x028, 0),
                   (1301, "read", 0x028)]
        result = model.run(events)
        self.assertEqual(result.reads, [(1200, 0x024, 0xFFFF), (1200, 0x028, 0xFFFF), (1301, 0x028, 0)])

    def test_weight_write_on_lookup_edge(self):
        # identical frames give SAD 0 everywhere, so every zone looks up WEIGHT[0]
        for offset, zone_five in [(0, 255), (-1, 100)]:
            scenario, complete = regular_stream(3, 2)
            model = HaccModel(set_overhead=OVERHEAD)
            start = complete[1] + 1
            lookup = start + 6 * model.zone_cycles
            scenario.events.append((lookup + offset, "write", ADDR_WEIGHT, 100))
            result = model.run(scenario.events, until=PERIOD * 5)
            weights = result.sets[1].weights
            self.assertEqual(result.sets[1].start, start)
            self.assertEqual((weights[4], weights[5], weights[6]), (255, zone_five, 100), offset)
            self.assertEqual(int(result.bursts[1].weight[5]), zone_five)

    def test_enable_written_during_bist(self):
        scenario = Scenario()
        scenario.events += [(100, "write", ADDR_CTRL, 0), (200, "bist", True), (300, "write", ADDR_CTRL, 1),
                            (310, "read", ADDR_CTRL), (310, "read", ADDR_STATUS), (2000, "bist", False),
                            (2001, "read", ADDR_STATUS)]
        scenario.burst(400, random_counts(4), 20)
        scenario.events.append((500, "word", True, 0))
        scenario.burst(2008, random_counts(5), 20)
        scenario.frame(2100, random_image(6))
        model, result = scenario.run(3000)
        self.assertEqual(result.reads, [(310, ADDR_CTRL, 1), (310, ADDR_STATUS, 3), (2001, ADDR_STATUS, 1)])

        # beats are taken from the eighth idle edge after BIST ends, and the stream starts afresh
        self.assertEqual([(burst.first_edge, burst.beats) for burst in result.bursts], [(2008, 20)])
        self.assertIn((500, "intensity word while intensity_ready is low"), result.warnings)
        self.assertEqual([frame.tag for frame in result.frames], [0])

    def test_matching_waits_for_a_free_half(self):
        # frame 2 completes while the burst on zero set 0 reads one half and unused set 1 holds the other
        scenario = Scenario()
        first = scenario.frame(100, random_image(1))
        second = scenario.frame(first + 10, random_image(2))
        beats = random_counts(7)
        start = second + 2000
        scenario.events += [(start + 5 * index, "beat", beats[index]) for index in range(BEATS_PER_BURST)]
        third = scenario.frame(second + 3800, random_image(3))
        model, result = scenario.run(start + 8000)
        burst = result.bursts[0]
        self.assertEqual((burst.form, burst.set_tag), ("set", 0))
        self.assertEqual(result.sets[1].state, "complete")
        self.assertLess(third, burst.end_edge)
        self.assertEqual(result.sets[2].start, burst.end_edge)
        self.assertEqual(result.sets[2].half, result.sets[0].half)

    def test_write_during_core_reset_is_ignored(self):
        model = HaccModel()
        events = [(10, "write", ADDR_WEIGHT, 7), (100, "reset", True), (110, "write", ADDR_WEIGHT, 9),
                  (130, "reset", False), (140, "read", ADDR_WEIGHT)]
        result = model.run(events)
        self.assertEqual(result.reads, [(140, ADDR_WEIGHT, 0)])
        self.assertIn((110, "register write during core reset ignored"), result.warnings)


# BIST INTERRUPT
class BistInterruptTest(unittest.TestCase):

    def bist_run(self, extra, failed=True):
        """BIST from edge 100 to its end at edge 5300, with extra events."""
        model = HaccModel()
        result = model.run([(100, "bist", True), (5300, "bist", False, failed)] + extra)
        return model, result

    def test_identification(self):
        model = HaccModel()
        model.run([(10, "write", ADDR_ID, 0), (20, "read", ADDR_ID)])
        self.assertEqual(model.result.reads, [(20, ADDR_ID, 0x4843_0101)])

    def test_failing_run_sets_bits_0_and_4(self):
        _, result = self.bist_run([(5299, "read", ADDR_IRQ_STATUS), (5300, "read", ADDR_IRQ_STATUS)])
        self.assertEqual(result.reads, [(5299, ADDR_IRQ_STATUS, 0), (5300, ADDR_IRQ_STATUS, 0x11)])

    def test_passing_run_sets_bit_0_alone(self):
        _, result = self.bist_run([(5300, "read", ADDR_IRQ_STATUS)], failed=False)
        self.assertEqual(result.reads, [(5300, ADDR_IRQ_STATUS, 0x01)])

        # an end with no result given is a pass
        model = HaccModel()
        result = model.run([(100, "bist", True), (5300, "bist", False), (5400, "read", ADDR_IRQ_STATUS)])
        self.assertEqual(result.reads, [(5400, ADDR_IRQ_STATUS, 0x01)])

    def test_bit_4_of_an_earlier_run_stays_set(self):
        _, result = self.bist_run([(6000, "write", ADDR_IRQ_STATUS, 0x01), (7000, "bist", True),
                                   (12200, "bist", False, False), (12300, "read", ADDR_IRQ_STATUS)])
        self.assertEqual(result.reads, [(12300, ADDR_IRQ_STATUS, 0x11)])

    def test_write_one_clears_bit_4(self):
        _, result = self.bist_run([(5400, "write", ADDR_IRQ_STATUS, 0xFFFF_FFEF), (5401, "read", ADDR_IRQ_STATUS),
                                   (5500, "write", ADDR_IRQ_STATUS, 0x10), (5501, "read", ADDR_IRQ_STATUS)])
        self.assertEqual(result.reads, [(5401, ADDR_IRQ_STATUS, 0x10), (5501, ADDR_IRQ_STATUS, 0)])

    def test_end_wins_over_clear_on_its_edge(self):
        # bit 1 from a one-beat burst before BIST is cleared by the same write
        for clear, expected in [(5299, 0x11), (5300, 0x11), (5301, 0x01)]:
            _, result = self.bist_run([(10, "write", ADDR_CTRL, 1), (30, "beat", random_counts(2, 1)[0]),
                                       (80, "write", ADDR_CTRL, 0), (90, "read", ADDR_IRQ_STATUS),
                                       (clear, "write", ADDR_IRQ_STATUS, 0x12),
                                       (5400, "read", ADDR_IRQ_STATUS)])
            self.assertEqual(result.reads, [(90, ADDR_IRQ_STATUS, 0x02), (5400, ADDR_IRQ_STATUS, expected)], clear)

    def test_enable_bit_4(self):
        model, result = self.bist_run([(10, "write", ADDR_IRQ_ENABLE, 0xFFFF_FFF0), (20, "read", ADDR_IRQ_ENABLE),
                                       (5400, "write", ADDR_IRQ_STATUS, 0x01)])
        self.assertEqual(result.reads, [(20, ADDR_IRQ_ENABLE, 0x10)])
        self.assertTrue(model.irq())
        model.run([(5500, "write", ADDR_IRQ_ENABLE, 0x0F)])
        self.assertFalse(model.irq())
        model.run([(5600, "write", ADDR_IRQ_ENABLE, 0x1F), (5700, "write", ADDR_IRQ_STATUS, 0x10)])
        self.assertFalse(model.irq())

    def test_core_reset_during_run(self):
        # the first run leaves bits 0 and 4 set, the second is stopped by the reset and its planned end is ignored
        _, result = self.bist_run([(10, "write", ADDR_IRQ_ENABLE, 0x1F), (5400, "read", ADDR_IRQ_STATUS),
                                   (5400, "read", ADDR_IRQ_ENABLE), (6000, "bist", True),
                                   (7000, "reset", True), (7030, "reset", False),
                                   (7100, "read", ADDR_IRQ_STATUS), (7100, "read", ADDR_IRQ_ENABLE),
                                   (11200, "bist", False, True), (11300, "read", ADDR_IRQ_STATUS)])
        self.assertEqual(result.reads, [(5400, ADDR_IRQ_STATUS, 0x11), (5400, ADDR_IRQ_ENABLE, 0x1F),
                                        (7100, ADDR_IRQ_STATUS, 0), (7100, ADDR_IRQ_ENABLE, 0),
                                        (11300, ADDR_IRQ_STATUS, 0)])

    def test_second_start_is_masked(self):
        _, result = self.bist_run([(2000, "bist", True), (5300, "read", ADDR_IRQ_STATUS),
                                   (5350, "write", ADDR_IRQ_STATUS, 0x11), (5400, "bist", False, True),
                                   (5500, "read", ADDR_IRQ_STATUS)])
        self.assertEqual(result.reads, [(5300, ADDR_IRQ_STATUS, 0x11), (5500, ADDR_IRQ_STATUS, 0)])


# DIRECTED VECTORS
class VectorTest(unittest.TestCase):

    def test_scenario_is_independent_of_timing_choices(self):
        import gen_vectors
        scenario, end = gen_vectors.build()
        reference = gen_vectors.run_model(scenario, end)
        self.assertEqual(reference.warnings, [])
        outputs = [(edge, tuple(data)) for edge, data in reference.out_beats]
        reads = [value for _, _, value in reference.reads]
        for sad_elements, set_overhead, frame_lag, ahb_time in [(7, 0, 1, 5), (7, 63, 4, 200),
                                                                (9, 30, 2, 40), (10, 63, 1, 100),
                                                                (13, 0, 4, 200), (13, 63, 1, 5)]:
            result = gen_vectors.run_model(scenario, end, sad_elements, set_overhead, frame_lag,
                                           ahb_time)
            self.assertEqual([(edge, tuple(data)) for edge, data in result.out_beats], outputs)
            self.assertEqual([value for _, _, value in result.reads], reads)
            self.assertEqual(result.warnings, [])

    def test_scenario_covers_the_set_rules(self):
        import gen_vectors
        scenario, end = gen_vectors.build()
        result = gen_vectors.run_model(scenario, end)
        events = [burst.event for burst in result.bursts]
        self.assertEqual(events.count("late"), 1)
        self.assertEqual(events.count("noset"), 2)
        self.assertTrue(any(burst.overrun for burst in result.bursts))
        self.assertTrue(any(burst.lost_to_reset for burst in result.bursts))
        self.assertEqual(sum(burst.beats < 512 for burst in result.bursts), 2)

    def test_committed_files_are_current(self):
        import tempfile
        import gen_vectors
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        names = sorted(name for name in os.listdir(folder) if name.startswith(gen_vectors.PREFIX))
        self.assertEqual(len(names), 4)
        with tempfile.TemporaryDirectory() as scratch:
            gen_vectors.write(scratch)
            for name in names:
                with open(os.path.join(folder, name)) as old, open(os.path.join(scratch, name)) as new:
                    self.assertEqual(old.read(), new.read(), name)


if __name__ == "__main__":
    unittest.main()
