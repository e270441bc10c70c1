#!/usr/bin/env python3
# Slice comparison cases

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.case_file import (ALL_TAKES, END, IDLE, QUIET, READ, TAKES, WRITE,  # noqa: E402
                             DECISION_SETTLE_CYCLES, Replay, design_classes, encode, encode_word,
                             write_case)
from model.slice_model import CELLS, words_of  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
QUIET_CYCLES = 32
COUNTERS = (0x400, 0x404, 0x408, 0x40C)


def queue_of(port, traffic_class):
    return 8 * port + traffic_class


class CaseBuilder:
    """Writes case entries and feeds them to a live model, so a case can react to its state.
    Classes are written for eight and folded onto the slice's CLASSES, unless a packet asks
    for a class at or above CLASSES on purpose."""

    classes = 8

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.entries = []
        self.replay = Replay(self.classes)
        self.tag = seed << 20

    def fold(self, traffic_class):
        return traffic_class % self.classes

    @property
    def model(self):
        return self.replay.model

    def add(self, entry):
        self.entries.append(entry)
        self.replay.apply(entry)

    def next_tag(self):
        self.tag += 1
        return self.tag

    # Configuration

    def write(self, address, value):
        self.add(encode(WRITE, value, address))

    def read(self, address):
        self.add(encode(READ, 0, address))

    def class_quantum(self, port, traffic_class, value):
        self.write(4 * queue_of(port, self.fold(traffic_class)), value)

    def port_quantum(self, port, value):
        self.write(0x100 + 4 * port, value)

    def threshold(self, port, traffic_class, value):
        self.write(0x200 + 4 * queue_of(port, self.fold(traffic_class)), value)

    def counters(self):
        for address in COUNTERS:
            self.read(address)

    def queue_cells(self, port, traffic_class):
        self.read(0x300 + 4 * queue_of(port, self.fold(traffic_class)))

    # Traffic

    def idle(self, cycles):
        self.add(encode(IDLE, cycles))

    def packet(self, port, traffic_class, length, sent=None, eop=True, gap_after=None,
               trailing=0, trailing_eop=True, raw_class=False):
        """Send one packet. sent overrides the word count, eop=False leaves out its EOP,
        gap_after puts an idle cycle after that many words, trailing adds words without
        SOP after it, and raw_class keeps a class at or above CLASSES."""
        if not raw_class:
            traffic_class = self.fold(traffic_class)
        decisions = len(self.model.arrival_decisions)
        words = words_of(length) if sent is None else sent
        for index in range(words):
            if gap_after is not None and index == gap_after:
                self.idle(1)
            last = index == words - 1
            self.add(encode_word(index == 0, last and eop, length if index == 0 else 0,
                                 port if index == 0 else 0,
                                 traffic_class if index == 0 else 0, self.next_tag()))
        for index in range(trailing):
            self.add(encode_word(False, trailing_eop and index == trailing - 1,
                                 tag=self.next_tag()))

        # Let a decision made at this arrival settle before the next SOP
        if len(self.model.arrival_decisions) > decisions:
            self.idle(DECISION_SETTLE_CYCLES)

    def takes(self, count=ALL_TAKES):
        self.add(encode(TAKES, count))
        self.add(encode(QUIET, QUIET_CYCLES))

    def drain(self):
        self.takes(ALL_TAKES)

    def free_cells(self):
        return self.model.free_cells()

    def fill(self, cells_left, choose, drops=6):
        """Send packets from choose() until the free cells reach cells_left, or until
        drops packets in a row are refused."""
        refused = 0
        while self.free_cells() > cells_left and refused < drops:
            before = self.model.dropped_packets
            choose()
            refused = refused + 1 if self.model.dropped_packets > before else 0

    def finish(self):
        self.counters()
        self.add(encode(END))
        if self.replay.hazards:
            raise RuntimeError(f"{self.name}: SOP too close to a decision at {self.replay.hazards}")
        return self.entries


# Cases

