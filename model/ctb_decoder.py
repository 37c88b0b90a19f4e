# ---------------------------------------------------------------------------
# ctb_decoder.py : lane words and frames back to pixels
# ---------------------------------------------------------------------------
from ctb_model import (AVTP_FLAGS, ESCAPE_ZEROS, ETHERTYPE, FLAG_ERROR, FLAG_IMAGE_END,
                       FLAG_LINE_END, FRAME_WORDS_MAX, HEADER_BYTES,
                       LANES_PER_SENSOR, PIXEL_BITS, PIXEL_MAX, TPID, WORD_BITS,
                       ContextTable, context_of, map_error, neighbours, predict)


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, words):
        self.words = list(words)
        self.total = WORD_BITS * len(self.words)
        self.value = 0
        for word in self.words:
            self.value = (self.value << WORD_BITS) | word
        self.position = 0

    def bit(self):
        if self.position >= self.total:
            raise DecodeError("code runs past the last word of the row")
        self.position += 1
        return (self.value >> (self.total - self.position)) & 1

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def rest_is_padding(self):
        remaining = self.total - self.position
        return (self.value & ((1 << remaining) - 1)) == 0 if remaining else True


def unmap_error(merrval):
    return merrval >> 1 if merrval % 2 == 0 else -((merrval + 1) >> 1)


def read_code(reader, k):
    zeros = 0
    while reader.bit() == 0:
        zeros += 1
        if zeros > ESCAPE_ZEROS:
            raise DecodeError(f"more than {ESCAPE_ZEROS} leading zeros")
    if zeros == ESCAPE_ZEROS:
        return reader.bits(PIXEL_BITS) + 1
    return (zeros << k) | reader.bits(k)


class LaneDecoder:
    """Inverse of LaneCoder: the row length follows from the padding of the last word."""

    def __init__(self):
        self.start_image()

    def start_image(self):
        self.rows = []
        self.contexts = ContextTable()

    def decode_row(self, words, image_last):
        if not words:
            raise DecodeError("row without words")
        reader = BitReader(words)
        y = len(self.rows)
        row = []
        while not reader.rest_is_padding():
            j = len(row)
            try:
                a, b, c, d = neighbours(self.rows, y, row, j)
            except ValueError as error:
                raise DecodeError(str(error)) from error
            index, sign = context_of(a, b, c, d)
            estimate = predict(a, b, c)
            errval = unmap_error(read_code(reader, self.contexts.k(index)))
            if errval < -2048 or errval > 2047:
                raise DecodeError("prediction error out of range")
            difference = -errval if sign else errval
            row.append((estimate + difference) & PIXEL_MAX)
            self.contexts.update(index, errval)
        if not row:
            raise DecodeError("row without pixels")
        if reader.total - reader.position >= WORD_BITS:
            raise DecodeError("whole padding word")
        self.rows.append(row)
        if image_last:
            self.start_image()
        return row


def interleave(lane0, lane1):
    if len(lane0) != len(lane1):
        raise DecodeError("lanes of one line differ in length")
    row = []
    for p0, p1 in zip(lane0, lane1):
        row += [p0, p1]
    return row


def decode_lines(lines_words):
    """Lane word streams of consecutive lines, with their image_end marks, to image rows.

    lines_words holds (words0, words1, image_end) per line. Returns a list of images,
    each a list of rows of interleaved pixels."""
    decoders = [LaneDecoder(), LaneDecoder()]
    images = []
    rows = []
    for words0, words1, image_end in lines_words:
        lane0 = decoders[0].decode_row(words0, image_end)
        lane1 = decoders[1].decode_row(words1, image_end)
        rows.append(interleave(lane0, lane1))
        if image_end:
            images.append(rows)
            rows = []
    if rows:
        images.append(rows)
    return images

# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------


def parse_frame(frame):
    if len(frame) < HEADER_BYTES or (len(frame) - HEADER_BYTES) % 8:
        raise DecodeError("frame length")
    field = {
        "mac_da":         int.from_bytes(frame[0:6], "big"),
        "mac_sa":         int.from_bytes(frame[6:12], "big"),
        "tpid":           int.from_bytes(frame[12:14], "big"),
        "vlan_tci":       int.from_bytes(frame[14:16], "big"),
        "ethertype":      int.from_bytes(frame[16:18], "big"),
        "subtype":        frame[18],
        "avtp_flags":     frame[19],
        "sequence":       frame[20],
        "tu":             frame[21],
        "stream_id":      int.from_bytes(frame[22:30], "big"),
        "timestamp":      int.from_bytes(frame[30:34], "big"),
        "gateway_info":   int.from_bytes(frame[34:38], "big"),
        "data_length":    int.from_bytes(frame[38:40], "big"),
        "format":         int.from_bytes(frame[40:42], "big"),
        "line":           int.from_bytes(frame[42:44], "big"),
        "n0":             int.from_bytes(frame[44:46], "big"),
        "n1":             int.from_bytes(frame[46:48], "big"),
        "flags":          frame[48],
        "segment":        frame[49],
        "width":          int.from_bytes(frame[50:52], "big"),
        "reserved":       int.from_bytes(frame[52:56], "big"),
    }
    if (field["tpid"] != TPID or field["ethertype"] != ETHERTYPE
            or field["avtp_flags"] != AVTP_FLAGS or field["tu"] or field["gateway_info"]
            or field["format"] or field["reserved"]):
        raise DecodeError("fixed header field")
    count = field["n0"] + field["n1"]
    if count > FRAME_WORDS_MAX or field["data_length"] != 14 + 8 * count:
        raise DecodeError("payload length")
    if len(frame) != HEADER_BYTES + 8 * count:
        raise DecodeError("frame length against n0 + n1")
    if field["flags"] >> 4 != LANES_PER_SENSOR:
        raise DecodeError("lanes per sensor")
    words = [int.from_bytes(frame[i:i + 8], "big") for i in range(HEADER_BYTES, len(frame), 8)]
    field["words0"] = words[:field["n0"]]
    field["words1"] = words[field["n0"]:]
    return field


def decode_frames(frames):
    """Frames of several streams, in the order sent, to decoded images per stream ID."""
    streams = {}
    for frame in frames:
        field = parse_frame(frame)
        state = streams.setdefault(field["stream_id"], {
            "sequence": None, "line": None, "segment": 0, "words0": [], "words1": [],
            "lines": [], "errors": []})
        if state["sequence"] is not None and field["sequence"] != (state["sequence"] + 1) % 256:
            raise DecodeError("sequence number gap")
        state["sequence"] = field["sequence"]
        if state["line"] is not None and field["line"] != state["line"]:
            raise DecodeError("frame of a new line before the closing frame")
        if field["segment"] != state["segment"]:
            raise DecodeError("segment number")
        state["line"] = field["line"]
        state["words0"] += field["words0"]
        state["words1"] += field["words1"]
        state["segment"] += 1
        if field["flags"] & FLAG_LINE_END:
            image_end = bool(field["flags"] & FLAG_IMAGE_END)
            state["lines"].append((state["words0"], state["words1"], image_end))
            if image_end:
                state["errors"].append(bool(field["flags"] & FLAG_ERROR))
            state.update(line=None, segment=0, words0=[], words1=[])
        elif field["flags"] & (FLAG_IMAGE_END | FLAG_ERROR):
            raise DecodeError("image end or error outside the closing frame")
    return {stream_id: (decode_lines(state["lines"]), state["errors"])
            for stream_id, state in streams.items()}

