import numpy as np

MARKER = 0x4B1ED2A7
BLOCK_WORDS = 64

CRC8_POLY = 0x07
CRC32_POLY = 0x04C11DB7


def crc8(word):
    crc = 0
    for index in range(31, 7, -1):
        feedback = ((crc >> 7) ^ (word >> index)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC8_POLY
    return crc


def crc32_update(crc, word):
    for index in range(31, -1, -1):
        feedback = ((crc >> 31) ^ (word >> index)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC32_POLY
    return crc


def crc32(words):
    crc = 0xFFFFFFFF
    for word in words:
        crc = crc32_update(crc, int(word))
    return crc