def class_port_quanta():
    case = CaseBuilder("class_port_quanta", 1)

    # Check the quantum and threshold ranges
    case.class_quantum(0, 5, 9215)
    case.class_quantum(0, 5, 56321)
    case.class_quantum(0, 5, 56320)
    case.class_quantum(0, 5, 9216)
    case.port_quantum(7, 0x10000 + 20000)
    case.threshold(3, 3, 513)
    case.write(0x002, 20000)
    case.write(0x120, 20000)
    case.write(0x400, 1)
    case.write(0x300, 1)
    case.read(0x014)
    case.read(0x11C)
    case.read(0x2D8)
    case.read(0x500)

    # Set unequal quanta, small on the three heavy queues so that their visits run short
    heavy = {(0, 0): 9216, (0, 3): 11000, (5, 4): 9800}
    light = [(1, 5), (2, 1), (3, 3), (4, 0), (5, 7), (6, 6), (7, 2), (7, 7), (0, 6), (2, 2)]
    for port in range(8):
        case.port_quantum(port, 12000 if port == 0 else case.random.choice([9216, 16384, 30000]))
    for (port, traffic_class), value in heavy.items():
        case.class_quantum(port, traffic_class, value)
    for port, traffic_class in light:
        case.class_quantum(port, traffic_class, case.random.choice([12000, 20000, 30000, 56320]))
    for port in range(8):
        case.read(0x100 + 4 * port)
    for port, traffic_class in heavy:
        case.read(4 * queue_of(port, case.fold(traffic_class)))

    queues = list(heavy) + light
    weights = [12] * len(heavy) + [1] * len(light)
    lengths = [64, 65, 300, 576, 1000, 1500, 1518, 2000, 3000]

    def send():
        port, traffic_class = case.random.choices(queues, weights)[0]
        case.packet(port, traffic_class, case.random.choice(lengths))

    case.fill(40, send)
    case.read(0x40C)
    for _ in range(12):
        case.takes(16)
        case.read(0x40C)
        case.fill(40, send)
    case.drain()
    return case.finish()


def one_queue_1500():
    case = CaseBuilder("one_queue_1500", 2)
    case.class_quantum(3, 5, 9216)

    # Fill past the buffer, then keep the queue backlogged across partial drains
    for _ in range(23):
        case.packet(3, 5, 1500)
    case.read(0x40C)
    for _ in range(4):
        case.takes(12)
        case.read(0x40C)
        for _ in range(13):
            case.packet(3, 5, 1500)
        case.read(0x40C)
    case.drain()
    for _ in range(6):
        case.packet(3, 5, 1500)
    case.drain()
    return case.finish()


def ports_64_65():
    case = CaseBuilder("ports_64_65", 3)

    # Spread over eight ports, one of them heavy enough to run out of port deficit
    ports = [0] * 10 + [1, 2, 3, 4, 5, 6, 7]
    def send():
        port = case.random.choice(ports)
        traffic_class = 0 if port == 0 and case.random.random() < 0.7 else case.random.randrange(4)
        case.packet(port, traffic_class, case.random.choice([64, 65]))

    for _ in range(3):
        case.fill(20, send)
        case.takes(120)
        case.read(0x40C)
    case.drain()
    return case.finish()


def interrupted_visits():
    case = CaseBuilder("interrupted_visits", 4)

    # Port 0 classes never run out, port 1 classes run out inside a resumed visit
    for port in range(3):
        case.port_quantum(port, 9216)
    for traffic_class in range(3):
        case.class_quantum(0, traffic_class, 56320)
    for traffic_class in range(2):
        case.class_quantum(1, traffic_class, 12800)
    weights = {(0, 0): 36, (0, 1): 6, (1, 0): 40, (1, 1): 8, (2, 4): 5, (5, 7): 5}

    def send():
        port, traffic_class = case.random.choices(list(weights), list(weights.values()))[0]
        case.packet(port, traffic_class, 64)

    case.packet(6, 6, 64)
    case.packet(6, 6, 64)
    case.fill(30, send)
    for _ in range(6):
        case.takes(50)
        case.fill(30, send)
    case.drain()
    return case.finish()


