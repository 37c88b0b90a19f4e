# ---------------------------------------------------------------------------
# ctb_model.py : reference model, sensor beats to lane words
# ---------------------------------------------------------------------------
from dataclasses import dataclass, field, replace

# ---------------------------------------------------------------------------
# Sizes and coding constants
# ---------------------------------------------------------------------------
LANES_PER_SENSOR = 2
PIXEL_BITS       = 12
PIXEL_MAX        = (1 << PIXEL_BITS) - 1
MAX_WIDTH        = 3840
WORD_BITS        = 64
WORD_MASK        = (1 << WORD_BITS) - 1

CONTEXTS         = 172
GRADIENT_T1      = 18
GRADIENT_T2      = 67
A_BITS           = 18
A_INIT           = 64
N_INIT           = 1
N_RESET          = 64
CODE_LIMIT       = 24
ESCAPE_ZEROS     = CODE_LIMIT - PIXEL_BITS - 1

FRAME_WORDS_MAX  = 182
PRECLOSE_PAIRS   = 205
HEADER_BYTES     = 56
TPID             = 0x8100
ETHERTYPE        = 0x22F0
AVTP_FLAGS       = 0x81

FLAG_IMAGE_START = 0x01
FLAG_IMAGE_END   = 0x02
FLAG_ERROR       = 0x04
FLAG_LINE_END    = 0x08

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
REG_ID           = 0x000
REG_CONFIG       = 0x004
ID_VALUE         = 0x43544201
CONFIG_VALUE     = LANES_PER_SENSOR

STREAM_BASE      = 0x100
STREAM_STRIDE    = 0x40
REG_CTRL           = 0x00
REG_WIDTH          = 0x04
REG_MAC_DA_HI      = 0x08
REG_MAC_DA_LO      = 0x0C
REG_MAC_SA_HI      = 0x10
REG_MAC_SA_LO      = 0x14
REG_VLAN_TCI       = 0x18
REG_STREAM_ID_HI   = 0x1C
REG_STREAM_ID_LO   = 0x20
REG_SUBTYPE        = 0x24
REG_PRESENT_OFFSET = 0x28
REG_IMAGES_SENT    = 0x2C
REG_IMAGES_ABORTED = 0x30

CTRL_ENABLE        = 0x1
CTRL_COMMIT        = 0x2


def clamp_width(value):
    width = value & 0xFFE
    if width > MAX_WIDTH:
        return MAX_WIDTH
    if width < 2:
        return 2
    return width


@dataclass(frozen=True)
class StreamConfig:
    enable:         int = 0
    width:          int = 0xF00
    mac_da:         int = 0
    mac_sa:         int = 0
    vlan_tci:       int = 0
    stream_id:      int = 0
    subtype:        int = 3
    present_offset: int = 0

    def register_writes(self, stream):
        base = STREAM_BASE + STREAM_STRIDE * stream
        return [
            (base + REG_WIDTH,          self.width),
            (base + REG_MAC_DA_HI,      self.mac_da >> 32),
            (base + REG_MAC_DA_LO,      self.mac_da & 0xFFFFFFFF),
            (base + REG_MAC_SA_HI,      self.mac_sa >> 32),
            (base + REG_MAC_SA_LO,      self.mac_sa & 0xFFFFFFFF),
            (base + REG_VLAN_TCI,       self.vlan_tci),
            (base + REG_STREAM_ID_HI,   self.stream_id >> 32),
            (base + REG_STREAM_ID_LO,   self.stream_id & 0xFFFFFFFF),
            (base + REG_SUBTYPE,        self.subtype),
            (base + REG_PRESENT_OFFSET, self.present_offset),
            (base + REG_CTRL,           self.enable | CTRL_COMMIT),
        ]

    def with_register(self, offset, value):
        """The register set after a write of value to the stream register at offset."""
        def high(old):
            return (old & 0xFFFFFFFF) | value << 32

        def low(old):
            return (old & ~0xFFFFFFFF) | value

        fields = {
            REG_WIDTH:          ("width",          lambda old: clamp_width(value)),
            REG_MAC_DA_HI:      ("mac_da",         lambda old: high(old) & 0xFFFF_FFFF_FFFF),
            REG_MAC_DA_LO:      ("mac_da",         low),
            REG_MAC_SA_HI:      ("mac_sa",         lambda old: high(old) & 0xFFFF_FFFF_FFFF),
            REG_MAC_SA_LO:      ("mac_sa",         low),
            REG_VLAN_TCI:       ("vlan_tci",       lambda old: value & 0xFFFF),
            REG_STREAM_ID_HI:   ("stream_id",      high),
            REG_STREAM_ID_LO:   ("stream_id",      low),
            REG_SUBTYPE:        ("subtype",        lambda old: value & 0xFF),
            REG_PRESENT_OFFSET: ("present_offset", lambda old: value),
            REG_CTRL:           ("enable",         lambda old: value & CTRL_ENABLE),
        }
        if offset not in fields:
            return self
        name, update = fields[offset]
        return replace(self, **{name: update(getattr(self, name))})


