"""Ethernet frames carrying PTP (IEEE 1588, annexes D and F) and their recognition."""

import struct
from collections import namedtuple

from .crc import crc32

ETHERTYPE_PTP = 0x88F7
ETHERTYPE_IPV4 = 0x0800
VLAN_TPIDS = (0x8100, 0x88A8)
MAX_TAGS = 2
PTP_EVENT_PORT = 319
PTP_GENERAL_PORT = 320
UDP = 17
CORRECTION_OFFSET = 8
MIN_FRAME = 64

SYNC, DELAY_REQ, PDELAY_REQ, PDELAY_RESP = 0, 1, 2, 3
FOLLOW_UP = 8

CONTROL_FIELD = {0: 0, 1: 1, 8: 2, 9: 3}
BODY_BYTES = {0: 10, 1: 10, 2: 20, 3: 20, 8: 10, 9: 20, 10: 20, 11: 30, 12: 0, 13: 0}

Ptp = namedtuple("Ptp", "event udp correction_offset checksum_offset")
NOT_EVENT = Ptp(False, False, 0, 0)


def fcs(body):
    return crc32(body).to_bytes(4, "little")


def with_fcs(body, bad=False):
    check = bytearray(fcs(body))
    if bad:
        check[0] ^= 0x01
    return bytes(body) + bytes(check)


def fcs_ok(frame):
    return fcs(frame[:-4]) == frame[-4:]


def ptp_message(message_type, sequence=0, correction=0, domain=0, transport=0):
    body_length = BODY_BYTES.get(message_type, 10)
    length = 34 + body_length
    header = struct.pack(
        ">BBHBBHQ4s8sHHBb",
        (transport << 4) | message_type, 2, length, domain, 0, 0x0200,
        correction & 0xFFFFFFFFFFFFFFFF, bytes(4),
        bytes([0x00, 0x1B, 0x19, 0xFF, 0xFE, 0x00, 0x00, 0x01]), 1,
        sequence, CONTROL_FIELD.get(message_type, 5), 0x7F,
    )
    body = bytes((sequence + index) & 0xFF for index in range(body_length))
    return header + body


def ipv4_checksum(header):
    total = sum(struct.unpack(">%dH" % (len(header) // 2), header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ipv4_header(payload_length, protocol=UDP, ihl=5, identification=0, more_fragments=False,
                fragment_offset=0, source=0x0A000001, destination=0x0A000002):
    options = bytes([0x01] * (4 * ihl - 21) + [0x00]) if ihl > 5 else b""
    flags = (int(more_fragments) << 13) | fragment_offset
    header = struct.pack(">BBHHHBBHII", 0x40 | ihl, 0, 4 * ihl + payload_length, identification,
                         flags, 64, protocol, 0, source, destination) + options
    return header[:10] + struct.pack(">H", ipv4_checksum(header)) + header[12:]


def udp_datagram(payload, destination_port, source_port=PTP_EVENT_PORT,
                 source=0x0A000001, destination=0x0A000002):
    length = 8 + len(payload)
    pseudo = struct.pack(">IIBBH", source, destination, 0, UDP, length)
    header = struct.pack(">HHHH", source_port, destination_port, length, 0)
    data = pseudo + header + payload + (b"\0" if len(payload) % 2 else b"")
    checksum = ipv4_checksum(data) or 0xFFFF
    return header[:6] + struct.pack(">H", checksum) + payload


def ethernet_body(payload, ethertype, tags=(), destination=b"\x01\x1b\x19\x00\x00\x00",
                  source=b"\x02\x00\x00\x00\x00\x01"):
    """DA..payload with padding, no FCS. tags is a list of (TPID, TCI)."""
    body = bytearray(destination + source)
    for tpid, tci in tags:
        body += struct.pack(">HH", tpid, tci)
    body += struct.pack(">H", ethertype) + payload
    if len(body) < MIN_FRAME - 4:
        body += bytes(MIN_FRAME - 4 - len(body))
    return bytes(body)


def classify(frame):
    """Event message rule shared by the write-side tagger and the read-side update.

    Offsets are from the DA. A frame too short to hold the whole correction
    field ahead of its FCS is not an event message.
    """
    offset = 12
    tags = 0
    if len(frame) < offset + 2:
        return NOT_EVENT
    ethertype = (frame[offset] << 8) | frame[offset + 1]
    while ethertype in VLAN_TPIDS and tags < MAX_TAGS and len(frame) >= offset + 6:
        offset += 4
        tags += 1
        ethertype = (frame[offset] << 8) | frame[offset + 1]
    start = offset + 2
    udp = False
    if ethertype == ETHERTYPE_PTP:
        ptp = start
    elif ethertype == ETHERTYPE_IPV4:
        if len(frame) < start + 20:
            return NOT_EVENT
        version, ihl = frame[start] >> 4, frame[start] & 0xF
        flags = (frame[start + 6] << 8) | frame[start + 7]
        if version != 4 or ihl < 5 or flags & 0x3FFF or frame[start + 9] != UDP:
            return NOT_EVENT
        udp_start = start + 4 * ihl
        if len(frame) < udp_start + 8:
            return NOT_EVENT
        if ((frame[udp_start + 2] << 8) | frame[udp_start + 3]) != PTP_EVENT_PORT:
            return NOT_EVENT
        udp = True
        ptp = udp_start + 8
    else:
        return NOT_EVENT
    correction = ptp + CORRECTION_OFFSET
    if len(frame) < correction + 8 + 4 or frame[ptp] & 0xF > 3:
        return NOT_EVENT
    return Ptp(True, udp, correction, udp_start + 6 if udp else 0)


PTP_L2_ADDRESS = b"\x01\x1b\x19\x00\x00\x00"
PTP_IPV4_ADDRESS = b"\x01\x00\x5e\x00\x01\x81"


def ipv4_frame(datagram, tags=(), ihl=5, protocol=UDP, identification=0, more_fragments=False,
               fragment_offset=0, destination=PTP_IPV4_ADDRESS, bad_fcs=False):
    header = ipv4_header(len(datagram), protocol, ihl, identification, more_fragments, fragment_offset)
    body = ethernet_body(header + datagram, ETHERTYPE_IPV4, tags, destination)
    return with_fcs(body, bad_fcs)


def ptp_frame(message_type, sequence=0, correction=0, udp=False, tags=(), ihl=5,
              port=PTP_EVENT_PORT, transport=0, bad_fcs=False):
    """A PTP message over Ethernet (annex F) or UDP/IPv4 (annex D), FCS included."""
    message = ptp_message(message_type, sequence, correction, transport=transport)
    if not udp:
        return with_fcs(ethernet_body(message, ETHERTYPE_PTP, tags, PTP_L2_ADDRESS), bad_fcs)
    datagram = udp_datagram(message, port)
    return ipv4_frame(datagram, tags, ihl, identification=sequence, bad_fcs=bad_fcs)
