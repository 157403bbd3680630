"""CRCs used on the ODU, GFP and Ethernet layers."""

import zlib


def bits_of(data):
    for byte in data:
        for shift in range(7, -1, -1):
            yield (byte >> shift) & 1


def crc_msb_first(bits, poly, width):
    """Plain shift-register CRC, initial value 0, no final XOR."""
    top = width - 1
    mask = (1 << width) - 1
    register = 0
    for bit in bits:
        feedback = ((register >> top) & 1) ^ bit
        register = (register << 1) & mask
        if feedback:
            register ^= poly
    return register


# x^8 + x^3 + x^2 + 1 over JC1 and JC2
def crc8_jc(jc1, jc2):
    return crc_msb_first(bits_of(bytes([jc1, jc2])), 0x0D, 8)


# x^5 + x^4 + x^2 + 1 over CnD[9:0]
def crc5_cnd(cnd):
    bits = [(cnd >> shift) & 1 for shift in range(9, -1, -1)]
    return crc_msb_first(bits, 0x15, 5)


def _crc16_table(poly):
    table = []
    for value in range(256):
        register = value << 8
        for _ in range(8):
            register = ((register << 1) ^ poly) if register & 0x8000 else (register << 1)
            register &= 0xFFFF
        table.append(register)
    return table


CRC16_TABLE = _crc16_table(0x1021)
SUPERBLOCK_CRC16_TABLE = _crc16_table(0x941F)


def _crc16_with(table, data):
    register = 0
    for byte in data:
        register = ((register << 8) & 0xFFFF) ^ table[(register >> 8) ^ byte]
    return register


# x^16 + x^12 + x^5 + 1, init 0, MSB first (cHEC, tHEC)
def crc16(data):
    return _crc16_with(CRC16_TABLE, data)


# G.7041 superblock CRC: x^16 + x^15 + x^12 + x^10 + x^4 + x^3 + x^2 + x + 1, init 0, MSB first
def superblock_crc16(data):
    return _crc16_with(SUPERBLOCK_CRC16_TABLE, data)


# Ethernet CRC-32 as an integer; the FCS goes on the line least significant byte first
def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def crc32_bitwise(data):
    register = 0xFFFFFFFF
    for byte in data:
        register ^= byte
        for _ in range(8):
            register = (register >> 1) ^ (0xEDB88320 if register & 1 else 0)
    return register ^ 0xFFFFFFFF
