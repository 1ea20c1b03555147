# ----------------------------------------------------------------------------
# vdec_model.py : reference model of the vdec line decoder
# ----------------------------------------------------------------------------

import dataclasses
import heapq

# ----------------------------------------------------------------------------
# Code stream
# ----------------------------------------------------------------------------

LINE_PIXELS = 1920
PAIRS = LINE_PIXELS // 2
GROUPS = 480
LEVELS = 5
BAND_NAMES = ("LL5", "H5", "H4", "H3", "H2", "H1")
BAND_SIZES = (60, 60, 120, 240, 480, 960)
BAND_FIRST_GROUP = (0, 15, 30, 60, 120, 240)
MAX_SLICE_BYTES = 4080
UNITY_GAIN = 16


def sat16(value):
    return max(-32768, min(32767, value))


def band_of_group(group):
    band = 0
    while band < 5 and group >= BAND_FIRST_GROUP[band + 1]:
        band += 1
    return band


def group_bits(bitplanes):
    return 4 if bitplanes == 0 else 8 + 4 * bitplanes


# forward lifting, one level
def forward_level(x):
    n = len(x) // 2
    even = x[0::2] + [x[2 * n - 2]]
    d = [x[2 * j + 1] - ((even[j] + even[j + 1]) >> 1) for j in range(n)]
    s = [x[2 * j] + ((d[max(j - 1, 0)] + d[j] + 2) >> 2) for j in range(n)]
    return s, d


# inverse lifting, one level, with the 16-bit clamp
def inverse_level(s, d):
    n = len(s)
    even = [sat16(s[j] - ((d[max(j - 1, 0)] + d[j] + 2) >> 2)) for j in range(n)]
    even.append(even[n - 1])
    x = [0] * (2 * n)
    for j in range(n):
        x[2 * j] = even[j]
        x[2 * j + 1] = sat16(d[j] + ((even[j] + even[j + 1]) >> 1))
    return x


def forward_transform(pixels):
    x = [p - 2048 for p in pixels]
    highs = []
    for _ in range(LEVELS):
        x, d = forward_level(x)
        highs.append(d)
    coefficients = list(x)
    for d in reversed(highs):
        coefficients.extend(d)
    return coefficients


def inverse_transform(coefficients):
    s = coefficients[0:BAND_SIZES[0]]
    position = BAND_SIZES[0]
    for band in range(1, 6):
        n = BAND_SIZES[band]
        s = inverse_level(s, coefficients[position:position + n])
        position += n
    return [max(0, min(4095, x + 2048)) for x in s]


def coefficient_gains(gains):
    per_coefficient = []
    for band in range(6):
        per_coefficient.extend([gains[band]] * BAND_SIZES[band])
    return per_coefficient


# quantizer, closest magnitude that decodes to |c|
def quantize(coefficient, gain):
    target = abs(coefficient)
    if gain == 0:
        return 0, 0
    magnitude = (target * 16) // gain
    if abs(((magnitude + 1) * gain >> 4) - target) < abs((magnitude * gain >> 4) - target):
        magnitude += 1
    magnitude = min(magnitude, 32767)
    sign = 1 if coefficient < 0 and magnitude > 0 else 0
    return magnitude, sign


def dequantize(magnitude, sign, gain):
    value = (magnitude * gain) >> 4
    return sat16(-value if sign else value)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, field, width):
        self.value = (self.value << width) | (field & ((1 << width) - 1))
        self.length += width

    def to_bytes(self, size=None):
        size = (self.length + 7) // 8 if size is None else size
        pad = size * 8 - self.length
        return (self.value << pad).to_bytes(size, "big")


class BitReader:
    def __init__(self, data):
        self.bits = "".join(f"{byte:08b}" for byte in data)
        self.position = 0

    def get(self, width):
        if self.position + width > len(self.bits):
            raise ValueError("slice ends inside a group")
        field = self.bits[self.position:self.position + width]
        self.position += width
        return int(field, 2)


def encode_groups(magnitudes, signs, length=None):
    writer = BitWriter()
    for group in range(GROUPS):
        mags = magnitudes[4 * group:4 * group + 4]
        bitplanes = max(mags).bit_length()
        if bitplanes > 15:
            raise ValueError("magnitude over 15 bits")
        writer.put(bitplanes, 4)
        if bitplanes:
            for magnitude in mags:
                writer.put(magnitude, bitplanes)
            for sign in signs[4 * group:4 * group + 4]:
                writer.put(sign, 1)
    return writer.to_bytes(length)


