# Framer and link words

from dataclasses import dataclass

from crc import crc32_words
from parameters import LINK_WORDS_PER_WORD, N_LANES, SEGMENT_MAX_WORDS

FLAG_MERGED = 1 << 14
FLAG_ACTIVE = 8


@dataclass
class Frame:
    hb_number: int
    active: int
    truncated: int
    merged: bool
    segments: list

    @property
    def flags(self):
        return (FLAG_MERGED if self.merged else 0) | (self.active << FLAG_ACTIVE) | self.truncated

    @property
    def lengths(self):
        return [len(words) for words in self.segments]

    def link_data(self):
        """Return the frame's 16-bit words, CRC included."""
        for lane, words in enumerate(self.segments):
            if len(words) > SEGMENT_MAX_WORDS:
                raise ValueError("lane %d segment of %d words does not fit the header" % (lane, len(words)))
            if not (self.active >> lane) & 1 and words:
                raise ValueError("inactive lane %d has a segment" % lane)

        data = [self.hb_number & 0xFFFF, self.flags] + self.lengths
        for words in self.segments:
            for word in words:
                data.extend((word >> (16 * (LINK_WORDS_PER_WORD - 1 - part))) & 0xFFFF
                            for part in range(LINK_WORDS_PER_WORD))
        crc = crc32_words(data)
        return data + [crc >> 16, crc & 0xFFFF]

    def link_words(self):
        """Return (data, last) pairs as the link sends them."""
        data = self.link_data()
        return [(word, index == len(data) - 1) for index, word in enumerate(data)]


def make_frame(hb_number, lane_segments):
    """Build a frame from one (enabled, truncated, words) triple per lane."""
    if len(lane_segments) != N_LANES:
        raise ValueError("a frame needs %d lanes" % N_LANES)
    active = sum(int(enabled) << lane for lane, (enabled, _, _) in enumerate(lane_segments))
    truncated = sum(int(flag) << lane for lane, (_, flag, _) in enumerate(lane_segments))
    return Frame(hb_number, active, truncated, False, [list(words) for _, _, words in lane_segments])
