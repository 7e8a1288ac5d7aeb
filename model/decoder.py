# Link decoder

from dataclasses import dataclass, field

import choices
import codewords
from crc import crc32_words
from parameters import (COUNT_MODULUS, FRAME_CRC_WORDS, FRAME_HEADER_WORDS, LINK_WORDS_PER_WORD, N_CH,
                        N_LANES, SAMPLE_MAX, SEGMENT_MAX_WORDS, TIME_MODULUS, WORD_BITS)

FLAG_KNOWN = (1 << 14) | (((1 << N_LANES) - 1) << 8) | ((1 << N_LANES) - 1)


class DecodeError(Exception):
    pass


@dataclass
class DecodedFrame:
    hb_number: int
    merged: bool
    active: int
    truncated: int
    segments: list


@dataclass
class Bunch:
    lane: int
    channel: int
    start: int
    samples: list = field(default_factory=list)
    count: int = -1
    truncated: bool = False

    @property
    def next_time(self):
        return self.start + len(self.samples)


def split_frames(link):
    """Cut (data, last) pairs into frames at link_last."""
    frames = []
    current = []
    for data, last in link:
        if not 0 <= data <= 0xFFFF:
            raise DecodeError("link word %r is not 16 bits" % (data,))
        current.append(data)
        if last:
            frames.append(current)
            current = []
    if current:
        raise DecodeError("%d link words after the last link_last" % len(current))
    return frames


def parse_frame(data):
    """Check a frame's lengths and CRC and cut it into lane segments."""
    if len(data) < FRAME_HEADER_WORDS + FRAME_CRC_WORDS:
        raise DecodeError("frame of %d words is shorter than its header and CRC" % len(data))

    hb_number, flags = data[0], data[1]
    lengths = data[2:FRAME_HEADER_WORDS]
    if flags & ~FLAG_KNOWN:
        raise DecodeError("frame %d: reserved flag bits set in 0x%04x" % (hb_number, flags))
    if any(length > SEGMENT_MAX_WORDS for length in lengths):
        raise DecodeError("frame %d: segment length out of range in %s" % (hb_number, lengths))

    expected = FRAME_HEADER_WORDS + LINK_WORDS_PER_WORD * sum(lengths) + FRAME_CRC_WORDS
    if len(data) != expected:
        raise DecodeError("frame %d: %d link words, header lengths give %d" % (hb_number, len(data), expected))

    crc = crc32_words(data[:-FRAME_CRC_WORDS])
    received = (data[-2] << 16) | data[-1]
    if crc != received:
        raise DecodeError("frame %d: CRC 0x%08x, computed 0x%08x" % (hb_number, received, crc))

    active = (flags >> 8) & ((1 << N_LANES) - 1)
    segments = []
    position = FRAME_HEADER_WORDS
    for lane, length in enumerate(lengths):
        enabled = (active >> lane) & 1
        if enabled and length == 0:
            raise DecodeError("frame %d: active lane %d has an empty segment" % (hb_number, lane))
        if not enabled and length:
            raise DecodeError("frame %d: inactive lane %d has %d words" % (hb_number, lane, length))
        words = []
        for _ in range(length):
            word = 0
            for part in data[position:position + LINK_WORDS_PER_WORD]:
                word = (word << 16) | part
            words.append(word)
            position += LINK_WORDS_PER_WORD
        segments.append(words)

    return DecodedFrame(hb_number, bool(flags & (1 << 14)), active, flags & ((1 << N_LANES) - 1), segments)


class BitReader:
    def __init__(self, words):
        self.total = WORD_BITS * len(words)
        self.value = 0
        for word in words:
            self.value = (self.value << WORD_BITS) | word
        self.position = 0

    def remaining(self):
        return self.total - self.position

    def peek(self, bits):
        if bits > self.remaining():
            raise DecodeError("segment ends inside a codeword")
        return (self.value >> (self.total - self.position - bits)) & ((1 << bits) - 1)

    def read(self, bits):
        value = self.peek(bits)
        self.position += bits
        return value


def unwrap(time, reference):
    candidate = reference - reference % TIME_MODULUS + time
    return candidate + TIME_MODULUS if candidate < reference else candidate


