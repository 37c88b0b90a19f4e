# ---------------------------------------------------------------------------
# test_model.py : reference model and decoder round trips
# ---------------------------------------------------------------------------
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import ctb_model                                                      # noqa: E402
from ctb_model import (CODE_LIMIT, ESCAPE_ZEROS, FRAME_WORDS_MAX, HEADER_BYTES,  # noqa: E402
                       PIXEL_MAX, REG_CTRL, REG_MAC_DA_HI, REG_MAC_DA_LO, REG_WIDTH, WORD_BITS,
                       Beat, ConfigWrite, CoreReset, LaneCoder, RegisterWrite, StreamConfig,
                       beats_from_bytes, beats_of_frame, clamp_width, code_bits, frame_bytes,
                       image_beats, raw12_bytes, run_stream, segment_line)
from ctb_decoder import (BitReader, DecodeError, decode_frames, decode_lines,  # noqa: E402
                         parse_frame, read_code)
import make_cases                                                     # noqa: E402

CASES_DIR = Path(__file__).resolve().parent / "cases"

CONFIG = StreamConfig(enable=1, width=64, mac_da=0x0200_0000_00A1, mac_sa=0x0200_0000_00B2,
                      vlan_tci=0x6005, stream_id=0x0011_2233_4455_6600, subtype=0x7F,
                      present_offset=0x8000_0010)


def with_width(width, config=CONFIG):
    return StreamConfig(**{**config.__dict__, "width": width})

# ---------------------------------------------------------------------------
# Images
# ---------------------------------------------------------------------------


def noise_image(rng, width, height, low=0, high=4095):
    return [[rng.randint(low, high) for _ in range(width)] for _ in range(height)]


def natural_image(rng, width, height, noise=12):
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            value = 600 + 3 * x // 4 + 40 * y + (250 if (x // 97 + y // 3) % 5 == 0 else 0)
            row.append(max(0, min(4095, value + rng.randint(-noise, noise))))
        rows.append(row)
    return rows


