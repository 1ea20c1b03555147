#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : test case files from the reference model
# ----------------------------------------------------------------------------

import argparse
import dataclasses
import os
import random

import vdec_model as vm

STREAM_ID = 0x0200_5E10_A001_0001
FOREIGN_ID = 0x0200_5E10_A001_0002
SECOND_ID = 0x0200_5E10_A002_0001
START = 1000
VLAN = 0x6002
NS_PER_1200_CYCLES = 16000

# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------


def image_line(rng, frame, line, noise):
    pixels = []
    shift = 13 * line + 101 * frame
    for x in range(vm.LINE_PIXELS):
        value = 500 + (2200 * x) // 1919 + (37 * line + 53 * frame) % 300
        value += 3 * abs(((x + shift) % 512) - 256)
        if (x + 40 * line) % 640 < 96:
            value += 500
        if 1200 <= x < 1380:
            value -= 400
        value += rng.randint(-noise, noise) + rng.randint(-noise, noise)
        pixels.append(max(16, min(3968, value)))
    return pixels


# LL5 near full scale and H1 saturated by its gain, so the dequantizer and the
# level 1 clamp both saturate while every pair keeps one pixel near mid-scale
def saturating_line(rng, gains):
    coefficients = [0] * vm.LINE_PIXELS
    for j in range(60):
        coefficients[j] = 20000 if j < 30 else -20000
    position = 60
    for band in range(1, 5):
        for j in range(vm.BAND_SIZES[band]):
            coefficients[position + j] = rng.randint(-40, 40)
        position += vm.BAND_SIZES[band]
    h1_gain = gains[5]
    for j in range(960):
        bright = j < 480
        magnitude = 16000 + rng.randint(0, 700)
        assert (magnitude * h1_gain) >> 4 > 32767
        coefficients[position + j] = -magnitude if bright else magnitude
    magnitudes = []
    signs = []
    for index, coefficient in enumerate(coefficients):
        if index >= position:
            magnitudes.append(abs(coefficient))
            signs.append(int(coefficient < 0))
        else:
            gain = gains[vm.band_of_group(index // 4)]
            magnitude, sign = vm.quantize(coefficient, gain)
            magnitudes.append(magnitude)
            signs.append(sign)
    return vm.encode_groups(magnitudes, signs)


# every group at 15 bitplanes, magnitudes drawn so the line stays in range
def maximum_slice(rng):
    magnitudes = []
    signs = []
    for group in range(vm.GROUPS):
        big = rng.randrange(4)
        ll5 = group < 15
        for i in range(4):
            if i == big:
                magnitudes.append(rng.randint(16384, 32767))
            else:
                magnitudes.append(rng.randint(0, 32767) >> rng.randint(0, 4))
            if ll5:
                signs.append(1)
            else:
                signs.append(rng.randrange(2))
    data = vm.encode_groups(magnitudes, signs)
    assert len(data) == vm.MAX_SLICE_BYTES
    return data

# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, config, seed):
        self.name = name
        self.config = config
        self.rng = random.Random(seed)
        self.frames = []
        self.link_free = 0
        self.sequence = 0
        self.slices = {}
        self.expect = {}
        self.restarts = []

    def add_slice(self, frame, line, data):
        self.slices[(frame, line)] = data
        return data

    def image_slice(self, frame, line, noise):
        pixels = image_line(self.rng, frame, line, noise)
        return self.add_slice(frame, line, vm.encode_line(pixels, self.config.gains))

    def send(self, frame, not_before):
        earliest = max(not_before, self.link_free)
        self.frames.append((earliest, frame))
        self.link_free = earliest + vm.wire_cycles(len(frame))
        return earliest

    def send_fragment(self, fragment, not_before=0):
        fragment.sequence = self.sequence
        self.sequence += 1
        return self.send(vm.build_frame(fragment), not_before)

    def fragments(self, line, data, time, pieces=2, vlan=None, stream_id=STREAM_ID):
        timestamp = (time - self.config.pres_offset) & 0xFFFFFFFF
        return vm.split_slice(line, data, timestamp, stream_id, pieces, vlan)

    def simulate(self, latency):
        return vm.Simulation(self.config, self.frames, latency, self.restarts).run()


def line_time(first_cycle, index, spacing_ns=NS_PER_1200_CYCLES):
    return vm.ptp_time(first_cycle) + index * spacing_ns

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


# 40 lines back to back at the link's sustained slice size
def workload():
    config = vm.Config(STREAM_ID, 40, gains=(16, 16, 16, 16, 20, 24))
    case = Case("workload", config, 101)
    first = START + 1700
    spacing = 13320
    for line in range(40):
        data = case.image_slice(0, line, case.rng.randint(7, 9))
        ready = START + 1008 * line
        for fragment in case.fragments(line, data, line_time(first, line, spacing), vlan=VLAN):
            case.send_fragment(fragment, ready)
    case.expect = {"lost": [], "stalls": 0}
    return case


# a dropped last fragment, a missing slice and a short frame
def lost():
    config = vm.Config(STREAM_ID, 12, gains=(16, 16, 16, 18, 20, 24))
    case = Case("lost", config, 202)
    first = START + 2640
    for line in range(12):
        data = case.image_slice(0, line, 15 if line == 3 else 6)
        ready = START + 1200 * line
        pieces = case.fragments(line, data, line_time(first, line))

        # Line 3 spans 26 units. Its last fragment, which never arrives, holds
        # unit 25 alone, so the fragment before it ends next to the gap.
        if line == 3:
            assert -(-len(data) // vm.UNIT_BYTES) == 26
            pieces[1] = dataclasses.replace(pieces[1], data=pieces[1].data[:12 * vm.UNIT_BYTES],
                                            last=False)
        if line == 6:
            pieces = []
        if line == 9:
            short = dataclasses.replace(pieces[1], cut=46 + 200)
            case.send_fragment(pieces[0], ready)
            case.send_fragment(short, ready)
            pieces = pieces[1:]
        for fragment in pieces:
            case.send_fragment(fragment, ready)
    case.expect = {"lost": [(0, 3), (0, 6)], "stalls": 0}
    return case


# three frames of four lines with blanking, line 0 and a last line missing
def frames():
    config = vm.Config(STREAM_ID, 4)
    case = Case("frames", config, 303)

    # with four lines only N and N + 1 are ahead of the pacer, so slices lead by
    # less than 1.5 lines
    first = START + 1700
    for frame in range(3):
        for line in range(4):
            index = 6 * frame + line
            data = case.image_slice(frame, line, 5)
            if (frame, line) in ((1, 0), (2, 3)):
                continue
            ready = START + 1200 * index
            for fragment in case.fragments(line, data, line_time(first, index), vlan=VLAN):
                case.send_fragment(fragment, ready)
    case.expect = {"lost": [(1, 0), (2, 3)], "stalls": 0}
    return case


# reordered, repeated and foreign frames, tagged and untagged
def reorder():
    config = vm.Config(STREAM_ID, 10, gains=(16, 16, 16, 16, 18, 20))
    case = Case("reorder", config, 404)
    spacing = 20000
    first = START + 2400
    pieces = {}
    for line in range(10):
        data = case.image_slice(0, line, 5)
        tag = VLAN if line % 2 else None
        pieces[line] = case.fragments(line, data, line_time(first, line, spacing), 3, tag)

    def ready(line):
        return START + 1500 * line

    # Line 1 opens a slot ahead of line 0, which is then stale. Line 1 is
    # completed just before its own time, so its slot is still held when
    # line 0 takes that time.
    case.send_fragment(pieces[1][0], ready(1))
    for fragment in pieces[0] + [pieces[1][1]]:
        case.send_fragment(fragment, ready(1))

    # in order, tagged, around the end of line 1
    case.send_fragment(pieces[2][0], ready(2))
    case.send_fragment(pieces[2][1], ready(2))
    case.send_fragment(pieces[1][2], first + 1350)
    case.send_fragment(pieces[2][2], ready(2))

    # out of order
    for index in (2, 0, 1):
        case.send_fragment(pieces[3][index], ready(3) + 300)

    # repeated while incomplete
    for index in (0, 0, 1, 2):
        case.send_fragment(pieces[4][index], ready(4))

    # repeated once complete
    for index in (0, 1, 2, 1):
        case.send_fragment(pieces[5][index], ready(5))

    # foreign frames between fragments
    foreign = vm.Fragment(6, 0, 64, bytes(64), 0, FOREIGN_ID)
    subtype = vm.Fragment(6, 0, 64, bytes(64), 0, STREAM_ID, subtype=0x02)
    case.send(vm.build_other(0x0800, 98), ready(6))
    case.send_fragment(pieces[6][0], ready(6))
    case.send_fragment(foreign, ready(6))
    case.send(vm.build_other(0x88F7, 90, VLAN), ready(6))
    case.send_fragment(pieces[6][1], ready(6))
    case.send_fragment(subtype, ready(6))
    case.send_fragment(pieces[6][2], ready(6))

    # a released line sent again
    case.send_fragment(pieces[2][1], ready(7))
    for fragment in pieces[7]:
        case.send_fragment(fragment, ready(7))

    # both slots open and incomplete, then a line too far ahead
    far = case.fragments(1, bytes(128), line_time(first, 11, spacing))[0]
    case.send_fragment(pieces[8][0], ready(8))
    case.send_fragment(pieces[8][1], ready(8))
    case.send_fragment(pieces[9][0], ready(8) + 600)
    case.send_fragment(far, ready(8) + 600)
    case.send_fragment(pieces[8][2], ready(8) + 600)
    for fragment in pieces[9][1:]:
        case.send_fragment(fragment, ready(9))

    case.expect = {"lost": [(0, 0)], "stalls": 0}
    return case


# lead limit, window, a camera period that differs from the first estimate, a
# stream that falls behind the prediction, and a clamped line 0
def timestamps():
    config = vm.Config(STREAM_ID, 12, pres_offset=25000, lead_limit=24000, window=2000)
    case = Case("timestamps", config, 505)
    case.expect["slots"] = {}

    # Frame 0. Line 8 is 8 us late, and lines 9 to 11 follow it 13,000, 14,500
    # and 16,000 ns apart, which agree pair by pair within the window but not
    # all three.
    first = START + 2640
    base = vm.ptp_time(first)
    for line in range(12):
        data = case.image_slice(0, line, 5)
        time = base if line == 0 else base + 15600 + 16000 * (line - 1)
        if line == 4:
            time += 1000000
        if line == 6:
            time += 6000
        if line >= 8:
            time += (8000, 5000, 3500, 3500)[line - 8]
        ready = START + 1200 * line
        for fragment in case.fragments(line, data, time):
            case.send_fragment(fragment, ready)

    # Frame 1 runs 43.2 us late from line 3, so lines 3 to 6 arrive after their
    # predicted times and are stale. After the fourth lost line the pacer waits
    # for line 7's own time. Lines 10 and 11 are never sent. Line 8 follows
    # line 7 on the link and opens slot 1 while line 7 still decodes in slot 0,
    # so line 9 takes slot 0.
    frame_base = base + 15600 + 16000 * 10 + 3500 + 48000
    late = 43200
    for line in range(10):
        data = case.image_slice(1, line, 5)
        time = frame_base + 16000 * line + (late if line >= 3 else 0)
        ready = vm.cycle_at(time) - 2640 - (400 if line == 8 else 0)
        if line in (8, 9):
            case.expect["slots"][len(case.frames)] = 9 - line
        for fragment in case.fragments(line, data, time):
            case.send_fragment(fragment, ready)

    # Line 0 of frame 2 carries only a timestamp 1 ms ahead, and no later line
    # arrives before its release. It is sent 300 cycles after line 9, once line
    # 8 has left slot 1, so it opens slot 1 while line 9 still waits in slot 0
    # for a bank, and line 9's decode ends after line 0's clamped timestamp has
    # been stored. Its clamped time falls over 500 cycles before the output of
    # frame 1's line 11 ends, so it goes out when that line ends. The pacer
    # clamps a few cycles later than the model, so line 1 is timed 300 ns after
    # the model's prediction, within the window of both, and its slice is a
    # flat line that decodes before its own time.
    last_end = vm.cycle_at(frame_base + 16000 * 11 + late) + vm.LINE_CYCLES + 48
    data = case.image_slice(2, 0, 5)
    pieces = case.fragments(0, data, 0)
    beats = (len(vm.build_frame(pieces[0])) + 3) // 4
    ready = case.link_free + 300
    case.expect["slots"][len(case.frames)] = 1
    for fragment in case.fragments(0, data, vm.ptp_time(ready) + 1000000):
        case.send_fragment(fragment, ready)
    clamped = vm.ptp_time(ready + beats - 1) + config.lead_limit + config.pres_offset
    assert vm.cycle_at(clamped) + 500 < last_end
    flat = case.add_slice(2, 1, vm.encode_line([2048] * vm.LINE_PIXELS, config.gains))
    time = clamped + 16000 + 300
    for fragment in case.fragments(1, flat, time, pieces=1):
        case.send_fragment(fragment, last_end + 80)

    # Lines 4 to 8 of frame 2 run late. Their spacings of 16,000, 19,000,
    # 17,500 and 16,500 ns restart the run at line 6, whose spacing disagrees,
    # so line 7 is still replaced and line 8 is taken at its own time.
    for line in range(2, 12):
        data = case.image_slice(2, line, 5)
        time = clamped + 16300 + 16000 * (line - 1)
        if line >= 4:
            time += (8000, 8000, 11000, 12500, 13000)[min(line - 4, 4)]
        for fragment in case.fragments(line, data, time):
            case.send_fragment(fragment, max(vm.cycle_at(time) - 2640, last_end + 80))

    case.expect.update({"lost": [(1, 3), (1, 4), (1, 5), (1, 6), (1, 10), (1, 11)], "stalls": 0})
    return case


# one slice of 32,640 bits between two ordinary lines
def maxslice():
    config = vm.Config(STREAM_ID, 4, gains=(1, 1, 1, 1, 1, 1))
    case = Case("maxslice", config, 606)
    first = START + 4000
    spacing = 40000
    for line in range(4):
        if line == 1:
            data = case.add_slice(0, line, maximum_slice(case.rng))
        else:
            data = case.image_slice(0, line, 6)
        ready = START + 3000 * line
        for fragment in case.fragments(line, data, line_time(first, line, spacing), 3, VLAN):
            case.send_fragment(fragment, ready)
    case.expect = {"lost": [], "stalls": 0}
    return case


# slices sent at link rate, so both slots are complete and the stream waits
def stall():
    config = vm.Config(STREAM_ID, 8, gains=(16, 16, 16, 16, 20, 40))
    case = Case("stall", config, 707)
    first = START + 2400
    for line in range(8):
        if line == 5:
            data = case.add_slice(0, line, saturating_line(case.rng, config.gains))
        else:
            data = case.image_slice(0, line, 5)
        for fragment in case.fragments(line, data, line_time(first, line)):
            case.send_fragment(fragment, START)
    case.expect = {"lost": [], "stalls": 4}
    return case


# A talker that stops in mid-frame, a restart commit with a new stream ID and
# line count, and a second talker that starts in mid-frame at another period
def restart():
    gains = (16, 16, 16, 16, 20, 24)
    config = vm.Config(STREAM_ID, 8, gains=gains)
    case = Case("restart", config, 808)

    # Stream A sends lines 0 to 2 of 8 at 16,000 ns and stops. Lines 3 to 6 go
    # out as predicted repeats, and the pacer then waits for line 7.
    first = START + 2640
    for line in range(3):
        data = case.image_slice(0, line, 6)
        for fragment in case.fragments(line, data, line_time(first, line)):
            case.send_fragment(fragment, START + 1200 * line)
    stopped = vm.cycle_at(line_time(first, 6)) + 1024
    written = stopped + 600
    second = dataclasses.replace(config, stream_id=SECOND_ID, active_lines=12)
    case.restarts.append((written, second))

    # Stream B runs 12 lines at 20,000 ns (1,500 cycles) with two lines of
    # blanking, and each slice leads its time by 2,400 cycles. It joins at
    # line 4, which the restart drops as stale although a slot is free. Lines
    # 6 to 11 are behind line 0, and 8 to 11 would be malformed under A's
    # line count.
    spacing = 20000
    lead = 2400
    joined = written + 800
    for line in range(4, 12):
        data = vm.encode_line(image_line(case.rng, 1, line, 6), gains)
        ready = joined + 1500 * (line - 4)
        for fragment in case.fragments(line, data, vm.ptp_time(ready + lead), vlan=VLAN,
                                       stream_id=SECOND_ID):
            case.send_fragment(fragment, ready)
    line_0 = joined + lead + 1500 * 10
    for line in range(12):
        data = case.image_slice(1, line, 6)
        ready = line_0 - lead + 1500 * line
        for fragment in case.fragments(line, data, line_time(line_0, line, spacing), vlan=VLAN,
                                       stream_id=SECOND_ID):
            case.send_fragment(fragment, ready)

    case.expect = {"lost": [(0, 3), (0, 4), (0, 5), (0, 6)], "stalls": 0,
                   "counts": [30, 16, 0, 19 | 4 << 16, 0]}
    return case


CASES = (workload, lost, frames, reorder, timestamps, maxslice, stall, restart)

# ----------------------------------------------------------------------------
# Checks across latencies
# ----------------------------------------------------------------------------


def outcome(simulation):
    lines = [(r.frame, r.line, r.time, r.repeat, r.zero, r.sof, tuple(r.pixels[:8]))
             for r in simulation.releases]
    return lines, simulation.registers(), simulation.stall_count


def check(case):
    results = {name: case.simulate(latency) for name, latency in vm.CORNERS.items()}
    nominal = results["nominal"]
    reference = outcome(nominal)
    for name, simulation in results.items():
        if outcome(simulation) != reference:
            differ = [(a, b) for a, b in zip(outcome(simulation)[0], reference[0]) if a != b]
            raise SystemExit(f"{case.name}: the {name} latencies change the outcome: "
                             f"{differ[:2]} {outcome(simulation)[1]} {reference[1]}")
    lost_lines = [(r.frame, r.line) for r in nominal.releases if r.repeat or r.zero]
    if lost_lines != case.expect["lost"]:
        raise SystemExit(f"{case.name}: lost {lost_lines}, planned {case.expect['lost']}")
    if nominal.stall_count != case.expect["stalls"]:
        raise SystemExit(f"{case.name}: {nominal.stall_count} stalls, planned "
                         f"{case.expect['stalls']}")
    for index, slot in case.expect.get("slots", {}).items():
        for name, simulation in results.items():
            if simulation.frame_slot[index][0] != slot:
                raise SystemExit(f"{case.name}: stream frame {index} goes to "
                                 f"{simulation.frame_slot[index]} at the {name} latencies, "
                                 f"planned slot {slot}")
    if "counts" in case.expect and nominal.registers() != case.expect["counts"]:
        raise SystemExit(f"{case.name}: counters {nominal.registers()}, planned "
                         f"{case.expect['counts']}")

    # A restart meets no frame, release or line output within 600 cycles.
    for name, simulation in results.items():
        for cycle in simulation.restart_cycles:
            near = [index for index, start in enumerate(simulation.frame_starts)
                    if start is not None and start <= cycle + 600
                    and simulation.frame_last[index] >= cycle - 600]
            output = simulation.latency.fill + vm.LINE_CYCLES
            near += [r.line for r in simulation.releases
                     if r.cycle - 600 <= cycle <= r.cycle + output + 600]
            if near:
                raise SystemExit(f"{case.name}: the restart in cycle {cycle} at the {name} "
                                 f"latencies meets frames or lines {near}")
    for r in nominal.releases:
        if r.window is not None and r.window < 600:
            raise SystemExit(f"{case.name}: line {r.line} has {r.window} cycles to decode")
    for cycle, event, *details in nominal.log:
        if event == "release" and details[2] == "clamped" and vm.cycle_at(details[1]) + 100 > cycle:
            raise SystemExit(f"{case.name}: line {details[0]} goes out at its clamped time, "
                             "which the model knows only to a few cycles")
    for r in nominal.releases:
        if not (r.repeat or r.zero):
            expected = vm.decode_cached(case.slices[(r.frame, r.line)], case.config.gains)[0]
            if r.pixels != expected:
                raise SystemExit(f"{case.name}: line {r.line} rebuilt wrongly from fragments")
    return nominal, {name: min((r.slack for r in s.releases if r.slack is not None),
                               default=None) for name, s in results.items()}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def write_words(path, words, width):
    digits = (width + 3) // 4
    terminator = (1 << width) - 1
    with open(path, "w") as handle:
        for word in words:
            if word == terminator or word >> width:
                raise SystemExit(f"{path}: word {word:x} does not fit or equals the terminator")
            handle.write(f"{word:0{digits}x}\n")
        handle.write(f"{terminator:0{digits}x}\n")


def write_case(case, folder, simulation):
    os.makedirs(folder, exist_ok=True)
    write_words(os.path.join(folder, "config.hex"),
                [address << 32 | data for address, data in case.config.writes()], 44)

    beats = []
    frame_words = []
    for earliest, frame in case.frames:
        frame_words.append(earliest << 32 | len(beats))
        beats.extend(vm.frame_beats(frame))
    write_words(os.path.join(folder, "beats.hex"), beats, 37)
    write_words(os.path.join(folder, "frames.hex"), frame_words, 64)

    lines = []
    pixels = []
    for r in simulation.releases:
        flags = int(r.repeat) | int(r.zero) << 1 | int(r.sof) << 2
        lines.append(r.time << 64 | flags << 32 | r.line)
        pixels.extend(vm.pixel_pairs(r.pixels))
    write_words(os.path.join(folder, "lines.hex"), lines, 128)
    write_words(os.path.join(folder, "pixels.hex"), pixels, 24)

    decoded = []
    for key in sorted(case.slices):
        decoded.extend(vm.pixel_pairs(vm.decode_cached(case.slices[key], case.config.gains)[0]))
    write_words(os.path.join(folder, "decoded.hex"), decoded, 24)
    write_words(os.path.join(folder, "counts.hex"), simulation.registers(), 32)
    if case.restarts:
        write_words(os.path.join(folder, "restart.hex"),
                    [cycle << 44 | address << 32 | data for cycle, config in case.restarts
                     for address, data in config.writes(restart=True)], 76)
    return len(case.frames), len(beats), len(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--only")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    for build in CASES:
        if arguments.only and build.__name__ != arguments.only:
            continue
        case = build()
        simulation, slack = check(case)
        frames, beats, lines = write_case(case, os.path.join(arguments.folder, case.name), simulation)
        if arguments.verbose:
            counts = " ".join(f"{word:08x}" for word in simulation.registers())
            print(f"{case.name:11s} frames {frames:4d} beats {beats:6d} lines {lines:3d} "
                  f"counts {counts} slack {slack}")


if __name__ == "__main__":
    main()