def decode_segment(words, lane, running_sum):
    """Decode one lane segment into bunches; running_sum is updated in place."""
    reader = BitReader(words)
    open_bunches = {}
    bunches = []
    reference = 0

    def next_bunch(kind):
        if not open_bunches:
            raise DecodeError("lane %d: %s codeword at bit %d with no bunch open" % (lane, kind, reader.position))
        return min(open_bunches.values(), key=lambda bunch: (bunch.next_time, bunch.channel))

    def add_difference(bunch, z):
        y = bunch.samples[-1] + codewords.unzigzag(z)
        if not 0 <= y <= SAMPLE_MAX:
            raise DecodeError("lane %d channel %d: sample %d out of range" % (lane, bunch.channel, y))
        running_sum[bunch.channel] = codewords.update_running_sum(running_sum[bunch.channel], z)
        bunch.samples.append(y)
        return bunch.next_time - 1

    while True:
        # Decode one reserved codeword
        if reader.peek(codewords.PREFIX_BITS) == codewords.PREFIX:
            reader.read(codewords.PREFIX_BITS)
            kind = reader.read(2)
            if kind == codewords.TYPE_HEARTBEAT:
                break
            if kind == codewords.TYPE_HEADER:
                channel = reader.read(3)
                start = unwrap(reader.read(11), reference)
                if channel in open_bunches:
                    raise DecodeError("lane %d: header for open channel %d" % (lane, channel))
                bunch = Bunch(lane, channel, start, [reader.read(codewords.RAW_BITS)])
                open_bunches[channel] = bunch
                bunches.append(bunch)
                reference = start
            elif kind == codewords.TYPE_END:
                truncated = bool(reader.read(1))
                count = reader.read(13)
                bunch = next_bunch("end marker")
                if count != len(bunch.samples) % COUNT_MODULUS:
                    raise DecodeError("lane %d channel %d: end marker counts %d, bunch has %d samples"
                                      % (lane, bunch.channel, count, len(bunch.samples)))
                bunch.count = count
                bunch.truncated = truncated
                del open_bunches[bunch.channel]
                reference = bunch.next_time
            else:
                z = reader.read(11)
                bunch = next_bunch("escape")
                reference = add_difference(bunch, z)
            continue

        # Decode one Rice difference
        bunch = next_bunch("Rice")
        k = codewords.rice_parameter(running_sum[bunch.channel])
        quotient = 0
        while reader.read(1):
            quotient += 1
        z = (quotient << k) | reader.read(k)
        reference = add_difference(bunch, z)

    # Check the padding and the segment end
    if open_bunches:
        raise DecodeError("lane %d: heartbeat marker with channels %s open" % (lane, sorted(open_bunches)))
    padding = -reader.position % WORD_BITS
    if reader.read(padding):
        raise DecodeError("lane %d: nonzero bits after the heartbeat marker" % lane)
    if reader.remaining():
        raise DecodeError("lane %d: %d words after the heartbeat marker" % (lane, reader.remaining() // WORD_BITS))
    return bunches


class Decoder:
    """Decode a link stream; the running sums may carry from frame to frame."""

    def __init__(self):
        self.running_sums = [[0] * N_CH for _ in range(N_LANES)]
        self.last_hb_number = None

    def decode_frame(self, data):
        frame = parse_frame(data)

        # Check the frame sequence when state carries over
        if not choices.CLEAR_RUNNING_SUM_AT_HEARTBEAT and self.last_hb_number is not None:
            step = (frame.hb_number - self.last_hb_number) % 65536
            if step != 1 and not frame.merged:
                raise DecodeError("frame %d follows frame %d, so the running sums are unknown"
                                  % (frame.hb_number, self.last_hb_number))
        self.last_hb_number = frame.hb_number

        bunches = []
        for lane, words in enumerate(frame.segments):
            if not (frame.active >> lane) & 1 or choices.CLEAR_RUNNING_SUM_AT_HEARTBEAT:
                self.running_sums[lane] = [0] * N_CH
            if not words:
                continue
            lane_bunches = decode_segment(words, lane, self.running_sums[lane])
            truncated = any(bunch.truncated for bunch in lane_bunches)
            if truncated != bool((frame.truncated >> lane) & 1):
                raise DecodeError("frame %d: lane %d truncated flag disagrees with its end markers"
                                  % (frame.hb_number, lane))
            bunches.extend(lane_bunches)
        return frame, bunches

    def decode(self, link):
        return [self.decode_frame(data) for data in split_frames(link)]


def decoded_samples(decoded, starts=None, first_hb_number=None):
    """List (channel, period, y); period is absolute when the heartbeat starts are given, else (hb_number, time)."""
    if first_hb_number is None:
        first_hb_number = choices.HB_NUMBER_OF_FIRST_FRAME
    samples = []
    for frame, bunches in decoded:
        for bunch in bunches:
            channel = bunch.lane * N_CH + bunch.channel
            for offset, y in enumerate(bunch.samples):
                time = bunch.start + offset
                if starts is None:
                    samples.append((channel, (frame.hb_number, time), y))
                else:
                    index = (frame.hb_number - first_hb_number) % 65536
                    samples.append((channel, starts[index] + time, y))
    return sorted(samples)
