# CRC-32 of the link

POLYNOMIAL = 0x04C11DB7
INITIAL = 0xFFFFFFFF


def crc32_update(crc, value, bits):
    for index in range(bits - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> index)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= POLYNOMIAL
    return crc


def crc32_words(words, bits=16):
    crc = INITIAL
    for word in words:
        crc = crc32_update(crc, word, bits)
    return crc


def crc32_bytes(data):
    return crc32_words(data, 8)
