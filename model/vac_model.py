#!/usr/bin/env python3
# =============================================================================
# vac_model.py : reference model of the compressor
# =============================================================================

import argparse
import sys

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
MASK32 = 0xFFFFFFFF
LANES = 4
ATTRIBUTES = 4
WINDOW_DEPTH = 256
BEAT_WORDS = 8
TOKEN_WORDS = 5
DELTA_WIDTHS = (0, 4, 8, 16)

KIND_FILLER = 0
KIND_LITERAL = 1
KIND_EXACT = 2
KIND_NEAR = 3
KIND_CONFIG = 4

RESET_WIDTH_CODE = 0
RESET_ENABLES = 0xF


class FormatError(Exception):
    pass


# -----------------------------------------------------------------------------
# Beats and records
# -----------------------------------------------------------------------------
class Beat:
    def __init__(self, cfg, keep, sid, data):
        self.cfg = cfg & 1
        self.keep = keep & 3
        self.sid = sid & 0xFF
        self.data = data & ((1 << 256) - 1)

    def slot_record(self, slot):
        bits = (self.data >> (128 * slot)) & ((1 << 128) - 1)
        return tuple((bits >> (32 * i)) & MASK32 for i in range(ATTRIBUTES))

    def slot_sid(self, slot):
        return (self.sid >> (4 * slot)) & 0xF

    def config_fields(self):
        return self.data & 0x3FF

    @staticmethod
    def records_beat(slots):
        """Beat from a list of (sid, record) pairs, one or two."""
        keep = 0
        sid = 0
        data = 0
        for slot, (stream, record) in enumerate(slots):
            keep |= 1 << slot
            sid |= (stream & 0xF) << (4 * slot)
            data |= record_bits(record) << (128 * slot)
        return Beat(0, keep, sid, data)

    @staticmethod
    def config_beat(width_code, enables, flush, hash_off=0):
        return Beat(1, 0, 0, config_bits(width_code, enables, flush, hash_off))


def record_bits(record):
    bits = 0
    for i, attribute in enumerate(record):
        bits |= (attribute & MASK32) << (32 * i)
    return bits


def config_bits(width_code, enables, flush, hash_off=0):
    return (width_code & 3) | ((enables & 0xF) << 4) | ((flush & 1) << 8) | ((hash_off & 1) << 9)


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------
# Input line:  {cfg[3:0], keep[3:0], sid[7:0], in_data[255:0]} as 68 hex digits.
# Token line:  {lane[3:0], words[3:0], tok_data[159:0]} as 42 hex digits.
# Output line: out_data[255:0] as 64 hex digits.
# Underscores separate the fields and are ignored on reading, as are lines
# starting with // and blank lines.
def format_beat(beat):
    words = [(beat.data >> (32 * i)) & MASK32 for i in reversed(range(BEAT_WORDS))]
    return "%x_%x_%02x_" % (beat.cfg, beat.keep, beat.sid) + "_".join("%08x" % w for w in words)


def parse_beat(line):
    value = int(line.replace("_", ""), 16)
    data = value & ((1 << 256) - 1)
    sid = (value >> 256) & 0xFF
    keep = (value >> 264) & 0xF
    cfg = (value >> 268) & 0xF
    return Beat(cfg, keep, sid, data)


def format_token(lane, words):
    padded = list(words) + [0] * (TOKEN_WORDS - len(words))
    return "%x_%x_" % (lane, len(words)) + "_".join("%08x" % w for w in reversed(padded))


def parse_token(line):
    value = int(line.replace("_", ""), 16)
    lane = (value >> 164) & 0xF
    count = (value >> 160) & 0xF
    words = [(value >> (32 * i)) & MASK32 for i in range(count)]
    return lane, words


def read_lines(path):
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("//"):
                yield text


def read_beats(path):
    return [parse_beat(line) for line in read_lines(path)]


def parse_output_beat(line):
    value = int(line.replace("_", ""), 16)
    return [(value >> (32 * i)) & MASK32 for i in range(BEAT_WORDS)]


def read_output_beats(path):
    return [parse_output_beat(line) for line in read_lines(path)]


def read_tokens(path):
    streams = [[] for _ in range(LANES)]
    for line in read_lines(path):
        lane, words = parse_token(line)
        streams[lane].append(words)
    return streams


