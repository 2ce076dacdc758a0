#!/usr/bin/env python3
import argparse
import pathlib
import random

import pmon_model as pm

HEADER = "// Written by model/gen_cases.py from the reference model. Do not edit."
WORDS_MAX = 2048                    # size of the testbench's case buffer


class Stream:
    """Octets per channel, cut into words and interleaved with idle and untagged words."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.pending = {chan: bytearray() for chan in range(pm.CHANNELS)}
        self.words = []

    def put(self, chan, octets):
        self.pending[chan] += bytes(octets)

    def frame(self, chan, payload, fcs_right=True, abort=False, escape_also=()):
        self.put(chan, pm.line_frame(payload, fcs_right, abort, escape_also))
        self.put(chan, [pm.FLAG])

    def pad(self, chan):
        """Fill to the end of the word with flags. Only safe between frames."""
        remainder = len(self.pending[chan]) % pm.WORD_OCTETS
        if remainder:
            self.put(chan, [pm.FLAG] * (pm.WORD_OCTETS - remainder))

    def take(self, chan):
        octets = bytes(self.pending[chan][:pm.WORD_OCTETS])
        assert len(octets) == pm.WORD_OCTETS, f"channel {chan} is not a whole word"
        del self.pending[chan][:pm.WORD_OCTETS]
        self.words.append((True, chan, octets))

    def idle(self):
        self.words.append((False, self.random.randrange(16), self._noise()))

    def untagged(self):
        tag = self.random.randrange(pm.CHANNELS, 16)
        self.words.append((True, tag, self._noise()))

    def _noise(self):
        pool = [pm.FLAG, pm.ESCAPE, 0x00, 0xFF, 0x5E, 0x5D]
        return bytes(self.random.choice(pool) if self.random.random() < 0.5
                     else self.random.randrange(256) for _ in range(pm.WORD_OCTETS))

    def interleave(self, extra=0.1):
        """Round robin over channels with whole words pending, with idle and untagged words between."""
        for chan in range(pm.CHANNELS):
            assert len(self.pending[chan]) % pm.WORD_OCTETS == 0, f"channel {chan} not padded"
        while any(self.pending.values()):
            for chan in range(pm.CHANNELS):
                if self.pending[chan]:
                    self.take(chan)
                    if self.random.random() < extra:
                        if self.random.random() < 0.5:
                            self.idle()
                        else:
                            self.untagged()


def payload(rand, length, avoid_flags=False):
    """Payload whose frame, with its FCS, has the given unstuffed length."""
    size = length - 4
    if avoid_flags:
        return bytes(rand.choice([o for o in range(256) if o not in (pm.FLAG, pm.ESCAPE)])
                     for _ in range(size))
    return bytes(rand.randrange(256) for _ in range(size))


def payload_with_fcs_octet(rand, length, octet):
    """Search for a payload whose FCS holds the given octet, to escape inside the FCS."""
    while True:
        data = payload(rand, length)
        if octet in pm.fcs_octets(data):
            return data


def plain_body(rand, length, fcs_right=True):
    """Unstuffed frame that needs no escape, so its line length is its length."""
    while True:
        body = pm.frame_body(payload(rand, length, avoid_flags=True), fcs_right)
        if pm.FLAG not in body and pm.ESCAPE not in body:
            return body


# CASES

def case_classes(seed):
    rand = random.Random(seed)
    stream = Stream(seed)
    lengths = [16, 17, 63, 64, 65, 127, 128, 511, 512, 1023, 1024, 1599, 1600]
    for number, length in enumerate(lengths):
        stream.put(number % pm.CHANNELS, [pm.FLAG])
        stream.frame(number % pm.CHANNELS, payload(rand, length), fcs_right=True)
    for number, length in enumerate(lengths):
        chan = (number + 3) % pm.CHANNELS
        stream.frame(chan, payload(rand, length), fcs_right=False)
    for chan in range(pm.CHANNELS):
        stream.pad(chan)
    stream.interleave()
    return stream, pm.Config()


def case_giants(seed):
    rand = random.Random(seed)
    stream = Stream(seed)
    stream.put(0, [pm.FLAG])
    stream.frame(0, payload(rand, 1601), fcs_right=True)
    stream.frame(0, payload(rand, 1602), fcs_right=False)
    stream.put(1, [pm.FLAG])
    stream.frame(1, payload(rand, 16), abort=True)
    stream.frame(1, payload(rand, 100), abort=True)
    stream.frame(1, payload(rand, 1700), abort=True)
    stream.put(2, [pm.FLAG])
    stream.frame(2, payload(rand, 16385, avoid_flags=True), fcs_right=False)
    for chan in range(3, pm.CHANNELS):
        stream.put(chan, [pm.FLAG])
        stream.frame(chan, payload(rand, 300 + 40 * chan), fcs_right=chan % 2 == 0)
    for chan in range(pm.CHANNELS):
        stream.pad(chan)
    stream.interleave(extra=0.02)
    return stream, pm.Config()


def case_config(seed):
    rand = random.Random(seed)
    stream = Stream(seed)
    config = pm.Config(giant_max=300, bin_edges=(200, 48, 20, 48))
    lengths = [16, 19, 20, 21, 47, 48, 49, 199, 200, 201, 299, 300, 301, 302]
    for number, length in enumerate(lengths):
        chan = number % 7
        if not stream.pending[chan]:
            stream.put(chan, [pm.FLAG])
        stream.frame(chan, payload(rand, length), fcs_right=number % 3 != 1)
    stream.put(7, [pm.FLAG])
    stream.frame(7, payload(rand, 310), abort=True)
    stream.frame(7, payload(rand, 40), abort=True)
    for chan in range(pm.CHANNELS):
        stream.pad(chan)
    stream.interleave()
    return stream, config


def case_escapes(seed):
    rand = random.Random(seed)
    stream = Stream(seed)

    # Escape in octet 15, escaped octet in octet 0 of the channel's next word.
    for chan in range(4):
        data = bytearray(payload(rand, 40, avoid_flags=True))
        data[14 + 16 * (chan % 2)] = pm.ESCAPE if chan < 2 else pm.FLAG
        stream.put(chan, [pm.FLAG])
        stream.frame(chan, bytes(data))

    # Escape in octet 15 and a flag in octet 0 of the next word: abort.
    stream.put(4, [pm.FLAG])
    stream.put(4, payload(rand, 14 + 16 + 4, avoid_flags=True))
    stream.put(4, [pm.ESCAPE, pm.FLAG])

    # Escapes inside the FCS and escapes of ordinary octets.
    for chan, octet in ((5, pm.FLAG), (6, pm.ESCAPE)):
        stream.put(chan, [pm.FLAG])
        stream.frame(chan, payload_with_fcs_octet(rand, 24, octet))
        stream.frame(chan, payload(rand, 30), escape_also=(0x11, 0x13, 0x00))

    # Runs of escapes: each pair keeps one 0x5D.
    stream.put(7, [pm.FLAG])
    stream.frame(7, bytes([pm.ESCAPE] * 20))
    stream.put(7, [pm.FLAG, pm.ESCAPE, pm.ESCAPE, pm.ESCAPE, pm.FLAG])

    # Escaped flag split over two words of a channel that shares the lane with the others.
    stream.put(11, [pm.FLAG])
    stream.frame(11, bytes([0x31] * 14 + [pm.FLAG]) + payload(rand, 24, avoid_flags=True))

    for chan in range(pm.CHANNELS):
        stream.pad(chan)
    stream.interleave(extra=0.3)
    return stream, pm.Config()


def case_runts(seed):
    rand = random.Random(seed)
    stream = Stream(seed)

    # All flags, then flag-octet-flag: eight runts a word.
    stream.put(0, [pm.FLAG] * 64)
    stream.put(1, [pm.FLAG])
    for index in range(8 * 4):
        stream.put(1, [0x41 + index % 26, pm.FLAG])

    # Double flags between frames.
    stream.put(2, [pm.FLAG])
    for length in (16, 20, 30):
        stream.frame(2, payload(rand, length))
        stream.put(2, [pm.FLAG])

    # Every runt length, plain, with an escaped flag and aborted.
    stream.put(3, [pm.FLAG])
    for length in range(1, 16):
        body = bytes(rand.randrange(0x80) for _ in range(length - 1))
        kind = length % 3
        if kind == 0:
            stream.put(3, body + bytes([0x55]))
        elif kind == 1:
            stream.put(3, body + bytes([pm.ESCAPE, pm.FLAG ^ pm.ESCAPE_XOR]))
        else:
            stream.put(3, body + bytes([0x55, pm.ESCAPE]))
        stream.put(3, [pm.FLAG])

    # Fill made of flag, escape, flag, and one-octet runts made of escapes.
    stream.put(4, [pm.FLAG, pm.ESCAPE, pm.FLAG, pm.ESCAPE, pm.FLAG])
    stream.put(4, [pm.ESCAPE, 0x5E, pm.FLAG, pm.ESCAPE, pm.ESCAPE, pm.FLAG])

    # Fifteen and sixteen octets written with escapes.
    stream.put(5, [pm.FLAG])
    stream.put(5, pm.stuff(bytes([pm.FLAG] * 15)))
    stream.put(5, [pm.FLAG])
    stream.frame(5, bytes([pm.ESCAPE] * 12))
    stream.put(5, [pm.FLAG])

    for chan in range(pm.CHANNELS):
        stream.pad(chan)
    stream.interleave(extra=0.2)
    return stream, pm.Config()


def case_two_frames(seed):
    rand = random.Random(seed)
    stream = Stream(seed)

    # A record and seven runts close in one word.
    stream.put(0, [pm.FLAG])
    stream.put(0, plain_body(rand, 31))
    stream.put(0, [pm.FLAG])
    for index in range(7):
        stream.put(0, [0x21 + index, pm.FLAG])

    # A frame closes and the next opens in one word, at each closing offset.
    stream.put(1, [pm.FLAG])
    for offset in range(16):
        used = len(stream.pending[1]) % 16
        length = 16 + ((offset - used) % 16)
        stream.put(1, plain_body(rand, length, fcs_right=offset % 2 == 0))
        stream.put(1, [pm.FLAG])

    # Closing flag in octet 15 and a second flag in octet 0 of the next word.
    stream.put(2, [pm.FLAG])
    stream.put(2, plain_body(rand, 30))
    stream.put(2, [pm.FLAG, pm.FLAG])
    stream.put(2, plain_body(rand, 20, fcs_right=False))
    stream.put(2, [pm.ESCAPE, pm.FLAG])

    # A bad frame and a runt close in one word, then an abort and a runt.
    stream.put(3, [pm.FLAG])
    stream.put(3, plain_body(rand, 22, fcs_right=False))
    stream.put(3, [pm.FLAG, 0x01, 0x02, 0x03, pm.FLAG])
    stream.put(3, plain_body(rand, 25))
    stream.put(3, [pm.ESCAPE, pm.FLAG, 0x04, pm.FLAG])

    for chan in range(pm.CHANNELS):
        stream.pad(chan)
    stream.interleave(extra=0.1)
    return stream, pm.Config()


def case_short_bad(seed):
    rand = random.Random(seed)
    stream = Stream(seed)

    # The same 12-octet bad frame with its opening flag at every offset, on two channels.
    frame = plain_body(rand, 12, fcs_right=False)
    for chan in (0, 1):
        for offset in range(16):
            used = len(stream.pending[chan]) % 16
            stream.put(chan, [pm.FLAG] * ((offset - used) % 16))
            stream.put(chan, [pm.FLAG])
            stream.put(chan, frame)
            stream.put(chan, [pm.FLAG])
        stream.pad(chan)

    # Octets before the first flag are ignored while a channel hunts.
    stream.put(2, [0x11, pm.ESCAPE, 0x22, 0x33] * 5)
    stream.put(2, [pm.FLAG])
    stream.frame(2, payload(rand, 40))
    stream.put(3, [pm.ESCAPE])
    stream.put(3, [pm.FLAG])
    stream.frame(3, payload(rand, 17), fcs_right=False)
    for chan in (2, 3):
        stream.pad(chan)
    stream.interleave(extra=0.4)
    return stream, pm.Config()


def case_random(seed):
    rand = random.Random(seed)
    stream = Stream(seed)
    for chan in range(pm.CHANNELS):
        stream.put(chan, [pm.FLAG])
    for _ in range(220):
        chan = rand.randrange(pm.CHANNELS)
        kind = rand.random()
        if kind < 0.2:
            length = rand.randrange(1, 16)
        elif kind < 0.9:
            length = rand.randrange(16, 140)
        else:
            length = rand.randrange(140, 1100)
        data = bytes(rand.randrange(256) for _ in range(max(length - 4, 0)))
        escapable = [octet for octet in range(256) if octet ^ pm.ESCAPE_XOR not in (pm.FLAG, pm.ESCAPE)]
        escapes = tuple(rand.sample(escapable, 3)) if rand.random() < 0.3 else ()
        if length < 4:
            stream.put(chan, pm.stuff(bytes(rand.randrange(256) for _ in range(length))))
            stream.put(chan, [pm.FLAG])
        else:
            stream.frame(chan, data, fcs_right=rand.random() < 0.7,
                         abort=rand.random() < 0.1, escape_also=escapes)
        if rand.random() < 0.2:
            stream.put(chan, [pm.FLAG] * rand.randrange(1, 4))
    for chan in range(pm.CHANNELS):
        stream.pad(chan)
    stream.interleave(extra=0.15)
    return stream, pm.Config()


CASES = [
    ("classes", case_classes),
    ("giants", case_giants),
    ("config", case_config),
    ("escapes", case_escapes),
    ("runts", case_runts),
    ("two_frames", case_two_frames),
    ("short_bad", case_short_bad),
    ("random", case_random),
]


# OUTPUT

def words_lines(words, marks):
    lines = [HEADER]
    for (valid, chan, octets), mark in zip(words, marks):
        value = pm.word_value(octets) | (chan << 128) | (int(valid) << 132) | (mark << 133)
        lines.append(f"{value:035x}")
    return lines


def expect_lines(words, config, marks, records, lane, counters):
    values = [len(words), config.giant_max, *config.bin_edges]
    values += counters.classes + counters.bins + counters.octets + lane.runt_counters
    values += [len(records), sum(1 for mark in marks if mark)]
    return [HEADER] + [f"{value:016x}" for value in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for number, (name, build) in enumerate(CASES):
        stream, config = build(args.seed * 100 + number)
        marks, records, lane, counters = pm.run_stream(stream.words, config)
        assert len(stream.words) <= WORDS_MAX, f"{name}: {len(stream.words)} words"
        (out / f"{name}.words").write_text("\n".join(words_lines(stream.words, marks)) + "\n")
        (out / f"{name}.expect").write_text(
            "\n".join(expect_lines(stream.words, config, marks, records, lane, counters)) + "\n")
        print(f"{name}: {len(stream.words)} words, {len(records)} records, "
              f"{sum(lane.runt_counters)} runts, {sum(1 for mark in marks if mark)} marked")


if __name__ == "__main__":
    main()