def queue_threshold():
    case = CaseBuilder("queue_threshold", 5)
    limits = {(2, 1): 40, (5, 0): 0, (6, 7): 24, (1, 3): 100, (4, 4): 3}
    for (port, traffic_class), value in limits.items():
        case.threshold(port, traffic_class, value)
    for (port, traffic_class) in limits:
        case.read(0x200 + 4 * queue_of(port, case.fold(traffic_class)))

    # Keep the first decisions away from the limited queues
    case.packet(0, 0, 64)
    case.packet(0, 0, 64)

    # Overrun each limited queue, with an exact fit on some
    lengths = [64, 128, 192, 256, 640, 1500]
    for round_index in range(2):
        for _ in range(120):
            port, traffic_class = case.random.choice(list(limits) + [(7, 2), (3, 6)])
            case.packet(port, traffic_class, case.random.choice(lengths))
        case.packet(6, 7, 1500)
        case.packet(4, 4, 192)
        case.packet(4, 4, 64)
        for (port, traffic_class) in limits:
            case.queue_cells(port, traffic_class)
        case.counters()
        case.drain()
        case.counters()
        case.packet(0, 0, 64)
        case.packet(0, 0, 64)

    # Refuse SOP words with EOP at the threshold
    case.packet(5, 0, 64, sent=1)
    case.packet(4, 4, 1500, sent=1)
    case.drain()
    return case.finish()


def buffer_full():
    case = CaseBuilder("buffer_full", 6)
    queues = [(0, 1), (2, 3), (3, 0), (5, 5), (7, 6)]

    # Fill past the end with packets of one to five cells
    case.packet(7, 7, 64)
    case.packet(7, 7, 64)
    for _ in range(200):
        port, traffic_class = case.random.choice(queues)
        case.packet(port, traffic_class, case.random.choice([64, 65, 129, 200, 257, 320]))
    case.counters()

    # Free a few packets, so the lists are uneven, and fill again
    for count in (3, 5, 2, 7):
        case.takes(count)
        case.counters()
        for _ in range(30):
            port, traffic_class = case.random.choice(queues)
            case.packet(port, traffic_class, case.random.choice([64, 65, 129, 200, 257]))
        case.counters()
    case.drain()
    return case.finish()


def pad_and_cut():
    case = CaseBuilder("pad_and_cut", 7)
    case.packet(1, 1, 64)
    case.packet(1, 1, 64)

    # Ingress errors mixed with good packets
    for _ in range(6):
        case.packet(0, 2, 300, sent=4)
        case.packet(3, 0, 64, sent=1)
        case.packet(2, 5, 100)
        case.packet(2, 5, 100, sent=4, eop=False, trailing=3)
        case.packet(4, 1, 200, sent=7, eop=False)
        case.packet(4, 1, 65, sent=3, eop=False)
        case.packet(5, 6, 640, gap_after=6, trailing=4)
        case.add(encode_word(False, False, tag=case.next_tag()))
        case.add(encode_word(False, True, tag=case.next_tag()))
        case.packet(6, 3, 63, sent=2)
        case.packet(6, 3, 9217, sent=3)
        case.packet(7, 0, 0, sent=1)
        if case.classes < 8:
            case.packet(1, case.classes, 128, raw_class=True)
        case.packet(7, 4, 1000, sent=40)
        case.packet(0, 2, 96, sent=2)
        case.packet(3, 0, 9216, sent=10)
        case.counters()
        case.takes(10)
    case.drain()
    return case.finish()


def jumbo_deficits():
    case = CaseBuilder("jumbo_deficits", 8)
    case.port_quantum(0, 56320)
    case.class_quantum(0, 0, 56320)
    case.class_quantum(0, 1, 56320)

    # Leave 9,215 bytes of class deficit in front of a 9,216-byte packet
    for _ in range(3):
        case.packet(0, 1, 64)
    lengths = [2048] * 22 + [2049, 9216, 9216, 2048, 2048]
    position = 0
    while position < len(lengths) and case.free_cells() >= 160:
        case.packet(0, 0, lengths[position])
        position += 1
    for _ in range(20):
        case.packet(0, 1, 64)
    while position < len(lengths):
        case.takes(4)
        while position < len(lengths) and case.free_cells() >= 160:
            case.packet(0, 0, lengths[position])
            position += 1

    # Smallest quanta, largest packets, other ports waiting
    case.drain()
    case.port_quantum(0, 9216)
    case.class_quantum(0, 0, 9216)
    case.packet(4, 2, 9216)
    case.packet(0, 0, 9216)
    case.packet(4, 2, 9216)
    case.packet(2, 0, 64)
    case.packet(0, 0, 64)
    case.drain()
    if case.model.scheduler.largest_deficit != 65535:
        raise RuntimeError(f"jumbo_deficits reached {case.model.scheduler.largest_deficit}")
    return case.finish()