# -----------------------------------------------------------------------------
# Hash
# -----------------------------------------------------------------------------
def rotl32(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def masked(record, width, enables):
    if width == 0:
        return tuple(record)
    keep = MASK32 & ~((1 << width) - 1)
    return tuple(a & keep if (enables >> i) & 1 else a for i, a in enumerate(record))


def hash_record(record, width, enables):
    m = masked(record, width, enables)
    x = m[0] ^ rotl32(m[1], 5) ^ rotl32(m[2], 11) ^ rotl32(m[3], 17)
    bucket = (x ^ (x >> 8) ^ (x >> 16) ^ (x >> 24)) & 0xFF
    tag = x >> 9
    return bucket, tag


# -----------------------------------------------------------------------------
# Token words
# -----------------------------------------------------------------------------
def header(kind, lane, sid=0, position=0, width_code=0, enables=0, flush=0, hash_off=0):
    return ((kind << 29) | (lane << 27) | (sid << 23) | (position << 15)
            | (width_code << 13) | (enables << 9) | (flush << 8) | (hash_off << 7))


def header_fields(word):
    return {
        "kind": (word >> 29) & 7,
        "lane": (word >> 27) & 3,
        "sid": (word >> 23) & 0xF,
        "position": (word >> 15) & 0xFF,
        "width_code": (word >> 13) & 3,
        "enables": (word >> 9) & 0xF,
        "flush": (word >> 8) & 1,
        "hash_off": (word >> 7) & 1,
        "low": word & 0x7F,
    }


def token_length(word):
    fields = header_fields(word)
    kind = fields["kind"]
    if kind == KIND_LITERAL:
        return 5
    if kind in (KIND_EXACT, KIND_CONFIG):
        return 1
    if kind == KIND_NEAR:
        if fields["width_code"] == 0:
            raise FormatError("near token with width code 0: %08x" % word)
        return 3 if fields["width_code"] == 3 else 2
    raise FormatError("no token kind in header %08x" % word)


def signed_delta(value, reference, width):
    """Wrapped difference if it fits in width bits, else None."""
    difference = (value - reference) & MASK32
    if difference & 0x80000000:
        difference -= 1 << 32
    if -(1 << (width - 1)) <= difference < (1 << (width - 1)):
        return difference
    return None


def sign_extend(value, width):
    if value & (1 << (width - 1)):
        return value - (1 << width)
    return value


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------
class Lane:
    def __init__(self, index):
        self.index = index
        self.head = [0] * WINDOW_DEPTH
        self.window = [(0, 0, 0, 0)] * WINDOW_DEPTH
        self.write_position = 0
        self.fill = 0
        self.width_code = RESET_WIDTH_CODE
        self.enables = RESET_ENABLES
        self.hash_off = 0

    def candidate(self, bucket, tag):
        entry = self.head[bucket]
        if not entry >> 31:
            return None
        if entry & 0x7FFFFF != tag:
            return None
        position = (entry >> 23) & 0xFF
        if (self.write_position - 1 - position) % WINDOW_DEPTH >= self.fill:
            return None
        return position

    def near(self, record, reference, width):
        deltas = []
        for i in range(ATTRIBUTES):
            if (self.enables >> i) & 1:
                delta = signed_delta(record[i], reference[i], width)
                if delta is None:
                    return None
            elif record[i] != reference[i]:
                return None
            else:
                delta = 0
            deltas.append(delta)
        return deltas

    def compress(self, sid, record):
        record = tuple(record)
        width = DELTA_WIDTHS[self.width_code]
        bucket, tag = hash_record(record, width, self.enables)

        # Candidates, without the hash candidate while hash off is set
        references = []
        position = None if self.hash_off else self.candidate(bucket, tag)
        if position is not None:
            references.append(position)
        if self.fill > 0:
            references.append((self.write_position - 1) % WINDOW_DEPTH)

        # Compare, first rule that holds wins
        token = None
        for position in references:
            if self.window[position] == record:
                token = [header(KIND_EXACT, self.index, sid, position)]
                break
        if token is None and width > 0:
            for position in references:
                deltas = self.near(record, self.window[position], width)
                if deltas is not None:
                    field = 0
                    for i, delta in enumerate(deltas):
                        field |= (delta & ((1 << width) - 1)) << (i * width)
                    words = [header(KIND_NEAR, self.index, sid, position, self.width_code)]
                    words.append(field & MASK32)
                    if width == 16:
                        words.append(field >> 32)
                    token = words
                    break
        if token is None:
            token = [header(KIND_LITERAL, self.index, sid)] + list(record)

        # Insert
        self.head[bucket] = (1 << 31) | (self.write_position << 23) | tag
        self.window[self.write_position] = record
        self.write_position = (self.write_position + 1) % WINDOW_DEPTH
        self.fill = min(self.fill + 1, WINDOW_DEPTH)
        return token

    def configure(self, fields):
        self.width_code = fields & 3
        self.enables = (fields >> 4) & 0xF
        self.hash_off = (fields >> 9) & 1
        flush = (fields >> 8) & 1
        if flush:
            self.write_position = 0
            self.fill = 0
        return [header(KIND_CONFIG, self.index, 0, 0, self.width_code, self.enables, flush, self.hash_off)]


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------
def distribute(beats):
    """Entries of every lane in lane order: ('record', sid, record) or ('config', fields)."""
    entries = [[] for _ in range(LANES)]
    for beat in beats:
        if beat.cfg:
            for lane in range(LANES):
                entries[lane].append(("config", beat.config_fields()))
            continue
        for slot in range(2):
            if (beat.keep >> slot) & 1:
                sid = beat.slot_sid(slot)
                entries[sid & 3].append(("record", sid, beat.slot_record(slot)))
    return entries


def compress(beats):
    """Token sequence of every lane, each token a list of 32-bit words."""
    streams = []
    for index, entries in enumerate(distribute(beats)):
        lane = Lane(index)
        tokens = []
        for entry in entries:
            if entry[0] == "config":
                tokens.append(lane.configure(entry[1]))
            else:
                tokens.append(lane.compress(entry[1], entry[2]))
        streams.append(tokens)
    return streams


# -----------------------------------------------------------------------------
# Packer
# -----------------------------------------------------------------------------
def pack(streams, seed_order=None):
    """One legal packing into beats: two tokens at most, round robin over lanes.

    Any interleaving between lanes is legal. seed_order, a list of lane numbers,
    can force the order in which lanes are offered to exercise other packings.
    """
    queues = [list(tokens) for tokens in streams]
    beats = []
    pointer = 0
    step = 0
    while any(queues):
        placed = []
        used = 0
        lanes = [(pointer + i) % LANES for i in range(LANES)]
        if seed_order is not None:
            first = seed_order[step % len(seed_order)]
            lanes = [first] + [lane for lane in lanes if lane != first]
        step += 1
        for lane in lanes:
            if not queues[lane] or len(placed) == 2:
                continue
            token = queues[lane][0]
            if used + len(token) > BEAT_WORDS:
                break
            placed.append(queues[lane].pop(0))
            used += len(token)
            pointer = (lane + 1) % LANES
        words = [word for token in placed for word in token]
        beats.append(words + [0] * (BEAT_WORDS - len(words)))
    return beats


def unpack(beats):
    """Split output beats into the token sequence of every lane and check packing."""
    streams = [[] for _ in range(LANES)]
    for number, words in enumerate(beats):
        if len(words) != BEAT_WORDS:
            raise FormatError("beat %d has %d words" % (number, len(words)))
        index = 0
        count = 0
        while index < BEAT_WORDS and words[index] != 0:
            length = token_length(words[index])
            if index + length > BEAT_WORDS:
                raise FormatError("beat %d: token crosses the beat end" % number)
            token = words[index:index + length]
            streams[header_fields(token[0])["lane"]].append(token)
            index += length
            count += 1
        if any(words[index:]):
            raise FormatError("beat %d: filler words not zero" % number)
        if count == 0 or count > 2:
            raise FormatError("beat %d carries %d tokens" % (number, count))
    return streams


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------
class LaneDecoder:
    def __init__(self, index):
        self.index = index
        self.window = [None] * WINDOW_DEPTH
        self.write_position = 0
        self.fill = 0
        self.width_code = RESET_WIDTH_CODE
        self.enables = RESET_ENABLES

    def reference(self, position):
        if (self.write_position - 1 - position) % WINDOW_DEPTH >= self.fill:
            raise FormatError("lane %d: position %d not written since flush" % (self.index, position))
        return self.window[position]

    def decode(self, words):
        """Record of a record token as (sid, record), or None for a configuration token."""
        fields = header_fields(words[0])
        if fields["lane"] != self.index or fields["low"] != 0:
            raise FormatError("lane %d: bad header %08x" % (self.index, words[0]))
        if fields["hash_off"] and fields["kind"] != KIND_CONFIG:
            raise FormatError("lane %d: hash-off bit in a record token %08x" % (self.index, words[0]))
        if len(words) != token_length(words[0]):
            raise FormatError("lane %d: length %d for header %08x" % (self.index, len(words), words[0]))
        kind = fields["kind"]

        if kind == KIND_CONFIG:
            self.width_code = fields["width_code"]
            self.enables = fields["enables"]
            if fields["flush"]:
                self.write_position = 0
                self.fill = 0
            return None

        if kind == KIND_LITERAL:
            record = tuple(words[1:5])
        elif kind == KIND_EXACT:
            record = self.reference(fields["position"])
        else:
            if fields["width_code"] != self.width_code:
                raise FormatError("lane %d: near width differs from configuration" % self.index)
            width = DELTA_WIDTHS[fields["width_code"]]
            field = words[1] | (words[2] << 32 if len(words) > 2 else 0)
            reference = self.reference(fields["position"])
            attributes = []
            for i in range(ATTRIBUTES):
                delta = sign_extend((field >> (i * width)) & ((1 << width) - 1), width)
                if delta and not (self.enables >> i) & 1:
                    raise FormatError("lane %d: delta on a disabled attribute" % self.index)
                attributes.append((reference[i] + delta) & MASK32)
            record = tuple(attributes)

        if (fields["sid"] & 3) != self.index:
            raise FormatError("lane %d: stream %d" % (self.index, fields["sid"]))
        self.window[self.write_position] = record
        self.write_position = (self.write_position + 1) % WINDOW_DEPTH
        self.fill = min(self.fill + 1, WINDOW_DEPTH)
        return fields["sid"], record


def decode(streams):
    """Records of every stream ID in order, rebuilt from the lane token sequences."""
    records = {}
    for index, tokens in enumerate(streams):
        decoder = LaneDecoder(index)
        for words in tokens:
            result = decoder.decode(words)
            if result is not None:
                records.setdefault(result[0], []).append(result[1])
    return records


def stream_records(beats):
    """Records of every stream ID in input order."""
    records = {}
    for beat in beats:
        if beat.cfg:
            continue
        for slot in range(2):
            if (beat.keep >> slot) & 1:
                records.setdefault(beat.slot_sid(slot), []).append(beat.slot_record(slot))
    return records


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def write_tokens(streams, handle, title=None):
    if title:
        handle.write("// %s\n" % title)
    for lane, tokens in enumerate(streams):
        for words in tokens:
            handle.write(format_token(lane, words) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Abancay-VAC reference model")
    parser.add_argument("vectors", help="input beats, one per line")
    parser.add_argument("-o", "--output", help="expected tokens (default: standard output)")
    parser.add_argument("--check", action="store_true",
                        help="decode the tokens again and compare with the input records")
    parser.add_argument("--observed", help="output beats to compare with the expected tokens")
    arguments = parser.parse_args(argv)

    beats = read_beats(arguments.vectors)
    streams = compress(beats)

    if arguments.observed:
        try:
            observed = unpack(read_output_beats(arguments.observed))
        except FormatError as error:
            print("bad output beat: %s" % error, file=sys.stderr)
            return 1
        failed = False
        for lane in range(LANES):
            for index, (seen, expected) in enumerate(zip(observed[lane], streams[lane])):
                if seen != expected:
                    print("lane %d token %d: %s, expected %s" % (
                        lane, index, format_token(lane, seen), format_token(lane, expected)), file=sys.stderr)
                    failed = True
                    break
            if len(observed[lane]) != len(streams[lane]):
                print("lane %d: %d tokens, expected %d" % (
                    lane, len(observed[lane]), len(streams[lane])), file=sys.stderr)
                failed = True
        print("%s %d tokens" % ("FAIL" if failed else "PASS", sum(map(len, observed))))
        return 1 if failed else 0

    if arguments.check:
        if decode(unpack(pack(streams))) != stream_records(beats):
            print("decoded records differ from the input", file=sys.stderr)
            return 1

    if arguments.output:
        with open(arguments.output, "w") as handle:
            write_tokens(streams, handle)
    else:
        write_tokens(streams, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
