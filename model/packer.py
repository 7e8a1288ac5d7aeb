# Packer of 64-bit words

from codewords import CODEWORD_MAX_BITS
from parameters import WORD_BITS


def pack(codeword_list):
    """Return the 64-bit words of one segment, most significant bit first."""
    words = []
    accumulator = 0
    position = 0

    for word in codeword_list:
        # Pad the partial word with zeros
        if word.kind == "pad":
            if position:
                words.append(accumulator << (WORD_BITS - position))
            accumulator = 0
            position = 0
            continue

        if not 1 <= word.length <= CODEWORD_MAX_BITS:
            raise ValueError("codeword length %d out of range" % word.length)

        # Add the codeword and write a complete word
        accumulator = (accumulator << word.length) | word.value
        position += word.length
        if position >= WORD_BITS:
            position -= WORD_BITS
            words.append(accumulator >> position)
            accumulator &= (1 << position) - 1

    if position:
        raise ValueError("segment ends without a pad command")
    return words