STRUCTURED = {
    "flat_zero":    lambda w, h: [[0] * w for _ in range(h)],
    "flat_max":     lambda w, h: [[4095] * w for _ in range(h)],
    "ramp":         lambda w, h: [[(x * 17 + y * 5) % 4096 for x in range(w)] for y in range(h)],
    "checkerboard": lambda w, h: [[4095 * ((x + y) % 2) for x in range(w)] for y in range(h)],
    "columns":      lambda w, h: [[4095 * ((x // 2) % 2) for x in range(w)] for _ in range(h)],
    "bayer":        lambda w, h: [[(100, 3000, 2000, 50)[2 * (y % 2) + x % 2] for x in range(w)]
                                  for y in range(h)],
    "spikes":       lambda w, h: [[4000 if (x * 7 + y * 3) % 61 == 0 else 0 for x in range(w)]
                                  for y in range(h)],
}


def lane_rows(rows):
    return [[row[0::2] for row in rows], [row[1::2] for row in rows]]


def code_image(rows):
    coders = [LaneCoder(), LaneCoder()]
    lines = []
    for y, row in enumerate(rows):
        last = y == len(rows) - 1
        lines.append((coders[0].code_row(row[0::2], last), coders[1].code_row(row[1::2], last), last))
    return lines

# ---------------------------------------------------------------------------
# Coder
# ---------------------------------------------------------------------------


def test_first_pixels_by_hand():
    # a = b = c = d = 0, context 0, k = 6 then k = 5 after the first update
    assert LaneCoder().code_row([0, 0], True) == [0x8100_0000_0000_0000]
    assert LaneCoder().code_row([5], True) == [0b1001010 << 57]


def test_raw12_byte_order():
    assert raw12_bytes([0xABC, 0x123]) == bytes([0xAB, 0x12, 0x3C])


@pytest.mark.parametrize("seed", range(6))
def test_random_images_round_trip(seed):
    rng = random.Random(seed)
    width = 2 * rng.randint(1, 300)
    rows = noise_image(rng, width, rng.randint(1, 7))
    assert decode_lines(code_image(rows)) == [rows]


@pytest.mark.parametrize("name", sorted(STRUCTURED))
def test_structured_images_round_trip(name):
    for width in (2, 4, 6, 130, 412):
        rows = STRUCTURED[name](width, 5)
        assert decode_lines(code_image(rows)) == [rows]


def test_escape_codes_reached(monkeypatch):
    lengths = []
    original = ctb_model.code_bits

    def recording(merrval, k):
        value, length = original(merrval, k)
        lengths.append(length)
        return value, length

    monkeypatch.setattr(ctb_model, "code_bits", recording)
    rows = STRUCTURED["spikes"](800, 4)
    lines = code_image(rows)
    assert max(lengths) == CODE_LIMIT
    assert decode_lines(lines) == [rows]


def test_code_limit_24():
    # LIMIT 24 with 12-bit pixels: the escape follows 11 zeros
    assert (CODE_LIMIT, ESCAPE_ZEROS) == (24, 11)
    assert code_bits(10, 0) == (1, 11)
    assert code_bits(11, 0) == ((1 << 12) | 10, 24)
    assert code_bits(2815, 8) == ((1 << 8) | 255, 19)
    assert code_bits(2816, 8) == ((1 << 12) | 2815, 24)
    assert code_bits(4095, 9) == ((1 << 9) | 511, 17)


def test_longest_code_is_24_bits():
    lengths = {code_bits(merrval, k)[1] for k in range(13) for merrval in range(PIXEL_MAX + 1)}
    assert max(lengths) == 24
    assert min(lengths) == 1


def test_escape_by_hand():
    # First pixel: context 0 with A = 64, N = 1, so k = 6; Errval 352 gives MErrval 704 = 11 << 6
    word = (0b000000000001 << 12 | 703) << (WORD_BITS - 24)
    assert LaneCoder().code_row([352], True) == [word]
    assert read_code(BitReader([word]), 6) == 704
    assert LaneCoder().code_row([351], True) == [(0b00000000001 << 6 | 62) << (WORD_BITS - 17)]


def test_decoder_refuses_twelve_zeros():
    with pytest.raises(DecodeError):
        read_code(BitReader([1 << (WORD_BITS - 13)]), 0)
    assert read_code(BitReader([1 << (WORD_BITS - 11)]), 0) == 10


def test_contexts_restart_every_image():
    rng = random.Random(7)
    first = natural_image(rng, 200, 4)
    second = natural_image(rng, 200, 3, noise=200)
    coded = code_image(first)
    coders = [LaneCoder(), LaneCoder()]
    for y, row in enumerate(first):
        for lane in range(2):
            coders[lane].code_row(row[lane::2], y == len(first) - 1)
    after_first = [coders[lane].code_row(second[0][lane::2], False) for lane in range(2)]
    alone = code_image(second)[0][:2]
    assert list(after_first) == list(alone)
    assert decode_lines(coded + code_image(second)) == [first, second]

# ---------------------------------------------------------------------------
# Corruption
# ---------------------------------------------------------------------------


def decodes_to(lines, rows):
    try:
        return decode_lines(lines) == [rows]
    except DecodeError:
        return False


def test_every_single_bit_error_detected():
    rng = random.Random(3)
    rows = natural_image(rng, 48, 3, noise=60)
    lines = code_image(rows)
    assert decodes_to(lines, rows)
    for y, (words0, words1, last) in enumerate(lines):
        for lane, words in enumerate((words0, words1)):
            for w in range(len(words)):
                for bit in range(64):
                    damaged = list(words)
                    damaged[w] ^= 1 << bit
                    corrupt = list(lines)
                    corrupt[y] = (damaged, words1, last) if lane == 0 else (words0, damaged, last)
                    assert not decodes_to(corrupt, rows), (y, lane, w, bit)


def test_corrupted_word_fails():
    rng = random.Random(4)
    rows = natural_image(rng, 640, 4)
    lines = code_image(rows)
    words0, words1, last = lines[2]
    damaged = list(words1)
    damaged[len(damaged) // 2] = 0x0123_4567_89AB_CDEF
    lines[2] = (words0, damaged, last)
    assert not decodes_to(lines, rows)

# ---------------------------------------------------------------------------
# Unpacker
# ---------------------------------------------------------------------------


def stream(*parts, config=CONFIG):
    items = [ConfigWrite(config)]
    for part in parts:
        items += part
    return run_stream(items)


def summary(result):
    return [(line.image, line.number, len(line.pairs), line.image_start, line.image_end, line.error)
            for line in result.lines]


def test_clean_image_lines():
    rng = random.Random(1)
    rows = natural_image(rng, 64, 3)
    result = stream(image_beats(rows))
    assert summary(result) == [(0, 0, 32, True, False, False), (0, 1, 32, False, False, False),
                               (0, 2, 32, False, True, False)]
    lines = [(line.words[0], line.words[1], line.image_end) for line in result.lines]
    assert decode_lines(lines) == [rows]


def line_beats(row, **marks):
    return beats_from_bytes(raw12_bytes(row), **marks)


def test_line_faults():
    row = list(range(64))
    crc = stream(line_beats(row, frame_start=1, crc_error=1))
    assert summary(crc) == [(0, 0, 32, True, True, True)]
    odd = stream(beats_from_bytes(raw12_bytes(row) + b"\x55", frame_start=1))
    assert summary(odd) == [(0, 0, 32, True, True, True)]
    short = stream(line_beats(row[:40], frame_start=1))
    assert summary(short) == [(0, 0, 20, True, True, True)]
    long = stream(line_beats(row + [1, 2, 3, 4], frame_start=1))
    assert summary(long) == [(0, 0, 32, True, True, True)]
    empty = stream(beats_from_bytes(b"\x12\x34", frame_start=1))
    assert summary(empty) == [(0, 0, 1, True, True, True)]
    assert empty.lines[0].pairs == [(0, 0)]


def test_fault_on_last_line_keeps_next_image():
    rows = [list(range(64))] * 2
    last = line_beats(rows[1], frame_end=1, crc_error=1)
    result = stream(line_beats(rows[0], frame_start=1), last, image_beats(rows))
    assert summary(result) == [(0, 0, 32, True, False, False), (0, 1, 32, False, True, True),
                               (1, 0, 32, True, False, False), (1, 1, 32, False, True, False)]


def test_fault_discards_to_frame_end_or_frame_start():
    row = list(range(64))
    to_end = stream(line_beats(row, frame_start=1), line_beats(row, crc_error=1),
                    line_beats(row), line_beats(row, frame_end=1), line_beats(row),
                    image_beats([row]))
    assert summary(to_end) == [(0, 0, 32, True, False, False), (0, 1, 32, False, True, True),
                               (1, 0, 32, True, True, False)]
    lost_end = stream(line_beats(row, frame_start=1), line_beats(row[:10]), line_beats(row),
                      image_beats([row, row]))
    assert summary(lost_end) == [(0, 0, 32, True, False, False), (0, 1, 5, False, True, True),
                                 (1, 0, 32, True, False, False), (1, 1, 32, False, True, False)]


def test_frame_start_inside_and_between_lines():
    row = list(range(64))
    cut = line_beats(row)[:5]
    inside = stream(line_beats(row, frame_start=1), cut, image_beats([row]))
    assert summary(inside) == [(0, 0, 32, True, False, False), (0, 1, 7, False, True, True),
                               (1, 0, 32, True, True, False)]
    assert inside.lines[1].pairs[-1] == (0, 0)
    assert inside.lines[1].last_beat == len(line_beats(row)) + 5
    between = stream(line_beats(row, frame_start=1), image_beats([row]))
    assert summary(between) == [(0, 0, 32, True, False, False), (0, 1, 1, False, True, True),
                                (1, 0, 32, True, True, False)]
    assert between.beat_ops[len(line_beats(row))] == ["open", "close", "open"]


def test_disabled_stream_and_snapshot():
    row = list(range(64))
    disabled = StreamConfig(**{**CONFIG.__dict__, "enable": 0})
    other = StreamConfig(**{**CONFIG.__dict__, "width": 32, "stream_id": 5})
    result = run_stream([ConfigWrite(disabled)] + image_beats([row]) + [ConfigWrite(CONFIG)]
                        + line_beats(row, frame_start=1) + [ConfigWrite(other)]
                        + line_beats(row, frame_end=1) + image_beats([row[:32]]))
    assert summary(result) == [(0, 0, 32, True, False, False), (0, 1, 32, False, True, False),
                               (1, 0, 16, True, True, False)]
    assert [line.config for line in result.lines] == [CONFIG, CONFIG, other]


def test_snapshot_follows_commit():
    row = list(range(64))
    other = StreamConfig(**{**CONFIG.__dict__, "mac_da": 0x0A5C_1234_5678})
    halves = [RegisterWrite(REG_MAC_DA_LO, other.mac_da & 0xFFFFFFFF)]
    result = run_stream([ConfigWrite(CONFIG)] + line_beats(row, frame_start=1) + halves
                        + line_beats(row, frame_end=1) + image_beats([row])
                        + [RegisterWrite(REG_MAC_DA_HI, other.mac_da >> 32)] + image_beats([row])
                        + [RegisterWrite(REG_CTRL, 3)] + image_beats([row]) + image_beats([row]))
    assert [line.config.mac_da for line in result.lines] == [CONFIG.mac_da] * 4 + [other.mac_da] * 2
    assert [line.config_index for line in result.lines][-1] is None


def test_no_image_before_commit():
    row = list(range(64))
    setup = [RegisterWrite(REG_WIDTH, 64), RegisterWrite(REG_CTRL, 1)]
    result = run_stream(setup + image_beats([row])
                        + [RegisterWrite(REG_CTRL, 2)] + image_beats([row])
                        + [RegisterWrite(REG_CTRL, 3)] + image_beats([row]))
    assert summary(result) == [(0, 0, 32, True, True, False)]
    assert result.lines[0].config.width == 64


def test_core_reset_clears_registers():
    row = list(range(64))
    result = run_stream([ConfigWrite(CONFIG)] + line_beats(row, frame_start=1) + [CoreReset()]
                        + image_beats([row]) + [ConfigWrite(CONFIG)] + image_beats([row]))
    assert summary(result) == [(0, 0, 32, True, False, False), (1, 0, 32, True, True, False)]
    assert [line.epoch for line in result.lines] == [0, 1]


def test_width_register_clamp():
    assert [clamp_width(v) for v in (0, 1, 2, 3, 3840, 3841, 4000, 0xFFF)] == \
        [2, 2, 2, 2, 3840, 3840, 3840, 3840]

# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------


def random_cuts(rng, count0, count1):
    cuts = []
    left0, left1 = count0, count1
    while (left0 or left1) and rng.random() < 0.995:
        size = rng.choice((4, 8, 16))
        n0 = rng.randint(0, min(left0, size))
        n1 = rng.randint(0, min(left1, size - n0))
        cuts.append((n0, n1))
        left0 -= n0
        left1 -= n1
    return cuts


@pytest.mark.parametrize("seed", range(4))
def test_frames_round_trip(seed):
    rng = random.Random(seed)
    config = with_width(3840)
    rows_a = noise_image(rng, 3840, 2, 0, 4095)
    rows_b = natural_image(rng, 3840, 3)
    result = stream(image_beats(rows_a), image_beats(rows_b), config=config)
    frames = []
    sequence = 0
    for line in result.lines:
        for segment, (words0, words1, closing) in enumerate(
                segment_line(line.words[0], line.words[1],
                             random_cuts(rng, len(line.words[0]), len(line.words[1])))):
            assert len(words0) + len(words1) <= FRAME_WORDS_MAX
            frame = frame_bytes(config, sequence, line, words0, words1, segment, closing,
                                0xFFFF_FF00 + segment)
            frames.append(frame)
            sequence += 1
    assert sequence > 256
    decoded = decode_frames(frames)
    assert decoded == {config.stream_id: ([rows_a, rows_b], [False, False])}


def test_header_bytes():
    line = stream(image_beats([list(range(64))])).lines[0]
    frame = frame_bytes(CONFIG, 0x1FF, line, line.words[0], line.words[1], 0, True, 0x8000_0000)
    assert len(frame) == HEADER_BYTES + 8 * (len(line.words[0]) + len(line.words[1]))
    assert frame[0:6] == bytes.fromhex("0200000000A1")
    assert frame[12:20] == bytes.fromhex("8100 6005 22F0 7F 81")
    assert frame[20] == 0xFF
    assert frame[30:34] == bytes.fromhex("00000010")
    assert frame[48] == 0x2B
    assert frame[50:52] == bytes.fromhex("0040")
    field = parse_frame(frame)
    assert field["data_length"] == 14 + 8 * (field["n0"] + field["n1"])
    assert beats_of_frame(frame)[0] & 0xFF == 0x02


def test_frame_length_limit():
    line = stream(image_beats([list(range(64))])).lines[0]
    with pytest.raises(ValueError):
        frame_bytes(CONFIG, 0, line, [0] * 100, [0] * 83, 0, True, 0)


def test_frame_error_detected():
    rows = natural_image(random.Random(9), 64, 2)
    result = stream(image_beats(rows))
    frames = [frame_bytes(CONFIG, n, line, line.words[0], line.words[1], 0, True, 0)
              for n, line in enumerate(result.lines)]
    frames[1] = frames[1][:HEADER_BYTES] + bytes([frames[1][HEADER_BYTES] ^ 0x40]) + \
        frames[1][HEADER_BYTES + 1:]
    try:
        decoded = decode_frames(frames)[CONFIG.stream_id][0]
    except DecodeError:
        decoded = None
    assert decoded != [rows]


def test_beat_marks():
    beats = image_beats([list(range(6)), list(range(6))])
    assert [(b.keep, b.frame_start, b.line_end, b.frame_end) for b in beats] == \
        [(0xF, 1, 0, 0), (0xF, 0, 0, 0), (0x1, 0, 1, 0),
         (0xF, 0, 0, 0), (0xF, 0, 0, 0), (0x1, 0, 1, 1)]
    assert isinstance(beats[0], Beat)


def test_bytes_beyond_keep_ignored():
    rng = random.Random(12)
    rows = natural_image(rng, 10, 3)
    clean = image_beats(rows)
    ragged = [make_cases.ragged(beats_from_bytes(raw12_bytes(row), frame_start=int(y == 0),
                                                 frame_end=int(y == 2)), rng)
              for y, row in enumerate(rows)]
    ragged = [beat for line in ragged for beat in line]
    assert [beat.keep for beat in ragged] == [beat.keep for beat in clean]
    assert any(beat.data != other.data for beat, other in zip(ragged, clean))
    items = [ConfigWrite(with_width(10))]
    first = run_stream(items + clean)
    second = run_stream(items + ragged)
    assert [line.words for line in first.lines] == [line.words for line in second.lines]


def test_long_tail_rows_end_in_two_words():
    rng = random.Random(5)
    rows = make_cases.long_tail_image(rng, 6, 3)
    coders = [LaneCoder(), LaneCoder()]
    tails = 0
    for y, row in enumerate(rows):
        for lane in range(2):
            words = coders[lane].code_row(row[lane::2], y == len(rows) - 1)
            lengths = coders[lane].lengths
            if lengths[-1] == CODE_LIMIT and make_cases.held_bits(lengths) >= 60:
                tails += 1
                assert len(words) == (sum(lengths) + 63) // 64
                assert sum(lengths) % 64 >= 60 + CODE_LIMIT - 64
    assert tails >= 2
    assert decode_lines(code_image(rows)) == [rows]


# ---------------------------------------------------------------------------
# Committed bench vectors
# ---------------------------------------------------------------------------


@pytest.mark.parametrize("build", [make_cases.case_unpacker_faults,
                                   make_cases.case_back_to_back_images,
                                   make_cases.case_register_writes,
                                   make_cases.case_short_lines])
def test_committed_cases_match_generator(build, tmp_path):
    case = build()
    make_cases.write_case(case, tmp_path)
    written = sorted(tmp_path.glob(f"{case.name}_*.hex"))
    assert len(written) == 7
    for path in written:
        assert path.read_text() == (CASES_DIR / path.name).read_text(), path.name


def test_escape_rows_end_in_escapes():
    case = make_cases.case_short_lines()
    endings = 0
    for items in case.streams:
        for line in run_stream(items).lines:
            if line.config.width == 48:
                endings += sum(lengths[-1] == CODE_LIMIT for lengths in line.code_lengths)
    assert endings >= 10


def test_close_boundary_tails():
    case = make_cases.case_close_boundary()
    tails = [make_cases.tail_words(line) for line in run_stream(case.streams[0]).lines]
    assert not case.streams[1]
    assert max(tails) >= 130


def test_unpacker_faults_end_lines_on_marked_pair():
    case = make_cases.case_unpacker_faults()
    endings = {}
    for items in case.streams:
        result = run_stream(items)
        for line in result.lines:
            marked = line.config.width // 2 - ctb_model.PRECLOSE_PAIRS
            beat = result.beats[line.last_beat]
            if marked > 0 and len(line.pairs) == marked + 1 and line.by_line_end:
                assert 3 * marked % 4 == 1
                assert beat.keep == 0xF and line.error and line.image_end
                marks = (bool(line.image_start), beat.frame_end, beat.crc_error)
                endings.setdefault(line.config.width, set()).add(marks)
    assert sorted(endings) == [416, 424, 1000, 2048, 3840]
    for marks in endings.values():
        assert marks == {(False, 0, 0), (False, 1, 0), (True, 0, 1), (False, 1, 1), (True, 1, 0)}


def test_cases_cover_every_bench_run():
    names = {build.__name__.removeprefix("case_") for build in make_cases.CASES}
    assert len(names) == len(make_cases.CASES) <= 12
    for name in names:
        for suffix in ("s0_cmd", "s1_cmd", "s0_line", "s1_line", "s0_word", "s1_word", "cfg"):
            assert (CASES_DIR / f"{name}_{suffix}.hex").is_file()
