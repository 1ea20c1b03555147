# ----------------------------------------------------------------------------
# test_model.py : unit tests of the reference model
# ----------------------------------------------------------------------------

import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import vdec_model as vm  # noqa: E402

UNITY = (16,) * 6


def test_line(seed, noise=6):
    return gen_cases.image_line(random.Random(seed), 0, seed % 7, noise)


# the lifting equations written out once more, without the model's helpers
def inverse_level_direct(s, d):
    n = len(s)
    x = [0] * (2 * n + 1)
    for j in range(n):
        left = d[j - 1] if j > 0 else d[0]
        x[2 * j] = vm.sat16(s[j] - (left + d[j] + 2) // 4)
    x[2 * n] = x[2 * n - 2]
    for j in range(n):
        x[2 * j + 1] = vm.sat16(d[j] + (x[2 * j] + x[2 * j + 2]) // 2)
    return x[:2 * n]


class CodeStream(unittest.TestCase):

    def test_unity_round_trip_is_lossless(self):
        for seed in range(6):
            pixels = test_line(seed, noise=4 * seed)
            coefficients = vm.forward_transform(pixels)
            self.assertLessEqual(max(map(abs, coefficients)), 32767)
            self.assertEqual(vm.decode_line(vm.encode_line(pixels, UNITY), UNITY), pixels)

    def test_edges_round_trip(self):
        pixels = [0 if (x // 7) % 2 else 4095 for x in range(vm.LINE_PIXELS)]
        self.assertEqual(vm.decode_line(vm.encode_line(pixels, UNITY), UNITY), pixels)

    def test_band_layout(self):
        self.assertEqual(sum(vm.BAND_SIZES), vm.LINE_PIXELS)
        self.assertEqual([vm.band_of_group(g) for g in (0, 14, 15, 29, 30, 59, 60, 119, 120,
                                                         239, 240, 479)],
                         [0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5])

    def test_inverse_level_matches_equations(self):
        rng = random.Random(3)
        for n in (60, 120, 960):
            s = [rng.randint(-40000, 40000) for _ in range(n)]
            d = [rng.randint(-40000, 40000) for _ in range(n)]
            self.assertEqual(vm.inverse_level(s, d), inverse_level_direct(s, d))

    def test_forward_level_inverts(self):
        rng = random.Random(4)
        x = [rng.randint(-2048, 2047) for _ in range(240)]
        self.assertEqual(vm.inverse_level(*vm.forward_level(x)), x)

    def test_group_lengths(self):
        self.assertEqual([vm.group_bits(b) for b in (0, 1, 15)], [4, 12, 68])
        zeros = vm.encode_groups([0] * vm.LINE_PIXELS, [0] * vm.LINE_PIXELS)
        self.assertEqual(len(zeros), vm.GROUPS * 4 // 8)
        widest = vm.encode_groups([32767] * vm.LINE_PIXELS, [1] * vm.LINE_PIXELS)
        self.assertEqual(len(widest), vm.MAX_SLICE_BYTES)

    def test_group_bits_by_hand(self):
        magnitudes = [0] * vm.LINE_PIXELS
        signs = [0] * vm.LINE_PIXELS
        magnitudes[0:4] = [5, 0, 3, 1]
        signs[0:4] = [1, 0, 0, 1]
        data = vm.encode_groups(magnitudes, signs)

        # b = 3, then 101 000 011 001, then signs 1001, then b = 0 for group 1
        self.assertEqual(data[:3].hex(), "3a1990")
        coefficients, bits = vm.decode_coefficients(data, UNITY)
        self.assertEqual(coefficients[:4], [-5, 0, 3, -1])
        self.assertEqual(bits, 20 + 479 * 4)

    def test_nibble_order(self):
        magnitudes = [0] * vm.LINE_PIXELS
        magnitudes[4] = 1
        data = vm.encode_groups(magnitudes, [0] * vm.LINE_PIXELS)

        # group 0 is the high nibble of byte 0, and group 1 starts in its low nibble
        self.assertEqual(data[:3].hex(), "018000")

    def test_quantizer(self):
        for gain in (1, 7, 16, 20, 24, 255):
            for value in range(-3000, 3001, 37):
                magnitude, sign = vm.quantize(value, gain)
                decoded = vm.dequantize(magnitude, sign, gain)
                best = min(abs(((m * gain) >> 4) - abs(value)) for m in range(min(magnitude + 3, 32768)))
                self.assertEqual(abs(abs(decoded) - abs(value)), best)
                self.assertLessEqual(magnitude.bit_length(), 15)

    def test_dequantizer_saturates(self):
        self.assertEqual(vm.dequantize(32767, 0, 255), 32767)
        self.assertEqual(vm.dequantize(32767, 1, 255), -32768)
        self.assertEqual(vm.dequantize(32767, 1, 16), -32767)
        self.assertEqual(vm.dequantize(17, 0, 1), 1)

    def test_lossy_gains_stay_close(self):
        gains = (16, 16, 16, 16, 20, 24)
        pixels = test_line(1, noise=8)
        decoded = vm.decode_line(vm.encode_line(pixels, gains), gains)
        self.assertLessEqual(max(abs(a - b) for a, b in zip(pixels, decoded)), 8)

    def test_saturating_line_clamps_without_white_pairs(self):
        gains = (16, 16, 16, 16, 20, 40)
        data = gen_cases.saturating_line(random.Random(1), gains)
        pixels = vm.decode_line(data, gains)
        self.assertIn(4095, pixels)
        self.assertIn(0, pixels)
        self.assertNotIn(0xFFFFFF, vm.pixel_pairs(pixels))


class Frames(unittest.TestCase):

    def fragment(self, **changes):
        fields = dict(line=7, offset=64, slice_length=200, data=bytes(range(136)),
                      timestamp=0x89ABCDEF, stream_id=0x0102030405060708, last=True)
        fields.update(changes)
        return vm.Fragment(**fields)

    def test_field_offsets(self):
        frame = vm.build_frame(self.fragment())
        self.assertEqual(frame[12:14], b"\x22\xf0")
        self.assertEqual(frame[14], 0x03)
        self.assertEqual(frame[15], 0x81)
        self.assertEqual(frame[18:26].hex(), "0102030405060708")
        self.assertEqual(frame[26:30].hex(), "89abcdef")
        self.assertEqual(int.from_bytes(frame[34:36], "big"), 144)
        self.assertEqual(frame[38:46].hex(), "0007" "0040" "00c8" "0001")
        self.assertEqual(frame[46:48], b"\x00\x01")
        self.assertEqual(len(frame), 46 + 136)

    def test_tag_moves_fields(self):
        plain = vm.build_frame(self.fragment())
        tagged = vm.build_frame(self.fragment(vlan=0x6002))
        self.assertEqual(tagged[12:16].hex(), "81006002")
        self.assertEqual(tagged[16:], plain[12:])

    def test_parse(self):
        for vlan in (None, 0x6002):
            parsed = vm.parse_frame(vm.build_frame(self.fragment(vlan=vlan)),
                                    0x0102030405060708, 10)
            self.assertEqual(parsed.kind, "fragment")
            self.assertEqual((parsed.line, parsed.offset, parsed.slice_length), (7, 64, 200))
            self.assertFalse(parsed.bad_header or parsed.short)
            self.assertEqual(parsed.header_end, 46 if vlan is None else 50)

    def test_filter_and_faults(self):
        stream = 0x0102030405060708
        cases = [
            (self.fragment(stream_id=stream + 1), "foreign"),
            (self.fragment(subtype=0x02), "foreign"),
            (self.fragment(sv=0), "foreign"),
            (self.fragment(version=1), "foreign"),
            (self.fragment(ethertype=0x0800), "foreign"),
        ]
        for fragment, kind in cases:
            self.assertEqual(vm.parse_frame(vm.build_frame(fragment), stream, 10).kind, kind)
        bad = [
            self.fragment(offset=32),
            self.fragment(line=10),
            self.fragment(slice_length=150),
            self.fragment(slice_length=0),
            self.fragment(slice_length=4081),
            self.fragment(last=False, slice_length=400),
            self.fragment(stream_data_length=8),
        ]
        for fragment in bad:
            self.assertTrue(vm.parse_frame(vm.build_frame(fragment), stream, 10).bad_header)
        short = vm.parse_frame(vm.build_frame(self.fragment(cut=100)), stream, 10)
        self.assertTrue(short.short and not short.bad_header)

    def test_padding_and_beats(self):
        frame = vm.build_frame(self.fragment(offset=192, data=b"\x11", slice_length=193))
        self.assertEqual(len(frame), vm.MIN_FRAME)
        frame = vm.build_frame(self.fragment(data=bytes(137), slice_length=201))
        beats = vm.frame_beats(frame)
        self.assertEqual(len(beats), (len(frame) + 3) // 4)
        self.assertEqual(beats[-1] >> 32, 0x10 | 0x7)
        self.assertEqual(beats[0] >> 32, 0xF)
        self.assertEqual(beats[0] & 0xFF, 0x91)

    def test_split_slice(self):
        fragments = vm.split_slice(3, bytes(1488), 0, 1)
        self.assertEqual([(f.offset, len(f.data), f.last) for f in fragments],
                         [(0, 768, False), (768, 720, True)])
        fragments = vm.split_slice(3, bytes(4080), 0, 1, pieces=2)
        self.assertEqual([len(f.data) for f in fragments], [1408, 1408, 1264])

    def test_wire_time(self):
        self.assertEqual(vm.wire_cycles(1476), 900)


class Time(unittest.TestCase):

    def test_gptp_mapping(self):
        self.assertEqual(vm.ptp_time(0), vm.PTP_BASE)
        self.assertEqual(vm.ptp_time(3), vm.PTP_BASE + 40)
        for cycle in (0, 1, 2, 4915, 4916, 10000):
            self.assertEqual(vm.cycle_at(vm.ptp_time(cycle)), cycle)

    def test_low_word_wraps_early(self):
        self.assertLess(vm.ptp_time(4915) & 0xFFFFFFFF, 0xFFFFFFFF)
        self.assertLess(vm.ptp_time(4916) & 0xFFFFFFFF, 0x100)

    def test_extension(self):
        now = vm.ptp_time(4900)
        later = vm.ptp_time(6000)
        self.assertEqual(vm.extend_timestamp(later & 0xFFFFFFFF, now), later)
        earlier = now - 70000
        self.assertEqual(vm.extend_timestamp(earlier & 0xFFFFFFFF, now), earlier)

    def test_period_update_rounds_toward_zero(self):
        self.assertEqual(vm.toward_zero_eighth(15), 1)
        self.assertEqual(vm.toward_zero_eighth(-15), -1)


class Pacer(unittest.TestCase):

    def simulation(self, **changes):
        fields = dict(stream_id=1, active_lines=12, lead_limit=24000, window=2000)
        fields.update(changes)
        return vm.Simulation(vm.Config(**fields), [])

    def hold(self, simulation, line, time=None, usable=True):
        slot = next(s for s in simulation.slots if not s.valid)
        slot.open(line, 64)
        if time is not None:
            simulation.timestamps[line] = (time, usable)

    def test_clamped_timestamp_is_counted_and_used_last(self):
        simulation = self.simulation(pres_offset=500)
        self.hold(simulation, 0)
        now = vm.ptp_time(100)
        simulation.timestamp(100, 0, 1, 0, (now + 10 ** 6) & 0xFFFFFFFF, 90)
        clamped = vm.ptp_time(90) + 24000 + 500
        self.assertEqual(simulation.timestamps[0], (clamped, False))
        self.assertEqual(simulation.counts["ts_lead"], 1)
        self.assertEqual(simulation.presentation(), (clamped, "clamped"))

        # a prediction comes first, and so does a derived time
        simulation.prediction = clamped - 7000
        self.assertEqual(simulation.presentation(), (clamped - 7000, "predicted"))
        simulation.prediction = None
        simulation.period = 16000
        self.hold(simulation, 2, clamped + 40000)
        self.assertEqual(simulation.presentation(), (clamped + 8000, "derived"))

    def test_derived_time_is_kept_until_the_release(self):
        simulation = self.simulation()
        self.hold(simulation, 1, 50000)
        self.assertEqual(simulation.presentation(), (50000, "derived"))
        simulation.slots[0].valid = False
        simulation.period = 16000
        self.assertEqual(simulation.presentation(), (50000, "derived"))

    def test_derived_time_takes_a_decoded_line_too(self):
        simulation = self.simulation()
        simulation.period = 16000
        self.hold(simulation, 4, 90000)
        simulation.banks[0] = ("decoded", 3, [], 0, 0)
        simulation.timestamps[3] = (80000, True)
        self.assertEqual(simulation.presentation(), (80000 - 3 * 16000, "derived"))

        # a decoded line alone gives the time, one of the next frame does not
        simulation = self.simulation()
        simulation.next_line = 5
        simulation.banks[1] = ("decoded", 1, [], 0, 0)
        simulation.timestamps[1] = (30000, True)
        self.assertEqual(simulation.presentation(), (None, None))
        simulation.banks[0] = ("decoded", 6, [], 0, 0)
        simulation.timestamps[6] = (70000, True)
        self.assertEqual(simulation.presentation(), (70000, "derived"))

    def test_run_agrees_pairwise(self):
        simulation = self.simulation()
        for time in (100000, 113000, 127500):
            simulation.extend_run(time)
        self.assertEqual(simulation.run_count, 3)

        # 13,000, 14,500 and 16,000 ns agree pair by pair but not all three
        self.assertTrue(simulation.reacquires(143500))
        self.assertFalse(simulation.reacquires(145600))

    def test_run_restarts(self):
        simulation = self.simulation()
        for time in (100000, 116000, 140000):
            simulation.extend_run(time)
        self.assertEqual(simulation.run_count, 2)
        simulation.extend_run(140000 + (1 << 24))
        self.assertEqual(simulation.run_count, 1)
        simulation.extend_run(100000)
        self.assertEqual(simulation.run_count, 1)

    def test_prediction_dropped_after_four_lost_lines(self):
        simulation = self.simulation()
        simulation.next_line = 2
        simulation.period = 16000
        simulation.prediction = vm.ptp_time(1000)
        for lost in range(1, 6):
            simulation.release(simulation.wake())
            self.assertEqual(simulation.lost_run, min(lost, 4))
            self.assertEqual(simulation.prediction is None, lost >= 4)
            if lost == 4:
                self.hold(simulation, 7, vm.ptp_time(9000))
        self.assertEqual(simulation.releases[-1].time, vm.ptp_time(9000) - 16000)
        self.assertEqual(simulation.period, 16000)

    def test_period_pairs_stay_in_one_frame(self):
        simulation = self.simulation(active_lines=4)

        # lines 3 and 0 are 40,000 ns apart across the blanking
        spacings = (0, 16000, 16000, 16000, 40000, 16000)
        time = vm.ptp_time(1000)
        for index, spacing in enumerate(spacings):
            time += spacing
            self.hold(simulation, index % 4, time)
            simulation.release(simulation.wake())
        self.assertEqual([r.line for r in simulation.releases], [0, 1, 2, 3, 0, 1])
        self.assertEqual(simulation.period, 16000)

    def test_seed_needs_a_spacing_that_fits(self):
        simulation = self.simulation()
        for index, time in enumerate((200000, 150000)):
            self.hold(simulation, index, time)
            simulation.release(simulation.wake())
        self.assertIsNone(simulation.period)

    def test_update_needs_a_spacing_that_fits(self):
        simulation = self.simulation(lead_limit=20000000, window=(1 << 24) - 1)
        spacings = (0, 15000, 15000, -1000000, 1 << 24)
        time = vm.ptp_time(100000)
        for index, spacing in enumerate(spacings):
            time += spacing
            self.hold(simulation, index, time)
            simulation.release(simulation.wake())
            self.assertEqual(simulation.period, 15000 if index else None)
        kinds = [entry[4] for entry in simulation.log if entry[1] == "release"]
        self.assertEqual(kinds, ["own"] * 5)


class Restart(unittest.TestCase):

    LATENCY = vm.Latency()

    def config(self, stream_id=1, lines=8):
        return vm.Config(stream_id, lines, window=2000)

    # flat slices, so each line's pixels tell its stream apart
    def fragments(self, line, level, time_cycle, stream_id=1, pieces=1):
        data = vm.encode_line([level] * vm.LINE_PIXELS, UNITY)
        timestamp = vm.ptp_time(time_cycle) & 0xFFFFFFFF
        return vm.split_slice(line, data, timestamp, stream_id, pieces)

    def send(self, *lines, pieces=1):
        frames = []
        for ready, line, level, time_cycle, stream_id in lines:
            for fragment in self.fragments(line, level, time_cycle, stream_id, pieces):
                frames.append((ready, vm.build_frame(fragment)))
        return frames

    # restarts given by their cycle R
    def simulate(self, frames, restarts, config=None):
        restarts = [(cycle - self.LATENCY.restart, new) for cycle, new in restarts]
        simulation = vm.Simulation(config or self.config(), frames, self.LATENCY, restarts)
        return simulation.run()

    def kinds(self, simulation):
        return [(r.line, r.repeat, r.zero, r.sof, r.pixels[0]) for r in simulation.releases]

    # Stream A sends lines 0 to 2 of 8 and stops, and the pacer sends four
    # repeats and waits for line 7 in mid-frame.
    def stopped_stream(self):
        return self.send(*[(1000 + 1200 * line, line, 1000 + line, 3000 + 1200 * line, 1)
                           for line in range(3)])

    def test_every_field_applies_in_mid_frame(self):
        second = self.config(2, 12)
        frames = self.stopped_stream() + self.send(
            (13000, 10, 500, 16000, 2),
            (13500, 1, 600, 16000, 1),
            (14000, 0, 3000, 17000, 2))
        simulation = self.simulate(frames, [(12000, second)])
        self.assertEqual(simulation.config, second)
        self.assertEqual(self.kinds(simulation)[7:], [(0, False, False, True, 3000)])

        # line 10 is under the new line count, and stream A is foreign
        self.assertEqual((simulation.counts["stale"], simulation.counts["malformed"],
                          simulation.counts["foreign"]), (1, 0, 1))

    def test_both_slots_and_their_maps_are_cleared(self):
        simulation = vm.Simulation(self.config(), [])
        for index, line in enumerate((3, 4)):
            simulation.slots[index].open(line, 330)
            simulation.slots[index].units = 0x3F
            simulation.timestamps[line] = (vm.ptp_time(9000), True)
        simulation.restart(5000, self.config(2))
        self.assertEqual(simulation.held(), [])
        self.assertEqual([slot.units for slot in simulation.slots], [0, 0])
        self.assertTrue(simulation.awaiting_line_0)

    def test_slot_opened_in_the_cycle_before_is_cleared(self):
        frames = self.send((1000, 0, 1000, 5000, 1))
        simulation = self.simulate(frames, [(1000 + 11 + self.LATENCY.header + 1, self.config())])
        opened = [entry for entry in simulation.log if entry[1] == "fragment"]
        self.assertEqual(opened, [(1015, "fragment", 0, 0, "open")])
        self.assertEqual(simulation.held(), [])
        self.assertEqual(simulation.releases, [])
        self.assertEqual((simulation.counts["accepted"], simulation.counts["foreign"]), (0, 1))

    def test_fragment_ending_before_the_restart_is_accepted_then_cleared(self):
        frames = self.send((1000, 0, 1000, 5000, 1))
        end = 1000 + (len(frames[0][1]) + 3) // 4 - 1
        simulation = self.simulate(frames, [(end + 1, self.config())])
        self.assertEqual((simulation.counts["accepted"], simulation.counts["foreign"]), (1, 0))
        self.assertEqual(simulation.held(), [])
        self.assertEqual(simulation.timestamps, {})
        self.assertEqual(simulation.releases, [])

    def test_frame_in_progress_is_foreign_at_its_end(self):
        # A's line 0 has opened a slot when the restart comes, and B's line 0
        # follows it
        old = self.send((1000, 0, 1000, 5000, 1))
        new = self.send((1100, 0, 3000, 5000, 2))
        simulation = self.simulate(old + new, [(1050, self.config(2))])
        self.assertEqual((simulation.counts["foreign"], simulation.counts["accepted"]), (1, 1))
        self.assertEqual(self.kinds(simulation), [(0, False, False, True, 3000)])

        # a first beat in cycle R is part of a frame in progress
        simulation = self.simulate(new, [(1100, self.config(2))])
        self.assertEqual((simulation.counts["foreign"], simulation.counts["accepted"]), (1, 0))
        self.assertEqual(simulation.held(), [])
        self.assertEqual(simulation.timestamps, {})
        self.assertEqual(simulation.releases, [])

    def test_fragment_waiting_for_a_slot_is_dropped_and_the_stream_goes_on(self):
        far = 40000
        frames = self.send(*[(1000, line, 1000, far + 1200 * line, 1) for line in range(3)])
        frames += self.send((1000, 0, 3000, far, 2))
        simulation = self.simulate(frames, [(1400, self.config(2))])
        self.assertEqual(simulation.stall_count, 1)
        self.assertIsNone(simulation.stalled)
        beats = (len(frames[2][1]) + 3) // 4
        self.assertLessEqual(simulation.frame_last[2], 1400 + beats)
        self.assertEqual(simulation.frame_starts[3], simulation.frame_last[2] + 1)
        self.assertEqual(simulation.counts["foreign"], 1)
        self.assertEqual(self.kinds(simulation), [(0, False, False, True, 3000)])

    def test_lines_before_line_0_are_stale(self):
        frames = self.send((13000, 3, 500, 20000, 2))
        frames += self.send(*[(14600 + 1200 * line, line, 3000 + line, 17000 + 1200 * line, 2)
                              for line in range(4)])
        simulation = self.simulate(self.stopped_stream() + frames, [(12000, self.config(2))])
        decisions = [entry[4] for entry in simulation.log if entry[1] == "fragment"][3:6]
        self.assertEqual(decisions, ["stale", "open", "open"])
        self.assertEqual(simulation.counts["stale"], 1)
        self.assertEqual([(line, level) for line, _, _, _, level in self.kinds(simulation)[7:11]],
                         [(0, 3000), (1, 3001), (2, 3002), (3, 3003)])

    def test_line_0_opens_only_with_its_timestamp(self):
        # The restart cuts the first fragment of B's line 0, and the second
        # carries no timestamp, so B starts at the line 0 of its next frame.
        first, second = self.fragments(0, 3000, 9000, 2, pieces=2)
        second.tv = 0
        frames = [(1000, vm.build_frame(first)), (1200, vm.build_frame(second))]
        frames += self.send((4000, 0, 3300, 7000, 2))
        simulation = self.simulate(frames, [(1050, self.config(2))], config=self.config(2))
        decisions = [entry[4] for entry in simulation.log if entry[1] == "fragment"]
        self.assertEqual(decisions, ["open", "stale", "open"])

    def test_line_0_opens_only_at_offset_0(self):
        # The second fragment of a cut line 0 carries a timestamp too, but it
        # is not the line's first, so B still starts at its next frame.
        first, second = self.fragments(0, 3000, 9000, 2, pieces=2)
        frames = [(1000, vm.build_frame(first)), (1200, vm.build_frame(second))]
        frames += self.send((4000, 0, 3300, 7000, 2))
        simulation = self.simulate(frames, [(1050, self.config(2))], config=self.config(2))
        decisions = [entry[4] for entry in simulation.log if entry[1] == "fragment"]
        self.assertEqual(decisions, ["open", "stale", "open"])
        self.assertEqual((simulation.counts["foreign"], simulation.counts["stale"]), (1, 1))
        self.assertEqual(self.kinds(simulation), [(0, False, False, True, 3300)])

    def test_decode_is_aborted_and_banks_emptied(self):
        # A's line 0 is decoded and waits for a time far ahead. Line 1 is
        # still decoding at the restart, or ends its decode in cycle R.
        far = 60000
        frames = self.send(*[(1000 + 300 * line, line, 1000 + line, far + 1200 * line, 1)
                             for line in range(3)])
        probe = self.simulate(frames, [])
        decodes = [entry for entry in probe.log if entry[1] == "decode"][:2]
        self.assertEqual([entry[2] for entry in decodes], [0, 1])
        restart = decodes[1][4]

        # B's lines 0 and 1 come later, each with a time of its own
        frames += self.send((restart + 1000, 0, 3000, restart + 4000, 2),
                            (restart + 1500, 1, 3100, restart + 5200, 2))
        for cycle in (restart - 100, restart):
            simulation = self.simulate(frames, [(cycle, self.config(2))])
            self.assertIsNone(simulation.decoding)
            self.assertEqual(self.kinds(simulation)[:2], [(0, False, False, True, 3000),
                                                          (1, False, False, False, 3100)])

    def test_pacer_state_is_invalid(self):
        simulation = vm.Simulation(self.config(), [])
        simulation.next_line = 5
        simulation.period = 16000
        simulation.prediction = vm.ptp_time(9000)
        simulation.derived = vm.ptp_time(8000)
        simulation.previous = (4, vm.ptp_time(7000), 0, "own")
        simulation.lost_run = 3
        simulation.extend_run(100000)
        simulation.extend_run(116000)
        simulation.timestamps = {5: (vm.ptp_time(9000), True), 6: (vm.ptp_time(9500), False)}
        simulation.restart(5000, self.config(2))
        self.assertEqual((simulation.next_line, simulation.period, simulation.prediction,
                          simulation.derived, simulation.previous, simulation.lost_run,
                          simulation.run_count, simulation.timestamps, simulation.frame),
                         (0, None, None, None, None, 0, 0, {}, 1))

    def test_new_period_is_seeded_again(self):
        # A runs at 16,000 ns, B at 20,000 ns, which is outside the window
        frames = self.send(*[(1000 + 1200 * line, line, 1000 + line, 3000 + 1200 * line, 1)
                             for line in range(6)])
        frames += self.send(*[(12000 + 1500 * line, line, 3000 + line, 14000 + 1500 * line, 2)
                              for line in range(4)])
        simulation = self.simulate(frames, [(10000, self.config(2))])
        self.assertEqual([(line, level) for line, _, _, _, level in self.kinds(simulation)[6:10]],
                         [(0, 3000), (1, 3001), (2, 3002), (3, 3003)])
        self.assertEqual([r.time for r in simulation.releases[6:10]],
                         [vm.ptp_time(14000 + 1500 * line) for line in range(4)])
        self.assertEqual(simulation.counts["ts_window"], 0)
        self.assertEqual(simulation.period, 20000)

    def test_release_for_cycle_r_is_cancelled(self):
        frames = self.send((1000, 0, 1000, 3000, 1))
        simulation = self.simulate(frames, [(3000 + self.LATENCY.release, self.config())])
        self.assertEqual(simulation.releases, [])
        self.assertEqual(simulation.counts["lines_out"], 0)

        # no release in cycles R to R + 5, even for a line with its time passed
        simulation = vm.Simulation(self.config(), [])
        simulation.restart(5000, self.config())
        simulation.timestamps[0] = (vm.ptp_time(4000), True)
        self.assertEqual(simulation.wake(), 5006)

    def test_line_in_output_keeps_its_bank(self):
        simulation = vm.Simulation(self.config(), [])
        pixels = [1000] * vm.LINE_PIXELS
        simulation.banks = [("output", 5, pixels), ("decoded", 6, pixels, 4000, 3500)]
        simulation.last_output = pixels
        simulation.line_ready = 5500
        simulation.restart(5000, self.config())
        self.assertEqual(simulation.banks, [("draining", 5), None])
        self.assertIsNone(simulation.last_output)
        simulation.run()
        self.assertEqual(simulation.banks, [None, None])

    def test_no_repeat_of_the_old_stream(self):
        # A's line 0 is in output at the restart. B's line 0 is incomplete at
        # its time, line 1 arrives whole and line 2 never does.
        frames = self.send((1000, 0, 1000, 3000, 1))
        b_line_0 = self.fragments(0, 3000, 6000, 2, pieces=2)[:1]
        frames += [(4000, vm.build_frame(fragment)) for fragment in b_line_0]
        frames += self.send((4500, 1, 3100, 7200, 2))
        simulation = self.simulate(frames, [(3500, self.config(2))])
        self.assertEqual(self.kinds(simulation)[:4], [(0, False, False, True, 1000),
                                                      (0, False, True, True, 0),
                                                      (1, False, False, False, 3100),
                                                      (2, True, False, False, 3100)])

    def test_counters_keep_their_values(self):
        simulation = self.simulate(self.stopped_stream(), [(12000, self.config(2))])
        self.assertEqual(simulation.registers(), [3, 0, 0, 7 | 4 << 16, 0])

    def test_two_restarts_each_apply(self):
        frames = self.send((13000, 0, 3000, 16000, 2), (14000, 0, 3300, 17000, 3))
        simulation = self.simulate(self.stopped_stream() + frames,
                                   [(12000, self.config(2)), (13500, self.config(3))])
        self.assertEqual(len(simulation.restart_cycles), 2)
        self.assertEqual(self.kinds(simulation)[7:], [(0, False, False, True, 3300)])
        self.assertEqual(simulation.counts["accepted"], 5)


class Cases(unittest.TestCase):

    def test_generation_repeats(self):
        outputs = []
        for _ in range(2):
            case = gen_cases.maxslice()
            simulation, _ = gen_cases.check(case)
            with tempfile.TemporaryDirectory() as folder:
                gen_cases.write_case(case, folder, simulation)
                contents = {}
                for name in sorted(os.listdir(folder)):
                    with open(os.path.join(folder, name)) as handle:
                        contents[name] = handle.read()
            outputs.append(contents)
        self.assertEqual(outputs[0], outputs[1])
        self.assertEqual(sorted(outputs[0]), ["beats.hex", "config.hex", "counts.hex",
                                              "decoded.hex", "frames.hex", "lines.hex",
                                              "pixels.hex"])

    def test_outcomes_hold_across_latencies(self):
        for build in (gen_cases.lost, gen_cases.timestamps, gen_cases.restart):
            case = build()
            gen_cases.check(case)


if __name__ == "__main__":
    unittest.main()
