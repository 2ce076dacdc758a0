from dataclasses import dataclass, field

# SIZES
CHANNELS = 12
LANES = 8
WORD_OCTETS = 16
LENGTH_MAX = 16383                  # 14-bit saturating length
RUNT_MAX = 15
FRAME_COUNTER_MASK = (1 << 64) - 1
OCTET_COUNTER_MASK = (1 << 46) - 1
LANE_COUNTER_MASK = (1 << 32) - 1

# PPP IN HDLC-LIKE FRAMING
FLAG = 0x7E
ESCAPE = 0x7D
ESCAPE_XOR = 0x20
FCS_POLYNOMIAL = 0xEDB88320         # reflected
FCS_PRESET = 0xFFFFFFFF
FCS_GOOD_RESIDUE = 0xDEBB20E3

# CLASSES AND MARKS
CLASS_GOOD = 0
CLASS_FCS_ERROR = 1
CLASS_ABORT = 2
CLASS_GIANT = 3
MARK_FCS_ERROR = 1
MARK_ABORT = 2

# CONFIGURATION DEFAULTS
GIANT_MAX_DEFAULT = 1600
BIN_EDGES_DEFAULT = (64, 128, 512, 1024)

# COUNTER BANKS
BANK_CLASS = 0
BANK_LENGTH_BIN = 1
BANK_OCTETS = 2
CLASS_COUNTERS = 4 * CHANNELS
BIN_COUNTERS = 5 * CHANNELS
OCTET_COUNTERS = 2 * CHANNELS


# FCS-32

def _make_table():
    table = []
    for index in range(256):
        crc = index
        for _ in range(8):
            crc = (crc >> 1) ^ (FCS_POLYNOMIAL if crc & 1 else 0)
        table.append(crc)
    return table


_FCS_TABLE = _make_table()


def fcs_update(crc, octets):
    for octet in octets:
        crc = (crc >> 8) ^ _FCS_TABLE[(crc ^ octet) & 0xFF]
    return crc


def fcs_residue(octets):
    return fcs_update(FCS_PRESET, octets)


def fcs_octets(payload):
    """The four FCS octets that follow the payload on the line."""
    value = fcs_residue(payload) ^ 0xFFFFFFFF
    return bytes((value >> shift) & 0xFF for shift in (0, 8, 16, 24))


# FRAME BUILDING

def stuff(octets, escape_also=()):
    """Escape flags and escapes, and any octet listed in escape_also."""
    for octet in escape_also:
        assert octet ^ ESCAPE_XOR not in (FLAG, ESCAPE), "its escaped form would be a flag or an escape"
    out = bytearray()
    for octet in octets:
        if octet in (FLAG, ESCAPE) or octet in escape_also:
            out.append(ESCAPE)
            out.append(octet ^ ESCAPE_XOR)
        else:
            out.append(octet)
    return bytes(out)


def frame_body(payload, fcs_right=True):
    """Unstuffed frame octets, FCS included."""
    fcs = bytearray(fcs_octets(payload))
    if not fcs_right:
        fcs[0] ^= 0x01
    return bytes(payload) + bytes(fcs)


def line_frame(payload, fcs_right=True, abort=False, escape_also=()):
    """Stuffed octets of one frame without its flags. An abort ends in an escape."""
    body = stuff(frame_body(payload, fcs_right), escape_also)
    if abort:
        body += bytes([ESCAPE])
    return body


# CLASSIFICATION

@dataclass
class Config:
    giant_max: int = GIANT_MAX_DEFAULT
    bin_edges: tuple = BIN_EDGES_DEFAULT


@dataclass(frozen=True)
class Record:
    chan: int
    cls: int
    bin: int
    length: int


