#!/usr/bin/env python3
# Testbench case generator

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files
import choices
from bloedite_model import Configuration, Stimulus, run
from decoder import Decoder, decoded_samples
from limits import ModelLimitError, check_limits
from parameters import (ADDR_CTRL, ADDR_PEDESTAL, ADDR_THRESHOLD, LINK_BITS_PER_SECOND, N_CH, N_CHANNELS,
                        N_LANES, PERIOD_SECONDS, SAMPLE_MAX)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_FOLDER = os.path.join(REPOSITORY, "tests", "cases")
RULE = "=========  =======  ==========  ======  ==========  =========  ====  " + "=" * 32
PULSE_SHAPE = (0.35, 1.0, 0.75, 0.5, 0.32, 0.2, 0.12, 0.06)


class Case:
    def __init__(self, name, periods, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.samples = [[0] * N_CHANNELS for _ in range(periods)]
        self.tagged = []
        self.writes = []

    @property
    def periods(self):
        return len(self.samples)

    def set(self, period, channel, value):
        if 0 <= period < self.periods:
            self.samples[period][channel] = max(0, min(SAMPLE_MAX, int(round(value))))

    def baseline(self, channel, level, noise):
        for period in range(self.periods):
            self.set(period, channel, level + self.rng.randint(-noise, noise))

    def pulse(self, channel, period, amplitude):
        for offset, weight in enumerate(PULSE_SHAPE):
            if period + offset < self.periods:
                self.set(period + offset, channel, self.samples[period + offset][channel] + amplitude * weight)

    def configure(self, channel, pedestal=None, threshold=None):
        if pedestal is not None:
            self.writes.append((ADDR_PEDESTAL + channel, pedestal))
        if threshold is not None:
            self.writes.append((ADDR_THRESHOLD + channel, threshold))


def smoke_case():
    case = Case("smoke", 320, 11, "a few channels with pulses, pedestals, thresholds and two heartbeats, and no bunch "
                                 "across a heartbeat")
    case.tagged = [110, 230]
    for channel in range(N_CHANNELS):
        case.baseline(channel, 60, 3)

    # Pulse one group of channels in each heartbeat period, with no bunch across a heartbeat
    for channels, first, last in (((0, 5, 14, 23), 3, 95), ((9, 18, 27, 31), 114, 210)):
        for channel in channels:
            pedestal = 45 + channel % 7 * 3
            case.baseline(channel, pedestal, 3)
            case.configure(channel, pedestal, 25)
            for start in sorted(case.rng.sample(range(first, last, 16), 3)):
                case.pulse(channel, start + case.rng.randrange(0, 4), case.rng.randrange(150, 600))
    return case


def workload_case():
    case = Case("workload", 1500, 22, "all 32 channels above threshold in every period, heartbeats 64 to 300 "
                                      "periods apart")
    for channel in range(N_CHANNELS):
        pedestal = 50 + channel % 5
        case.configure(channel, pedestal, 10)
        level = pedestal + 150
        for period in range(case.periods):
            level = max(pedestal + 60, min(pedestal + 240, level + case.rng.randint(-2, 2)))
            case.set(period, channel, level)
    period = case.rng.randrange(64, 301)
    while period < case.periods - 2:
        case.tagged.append(period)
        period += case.rng.randrange(64, 301)
    return case


def edges_case():
    case = Case("edges", 900, 33, "short crossings, tail re-crossings, escapes, k swings, clamping, "
                                  "threshold limits and bunches across heartbeats in every lane")
    case.tagged = [150, 300, 450, 600, 664, 800]
    for lane in range(N_LANES):
        base = lane * N_CH
        shift = 3 * lane

        def slot(index):
            return base + (index + lane) % N_CH

        # Cross for 1, 2 and 3 samples, then re-cross inside and beyond the tail
        channel = slot(0)
        case.configure(channel, 20, 40)
        case.baseline(channel, 25, 2)
        for first, length in ((0, 1), (20, 1), (40, 2), (60, 3), (80, 1), (83, 1), (100, 1), (107, 1),
                              (120, 1), (126, 1)):
            for period in range(first + shift, first + shift + length):
                case.set(period, channel, 200 + 10 * lane)

        # Step far enough for escapes
        channel = slot(1)
        case.configure(channel, 0, 500)
        case.baseline(channel, 5, 1)
        for period in (30, 170, 320):
            case.set(period + shift, channel, 1023)
            case.set(period + shift + 2, channel, 900)

        # Grow k to 9, then let it fall back
        channel = slot(2)
        case.configure(channel, 0, 500)
        for period in range(case.periods):
            case.set(period, channel, 3)
        for period in range(200 + shift, 260 + shift):
            case.set(period, channel, 1023 if period % 2 else 0)
        for period in range(260 + shift, 299):
            case.set(period, channel, 700)

        # Clamp at 0 under a pedestal above the sample
        channel = slot(3)
        case.configure(channel, 600, 50)
        case.baseline(channel, 100, 5)
        for period in (50, 500):
            case.set(period + shift, channel, 900)
            case.set(period + shift + 1, channel, 700)

        # Use thresholds 0 and 1023
        channel = slot(4)
        case.configure(channel, 77, 0)
        for period in range(case.periods):
            case.set(period, channel, 77)
        for period in (12, 400, 401, 402, 403, 404):
            case.set(period + shift, channel, 78)
        channel = slot(5)
        case.configure(channel, 0, 1023)
        for period in range(case.periods):
            case.set(period, channel, 1023 if period % 50 < 25 else 0)

        # Hold bunches open across heartbeats in two channels at once
        for index, offset in ((6, 0), (7, 2)):
            channel = slot(index)
            case.configure(channel, 30, 60)
            case.baseline(channel, 32, 4)
            for tag in case.tagged:
                for period in range(tag - 6 - offset, tag + 4 + lane):
                    case.set(period, channel, 150 + case.rng.randrange(0, 300))
            case.pulse(channel, 175 + 40 * index + lane, 200)

    # Cross just after a heartbeat, or end the bunch on its last period or one before
    for tag, delta in ((150, 1), (300, -4), (450, -5)):
        case.set(tag + delta, 4, 300)
    return case


def lanes_case():
    case = Case("lanes", 600, 44, "lane 2 disabled in CTRL before traffic, the other lanes enabled")
    case.writes.append((ADDR_CTRL, 0b1011))
    case.tagged = [120, 240, 360, 480]
    for channel in range(N_CHANNELS):
        pedestal = 40 + channel % 3
        case.configure(channel, pedestal, 30)
        case.baseline(channel, pedestal + 2, 3)
        for _ in range(4):
            case.pulse(channel, case.rng.randrange(2, 590), case.rng.randrange(100, 700))

    # Leave lane 2 with bunches open when it stops
    for channel in range(2 * N_CH, 3 * N_CH, 3):
        case.pulse(channel, 117, 500)
    return case


def build(case):
    configuration = Configuration.from_writes(case.writes)
    stimulus = Stimulus(case.samples, case.tagged)
    result = run(stimulus, configuration)
    figures = check_limits(result)

    # Find the lowest link_ready duty that still avoids merges and truncation
    figures["min_duty"] = 1.0
    for percent in range(95, 0, -5):
        try:
            check_limits(result, percent / 100)
        except ModelLimitError:
            break
        figures["min_duty"] = percent / 100

    # Decode the link and compare with the bunch rule
    decoded = Decoder().decode(result.link)
    if decoded_samples(decoded, result.timeline.starts) != result.expected:
        raise AssertionError("%s: the decoded link differs from the expected samples" % case.name)
    figures["content"] = content(result, decoded)
    figures["readings"] = readings_used(case, result.link)
    return stimulus, result, figures


def readings_used(case, link):
    """Name the readings of the specification whose opposite would change the case's link words."""
    alternatives = (("HEARTBEAT_CLOSE_AFTER_LAST_SLOT", False), ("CLEAR_RUNNING_SUM_AT_HEARTBEAT", False),
                    ("INITIAL_PERIOD_USES_RESET_ENABLE", False), ("HB_NUMBER_OF_FIRST_FRAME", 0))
    used = []
    for name, value in alternatives:
        saved = getattr(choices, name)
        setattr(choices, name, value)
        try:
            other = run(Stimulus(case.samples, case.tagged), Configuration.from_writes(case.writes)).link
        finally:
            setattr(choices, name, saved)
        if other != link:
            used.append(name)
    return used


def rice_parameter_of(word):
    bits = word.bits()
    return word.length - bits.index("0") - 1


def content(result, decoded):
    """Count what a case exercises in its framed periods."""
    words = [word for segments in result.lane_segments for segment in segments if segment.closed
             for word in segment.codewords]
    timeline = result.timeline
    bunches = []
    cut = 0
    for index, (_, frame_bunches) in enumerate(decoded):
        last_time = timeline.last_period(index) - timeline.starts[index]
        for bunch in frame_bunches:
            bunches.append(bunch)
            cut += bunch.start + len(bunch.samples) - 1 == last_time
    sizes = {}
    for bunch in bunches:
        sizes[len(bunch.samples)] = sizes.get(len(bunch.samples), 0) + 1
    return {
        "bunches": len(bunches),
        "cut by heartbeat": cut,
        "sizes 1 to 9": [sizes.get(n, 0) for n in range(1, 10)],
        "escapes": sum(1 for word in words if word.kind == "escape"),
        "largest k": max((rice_parameter_of(word) for word in words if word.kind == "rice"), default=0),
        "samples at 0": sum(bunch.samples.count(0) for bunch in bunches),
    }


def write_case(folder, case, stimulus, result):
    paths = {kind: os.path.join(folder, "%s.%s.hex" % (case.name, kind)) for kind in ("stim", "cfg", "link")}
    case_files.write_lines(paths["stim"], case_files.stim_lines(stimulus))
    case_files.write_lines(paths["cfg"], case_files.cfg_lines(case.writes))
    case_files.write_lines(paths["link"], case_files.link_lines(result.link))

    # Read the files back
    if case_files.read_stim(paths["stim"]) != (stimulus.samples, sorted(stimulus.tagged)):
        raise AssertionError("%s: stimulus file does not read back" % case.name)
    if case_files.read_cfg(paths["cfg"]) != case.writes:
        raise AssertionError("%s: configuration file does not read back" % case.name)
    if case_files.read_link(paths["link"]) != result.link:
        raise AssertionError("%s: link file does not read back" % case.name)


def readme(rows):
    lines = [
        "Testbench cases",
        "===============",
        "",
        "These files are generated by ``model/make_cases.py`` from the reference model. Do not edit them.",
        "To regenerate them, run ``python3 model/make_cases.py`` from the repository root, and run",
        "``python3 model/make_cases.py --check`` to confirm that the committed files match the model.",
        "",
        "Each case has three ``$readmemh`` files with one hex word per line and an end marker line:",
        "",
        "==============  ======  ====================================================================",
        "File            Digits  Content",
        "==============  ======  ====================================================================",
        "NAME.stim.hex   84      one sample period a line: bit 335 end marker, bit 328 heartbeat tags",
        "                        this period, bits 319 to 0 ``adc_data``",
        "NAME.cfg.hex    7       one register write a line before traffic: bit 24 end marker, bits 23",
        "                        to 16 address, bits 15 to 0 data",
        "NAME.link.hex   5       one link word a line: bit 17 end marker, bit 16 ``link_last``, bits",
        "                        15 to 0 ``link_data``",
        "==============  ======  ====================================================================",
        "",
        "You drive ``adc_valid`` every 12 core cycles, one stimulus line each, and place each heartbeat",
        "so that it tags exactly the flagged period. Heartbeats are at least 64 periods apart, so none is",
        "merged. The last two periods of a case are not coded, and the last heartbeat period gets no",
        "frame. Nothing is truncated, so the link words do not depend on ``link_ready``. Keep the clock",
        "running after the last stimulus line until every expected link word has been received.",
        "",
        RULE,
        "Case       Periods  Heartbeats  Frames  Link words  Link Mb/s  Duty  Content",
        RULE,
    ]
    for case, result, figures in rows:
        lines.append("%-9s  %7d  %10d  %6d  %10d  %9.1f  %3d%%  %s" % (
            case.name, case.periods, len(case.tagged), len(result.frames), figures["link_words"],
            figures["link_mbps"], 100 * figures["min_duty"], case.summary))
    lines.append(RULE)
    lines += [
        "",
        "The link rate is the case's link words over its whole duration. Duty is the lowest share of",
        "cycles with ``link_ready`` high, spread evenly, at which the model still sees no merged",
        "heartbeat and no lane near its high-water mark. The ``lanes`` case disables lane 2 through",
        "``CTRL`` before traffic. That write applies from the first heartbeat, so lane 2 codes the first",
        "heartbeat period and sends empty segments after it.",
        "",
        "Some points of the specification are open, and the model's reading of each is set in",
        "``model/choices.py``. The link words of a case change with a reading as follows:",
        "",
        "=========  ==================================================================================",
        "Case       Readings that change its link words",
        "=========  ==================================================================================",
    ]
    for case, result, figures in rows:
        lines.append("%-9s  %s" % (case.name, ", ".join("``%s``" % name for name in figures["readings"])))
    lines += [
        "=========  ==================================================================================",
        "",
    ]
    return "\n".join(lines)


def generate(folder):
    rows = []
    for make in (smoke_case, workload_case, edges_case, lanes_case):
        case = make()
        print("case %s: building %d periods" % (case.name, case.periods), flush=True)
        stimulus, result, figures = build(case)
        write_case(folder, case, stimulus, result)
        coded = sum(1 for index in range(len(result.frames))
                    for _ in range(result.timeline.starts[index], result.timeline.last_period(index) + 1))
        print("case %s: %d periods, %d heartbeats, %d frames, %d link words, %d coded samples"
              % (case.name, case.periods, len(case.tagged), len(result.frames), figures["link_words"],
                 len(result.expected)))
        print("case %s: link %.1f Mb/s of %.0f, coded %.1f MS/s over framed periods, largest segment %d words, "
              "FIFO peak estimate %d, buffer bound %d words, %d periods pending at most"
              % (case.name, figures["link_mbps"], LINK_BITS_PER_SECOND / 1e6,
                 len(result.expected) / (coded * PERIOD_SECONDS) / 1e6 if coded else 0.0,
                 figures["max_segment_words"], figures["fifo_peak_estimate"], figures["max_buffer_words"],
                 figures["max_pending"]),
              flush=True)
        print("case %s: link_ready may fall to %d%% duty; %s" % (
            case.name, 100 * figures["min_duty"], ", ".join("%s %s" % item for item in figures["content"].items())),
            flush=True)
        print("case %s: link words depend on %s" % (case.name, ", ".join(figures["readings"])), flush=True)
        rows.append((case, result, figures))
    case_files.write_lines(os.path.join(folder, "README.rst"), readme(rows).rstrip("\n").split("\n"))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=DEFAULT_FOLDER, help="folder for the case files")
    parser.add_argument("--check", action="store_true", help="compare the committed files with a fresh run")
    arguments = parser.parse_args()

    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)
        generate(arguments.out)
        print("wrote %s" % arguments.out)
        return 0

    # Compare a fresh run with the committed files
    with tempfile.TemporaryDirectory() as folder:
        generate(folder)
        names = sorted(os.listdir(folder))
        missing = [name for name in names if not os.path.exists(os.path.join(arguments.out, name))]
        _, differ, _ = filecmp.cmpfiles(folder, arguments.out, names, shallow=False)
    for name in missing + differ:
        print("differs: %s" % name)
    print("%d files checked, %d differ" % (len(names), len(set(missing + differ))))
    return 1 if missing or differ else 0


if __name__ == "__main__":
    sys.exit(main())
