# Limits of the model

from parameters import (FIFO_DEPTH, FRAME_CRC_WORDS, FRAME_HEADER_WORDS, HIGH_WATER, HB_MIN_PERIODS,
                        LINK_BITS, LINK_WORDS_PER_WORD, MAX_PENDING, PERIOD_SECONDS,
                        SEGMENT_MAX_WORDS, SLOTS, TIME_MODULUS, WORD_BITS)

# Take a frame as ready three periods after the tag, two of them for the coder's lag
PIPELINE_PERIODS = 3


class ModelLimitError(Exception):
    pass


def fifo_peak(segments):
    """Estimate a lane's codeword FIFO peak from the slots that the coder writes in."""
    arrivals = {}
    for segment in segments:
        for word in segment.codewords:
            key = (word.period, word.slot)
            arrivals[key] = arrivals.get(key, 0) + 1
    if not arrivals:
        return 0
    occupancy = peak = 0
    last = max(period for period, _ in arrivals)
    for period in range(last + 1):
        for slot in range(SLOTS):
            occupancy += arrivals.get((period, slot), 0)
            occupancy -= 1 if occupancy else 0
            peak = max(peak, occupancy)
    return peak


def check_limits(result, duty=1.0):
    """Return the run's figures, or raise where the RTL would truncate, merge or lose data.

    The buffer and link checks assume that link_ready is high for the given
    share of the cycles, spread evenly.
    """
    timeline = result.timeline
    frames = result.frames
    figures = {}

    # Check the heartbeat spacing
    spacings = [b - a for a, b in zip(timeline.starts[1:], timeline.starts[2:])]
    figures["min_hb_spacing_periods"] = min(spacings) if spacings else None
    if spacings and min(spacings) < HB_MIN_PERIODS:
        raise ModelLimitError("heartbeats %d periods apart would merge" % min(spacings))

    # Check segment sizes
    lengths = [[-(-sum(word.length for word in segment.codewords) // WORD_BITS) for segment in segments]
               for segments in result.lane_segments]
    figures["max_segment_words"] = max((max(lane) for lane in lengths if lane), default=0)
    if figures["max_segment_words"] > SEGMENT_MAX_WORDS:
        raise ModelLimitError("a segment of %d words does not fit" % figures["max_segment_words"])

    # Send the frames at the given duty
    finish = []
    for index, frame in enumerate(frames):
        ready = SLOTS * (timeline.starts[index + 1] + PIPELINE_PERIODS)
        frame_words = FRAME_HEADER_WORDS + LINK_WORDS_PER_WORD * sum(frame.lengths) + FRAME_CRC_WORDS
        finish.append(max(ready, finish[-1] if finish else 0) + frame_words / duty)

    # Count the closed periods still waiting at each heartbeat
    pending = []
    for index in range(1, len(timeline.starts)):
        now = SLOTS * timeline.starts[index]
        pending.append(sum(1 for h in range(min(index - 1, len(finish))) if finish[h] > now))
    figures["max_pending"] = max(pending, default=0)
    if figures["max_pending"] >= MAX_PENDING:
        raise ModelLimitError("%d closed periods wait at a heartbeat, so it would merge" % figures["max_pending"])

    # Bound each lane's buffer while a frame is read
    occupancy = 0
    for index, done in enumerate(finish):
        later = [h for h in range(index + 1, len(timeline.starts)) if SLOTS * timeline.starts[h] < done]
        for lane in lengths:
            words = lane[index] + sum(lane[h] for h in later)
            occupancy = max(occupancy, words)
    figures["max_buffer_words"] = occupancy
    if occupancy >= HIGH_WATER:
        raise ModelLimitError("a lane could hold %d words, which reaches the high-water mark" % occupancy)

    # Check the FIFO estimate
    peaks = [fifo_peak(segments) for segments in result.lane_segments]
    figures["fifo_peak_estimate"] = max(peaks)
    if max(peaks) > FIFO_DEPTH:
        raise ModelLimitError("codeword FIFO estimate %d exceeds %d" % (max(peaks), FIFO_DEPTH))

    # Check that every header time can be placed
    for lane_segments in result.lane_segments:
        for segment in lane_segments:
            reference = timeline.starts[segment.index]
            for word in segment.codewords:
                if word.period - reference >= TIME_MODULUS:
                    raise ModelLimitError("lane segment %d has a gap of %d periods, so times are ambiguous"
                                          % (segment.index, word.period - reference))
                reference = max(reference, word.period)

    # Estimate the link rate
    link_words = len(result.link)
    seconds = timeline.periods * PERIOD_SECONDS
    figures["link_words"] = link_words
    figures["link_mbps"] = link_words * LINK_BITS / seconds / 1e6 if seconds else 0.0
    figures["coded_samples"] = len(result.expected) if result.expected is not None else None
    return figures
