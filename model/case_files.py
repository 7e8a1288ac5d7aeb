# Test case files

from parameters import N_CHANNELS, SAMPLE_BITS

STIM_DIGITS = 84
STIM_END = 335
STIM_HEARTBEAT = 328
CFG_DIGITS = 7
CFG_END = 24
LINK_DIGITS = 5
LINK_END = 17
LINK_LAST = 16


def stim_lines(stimulus):
    tagged = set(stimulus.tagged)
    lines = []
    for period, samples in enumerate(stimulus.samples):
        value = int(period in tagged) << STIM_HEARTBEAT
        for channel, sample in enumerate(samples):
            value |= sample << (SAMPLE_BITS * channel)
        lines.append(value)
    lines.append(1 << STIM_END)
    return ["%0*x" % (STIM_DIGITS, value) for value in lines]


def cfg_lines(writes):
    lines = [(address << 16) | data for address, data in writes] + [1 << CFG_END]
    return ["%0*x" % (CFG_DIGITS, value) for value in lines]


def link_lines(link):
    lines = [(int(last) << LINK_LAST) | data for data, last in link] + [1 << LINK_END]
    return ["%0*x" % (LINK_DIGITS, value) for value in lines]


def read_hex(path, digits, end_bit):
    """Return a file's values up to its end marker line."""
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in text):
                raise ValueError("%s:%d: expected %d hex digits, got %r" % (path, number, digits, text))
            value = int(text, 16)
            if value >> end_bit:
                if value != 1 << end_bit:
                    raise ValueError("%s:%d: end marker line carries data" % (path, number))
                return values
            values.append(value)
    raise ValueError("%s: no end marker line" % path)


def read_stim(path):
    samples = []
    tagged = []
    for period, value in enumerate(read_hex(path, STIM_DIGITS, STIM_END)):
        if value >> (SAMPLE_BITS * N_CHANNELS) & ~(1 << (STIM_HEARTBEAT - SAMPLE_BITS * N_CHANNELS)):
            raise ValueError("%s: period %d sets unused bits" % (path, period))
        if (value >> STIM_HEARTBEAT) & 1:
            tagged.append(period)
        samples.append([(value >> (SAMPLE_BITS * c)) & ((1 << SAMPLE_BITS) - 1) for c in range(N_CHANNELS)])
    return samples, tagged


def read_cfg(path):
    return [(value >> 16, value & 0xFFFF) for value in read_hex(path, CFG_DIGITS, CFG_END)]


def read_link(path):
    link = []
    for value in read_hex(path, LINK_DIGITS, LINK_END):
        if value >> (LINK_LAST + 1):
            raise ValueError("%s: link line 0x%05x sets unused bits" % (path, value))
        link.append((value & 0xFFFF, bool((value >> LINK_LAST) & 1)))
    return link


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
