#!/usr/bin/env python3
"""Writes the directed cases in this folder from the reference model."""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))

from model import ethernet, gmp
from model.ethernet import FOLLOW_UP, ipv4_frame, ptp_frame, ptp_message, udp_datagram
from model.vectors import Client, write_case

FRAMES = 3
PERIOD = gmp.FRAME_BEATS * 12
LEAD_IN_IDLES = 256
MIN_IDLES = 6
TAIL_CHARS = 4 * 64

# Event messages are 16 superblocks apart. The buffer holds at most 30, so no
# more than two wait for the read side at once and two slots are enough.
EVENT_SPACING = 16 * 64

CORRECTIONS = [
    0,
    -0x8000,
    0x00000000FFF00000,
    -1,
    0x0000123456789ABC,
    -0x10000000,
    0x7FFFFFFF,
    0x00000000FFFFFFFF,
]

C_TAG = (0x8100, 0x0064)
S_TAG = (0x88A8, 0x0C8A)


def plain_frame(generator):
    length = generator.choice([46, 47, 121, 200, 333, 500])
    payload = bytes(generator.randrange(256) for _ in range(length))
    if generator.random() < 0.5:
        return ipv4_frame(udp_datagram(payload, 5001), destination=b"\x02\x00\x00\x00\x00\x02")
    return ethernet.with_fcs(ethernet.ethernet_body(payload, 0x88B5, destination=b"\x02\x00\x00\x00\x00\x03"))


def wait_for_spacing(client, last_start):
    transmitter = client.transmitter
    transmitter.idle(MIN_IDLES)
    while transmitter.position < last_start + EVENT_SPACING:
        transmitter.idle()


def finish(client):
    if client.transmitter.position + TAIL_CHARS > client.capacity:
        raise ValueError("client %d sends more than its plan carries" % client.trib)


def ptp_positions():
    """/S/ at every block position, both preamble lengths, over Ethernet and UDP/IPv4."""
    clients = [
        Client(trib=0, frames=FRAMES, bits_per_frame=8 * 14613, period=PERIOD, phase=0, skew=0, seed=1),
        Client(trib=5, frames=FRAMES, bits_per_frame=8 * 14612.5, period=PERIOD, phase=6, skew=1, seed=2),
    ]
    for client in clients:
        generator = random.Random(client.seed)
        transmitter = client.transmitter
        transmitter.idle(LEAD_IN_IDLES)
        last_start = -EVENT_SPACING
        sequence = 0
        for position in range(client.transmitter.skew, 8, 2):
            for short in (False, True):
                for udp in (False, True):
                    wait_for_spacing(client, last_start)
                    block = (3 * sequence) % 8
                    transmitter.idle_until(8 * block + position, grid=64)
                    frame = ptp_frame(sequence % 4, sequence, CORRECTIONS[sequence % len(CORRECTIONS)], udp=udp)
                    last_start = client.send(frame, short)
                    assert last_start % 64 == 8 * block + position
                    sequence += 1
                    transmitter.idle(MIN_IDLES)
                    client.send(plain_frame(generator), generator.random() < 0.5)
        finish(client)
    return clients


def ptp_tags():
    """Tags, IHL, fragments, non-event messages and a bad FCS on one client."""
    client = Client(trib=3, frames=FRAMES, bits_per_frame=8 * 14614, period=PERIOD, phase=0, skew=0, seed=3)
    generator = random.Random(client.seed)
    transmitter = client.transmitter
    imitation = udp_datagram(ptp_message(0, 77), ethernet.PTP_EVENT_PORT)

    events = [
        ptp_frame(0, 1, CORRECTIONS[1]),
        ptp_frame(1, 2, CORRECTIONS[2], tags=[C_TAG]),
        ptp_frame(2, 3, CORRECTIONS[3], tags=[S_TAG, C_TAG]),
        ptp_frame(3, 4, CORRECTIONS[4], tags=[C_TAG, C_TAG]),
        ptp_frame(0, 5, CORRECTIONS[5], udp=True),
        ptp_frame(1, 6, CORRECTIONS[6], udp=True, ihl=6),
        ptp_frame(2, 7, CORRECTIONS[7], udp=True, tags=[C_TAG]),
        ptp_frame(3, 8, CORRECTIONS[0], udp=True, ihl=6, tags=[S_TAG]),
        ptp_frame(0, 9, CORRECTIONS[1], udp=True, tags=[S_TAG, C_TAG]),
        ptp_frame(1, 10, CORRECTIONS[2], udp=True, ihl=6, tags=[S_TAG, C_TAG]),
        ptp_frame(0, 11, CORRECTIONS[3], udp=True, ihl=15, tags=[C_TAG]),
        ptp_frame(0, 12, CORRECTIONS[4], transport=1),
        ptp_frame(0, 13, CORRECTIONS[5], tags=[C_TAG], bad_fcs=True),
        ptp_frame(1, 14, CORRECTIONS[6], udp=True, ihl=6, bad_fcs=True),
    ]
    others = [
        ptp_frame(FOLLOW_UP, 1),
        ptp_frame(FOLLOW_UP, 5, udp=True, port=ethernet.PTP_GENERAL_PORT),
        ptp_frame(0, 20, udp=True, port=ethernet.PTP_GENERAL_PORT),
        ipv4_frame(imitation[:40], identification=77, fragment_offset=185),
        ipv4_frame(imitation[:48], identification=78, more_fragments=True),
        ipv4_frame(imitation[:56], identification=79, more_fragments=True, fragment_offset=6),
        ipv4_frame(imitation, protocol=6),
        ptp_frame(0, 21, tags=[C_TAG, C_TAG, C_TAG]),
        ptp_frame(0, 22, tags=[(0x9100, 0x0064)]),
        ptp_frame(11, 23),
        ptp_frame(FOLLOW_UP, 24, tags=[S_TAG, C_TAG], bad_fcs=True),
        ipv4_frame(imitation[:40], identification=80, fragment_offset=1, tags=[C_TAG]),
    ]
    for frame in others:
        assert not ethernet.classify(frame).event

    transmitter.idle(LEAD_IN_IDLES // 2)
    transmitter.configuration(0x01A0, 16)
    transmitter.idle(LEAD_IN_IDLES // 2)
    last_start = -EVENT_SPACING
    for number, frame in enumerate(events):
        wait_for_spacing(client, last_start)
        transmitter.idle_until((10 * number) % 64, grid=64)
        last_start = client.send(frame, number % 3 == 1)
        transmitter.idle(MIN_IDLES)
        if number < len(others):
            client.send(others[number], number % 2 == 0)
            transmitter.idle(MIN_IDLES)
        client.send(plain_frame(generator), generator.random() < 0.5)
    finish(client)
    return [client]


CASES = {
    "ptp_positions": ptp_positions,
    "ptp_tags": ptp_tags,
}


def main():
    for name, build in CASES.items():
        sizes = write_case(HERE / name, build())
        print("%-14s %s" % (name, "  ".join("%s %d" % item for item in sizes.items())))


if __name__ == "__main__":
    main()