def uneven_lists():
    """Review R13: two ports alternate 64-byte packets with takes withheld, so one fills the
    even cells and the other the odd ones. Once the odd ones drain, a 9,216-byte packet is
    refused whole, and single cells go only to the lists that hold them."""
    case = CaseBuilder("uneven_lists", 9)
    port_a, port_b = 5, 2
    case.port_quantum(port_b, 56320)
    case.class_quantum(port_b, 0, 56320)

    # Start port B on an odd list
    if case.model.next_list % 2 == 0:
        case.packet(7, 0, 64)
        case.drain()
    for _ in range(CELLS // 2):
        case.packet(port_b, 0, 64)
        case.packet(port_a, 0, 64)
    case.packet(port_a, 0, 64)
    case.counters()

    # B's first packet, A's first and the rest of B leave
    case.takes(CELLS // 2 + 1)
    case.counters()
    case.queue_cells(port_a, 0)
    case.queue_cells(port_b, 0)
    for length in (9216, 64, 64, 64, 64, 9216, 128):
        case.packet(port_b, 0, length)
    case.packet(port_b, 0, 9216, sent=1)
    case.counters()

    # With the even cells free again, jumbo packets fit
    case.drain()
    for port in (port_b, port_a, port_b):
        case.packet(port, 0, 9216)
    case.drain()
    return case.finish()


def decision_depth():
    case = CaseBuilder("decision_depth", 10)

    # Withhold takes while three packets are decided at their arrivals
    for _ in range(3):
        case.packet(0, 0, 4000)

    # The fourth packet of port 0 comes after port 1's, and goes after it
    case.packet(1, 0, 64)
    case.packet(0, 0, 4000)
    case.queue_cells(0, 0)
    case.drain()

    # Repeat with 64-byte packets, taken one at a time
    for _ in range(3):
        case.packet(2, 1, 64)
    case.packet(3, 1, 64)
    case.packet(2, 1, 64)
    case.queue_cells(2, 1)
    for _ in range(5):
        case.takes(1)
    case.drain()
    return case.finish()


CASES = [class_port_quanta, one_queue_1500, ports_64_65, interrupted_visits,
         queue_threshold, buffer_full, pad_and_cut, jumbo_deficits, uneven_lists,
         decision_depth]


def main():
    parser = argparse.ArgumentParser(description="Write the slice comparison cases.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--classes", type=int,
                        help="CLASSES of the slice (default: the RTL's own)")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    CaseBuilder.classes = arguments.classes or design_classes()
    if not 4 <= CaseBuilder.classes <= 8:
        raise SystemExit(f"CLASSES {CaseBuilder.classes} is outside 4 to 8")
    print(f"CLASSES {CaseBuilder.classes}")

    for function in CASES:
        entries = function()
        path = arguments.out / f"{function.__name__}.hex"
        write_case(path, function.__name__, entries, CaseBuilder.classes)
        replay = Replay(CaseBuilder.classes)
        for entry in entries:
            replay.apply(entry)
        model = replay.model
        outcomes = [entry[0] for entry in model.scheduler.log]
        print(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}: "
              f"{len(entries)} entries, {model.received_packets} admitted, "
              f"{model.dropped_packets} dropped, {model.error_packets} errors, "
              f"{len(replay.packet_lines)} read out, class visits ended short "
              f"{outcomes.count('class_end')}, port visits ended short "
              f"{outcomes.count('port_end')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
