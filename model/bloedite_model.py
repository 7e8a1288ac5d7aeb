# Bloedite-PKT reference model

from dataclasses import dataclass, field

import choices
from bunch_oracle import expected_samples
from framer import make_frame
from lane_coder import code_lane
from packer import pack
from parameters import (ADDR_CTRL, ADDR_PEDESTAL, ADDR_THRESHOLD, N_CH, N_CHANNELS, N_LANES,
                        RESET_LANE_ENABLE, RESET_PEDESTAL, RESET_THRESHOLD, SAMPLE_MAX)
from timeline import Timeline


@dataclass
class Stimulus:
    samples: list
    tagged: list = field(default_factory=list)


@dataclass
class Configuration:
    pedestals: list = field(default_factory=lambda: [RESET_PEDESTAL] * N_CHANNELS)
    thresholds: list = field(default_factory=lambda: [RESET_THRESHOLD] * N_CHANNELS)
    lane_enable: int = RESET_LANE_ENABLE

    @classmethod
    def from_writes(cls, writes):
        """Apply (address, data) register writes made before traffic."""
        configuration = cls()
        for address, data in writes:
            if address == ADDR_CTRL:
                configuration.lane_enable = data & RESET_LANE_ENABLE
            elif ADDR_PEDESTAL <= address < ADDR_PEDESTAL + N_CHANNELS:
                configuration.pedestals[address - ADDR_PEDESTAL] = data & SAMPLE_MAX
            elif ADDR_THRESHOLD <= address < ADDR_THRESHOLD + N_CHANNELS:
                configuration.thresholds[address - ADDR_THRESHOLD] = data & SAMPLE_MAX
            else:
                raise ValueError("the model takes no write to address 0x%02x" % address)
        return configuration

    def lane_enable_per_period(self, count):
        """Return the lane-enable mask of each heartbeat period."""
        first = RESET_LANE_ENABLE if choices.INITIAL_PERIOD_USES_RESET_ENABLE else self.lane_enable
        return [first] + [self.lane_enable] * (count - 1)


@dataclass
class Result:
    timeline: Timeline
    lane_enable: list
    lane_segments: list
    lane_words: list
    frames: list
    link: list
    expected: list = None


def run(stimulus, configuration, lane_enable=None, truncation=False):
    """Code, pack and frame a run; lane_enable optionally gives a mask per heartbeat period."""
    if truncation:
        raise NotImplementedError("truncation depends on link timing, which the model leaves out")
    for period, samples in enumerate(stimulus.samples):
        if len(samples) != N_CHANNELS or not all(0 <= x <= SAMPLE_MAX for x in samples):
            raise ValueError("period %d does not hold %d samples of 10 bits" % (period, N_CHANNELS))

    timeline = Timeline.from_tags(len(stimulus.samples), stimulus.tagged)
    count = len(timeline.starts)
    if lane_enable is None:
        lane_enable = configuration.lane_enable_per_period(count)
    lane_enable = list(lane_enable) + [lane_enable[-1]] * (count - len(lane_enable))

    # Code and pack every lane
    lane_segments = []
    lane_words = []
    for lane in range(N_LANES):
        channels = range(lane * N_CH, (lane + 1) * N_CH)
        samples = [[row[c] for c in channels] for row in stimulus.samples]
        enabled = [bool((mask >> lane) & 1) for mask in lane_enable]
        segments = code_lane(lane, samples, timeline, enabled,
                             [configuration.pedestals[c] for c in channels],
                             [configuration.thresholds[c] for c in channels])
        lane_segments.append(segments)
        lane_words.append([pack(segment.codewords) for segment in segments if segment.closed])

    # Frame every closed heartbeat period
    frames = []
    for index in range(count):
        if not timeline.is_closed(index):
            break
        lanes = [(lane_segments[lane][index].enabled, lane_segments[lane][index].truncated, lane_words[lane][index])
                 for lane in range(N_LANES)]
        frames.append(make_frame(index + choices.HB_NUMBER_OF_FIRST_FRAME, lanes))
    link = [pair for frame in frames for pair in frame.link_words()]

    expected = expected_samples(stimulus.samples, timeline, lane_enable,
                                configuration.pedestals, configuration.thresholds)
    return Result(timeline, lane_enable, lane_segments, lane_words, frames, link, expected)
