#!/usr/bin/env python3

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

RINGS = 32
BUFFERS = 1024
BANKS = 4
MAX_BEATS = 128
UNLIMITED = 1024
TX, RX = 0, 1
DIRECTIONS = ("TX", "RX")


@dataclass
class Beat:
    data: int
    sop: bool = False
    eop: bool = False
    bytes: int = 0
    ring: int = 0


@dataclass
class Packet:
    ring: int
    beats: list = field(default_factory=list)


class Engine:
    """Input side of one direction: packet framing and admission."""

    def __init__(self):
        self.inside = False
        self.admit = False
        self.packet = None


class BufferManager:
    def __init__(self):
        self.core_reset()

    # RESET

    def core_reset(self):
        self.quota = [[UNLIMITED] * RINGS for _ in DIRECTIONS]
        self.admitted = [[0] * RINGS for _ in DIRECTIONS]
        self.dropped = [[0] * RINGS for _ in DIRECTIONS]
        self.in_use = [[0] * RINGS for _ in DIRECTIONS]
        self.queues = [deque() for _ in DIRECTIONS]
        self.engines = [Engine() for _ in DIRECTIONS]
        self.reading = [None for _ in DIRECTIONS]
        self.sent_in_packet = [0, 0]

    # INPUT STREAMS

    def admits(self, direction, ring):
        quota = self.quota[direction][ring]
        return quota >= UNLIMITED or self.in_use[direction][ring] < quota

    def write_beat(self, direction, beat):
        engine = self.engines[direction]
        if not engine.inside:
            if not beat.sop:
                return
            engine.inside = True
            engine.admit = self.admits(direction, beat.ring)
            engine.packet = Packet(beat.ring)
            if engine.admit:
                self.admitted[direction][beat.ring] = (self.admitted[direction][beat.ring] + 1) % (1 << 19)
            else:
                self.dropped[direction][beat.ring] = (self.dropped[direction][beat.ring] + 1) % (1 << 16)
        packet = engine.packet
        index = len(packet.beats)
        last = beat.eop or index + 1 == MAX_BEATS
        out = Beat(beat.data, index == 0, last, beat.bytes if (last and beat.eop) else 0, packet.ring)
        packet.beats.append(out)
        if engine.admit and index % 2 == 0:
            self.in_use[direction][packet.ring] += 1
        if last:
            engine.inside = False
            if engine.admit:
                self.queues[direction].append(packet)

    def write_packet(self, direction, ring, data, last_bytes=0, eop=True):
        for i, word in enumerate(data):
            last = i == len(data) - 1
            self.write_beat(direction, Beat(word, i == 0, last and eop, last_bytes if last else 0, ring))

    # OUTPUT STREAMS

    def read_beat(self, direction):
        """Sends the next beat of a direction, or None when no packet is waiting."""
        if self.reading[direction] is None:
            if not self.queues[direction]:
                return None
            self.reading[direction] = self.queues[direction].popleft()
            self.sent_in_packet[direction] = 0
        packet = self.reading[direction]
        index = self.sent_in_packet[direction]
        beat = packet.beats[index]
        self.sent_in_packet[direction] += 1
        if index % 2 == 1 or beat.eop:
            self.in_use[direction][packet.ring] -= 1
        if beat.eop:
            self.reading[direction] = None
        return beat

    # REGISTERS

    def queued(self, direction, ring):
        return sum(1 for packet in self.queues[direction] if packet.ring == ring)

    def read_register(self, address):
        index = (address >> 2) & 0x3FF
        group, ring = index >> 5, index & 31
        direction = group & 1
        if group < 2:
            return self.quota[direction][ring]
        if group < 4:
            return self.admitted[direction][ring]
        if group < 6:
            return self.dropped[direction][ring]
        if group < 8:
            return (self.queued(direction, ring) << 16) | self.in_use[direction][ring]
        if index < 0x104:
            return BUFFERS // BANKS - self.bank_use(index - 0x100)
        if index == 0x104:
            return (len(self.queues[RX]) << 16) | len(self.queues[TX])
        return 0

    def write_register(self, address, value):
        index = (address >> 2) & 0x3FF
        if index < 64:
            self.quota[index >> 5][index & 31] = value & 0x7FF

    def bank_use(self, bank):
        # The allocation order is free, so only the total is defined: it is spread evenly here.
        total = sum(map(sum, self.in_use))
        return total // BANKS + (1 if bank < total % BANKS else 0)


# CYCLE ESTIMATE

WORKLOAD_MIX = ((25, 1, 1), (15, 2, 2), (20, 3, 16), (20, 17, 127), (20, 128, 128))


def workload_length(rng):
    roll = rng.randrange(100)
    for weight, low, high in WORKLOAD_MIX:
        if roll < weight:
            return rng.randint(low, high)
        roll -= weight
    return MAX_BEATS


class BankModel:
    def __init__(self, depth):
        self.depth = depth
        self.write_queues = [deque(), deque()]
        self.read_queues = [deque(), deque()]
        self.read_turn = 0
        self.write_turn = 0