RESET_CONFIG = StreamConfig()

# ---------------------------------------------------------------------------
# Sensor stream items
# ---------------------------------------------------------------------------


@dataclass
class Beat:
    data:        int
    keep:        int = 0xF
    frame_start: int = 0
    line_end:    int = 0
    frame_end:   int = 0
    crc_error:   int = 0

    def byte_count(self):
        count = bin(self.keep).count("1")
        if self.keep != (1 << count) - 1:
            raise ValueError("keep not contiguous from byte 0")
        return count


@dataclass
class ConfigWrite:
    """The stream's registers hold config from this point on, written last with CTRL.COMMIT."""
    config: StreamConfig
    index:  int = 0


@dataclass
class RegisterWrite:
    """One write to a stream register; COMMIT only where a CTRL value sets bit 1."""
    offset: int
    value:  int


@dataclass
class CoreReset:
    """clk_core reset: every unit and register of the core is cleared."""


def raw12_bytes(pixels):
    if len(pixels) % 2:
        raise ValueError("RAW12 needs an even pixel count")
    out = bytearray()
    for i in range(0, len(pixels), 2):
        p0 = pixels[i]
        p1 = pixels[i + 1]
        out.append(p0 >> 4)
        out.append(p1 >> 4)
        out.append(((p1 & 0xF) << 4) | (p0 & 0xF))
    return bytes(out)


def beats_from_bytes(payload, frame_start=0, frame_end=0, crc_error=0):
    """One line of the sensor stream: 4-byte beats, marks on the first and last beat."""
    if len(payload) == 0:
        raise ValueError("a line holds at least one byte")
    beats = []
    for offset in range(0, len(payload), 4):
        chunk = payload[offset:offset + 4]
        data = int.from_bytes(chunk, "little")
        beats.append(Beat(data=data, keep=(1 << len(chunk)) - 1))
    beats[0].frame_start = frame_start
    beats[-1].line_end = 1
    beats[-1].frame_end = frame_end
    beats[-1].crc_error = crc_error
    return beats


def image_beats(rows, frame_end=1):
    beats = []
    for y, row in enumerate(rows):
        last = y == len(rows) - 1
        beats += beats_from_bytes(raw12_bytes(row), frame_start=int(y == 0),
                                  frame_end=int(last and frame_end))
    return beats

# ---------------------------------------------------------------------------
# Unpacker
# ---------------------------------------------------------------------------
OPEN  = "open"
CLOSE = "close"


@dataclass
class Line:
    number:       int
    image:        int
    pairs:        list
    image_start:  bool
    image_end:    bool
    error:        bool
    config:       StreamConfig
    config_index: object
    first_beat:   int
    last_beat:    int
    by_line_end:  bool
    epoch:        int = 0
    words:        tuple = ((), ())
    code_lengths: tuple = ((), ())

    def flags(self, line_end=True):
        value = LANES_PER_SENSOR << 4
        if self.image_start:
            value |= FLAG_IMAGE_START
        if line_end:
            value |= FLAG_LINE_END
            if self.image_end:
                value |= FLAG_IMAGE_END
            if self.error:
                value |= FLAG_ERROR
        return value

    def lane_pixels(self, lane):
        return [pair[lane] for pair in self.pairs]