def encode_coefficients(coefficients, gains):
    magnitudes = []
    signs = []
    for coefficient, gain in zip(coefficients, coefficient_gains(gains)):
        magnitude, sign = quantize(coefficient, gain)
        magnitudes.append(magnitude)
        signs.append(sign)
    return encode_groups(magnitudes, signs)


def encode_line(pixels, gains):
    return encode_coefficients(forward_transform(pixels), gains)


# group parse and dequantization
def decode_coefficients(data, gains):
    reader = BitReader(data)
    per_coefficient = coefficient_gains(gains)
    coefficients = []
    for group in range(GROUPS):
        bitplanes = reader.get(4)
        if bitplanes == 0:
            coefficients.extend([0, 0, 0, 0])
            continue
        mags = [reader.get(bitplanes) for _ in range(4)]
        signs = [reader.get(1) for _ in range(4)]
        gain = per_coefficient[4 * group]
        coefficients.extend(dequantize(m, s, gain) for m, s in zip(mags, signs))
    return coefficients, reader.position


def decode_line(data, gains):
    return inverse_transform(decode_coefficients(data, gains)[0])


_decoded = {}


# decode once for every latency corner that replays the same slice
def decode_cached(data, gains):
    key = (bytes(data), tuple(gains))
    if key not in _decoded:
        coefficients, bits = decode_coefficients(key[0], gains)
        _decoded[key] = (inverse_transform(coefficients), bits)
    return _decoded[key]


def pixel_pairs(pixels):
    return [pixels[2 * j] | (pixels[2 * j + 1] << 12) for j in range(PAIRS)]

# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

ETHERTYPE_AVTP = 0x22F0
ETHERTYPE_VLAN = 0x8100
SUBTYPE_CVF = 0x03
DESTINATION = bytes.fromhex("91e0f000fe01")
SOURCE = bytes.fromhex("02005e10a001")
MIN_FRAME = 60
UNIT_BYTES = 64
# A 1,500-byte payload less 32 bytes of AVTP and payload header, in whole units.
LARGEST_FRAGMENT = 1408


@dataclasses.dataclass
class Fragment:
    line: int
    offset: int
    slice_length: int
    data: bytes
    timestamp: int
    stream_id: int
    last: bool = False
    tv: int = 1
    vlan: int | None = None
    ethertype: int = ETHERTYPE_AVTP
    subtype: int = SUBTYPE_CVF
    sv: int = 1
    version: int = 0
    sequence: int = 0
    stream_data_length: int | None = None
    cut: int | None = None


def ethernet_header(ethertype, vlan):
    header = DESTINATION + SOURCE
    if vlan is not None:
        header += ETHERTYPE_VLAN.to_bytes(2, "big") + vlan.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def build_frame(fragment):
    length = fragment.stream_data_length
    if length is None:
        length = 8 + len(fragment.data)
    avtp = bytearray(24)
    avtp[0] = fragment.subtype
    avtp[1] = (fragment.sv << 7) | (fragment.version << 4) | fragment.tv
    avtp[2] = fragment.sequence & 0xFF
    avtp[4:12] = fragment.stream_id.to_bytes(8, "big")
    avtp[12:16] = (fragment.timestamp & 0xFFFFFFFF).to_bytes(4, "big")
    avtp[20:22] = length.to_bytes(2, "big")
    payload = (fragment.line.to_bytes(2, "big") + fragment.offset.to_bytes(2, "big")
               + fragment.slice_length.to_bytes(2, "big") + int(fragment.last).to_bytes(2, "big"))
    frame = ethernet_header(fragment.ethertype, fragment.vlan) + bytes(avtp) + payload + fragment.data
    frame = frame.ljust(MIN_FRAME, b"\0")
    if fragment.cut is not None:
        frame = frame[:fragment.cut]
    return frame


def build_other(ethertype, length, vlan=None, fill=0x5A):
    frame = ethernet_header(ethertype, vlan)
    return frame + bytes((fill + i) & 0xFF for i in range(length - len(frame)))


