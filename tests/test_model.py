import pathlib
import subprocess
import sys
import zlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pmon_model as pm  # noqa: E402


def bitwise_register(octets):
    """CRC-32 register without the final inversion, one bit at a time, LSB first."""
    register = 0xFFFFFFFF
    for octet in octets:
        for bit in range(8):
            feedback = (register ^ (octet >> bit)) & 1
            register >>= 1
            if feedback:
                register ^= 0xEDB88320
    return register


def lane_words(octets, chan=0):
    octets = bytes(octets)
    assert len(octets) % 16 == 0
    return [(True, chan, octets[index:index + 16]) for index in range(0, len(octets), 16)]


def padded(octets):
    octets = bytes(octets)
    return octets + bytes([pm.FLAG]) * (-len(octets) % 16)


# FCS-32

def test_check_value_matches_bitwise_and_zlib():
    data = b"123456789"
    assert zlib.crc32(data) == 0xCBF43926
    assert pm.fcs_residue(data) == bitwise_register(data) == 0xCBF43926 ^ 0xFFFFFFFF


@pytest.mark.parametrize("size", [0, 1, 12, 60, 1500])
def test_good_frame_leaves_the_good_residue(size):
    payload = bytes((7 * index + 3) & 0xFF for index in range(size))
    body = pm.frame_body(payload)
    assert bitwise_register(body) == 0xDEBB20E3
    assert pm.fcs_residue(body) == 0xDEBB20E3


def test_fcs_octets_are_sent_least_significant_first():
    payload = b"\xff\x03\xc0\x21"
    value = zlib.crc32(payload)
    assert pm.fcs_octets(payload) == value.to_bytes(4, "little")


def test_one_flipped_bit_is_an_fcs_error():
    body = bytearray(pm.frame_body(bytes(range(40))))
    body[5] ^= 0x10
    assert bitwise_register(body) != 0xDEBB20E3
    lane = pm.Lane()
    words = lane_words(padded([pm.FLAG] + list(pm.stuff(bytes(body))) + [pm.FLAG]))
    marks = [lane.word(octets, valid, chan).mark for valid, chan, octets in words]
    assert pm.MARK_FCS_ERROR in marks


# FRAMING

def run(octets, config=None):
    marks, records, lane, counters = pm.run_stream(lane_words(padded(octets)), config)
    return marks, records, lane.runt_counters[0]


def test_all_flags_count_nothing():
    marks, records, runts = run([pm.FLAG] * 64)
    assert (records, runts, any(marks)) == ([], 0, False)


def test_flag_octet_flag_is_one_runt_each():
    octets = [pm.FLAG]
    for index in range(8):
        octets += [0x40 + index, pm.FLAG]
    marks, records, runts = run(octets)
    assert (records, runts, any(marks)) == ([], 8, False)


def test_flag_escape_flag_is_fill():
    marks, records, runts = run([pm.FLAG, pm.ESCAPE, pm.FLAG, pm.ESCAPE, pm.FLAG])
    assert (records, runts) == ([], 0)


def test_escaped_flag_is_one_kept_octet():
    marks, records, runts = run([pm.FLAG, pm.ESCAPE, 0x5E, pm.FLAG])
    assert runts == 1


def test_runt_with_bad_fcs_is_never_marked():
    body = pm.frame_body(bytes(8), fcs_right=False)
    for offset in range(16):
        octets = [pm.FLAG] * (offset + 1) + list(body) + [pm.FLAG]
        marks, records, runts = run(octets)
        assert (records, runts, any(marks)) == ([], 1, False)


def test_escape_across_words_and_channels():
    payload = bytes([0x31] * 14 + [pm.FLAG]) + bytes(range(20))
    line = bytes([pm.FLAG]) + pm.line_frame(payload) + bytes([pm.FLAG])
    assert line[15] == pm.ESCAPE
    words = lane_words(padded(line), chan=3)
    words.insert(1, (True, 4, bytes([pm.FLAG] * 16)))
    words.insert(1, (False, 3, bytes([pm.FLAG] * 16)))
    words.insert(1, (True, 12, bytes([pm.ESCAPE] * 16)))
    marks, records, lane, counters = pm.run_stream(words)
    assert records == [pm.Record(3, pm.CLASS_GOOD, 0, len(payload) + 4)]
    assert not any(marks)


def test_escape_then_flag_aborts():
    line = [pm.FLAG] + list(bytes(30)) + [pm.ESCAPE, pm.FLAG]
    marks, records, runts = run(line)
    assert records == [pm.Record(0, pm.CLASS_ABORT, 0, 30)]
    assert pm.MARK_ABORT in marks


def test_hunting_ignores_octets_before_the_first_flag():
    body = pm.frame_body(bytes(20))
    marks, records, runts = run([0x11, pm.ESCAPE, 0x22] + [pm.FLAG] + list(body) + [pm.FLAG])
    assert records == [pm.Record(0, pm.CLASS_GOOD, 0, 24)]


# CLASSES, BINS AND LENGTH

@pytest.mark.parametrize("length, expected", [
    (15, None), (16, 0), (63, 0), (64, 1), (127, 1), (128, 2), (511, 2), (512, 3),
    (1023, 3), (1024, 4), (1600, 4)])
def test_bins_at_the_default_edges(length, expected):
    body = pm.frame_body(bytes(length - 4))
    marks, records, runts = run([pm.FLAG] + list(pm.stuff(body)) + [pm.FLAG])
    if expected is None:
        assert (records, runts) == ([], 1)
    else:
        assert records == [pm.Record(0, pm.CLASS_GOOD, expected, length)]


def test_giant_order_and_marks():
    config = pm.Config()
    assert pm.classify(1601, pm.FCS_GOOD_RESIDUE, False, config) == (pm.CLASS_GIANT, 4, 0)
    assert pm.classify(1601, 0, False, config) == (pm.CLASS_GIANT, 4, pm.MARK_FCS_ERROR)
    assert pm.classify(1601, 0, True, config) == (pm.CLASS_ABORT, 4, pm.MARK_ABORT)
    assert pm.classify(1600, 0, False, config) == (pm.CLASS_FCS_ERROR, 4, pm.MARK_FCS_ERROR)


def test_length_saturates():
    body = pm.frame_body(bytes(16390 - 4))
    marks, records, runts = run([pm.FLAG] + list(pm.stuff(body)) + [pm.FLAG])
    assert records == [pm.Record(0, pm.CLASS_GIANT, 4, 16383)]


def test_counter_indices_and_octet_wrap():
    counters = pm.LaneCounters()
    record = pm.Record(7, pm.CLASS_FCS_ERROR, 2, 200)
    counters.octets[15] = (1 << 46) - 100
    counters.add(record)
    assert counters.classes[29] == 1
    assert counters.bins[37] == 1
    assert counters.octets[15] == 100


# GENERATED CASES

def test_committed_cases_match_the_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = ROOT / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.iterdir() if path.suffix in (".words", ".expect"))
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