@dataclass
class StreamResult:
    beats:     list = field(default_factory=list)
    items:     list = field(default_factory=list)
    beat_ops:  list = field(default_factory=list)
    lines:     list = field(default_factory=list)


class Unpacker:
    """Beats of one sensor stream to coded lines (pixel pairs and descriptors)."""

    def __init__(self):
        self.image_count = 0
        self.reset_registers()
        self.reset()

    def reset_registers(self):
        self.config = RESET_CONFIG
        self.config_index = -1
        self.commit = False
        self.committed = RESET_CONFIG
        self.committed_index = -1

    def write(self, config, index, commit):
        self.config = config
        self.config_index = index
        self.commit = self.commit or commit

    def reset(self):
        self.image_open = False
        self.line_open = False
        self.snapshot = None
        self.line_number = 0
        self.line_bytes = bytearray()
        self.line_first = 0

    def _half_width(self):
        return self.snapshot.width // 2

    def _pairs(self, payload):
        count = min(len(payload) // 3, self._half_width())
        pairs = []
        for i in range(count):
            b0, b1, b2 = payload[3 * i], payload[3 * i + 1], payload[3 * i + 2]
            pairs.append(((b0 << 4) | (b2 & 0xF), (b1 << 4) | (b2 >> 4)))
        return pairs

    def _emit(self, result, pairs, error, image_end, first, last, by_line_end, epoch):
        result.lines.append(Line(number=self.line_number, image=self.image_index, pairs=pairs,
                                 image_start=self.line_number == 0, image_end=image_end,
                                 error=error, config=self.snapshot,
                                 config_index=self.snapshot_index, first_beat=first,
                                 last_beat=last, by_line_end=by_line_end, epoch=epoch))
        self.line_number += 1

    def _close_image(self):
        self.image_open = False
        self.line_open = False

    def take(self, result, index, beat, epoch):
        ops = result.beat_ops[index]

        # frame_start ends an open image with error before the beat is taken
        if beat.frame_start and self.image_open:
            if self.line_open:
                complete = len(self.line_bytes) // 3
                if complete >= self._half_width():
                    raise ValueError("frame_start after a line reached WIDTH is outside the model")
                pairs = self._pairs(self.line_bytes) + [(0, 0)]
                first = self.line_first
            else:
                pairs = [(0, 0)]
                first = index
                ops.append(OPEN)
            ops.append(CLOSE)
            self._emit(result, pairs, True, True, first, index, False, epoch)
            self._close_image()

        # The snapshot follows the registers only at a frame_start that finds COMMIT set
        if beat.frame_start and self.commit:
            self.committed = self.config
            self.committed_index = self.config_index
            self.commit = False

        if beat.frame_start:
            if not self.committed.enable:
                return
            self.snapshot = self.committed
            self.snapshot_index = self.committed_index
            self.image_open = True
            self.image_index = self.image_count
            self.image_count += 1
            self.line_number = 0
        elif not self.image_open:
            return

        if not self.line_open:
            self.line_open = True
            self.line_first = index
            self.line_bytes = bytearray()
            ops.append(OPEN)
        self.line_bytes += beat.data.to_bytes(4, "little")[:beat.byte_count()]

        if beat.line_end:
            payload = self.line_bytes
            fault = (beat.crc_error or len(payload) % 3 != 0
                     or len(payload) // 3 != self._half_width())
            pairs = self._pairs(payload)
            if not pairs:
                pairs = [(0, 0)]
            image_end = bool(beat.frame_end) or bool(fault)
            ops.append(CLOSE)
            self._emit(result, pairs, bool(fault), image_end, self.line_first, index, True, epoch)
            self.line_open = False
            if image_end:
                self._close_image()

# ---------------------------------------------------------------------------
# Coder lane
# ---------------------------------------------------------------------------


def predict(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def quantise(gradient):
    if gradient <= -GRADIENT_T2:
        return -3
    if gradient <= -GRADIENT_T1:
        return -2
    if gradient < 0:
        return -1
    if gradient == 0:
        return 0
    if gradient < GRADIENT_T1:
        return 1
    if gradient < GRADIENT_T2:
        return 2
    return 3


def context_of(a, b, c, d):
    q = 49 * quantise(d - b) + 7 * quantise(b - c) + quantise(c - a)
    return abs(q), int(q < 0)


def neighbours(rows, y, row, j):
    """a, b, c, d of pixel j of row y; row holds the pixels of row y before j."""
    if y < 2:
        a = row[j - 1] if j > 0 else 0
        return a, 0, 0, 0
    above = rows[y - 2]
    if j >= len(above):
        raise ValueError("row longer than the same-colour row above")
    b = above[j]
    c = above[j - 1] if j > 0 else b
    d = above[j + 1] if j + 1 < len(above) else b
    a = row[j - 1] if j > 0 else b
    return a, b, c, d


def golomb_k(a_sum, count):
    k = 0
    while (count << k) < a_sum:
        k += 1
    return k


def reduce_error(error):
    if error < -2048:
        return error + 4096
    if error >= 2048:
        return error - 4096
    return error


def map_error(errval):
    return 2 * errval if errval >= 0 else -2 * errval - 1


def code_bits(merrval, k):
    """Golomb-Rice code of MErrval as (value, length), most significant bit first."""
    q = merrval >> k
    if q < ESCAPE_ZEROS:
        return (1 << k) | (merrval & ((1 << k) - 1)), q + 1 + k
    return (1 << PIXEL_BITS) | (merrval - 1), ESCAPE_ZEROS + 1 + PIXEL_BITS


class ContextTable:
    def __init__(self):
        self.a_sum = [A_INIT] * CONTEXTS
        self.count = [N_INIT] * CONTEXTS

    def k(self, index):
        return golomb_k(self.a_sum[index], self.count[index])

    def update(self, index, errval):
        a_sum = self.a_sum[index] + abs(errval)
        count = self.count[index] + 1
        if count == N_RESET:
            a_sum >>= 1
            count = N_RESET // 2
        if a_sum >= (1 << A_BITS):
            raise OverflowError("context A beyond 18 bits")
        self.a_sum[index] = a_sum
        self.count[index] = count


class BitPacker:
    def __init__(self):
        self.value = 0
        self.length = 0
        self.words = []

    def append(self, value, length):
        self.value = (self.value << length) | value
        self.length += length
        while self.length >= WORD_BITS:
            self.length -= WORD_BITS
            self.words.append(self.value >> self.length)
            self.value &= (1 << self.length) - 1

    def flush(self):
        if self.length:
            self.words.append(self.value << (WORD_BITS - self.length))
        words = self.words
        self.value = 0
        self.length = 0
        self.words = []
        return words


class LaneCoder:
    """One coder lane: rows of pixels to 64-bit words, image by image."""

    def __init__(self):
        self.start_image()

    def start_image(self):
        self.rows = []
        self.contexts = ContextTable()

    def code_row(self, pixels, image_last):
        if not pixels:
            raise ValueError("a row holds at least one pixel")
        y = len(self.rows)
        row = []
        self.lengths = []
        packer = BitPacker()
        for j, x in enumerate(pixels):
            a, b, c, d = neighbours(self.rows, y, row, j)
            index, sign = context_of(a, b, c, d)
            estimate = predict(a, b, c)
            errval = x - estimate
            if sign:
                errval = -errval
            errval = reduce_error(errval)
            k = self.contexts.k(index)
            value, length = code_bits(map_error(errval), k)
            if length > CODE_LIMIT:
                raise AssertionError("code longer than LIMIT")
            packer.append(value, length)
            self.lengths.append(length)
            self.contexts.update(index, errval)
            row.append(x)
        self.rows.append(row)
        words = packer.flush()
        if image_last:
            self.start_image()
        return words

# ---------------------------------------------------------------------------
# Stream model
# ---------------------------------------------------------------------------


def run_stream(items):
    """Sensor stream items (Beat, ConfigWrite, RegisterWrite, CoreReset) to coded lines.

    Every Beat is taken by the core, other items are passed over. Lines carry
    their lane words and the index of the beats whose gPTP time they use."""
    result = StreamResult()
    unpacker = Unpacker()
    coders = [LaneCoder(), LaneCoder()]
    epoch = 0
    for item in items:
        result.items.append(item)
        if isinstance(item, ConfigWrite):
            config = replace(item.config, width=clamp_width(item.config.width))
            unpacker.write(config, item.index, True)
        elif isinstance(item, RegisterWrite):
            config = unpacker.config.with_register(item.offset, item.value)
            index = unpacker.config_index if config == unpacker.config else None
            commit = item.offset == REG_CTRL and bool(item.value & CTRL_COMMIT)
            unpacker.write(config, index, commit)
        elif isinstance(item, CoreReset):
            epoch += 1
            unpacker.reset_registers()
            unpacker.reset()
            coders = [LaneCoder(), LaneCoder()]
        elif isinstance(item, Beat):
            index = len(result.beats)
            result.beats.append(item)
            result.beat_ops.append([])
            done = len(result.lines)
            unpacker.take(result, index, item, epoch)
            for line in result.lines[done:]:
                words = []
                lengths = []
                for lane in range(LANES_PER_SENSOR):
                    words.append(coders[lane].code_row(line.lane_pixels(lane), line.image_end))
                    lengths.append(coders[lane].lengths)
                line.words = tuple(words)
                line.code_lengths = tuple(lengths)
    return result

# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------


def timestamp(gptp_time, config):
    return (gptp_time + config.present_offset) & 0xFFFFFFFF


def frame_bytes(config, sequence, line, words0, words1, segment, closing, gptp_time):
    """One frame of a line segment as sent on mac_tdata, byte by byte."""
    count = len(words0) + len(words1)
    if count > FRAME_WORDS_MAX:
        raise ValueError("frame beyond 182 words")
    header = bytearray()
    header += config.mac_da.to_bytes(6, "big")
    header += config.mac_sa.to_bytes(6, "big")
    header += TPID.to_bytes(2, "big")
    header += config.vlan_tci.to_bytes(2, "big")
    header += ETHERTYPE.to_bytes(2, "big")
    header += bytes([config.subtype, AVTP_FLAGS, sequence & 0xFF, 0])
    header += config.stream_id.to_bytes(8, "big")
    header += timestamp(gptp_time, config).to_bytes(4, "big")
    header += bytes(4)
    header += (14 + 8 * count).to_bytes(2, "big")
    header += bytes(2)
    header += line.number.to_bytes(2, "big")
    header += len(words0).to_bytes(2, "big")
    header += len(words1).to_bytes(2, "big")
    header += bytes([line.flags(closing), segment])
    header += config.width.to_bytes(2, "big")
    header += bytes(4)
    assert len(header) == HEADER_BYTES
    payload = b"".join(word.to_bytes(8, "big") for word in list(words0) + list(words1))
    return bytes(header) + payload


def segment_line(words0, words1, cuts):
    """Split a line's lane words into frames; cuts lists (n0, n1) of each frame before the closing one."""
    frames = []
    start0 = 0
    start1 = 0
    for n0, n1 in cuts:
        frames.append((words0[start0:start0 + n0], words1[start1:start1 + n1], False))
        start0 += n0
        start1 += n1
    rest0 = words0[start0:]
    rest1 = words1[start1:]
    while len(rest0) + len(rest1) > FRAME_WORDS_MAX:
        n0 = min(len(rest0), FRAME_WORDS_MAX)
        n1 = FRAME_WORDS_MAX - n0
        frames.append((rest0[:n0], rest1[:n1], False))
        rest0 = rest0[n0:]
        rest1 = rest1[n1:]
    frames.append((rest0, rest1, True))
    return frames


def beats_of_frame(frame):
    """mac_tdata beats of one frame, byte n of a beat in bits 8n+7 to 8n."""
    if len(frame) % 8:
        raise ValueError("frame not a whole number of beats")
    return [int.from_bytes(frame[i:i + 8], "little") for i in range(0, len(frame), 8)]