def split_slice(line, data, timestamp, stream_id, pieces=2, vlan=None, slice_length=None):
    length = len(data) if slice_length is None else slice_length
    data = data.ljust(length, b"\0")
    units = (length + UNIT_BYTES - 1) // UNIT_BYTES
    per_piece = max(1, (units + pieces - 1) // pieces)
    per_piece = min(per_piece, LARGEST_FRAGMENT // UNIT_BYTES)
    fragments = []
    offset = 0
    while offset < length:
        end = min(length, offset + per_piece * UNIT_BYTES)
        fragments.append(Fragment(line, offset, length, data[offset:end], timestamp, stream_id,
                                  last=end == length, vlan=vlan))
        offset = end
    return fragments


def frame_beats(frame):
    beats = []
    for position in range(0, len(frame), 4):
        chunk = frame[position:position + 4]
        last = position + 4 >= len(frame)
        keep = (1 << len(chunk)) - 1
        beats.append((int(last) << 36) | (keep << 32) | int.from_bytes(chunk.ljust(4, b"\0"), "little"))
    return beats


def wire_cycles(frame_length):
    # preamble, FCS and gap add 24 bytes; one byte is 8 ns, 0.6 core cycles
    return -(-(frame_length + 24) * 3 // 5)


@dataclasses.dataclass
class Parsed:
    kind: str
    header_end: int = 0
    line: int = 0
    offset: int = 0
    slice_length: int = 0
    tv: int = 0
    timestamp: int = 0
    data: bytes = b""
    data_length: int = 0
    short: bool = False
    bad_header: bool = False


def parse_frame(frame, stream_id, active_lines):
    if len(frame) < 14:
        return Parsed("foreign", len(frame))
    ethertype = int.from_bytes(frame[12:14], "big")
    base = 14
    if ethertype == ETHERTYPE_VLAN and len(frame) >= 18:
        ethertype = int.from_bytes(frame[16:18], "big")
        base = 18
    if ethertype != ETHERTYPE_AVTP or len(frame) < base + 12:
        return Parsed("foreign", min(len(frame), base))
    avtp = frame[base:base + 24]
    if (avtp[0] != SUBTYPE_CVF or avtp[1] >> 7 != 1 or (avtp[1] >> 4) & 7 != 0
            or int.from_bytes(avtp[4:12], "big") != stream_id):
        return Parsed("foreign", base + 12)
    header_end = base + 32
    if len(frame) < header_end:
        return Parsed("fragment", len(frame), short=True, bad_header=True)
    stream_data_length = int.from_bytes(avtp[20:22], "big")
    payload = frame[base + 24:header_end]
    parsed = Parsed("fragment", header_end,
                    line=int.from_bytes(payload[0:2], "big"),
                    offset=int.from_bytes(payload[2:4], "big"),
                    slice_length=int.from_bytes(payload[4:6], "big"),
                    tv=avtp[1] & 1,
                    timestamp=int.from_bytes(avtp[12:16], "big"),
                    data_length=stream_data_length - 8)
    parsed.data = frame[header_end:header_end + max(parsed.data_length, 0)]
    parsed.short = len(parsed.data) < parsed.data_length
    parsed.bad_header = (
        stream_data_length < 9
        or parsed.line >= active_lines
        or parsed.offset % UNIT_BYTES != 0
        or parsed.offset + parsed.data_length > parsed.slice_length
        or parsed.slice_length == 0 or parsed.slice_length > MAX_SLICE_BYTES
        or (parsed.data_length % UNIT_BYTES != 0
            and parsed.offset + parsed.data_length != parsed.slice_length))
    return parsed

# ----------------------------------------------------------------------------
# Configuration and time
# ----------------------------------------------------------------------------

PTP_BASE = 0x0000_0012_FFFF_0000

REG_CTRL = 0x004
REG_STREAM_ID_HI = 0x020
REG_STREAM_ID_LO = 0x024
REG_ACTIVE_LINES = 0x028
REG_PRES_OFFSET = 0x02C
REG_LEAD_LIMIT = 0x030
REG_WINDOW = 0x034
REG_GAIN_0 = 0x038
REG_GAIN_1 = 0x03C

CTRL_COMMIT = 1
CTRL_RESTART = 2


@dataclasses.dataclass
class Config:
    stream_id: int
    active_lines: int
    pres_offset: int = 0
    lead_limit: int = 1_000_000
    window: int = 2000
    gains: tuple = (UNITY_GAIN,) * 6

    # A restart commit writes every shadow register again, then sets COMMIT
    # and RESTART together.
    def writes(self, restart=False):
        g = self.gains
        return [
            (REG_STREAM_ID_HI, self.stream_id >> 32),
            (REG_STREAM_ID_LO, self.stream_id & 0xFFFFFFFF),
            (REG_ACTIVE_LINES, self.active_lines),
            (REG_PRES_OFFSET, self.pres_offset & 0xFFFFFFFF),
            (REG_LEAD_LIMIT, self.lead_limit),
            (REG_WINDOW, self.window),
            (REG_GAIN_0, g[0] | g[1] << 8 | g[2] << 16 | g[3] << 24),
            (REG_GAIN_1, g[4] | g[5] << 8),
            (REG_CTRL, CTRL_COMMIT | (CTRL_RESTART if restart else 0)),
        ]


def ptp_time(cycle):
    return PTP_BASE + (cycle * 40) // 3


def cycle_at(time):
    # first cycle whose gPTP time is at or after the given time
    return max(0, -(-(time - PTP_BASE) * 3 // 40))


def extend_timestamp(timestamp, now):
    delta = (timestamp - now) & 0xFFFFFFFF
    if delta >= 1 << 31:
        delta -= 1 << 32
    return now + delta


def toward_zero_eighth(value):
    return value // 8 if value >= 0 else -((-value) // 8)


# a spacing of 2^24 ns or more, or a negative one, is not used
def spacing_fits(spacing):
    return 0 <= spacing < 1 << 24

# ----------------------------------------------------------------------------
# Line timing
# ----------------------------------------------------------------------------

LINE_CYCLES = PAIRS
LANES = 4


# delays in core cycles
@dataclasses.dataclass(frozen=True)
class Latency:
    header: int = 4
    arrival: int = 2
    timestamp: int = 2
    decode: int = 80
    decode_start: int = 2
    slot_free: int = 1
    release: int = 2
    fill: int = 48
    resume: int = 4
    restart: int = 40

    def decode_cycles(self, bits):
        # one group a cycle at four lanes, or one 64-bit slice read a cycle
        return self.decode + max(GROUPS * 4 // LANES, -(-bits // 64))


CORNERS = {
    "nominal": Latency(),
    "fast": Latency(header=2, arrival=1, timestamp=1, decode=20, decode_start=1,
                    slot_free=1, release=1, fill=44, resume=2, restart=20),
    "slow": Latency(header=16, arrival=4, timestamp=8, decode=220, decode_start=8,
                    slot_free=4, release=8, fill=56, resume=12, restart=120),
    "fast_listener": Latency(header=2, arrival=1, timestamp=1, decode=220, decode_start=8,
                             slot_free=4, release=8, fill=56, resume=2, restart=120),
    "slow_listener": Latency(header=16, arrival=4, timestamp=8, decode=20, decode_start=1,
                             slot_free=1, release=1, fill=44, resume=12, restart=20),
}


@dataclasses.dataclass
class Release:
    cycle: int
    line: int
    frame: int
    time: int
    repeat: bool
    zero: bool
    sof: bool
    pixels: list
    slack: int | None
    window: int | None


class Slot:
    def __init__(self):
        self.valid = False
        self.line = 0
        self.length = 0
        self.units = 0
        self.busy = False
        self.data = bytearray(4096)
        self.generation = 0

    def open(self, line, length):
        self.valid = True
        self.line = line
        self.length = length
        self.units = 0
        self.busy = False
        self.generation += 1

    def complete(self):
        needed = (self.length + UNIT_BYTES - 1) // UNIT_BYTES
        return self.valid and self.units == (1 << needed) - 1


class Simulation:
    def __init__(self, config, frames, latency=Latency(), restarts=()):
        self.config = config
        self.frames = [frame for _, frame in frames]
        self.earliest = [cycle for cycle, _ in frames]
        self.latency = latency
        self.parsed = [None] * len(self.frames)
        self.queue = []
        self.order = 0

        # Each restart is given by the cycle of its register writes, and the
        # core applies it the restart latency later, in its cycle R.
        self.restart_cycles = []
        for cycle, restart_config in restarts:
            self.post(cycle + latency.restart, "restart", restart_config)

        self.counts = dict.fromkeys(
            ("accepted", "foreign", "stale", "ahead", "duplicate", "malformed",
             "lines_out", "lines_lost", "ts_lead", "ts_window"), 0)
        self.log = []

        # listener
        self.slots = [Slot(), Slot()]
        self.frame_version = [0] * len(self.frames)
        self.frame_slot = [None] * len(self.frames)
        self.stalled = None
        self.stalled_beats = None
        self.stall_count = 0
        self.resuming = None
        self.frame_starts = [None] * len(self.frames)
        self.frame_last = [None] * len(self.frames)
        self.awaiting_line_0 = False

        # decoder and banks
        self.banks = [None, None]
        self.decoding = None

        # pacer
        self.next_line = 0
        self.frame = 0
        self.timestamps = {}
        self.prediction = None
        self.period = None
        self.previous = None
        self.derived = None
        self.lost_run = 0
        self.run_count = 0
        self.run_time = None
        self.run_spacing = None
        self.last_output = None
        self.line_ready = 0
        self.releases = []

    # event queue
    def post(self, cycle, kind, *args):
        heapq.heappush(self.queue, (cycle, self.order, kind, args))
        self.order += 1

    def distance(self, line):
        return (line - self.next_line) % self.config.active_lines

    def behind(self, line, reference):
        lines = self.config.active_lines
        return (line - reference) % lines >= lines // 2

    def held(self):
        return [slot for slot in self.slots if slot.valid]

    # ------------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------------

    def start_frame(self, cycle, index):
        self.frame_starts[index] = cycle
        beats = (len(self.frames[index]) + 3) // 4
        parsed = self.parsed[index] = parse_frame(self.frames[index], self.config.stream_id,
                                                  self.config.active_lines)
        end = cycle + beats - 1
        header = cycle + min(beats - 1, (parsed.header_end - 1) // 4)
        self.post(header + self.latency.header, "header", index, self.frame_version[index])
        self.schedule_end(index, end)

        # a first beat in cycle R belongs to a frame in progress
        if self.restart_cycles and cycle == self.restart_cycles[-1]:
            self.drop_in_progress(index)

    def schedule_end(self, index, end):
        self.frame_last[index] = end
        version = self.frame_version[index]
        self.post(end, "frame_end", index, version)
        self.post(end + self.latency.arrival, "arrival", index, version)

    def frame_end(self, cycle, index):
        following = index + 1
        if following < len(self.frames):
            self.post(max(cycle + 1, self.earliest[following]), "frame_start", following)

    # ------------------------------------------------------------------------
    # Listener
    # ------------------------------------------------------------------------

    def header(self, cycle, index):
        parsed = self.parsed[index]
        if parsed.kind == "foreign":
            self.counts["foreign"] += 1
            return
        if parsed.bad_header:
            if not parsed.short:
                self.counts["malformed"] += 1
            self.frame_slot[index] = "bad"
            return
        line = parsed.line
        for slot in self.held():
            if slot.line == line and slot.length != parsed.slice_length:
                self.counts["malformed"] += 1
                self.frame_slot[index] = "bad"
                return
        decision = self.decide(cycle, line, parsed.slice_length, parsed.tv, parsed.offset)
        self.log.append((cycle, "fragment", line, parsed.offset, decision))
        if decision == "stall":
            if self.stalled_beats is None:
                beats = (len(self.frames[index]) + 3) // 4
                self.stalled_beats = max(0, beats - (cycle - self.frame_starts[index] + 1))
            self.stalled = index
            self.stall_count += 1
            self.frame_version[index] += 1
            return
        if decision not in ("merge", "open", "open_lost"):
            self.counts[decision] += 1
            self.frame_slot[index] = "dropped"
            return
        slot = next(s for s in self.slots if s.valid and s.line == line)
        self.frame_slot[index] = (self.slots.index(slot), slot.generation)

    def decide(self, cycle, line, length, tv=1, offset=0):
        held = self.held()
        for slot in held:
            if slot.line == line:
                return "duplicate" if slot.complete() else "merge"

        # after a restart only the first fragment of line 0, at offset 0 and
        # with its timestamp, can open the first slot
        if self.awaiting_line_0 and not (line == 0 and tv and offset == 0):
            return "stale"
        older = min(held, key=lambda s: self.distance(s.line)) if held else None
        if self.behind(line, self.next_line) or (older and self.behind(line, older.line)):
            return "stale"
        for slot in self.slots:
            if not slot.valid:
                slot.open(line, length)
                self.timestamps.pop(line, None)
                self.awaiting_line_0 = False
                return "open"
        newer = max(held, key=lambda s: self.distance(s.line))
        if line == (newer.line + 1) % self.config.active_lines:
            if older.complete():
                return "stall"
            self.log.append((cycle, "lost_at_once", older.line))
            self.timestamps.pop(older.line, None)
            if self.decoding and self.decoding[1] is older:
                raise AssertionError("an incomplete slice is never decoded")
            older.open(line, length)
            self.timestamps.pop(line, None)
            return "open_lost"
        return "ahead"

    def arrival(self, cycle, index):
        parsed = self.parsed[index]
        target = self.frame_slot[index]
        if target == "restart":
            self.counts["foreign"] += 1
            return
        if parsed.kind == "foreign" or target in ("bad", "dropped"):
            if target == "bad" and parsed.short and parsed.bad_header:
                self.counts["malformed"] += 1
            return
        if target is None:
            raise AssertionError("arrival before the slot decision")
        slot = self.slots[target[0]]
        live = slot.valid and slot.generation == target[1]
        if live:
            slot.data[parsed.offset:parsed.offset + len(parsed.data)] = parsed.data
        if parsed.short:
            self.counts["malformed"] += 1
            return
        self.counts["accepted"] += 1
        if live:
            first = parsed.offset // UNIT_BYTES
            units = -(-parsed.data_length // UNIT_BYTES)
            slot.units |= ((1 << units) - 1) << first
            if parsed.tv and slot.line not in self.timestamps:
                self.post(cycle + self.latency.timestamp, "timestamp", slot.line, slot.generation,
                          target[0], parsed.timestamp, cycle - self.latency.arrival)

    # A timestamp comes from the first accepted fragment that carries one. The
    # pacer clamps against its own gPTP time on arrival, some cycles of
    # listener latency after the fragment's last beat. The model clamps
    # against that beat, so its clamped time is the earliest the pacer can
    # use, and a case releases such a line at the end of the previous line's
    # output, where the difference does not show.
    def timestamp(self, cycle, line, generation, slot_index, raw, last_beat):
        slot = self.slots[slot_index]
        if not (slot.valid and slot.generation == generation and slot.line == line):
            return
        if line in self.timestamps:
            return
        now = ptp_time(cycle)
        extended = extend_timestamp(raw, now)
        usable = extended - now <= self.config.lead_limit
        if not usable:
            self.counts["ts_lead"] += 1
            extended = ptp_time(last_beat) + self.config.lead_limit
        self.timestamps[line] = (extended + self.config.pres_offset, usable)

    def free_slot(self, cycle, slot):
        slot.valid = False
        if self.stalled is not None:
            index = self.stalled
            self.stalled = None
            self.resuming = index
            self.post(cycle + self.latency.resume, "resume", index, len(self.restart_cycles))

    def resume(self, cycle, index, restarts):
        if restarts != len(self.restart_cycles):
            return
        self.resuming = None
        self.header(cycle, index)
        if self.stalled is None:
            self.schedule_end(index, cycle + self.stalled_beats)
            self.stalled_beats = None

    # ------------------------------------------------------------------------
    # Decoder
    # ------------------------------------------------------------------------

    def start_decode(self, cycle):
        if self.decoding is not None:
            return
        held = self.held()
        if not held:
            return
        older = min(held, key=lambda s: self.distance(s.line))
        if not older.complete() or older.busy:
            return
        free = [i for i, b in enumerate(self.banks) if b is None]
        if not free:
            return
        bank = free[0]
        bits = decode_cached(older.data[:older.length], self.config.gains)[1]
        done = cycle + self.latency.decode_start + self.latency.decode_cycles(bits)
        self.banks[bank] = ("decoding", older.line, cycle)
        older.busy = True
        self.decoding = (bank, older, older.generation, done)
        self.post(done, "decode_done", bank, older.generation)
        self.log.append((cycle, "decode", older.line, bank, done))

    def decode_done(self, cycle, bank, generation):
        # a decode abandoned at a release or a restart ends nothing
        if self.decoding is None or self.decoding[0] != bank or self.decoding[2] != generation \
                or self.decoding[3] != cycle:
            return
        _, slot, _, _ = self.decoding
        pixels = decode_cached(slot.data[:slot.length], self.config.gains)[0]
        self.banks[bank] = ("decoded", slot.line, pixels, cycle, self.banks[bank][2])
        self.decoding = None
        self.post(cycle + self.latency.slot_free, "slot_free", self.slots.index(slot), generation)

    def slot_free(self, cycle, slot_index, generation):
        slot = self.slots[slot_index]
        if slot.valid and slot.generation == generation:
            self.free_slot(cycle, slot)

    # ------------------------------------------------------------------------
    # Pacer
    # ------------------------------------------------------------------------

    def presentation(self):
        line = self.next_line
        own = self.timestamps.get(line)
        own_time = own[0] if own and own[1] else None
        if self.prediction is not None:
            if own_time is not None and abs(own_time - self.prediction) <= self.config.window:
                return own_time, "own"
            if own_time is not None:
                if self.reacquires(own_time):
                    return own_time, "reacquired"
                return self.prediction, "outside"
            return self.prediction, "predicted"
        if own_time is not None:
            return own_time, "own"
        if self.derived is None:
            self.derived = self.derive(line)
        if self.derived is not None:
            return self.derived, "derived"
        if own is not None:
            return own[0], "clamped"
        return None, None

    # T_L - (L - N) * P from the nearest later line with a usable timestamp
    # that is held in a slot or decoded and waiting for release, kept until
    # the line is decided
    def derive(self, line):
        waiting = [b[1] for b in self.banks if b and b[0] == "decoded"]
        later = sorted(other for other in [s.line for s in self.held()] + waiting if other > line)
        for other in later:
            entry = self.timestamps.get(other)
            if entry and entry[1]:
                if self.period is None:
                    return entry[0]
                return entry[0] - (other - line) * self.period
        return None

    # Spacing from the run's last replaced timestamp, or None when it can't
    # be used.
    def spacing_from_run(self, time):
        if self.run_count == 0:
            return None
        spacing = time - self.run_time
        return spacing if spacing_fits(spacing) else None

    def spacing_agrees(self, spacing):
        return spacing is not None and abs(spacing - self.run_spacing) <= self.config.window

    # the replaced timestamp that would bring the run to four
    def reacquires(self, own_time):
        return self.run_count == 3 and self.spacing_agrees(self.spacing_from_run(own_time))

    # The second replaced timestamp starts a run, and each later one extends
    # it when its spacing agrees with the one before, else restarts it from
    # the last two, or from itself alone when the spacing can't be used.
    def extend_run(self, replaced):
        spacing = self.spacing_from_run(replaced)
        if spacing is None:
            self.run_count = 1
        elif self.run_count == 1 or not self.spacing_agrees(spacing):
            self.run_count = 2
        else:
            self.run_count = 3
        self.run_time = replaced
        self.run_spacing = spacing

    def wake(self):
        time, _ = self.presentation()
        if time is None:
            return None
        return max(cycle_at(time) + self.latency.release, self.line_ready)

    def release(self, cycle):
        time, kind = self.presentation()
        line = self.next_line
        lines = self.config.active_lines

        # replaced timestamps and reacquisition
        if kind == "outside":
            self.extend_run(self.timestamps[line][0])
            self.counts["ts_window"] += 1
        elif kind == "reacquired":
            self.period = self.spacing_from_run(time)
            self.run_count = 0
        else:
            self.run_count = 0

        # Period estimate. Lines A-1 and 0 are never a pair, because they
        # belong to different frames, and a spacing that does not fit neither
        # seeds nor updates it.
        consecutive = (self.previous is not None and self.previous[2] == self.frame
                       and self.previous[0] == line - 1)
        if kind == "own" and consecutive and self.previous[3] in ("own", "reacquired"):
            spacing = time - self.previous[1]
            if spacing_fits(spacing) and self.period is not None:
                self.period += toward_zero_eighth(spacing - self.period)
            elif spacing_fits(spacing):
                self.period = spacing

        # decoded or lost
        decoded = [i for i, b in enumerate(self.banks) if b and b[0] == "decoded" and b[1] == line]
        slack = window = None
        if decoded:
            bank = decoded[0]
            pixels = self.banks[bank][2]
            slack = cycle - self.banks[bank][3]
            window = cycle - self.banks[bank][4]
            for i, b in enumerate(self.banks):
                if b and b[0] == "output":
                    self.banks[i] = None
            self.banks[bank] = ("output", line, pixels)
            self.last_output = pixels
            repeat = zero = False
        else:
            self.counts["lines_lost"] += 1
            if self.decoding and self.decoding[1].line == line:
                self.banks[self.decoding[0]] = None
                self.decoding = None
            for slot in self.held():
                if slot.line == line:
                    self.free_slot(cycle, slot)
            zero = self.last_output is None
            repeat = not zero
            pixels = [0] * LINE_PIXELS if zero else self.last_output
        self.counts["lines_out"] += 1
        self.releases.append(Release(cycle, line, self.frame, time, repeat, zero, line == 0,
                                     pixels, slack, window))
        self.log.append((cycle, "release", line, time, kind, "lost" if not decoded else "decoded"))

        # Lost lines in a row. The run carries across a frame boundary, where
        # line 0 waits for its own time anyway.
        self.lost_run = 0 if decoded else min(self.lost_run + 1, 4)

        # next line
        self.timestamps.pop(line, None)
        self.previous = (line, time, self.frame, kind)
        self.derived = None
        self.line_ready = cycle + self.latency.fill + LINE_CYCLES
        if self.period is not None and line < lines - 1 and self.lost_run < 4:
            self.prediction = time + self.period
        else:
            self.prediction = None
        self.next_line = (line + 1) % lines
        if self.next_line == 0:
            self.frame += 1

    # ------------------------------------------------------------------------
    # Restart
    # ------------------------------------------------------------------------

    def restart(self, cycle, config):
        self.restart_cycles.append(cycle)
        self.log.append((cycle, "restart"))

        # A fragment whose last beat came before cycle R is decided for the
        # old stream, even where the model's header latency ends later.
        for _, _, kind, args in list(self.queue):
            if kind == "header":
                index, version = args
                if version == self.frame_version[index] and self.frame_last[index] < cycle:
                    self.header(cycle, index)
                    if self.stalled != index:
                        self.frame_version[index] += 1
                        self.post(self.frame_last[index] + self.latency.arrival, "arrival",
                                  index, self.frame_version[index])

        # frames in progress, waiting for a slot or about to resume
        waiting = self.stalled if self.stalled is not None else self.resuming
        if waiting is not None:
            self.stalled = self.resuming = None
            self.frame_slot[waiting] = "restart"
            self.frame_version[waiting] += 1
            self.schedule_end(waiting, cycle + self.stalled_beats)
            self.stalled_beats = None
        for index, start in enumerate(self.frame_starts):
            if start is not None and index != waiting and self.frame_last[index] >= cycle:
                self.drop_in_progress(index)

        # configuration and listener
        self.config = config
        for slot in self.slots:
            slot.valid = False
            slot.units = 0
        self.awaiting_line_0 = True

        # Decoder and banks. The line in output keeps its bank until its last
        # pair has been taken.
        self.decoding = None
        for bank, content in enumerate(self.banks):
            if content and content[0] == "output" and self.line_ready > cycle:
                self.banks[bank] = ("draining", content[1])
                self.post(self.line_ready, "drained", bank)
            else:
                self.banks[bank] = None
        self.last_output = None

        # pacer
        if self.next_line != 0:
            self.frame += 1
        self.next_line = 0
        self.timestamps = {}
        self.prediction = None
        self.period = None
        self.previous = None
        self.derived = None
        self.lost_run = 0
        self.run_count = 0
        self.run_time = None
        self.run_spacing = None
        self.line_ready = max(self.line_ready, cycle + 6)

    # A frame cut by a restart writes, opens and merges nothing from then on,
    # and is counted as foreign at its end. One already dropped or counted at
    # its header keeps that count.
    def drop_in_progress(self, index):
        headed = not any(kind == "header" and args == (index, self.frame_version[index])
                         for _, _, kind, args in self.queue)
        if headed and (self.parsed[index].kind == "foreign"
                       or self.frame_slot[index] in ("bad", "dropped")):
            return
        self.frame_slot[index] = "restart"
        self.frame_version[index] += 1
        self.schedule_end(index, self.frame_last[index])

    def drained(self, cycle, bank):
        if self.banks[bank] and self.banks[bank][0] == "draining":
            self.banks[bank] = None

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------

    def run(self):
        if self.frames:
            self.post(self.earliest[0], "frame_start", 0)
        cycle = 0
        while True:
            wake = self.wake()
            upcoming = self.queue[0][0] if self.queue else None
            if upcoming is None and wake is None:
                break
            cycle = min(c for c in (upcoming, wake) if c is not None) if upcoming is not None \
                else wake
            cycle = max(cycle, 0)
            while self.queue and self.queue[0][0] == cycle:
                _, _, kind, args = heapq.heappop(self.queue)
                self.dispatch(cycle, kind, args)
            wake = self.wake()
            if wake is not None and wake <= cycle:
                self.release(cycle)
            self.start_decode(cycle)
        return self

    def dispatch(self, cycle, kind, args):
        if kind == "frame_start":
            self.start_frame(cycle, *args)
        elif kind in ("header", "frame_end", "arrival"):
            index, version = args
            if version != self.frame_version[index]:
                return
            getattr(self, kind)(cycle, index)
        elif kind == "resume":
            self.resume(cycle, *args)
        elif kind == "timestamp":
            self.timestamp(cycle, *args)
        elif kind == "decode_done":
            self.decode_done(cycle, *args)
        elif kind == "slot_free":
            self.slot_free(cycle, *args)
        elif kind == "restart":
            self.restart(cycle, *args)
        elif kind == "drained":
            self.drained(cycle, *args)

    def registers(self):
        c = {k: v & 0xFFFF for k, v in self.counts.items()}
        return [
            c["accepted"] | c["foreign"] << 16,
            c["stale"] | c["ahead"] << 16,
            c["duplicate"] | c["malformed"] << 16,
            c["lines_out"] | c["lines_lost"] << 16,
            c["ts_lead"] | c["ts_window"] << 16,
        ]