def estimate(cycles=20000, warm_up=1000, depth=4, read_latency=7, mix="workload", seed=1):
    """Cycle model of the banks: two writers and two readers, one beat each a cycle, reads first at each half."""
    rng = random.Random(seed)
    banks = [BankModel(depth) for _ in range(BANKS)]
    write_credits = [[depth] * BANKS for _ in range(2)]
    read_credits = [[depth] * BANKS for _ in range(2)]
    next_bank = [0, 2]
    writer_beat = [0, 0]
    writer_length = [0, 0]
    writer_bank = [0, 0]
    stored = [deque(), deque()]
    packets = [deque(), deque()]
    reader = [deque(), deque()]
    in_flight = []
    returned = [[deque() for _ in range(BANKS)] for _ in range(2)]
    order = [deque(), deque()]
    accepted = [0, 0]
    sent = [0, 0]

    def length():
        return 1 if mix == "short" else workload_length(rng)

    for cycle in range(cycles):
        counting = cycle >= warm_up

        # writers
        for w in range(2):
            if writer_length[w] == 0:
                writer_length[w] = length()
                writer_beat[w] = 0
                stored[w] = deque()
            if writer_beat[w] % 2 == 0:
                bank = next_bank[w]
            else:
                bank = writer_bank[w]
            if write_credits[w][bank] == 0:
                continue
            write_credits[w][bank] -= 1
            banks[bank].write_queues[w].append(writer_beat[w] % 2)
            stored[w].append((bank, writer_beat[w] % 2))
            if writer_beat[w] % 2 == 0:
                writer_bank[w] = bank
                next_bank[w] = (bank + 1) % BANKS
            writer_beat[w] += 1
            if counting:
                accepted[w] += 1
            if writer_beat[w] == writer_length[w]:
                packets[w].append(list(stored[w]))
                writer_length[w] = 0

        # readers issue in order within their return FIFO credits
        for r in range(2):
            if not reader[r] and packets[r]:
                reader[r] = deque(packets[r].popleft())
            if reader[r]:
                bank, half = reader[r][0]
                if read_credits[r][bank] > 0:
                    read_credits[r][bank] -= 1
                    banks[bank].read_queues[r].append(half)
                    order[r].append(bank)
                    reader[r].popleft()

        # bank arbitration, one access a half, reads first
        for number, bank in enumerate(banks):
            used = [False, False]
            for k in range(2):
                r = (bank.read_turn + k) % 2
                queue = bank.read_queues[r]
                if queue and not used[queue[0]]:
                    used[queue.popleft()] = True
                    in_flight.append((cycle + read_latency, r, number))
            bank.read_turn ^= 1
            for k in range(2):
                w = (bank.write_turn + k) % 2
                queue = bank.write_queues[w]
                if queue and not used[queue[0]]:
                    used[queue.popleft()] = True
                    write_credits[w][number] += 1
            bank.write_turn ^= 1

        # returns drain in issue order, one beat a cycle a port
        landed = [item for item in in_flight if item[0] <= cycle]
        in_flight = [item for item in in_flight if item[0] > cycle]
        for _, r, number in landed:
            returned[r][number].append(1)
        for r in range(2):
            if order[r] and returned[r][order[r][0]]:
                number = order[r].popleft()
                returned[r][number].popleft()
                read_credits[r][number] += 1
                if counting:
                    sent[r] += 1

    window = cycles - warm_up
    return {
        "dmaw": accepted[0] / window,
        "lnrx": accepted[1] / window,
        "lntx": sent[0] / window,
        "dmar": sent[1] / window,
    }


# SELF CHECK

def self_check():
    rng = random.Random(3)
    model = BufferManager()

    # order and framing
    sent = []
    for n in (1, 2, 3, 128):
        data = [rng.getrandbits(256) for _ in range(n)]
        sent.append(data)
        model.write_packet(TX, 5, data, 7)
    for data in sent:
        for i, word in enumerate(data):
            beat = model.read_beat(TX)
            assert beat.data == word and beat.sop == (i == 0) and beat.eop == (i == len(data) - 1)
            assert beat.bytes == (7 if beat.eop else 0) and beat.ring == 5
    assert model.read_beat(TX) is None

    # truncation at 128 beats and discarding of beats without sop
    model.write_packet(RX, 1, list(range(130)), 3)
    model.write_beat(RX, Beat(99, sop=False, eop=True))
    beats = [model.read_beat(RX) for _ in range(128)]
    assert beats[-1].eop and beats[-1].bytes == 0 and model.read_beat(RX) is None

    # quota counting rule: a packet may take its ring past the quota once
    model.write_register(0x000 + 4 * 2, 3)
    for n in (1, 1, 5, 1):
        model.write_packet(TX, 2, [0] * n)
    assert model.read_register(0x100 + 8) == 3 and model.read_register(0x200 + 8) == 1
    assert model.read_register(0x300 + 8) == (3 << 16) | 5
    while model.read_beat(TX) is not None:
        pass
    assert model.read_register(0x300 + 8) == 0
    assert sum(model.read_register(0x400 + 4 * b) for b in range(BANKS)) == BUFFERS

    # quota 0 drops everything and the reset restores the defaults
    model.write_register(0x080, 0)
    model.write_packet(RX, 0, [1])
    assert model.read_register(0x280) == 1 and model.read_register(0x180) == 0
    model.core_reset()
    assert model.read_register(0x080) == UNLIMITED and model.read_register(0x280) == 0
    print("model self check passed")


def main():
    parser = argparse.ArgumentParser(description="Burin-BM reference model and port rate estimate")
    parser.add_argument("--estimate", action="store_true", help="cycle estimate of the port rates")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--depth", type=int, default=4, help="QUEUE_DEPTH")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    self_check()
    if args.estimate:
        for mix in ("workload", "short"):
            rates = estimate(cycles=args.cycles, depth=args.depth, mix=mix, seed=args.seed)
            line = " ".join(f"{port} {rate:.3f}" for port, rate in rates.items())
            print(f"estimate {mix}: {line}, lowest {min(rates.values()):.3f} beats per cycle")
            if min(rates.values()) < 0.9:
                print(f"estimate {mix} below 0.9 beats per cycle")
                return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