def classify(length, residue, aborted, config):
    if aborted:
        cls = CLASS_ABORT
    elif length > config.giant_max:
        cls = CLASS_GIANT
    elif residue != FCS_GOOD_RESIDUE:
        cls = CLASS_FCS_ERROR
    else:
        cls = CLASS_GOOD
    bin_number = sum(1 for edge in config.bin_edges if edge <= length)
    mark = 0
    if aborted:
        mark = MARK_ABORT
    elif residue != FCS_GOOD_RESIDUE:
        mark = MARK_FCS_ERROR
    return cls, bin_number, mark


# LANE

@dataclass
class ChannelContext:
    hunting: bool = True
    escape: bool = False
    length: int = 0
    residue: int = FCS_PRESET


@dataclass
class WordResult:
    mark: int = 0
    records: list = field(default_factory=list)
    runts: list = field(default_factory=list)


class Lane:
    def __init__(self, config=None):
        self.config = config or Config()
        self.runt_counters = [0] * CHANNELS
        self.reset()

    def reset(self):
        self.contexts = [ChannelContext() for _ in range(CHANNELS)]
        self.runt_counters = [0] * CHANNELS

    def word(self, octets, valid=True, chan=0):
        result = WordResult()
        if not valid or chan >= CHANNELS:
            return result
        context = self.contexts[chan]
        for octet in octets:
            if context.hunting:
                if octet == FLAG:
                    self._open(context)
                continue
            if octet == FLAG:
                self._close(context, chan, result)
                self._open(context)
            elif context.escape:
                context.escape = False
                self._keep(context, octet ^ ESCAPE_XOR)
            elif octet == ESCAPE:
                context.escape = True
            else:
                self._keep(context, octet)
        return result

    @staticmethod
    def _open(context):
        context.hunting = False
        context.escape = False
        context.length = 0
        context.residue = FCS_PRESET

    @staticmethod
    def _keep(context, octet):
        context.length = min(context.length + 1, LENGTH_MAX)
        context.residue = fcs_update(context.residue, (octet,))

    def _close(self, context, chan, result):
        length = context.length
        if length == 0:
            return
        if length <= RUNT_MAX:
            self.runt_counters[chan] = (self.runt_counters[chan] + 1) & LANE_COUNTER_MASK
            result.runts.append(chan)
            return
        cls, bin_number, mark = classify(length, context.residue, context.escape, self.config)
        result.records.append(Record(chan, cls, bin_number, length))
        result.mark = mark


# TOP COUNTERS

def counter_index(bank, record):
    if bank == BANK_CLASS:
        return 4 * record.chan + record.cls
    if bank == BANK_LENGTH_BIN:
        return 5 * record.chan + record.bin
    return 2 * record.chan + (record.cls != CLASS_GOOD)


class LaneCounters:
    def __init__(self):
        self.clear()

    def clear(self):
        self.classes = [0] * CLASS_COUNTERS
        self.bins = [0] * BIN_COUNTERS
        self.octets = [0] * OCTET_COUNTERS

    def add(self, record):
        index = counter_index(BANK_CLASS, record)
        self.classes[index] = (self.classes[index] + 1) & FRAME_COUNTER_MASK
        index = counter_index(BANK_LENGTH_BIN, record)
        self.bins[index] = (self.bins[index] + 1) & FRAME_COUNTER_MASK
        index = counter_index(BANK_OCTETS, record)
        self.octets[index] = (self.octets[index] + record.length) & OCTET_COUNTER_MASK

    def bank(self, number):
        return (self.classes, self.bins, self.octets)[number]


# WORDS

def word_value(octets):
    """Octet 0 is data[7:0]."""
    return int.from_bytes(bytes(octets), "little")


def word_octets(value):
    return value.to_bytes(WORD_OCTETS, "little")


def run_stream(words, config=None):
    """Words are (valid, chan, octets). Returns marks, records and the lane."""
    lane = Lane(config)
    counters = LaneCounters()
    marks = []
    records = []
    for valid, chan, octets in words:
        result = lane.word(octets, valid, chan)
        marks.append(result.mark)
        for record in result.records:
            counters.add(record)
            records.append(record)
    return marks, records, lane, counters
