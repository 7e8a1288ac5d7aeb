# Bunch finder and Rice coder of one lane

from dataclasses import dataclass, field

import choices
import codewords
from parameters import N_CH, SAMPLE_MAX


@dataclass
class Segment:
    index: int
    enabled: bool
    closed: bool
    codewords: list = field(default_factory=list)

    @property
    def truncated(self):
        return False


def pedestal_subtract(raw_sample, pedestal):
    return max(raw_sample - pedestal, 0) & SAMPLE_MAX


def code_lane(lane, samples, timeline, lane_enabled, pedestals, thresholds):
    """Return the lane's codewords per heartbeat period.

    samples[p][c] is the raw sample of lane channel c in period p, and
    lane_enabled[h] says whether the lane codes heartbeat period h.
    """
    periods = timeline.periods
    enabled = [lane_enabled[timeline.heartbeat_period(p)] for p in range(periods)]

    # Form y and the above-threshold flags
    y = [[pedestal_subtract(samples[p][c], pedestals[c]) for c in range(N_CH)] for p in range(periods)]
    above = [[enabled[p] and y[p][c] > thresholds[c] for c in range(N_CH)] for p in range(periods)]

    def in_bunch(period, channel):
        first = max(period - 3, 0)
        last = min(period + 2, periods - 1)
        return any(above[u][channel] for u in range(first, last + 1))

    segments = [Segment(h, lane_enabled[h], timeline.is_closed(h)) for h in range(len(timeline.starts))]
    running_sum = [0] * N_CH
    open_count = [0] * N_CH
    previous = [0] * N_CH

    for p in range(timeline.coded_periods):
        segment = segments[timeline.heartbeat_period(p)]
        emit = segment.codewords.append
        t = timeline.time(p)

        # Clear a disabled lane
        if not enabled[p]:
            running_sum = [0] * N_CH
            open_count = [0] * N_CH
            continue

        # Start a heartbeat period
        if timeline.is_tagged(p) and choices.CLEAR_RUNNING_SUM_AT_HEARTBEAT:
            running_sum = [0] * N_CH

        closing = timeline.is_tagged(p + 1)
        for c in range(N_CH):
            member = in_bunch(p, c)
            if not open_count[c] and member:
                emit(codewords.header(c, t, p, c))
                emit(codewords.raw(y[p][c], c, p, c))
                open_count[c] = 1
                previous[c] = y[p][c]
            elif open_count[c] and member:
                z = codewords.zigzag(y[p][c] - previous[c])
                emit(codewords.difference(z, codewords.rice_parameter(running_sum[c]), c, p, c))
                running_sum[c] = codewords.update_running_sum(running_sum[c], z)
                open_count[c] += 1
                previous[c] = y[p][c]
            elif open_count[c]:
                emit(codewords.end_marker(open_count[c], False, c, p, c))
                open_count[c] = 0

            # Close in the channel's own slot (literal reading)
            if closing and open_count[c] and not choices.HEARTBEAT_CLOSE_AFTER_LAST_SLOT:
                emit(codewords.end_marker(open_count[c], False, c, p, c))
                open_count[c] = 0

        if not closing:
            continue

        # Close the cut bunches after slot 7, three entries a cycle
        tail = []
        for c in range(N_CH):
            if open_count[c]:
                tail.append(codewords.end_marker(open_count[c], False, c, p))
                open_count[c] = 0
        tail.append(codewords.heartbeat_marker(p))
        tail.append(codewords.pad(p))
        for position, word in enumerate(tail):
            slot = N_CH + position // 3 if choices.HEARTBEAT_CLOSE_AFTER_LAST_SLOT else N_CH
            emit(codewords.Codeword(word.kind, word.value, word.length, word.channel, word.period, slot))

    return segments
