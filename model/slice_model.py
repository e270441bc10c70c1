# Slice reference model

from collections import deque
from dataclasses import dataclass, field

PORTS = 8
QUEUES = 64
CELLS = 512
LISTS = 4
WORD_BYTES = 32
CELL_BYTES = 64
MIN_LENGTH = 64
MAX_LENGTH = 9216
MIN_QUANTUM = 9216
MAX_QUANTUM = 56320
DEFICIT_LIMIT = 65535
DECISION_SLOTS = 3
MASK32 = 0xFFFFFFFF


class UnspecifiedInput(Exception):
    pass


def words_of(length):
    return -(-length // WORD_BYTES)


def cells_of(length):
    return -(-length // CELL_BYTES)


def list_shares(cells, first_list):
    shares = [0] * LISTS
    for index in range(cells):
        shares[(first_list + index) % LISTS] += 1
    return shares


def checksum(words):
    value = 0x811C9DC5
    for word in words:
        for lane in range(8):
            value = ((value ^ ((word >> (32 * lane)) & MASK32)) * 0x01000193) & MASK32
    return value


@dataclass
class Packet:
    serial: int
    port: int
    traffic_class: int
    length: int
    first_list: int = 0
    words: list = field(default_factory=list)
    error: bool = False
    complete: bool = False

    @property
    def queue(self):
        return 8 * self.port + self.traffic_class

    @property
    def cells(self):
        return cells_of(self.length)


class Scheduler:
    """Two-level deficit round-robin over the classes of a port and the ports.

    The pointers name what is served next. When a visit ends, its pointer moves at once to
    the next backlogged class or port after it in round-robin order, by the backlog of that
    moment, which holds every packet enqueued before the decision. With nothing backlogged
    the scheduler idles, and the first packet to arrive then chooses its queue at its
    enqueue. An idle scheduler that already holds a backlog searches from its pointers
    instead, so a later arrival never goes ahead of a waiting packet."""

    def __init__(self, classes):
        self.classes = classes
        self.class_quantum = [MIN_QUANTUM] * QUEUES
        self.port_quantum = [MIN_QUANTUM] * PORTS
        self.class_deficit = [0] * QUEUES
        self.port_deficit = [0] * PORTS
        self.class_pointer = [0] * PORTS
        self.class_visit = [False] * PORTS
        self.port_pointer = 0
        self.port_visit = False
        self.idle = True
        self.largest_deficit = 0
        self.log = []

    def queue_backlogged(self, queues, port, traffic_class):
        return bool(queues[8 * port + traffic_class])

    def port_backlogged(self, queues, port):
        return any(queues[8 * port + c] for c in range(self.classes))

    def backlogged(self, queues):
        return any(self.port_backlogged(queues, p) for p in range(PORTS))

    def arrive(self, queues, port, traffic_class):
        """A packet arrives. An idle scheduler with nothing backlogged takes its queue as the
        current one."""
        if self.idle and not self.backlogged(queues):
            self.idle = False
            self.port_pointer = port
            self.class_pointer[port] = traffic_class

    @staticmethod
    def from_start(start, count, test):
        """The first index at or after start, in round-robin order, that passes test."""
        for step in range(count):
            candidate = (start + step) % count
            if test(candidate):
                return candidate
        return None

    def next_class(self, queues, port, traffic_class):
        """Move the class pointer past a class whose visit ended."""
        self.class_pointer[port] = self.from_start(
            traffic_class + 1, self.classes,
            lambda c: c != traffic_class and self.queue_backlogged(queues, port, c))
        if self.class_pointer[port] is None:
            self.class_pointer[port] = (traffic_class + 1) % self.classes

    def next_port(self, queues, port):
        """Move to the next backlogged port and its entry class, or idle."""
        following = self.from_start(port + 1, PORTS,
                                    lambda p: p != port and self.port_backlogged(queues, p))
        if following is None:
            self.idle = True
            return
        self.port_pointer = following
        self.class_pointer[following] = self.from_start(
            self.class_pointer[following], self.classes,
            lambda c: self.queue_backlogged(queues, following, c))

    def decide(self, queues):
        """Make one decision. Return the packet that goes, or None."""
        if self.idle:
            # Backlog without an arrival to choose it: search from the pointers as they stand
            self.idle = False
            self.port_pointer = self.from_start(self.port_pointer, PORTS,
                                                lambda p: self.port_backlogged(queues, p))
            if self.port_pointer is None:
                raise AssertionError("decision with no backlog")
            self.class_pointer[self.port_pointer] = self.from_start(
                self.class_pointer[self.port_pointer], self.classes,
                lambda c: self.queue_backlogged(queues, self.port_pointer, c))
        port = self.port_pointer
        traffic_class = self.class_pointer[port]
        queue = 8 * port + traffic_class
        if not queues[queue]:
            raise AssertionError(f"decision on empty queue {queue}")
        length = queues[queue][0].length

        # Form the effective deficits
        other_class = any(queues[8 * port + c] for c in range(self.classes)
                          if c != traffic_class)
        other_port = any(self.port_backlogged(queues, p) for p in range(PORTS) if p != port)
        class_deficit = self.class_deficit[queue]
        port_deficit = self.port_deficit[port]
        if self.class_visit[port] and (class_deficit >= length or other_class):
            class_effective = class_deficit
        else:
            class_effective = class_deficit + self.class_quantum[queue]
        if self.port_visit and (port_deficit >= length or other_port):
            port_effective = port_deficit
        else:
            port_effective = port_deficit + self.port_quantum[port]
        self.largest_deficit = max(self.largest_deficit, class_effective, port_effective)
        if max(class_effective, port_effective) > DEFICIT_LIMIT:
            raise AssertionError(f"deficit above {DEFICIT_LIMIT} at queue {queue}")

        # Send the head packet
        if class_effective >= length and port_effective >= length:
            packet = queues[queue].popleft()
            self.class_deficit[queue] = class_effective - length
            self.port_deficit[port] = port_effective - length
            self.class_visit[port] = True
            self.port_visit = True
            if not queues[queue]:
                self.class_deficit[queue] = 0
                self.class_visit[port] = False
                self.next_class(queues, port, traffic_class)
            if not self.port_backlogged(queues, port):
                self.port_deficit[port] = 0
                self.port_visit = False
                self.next_port(queues, port)
            self.log.append(("go", port, traffic_class, length,
                             class_effective, port_effective))
            return packet

        # End the class visit; when both fall short, the class visit ends first
        if class_effective < length:
            self.class_deficit[queue] = class_effective
            self.class_visit[port] = False
            self.next_class(queues, port, traffic_class)
            self.log.append(("class_end", port, traffic_class, length,
                             class_effective, port_effective))
            return None

        # End the port visit and keep the class visit open
        self.port_deficit[port] = port_effective
        self.port_visit = False
        self.class_deficit[queue] = class_effective
        self.class_visit[port] = True
        self.next_port(queues, port)
        self.log.append(("port_end", port, traffic_class, length,
                         class_effective, port_effective))
        return None


class SliceModel:
    """Packet-level slice: ingress checks, admission, queues, scheduler and read-out, with a
    count of the cycles in which in_ready is low after initialization."""

    def __init__(self, classes=8):
        self.classes = classes
        self.scheduler = Scheduler(classes)
        self.threshold = [CELLS] * QUEUES
        self.queues = [deque() for _ in range(QUEUES)]
        self.queue_cells = [0] * QUEUES
        self.free = [CELLS // LISTS] * LISTS
        self.next_list = 0
        self.received_packets = 0
        self.dropped_packets = 0
        self.error_packets = 0
        self.decided = deque()
        self.read_out = []
        self.serial = 0
        self.state = "between"
        self.current = None
        self.arrival_decisions = []
        self.ready_low_cycles = 0

    # Admission

    def admit(self, length, port, traffic_class):
        if not MIN_LENGTH <= length <= MAX_LENGTH or traffic_class >= self.classes:
            self.error_packets += 1
            return None
        queue = 8 * port + traffic_class
        cells = cells_of(length)
        if self.queue_cells[queue] + cells > self.threshold[queue]:
            self.dropped_packets += 1
            return None
        shares = list_shares(cells, self.next_list)
        if any(self.free[index] < shares[index] for index in range(LISTS)):
            self.dropped_packets += 1
            return None

        # Reserve the cells and enqueue
        for index in range(LISTS):
            self.free[index] -= shares[index]
        packet = Packet(self.serial, port, traffic_class, length, self.next_list)
        self.serial += 1
        self.next_list = (self.next_list + cells) % LISTS
        self.received_packets += 1
        self.scheduler.arrive(self.queues, port, traffic_class)
        self.queues[queue].append(packet)
        self.queue_cells[queue] += cells
        if self.schedule():
            self.arrival_decisions.append(packet)
        return packet

    # Ingress words

    def word(self, sop, eop, length, port, traffic_class, data):
        if self.state == "packet":
            if sop:
                raise UnspecifiedInput("SOP inside a packet before its stated end")
            self.current.words.append(data)
            if len(self.current.words) == words_of(self.current.length):
                self.finish(error=not eop)
                self.state = "between" if eop else "discard"
            elif eop:
                self.ready_low_cycles += self.finish(error=True)
                self.state = "between"
            return
        if self.state == "dropped":
            if sop:
                raise UnspecifiedInput("SOP inside a dropped packet")
            if eop:
                self.state = "between"
            return
        if self.state == "discard" and not sop:
            if eop:
                self.state = "between"
            return
        if not sop:
            return

        # Start a packet
        packet = self.admit(length, port, traffic_class)
        if packet is None:
            # A refused SOP word with EOP still lowers in_ready for one cycle
            if eop:
                self.ready_low_cycles += 1
            self.state = "between" if eop else "dropped"
            return
        self.current = packet
        packet.words.append(data)
        self.state = "packet"
        if eop:
            self.ready_low_cycles += self.finish(error=words_of(length) != 1)
            self.state = "between"

    def idle(self):
        if self.state == "packet":
            # The cycle without a word is the first padding cycle
            self.ready_low_cycles += self.finish(error=True) - 1
            self.state = "discard"
        elif self.state == "dropped":
            raise UnspecifiedInput("idle cycle inside a dropped packet")

    def finish(self, error):
        """Close the current packet and return the number of words padded."""
        packet = self.current
        missing = words_of(packet.length) - len(packet.words)
        packet.words.extend([0] * missing)
        packet.error = error
        packet.complete = True
        if error:
            self.error_packets += 1
        self.current = None
        return missing

    # Scheduling and read-out

    def schedule(self):
        decided = False
        while len(self.decided) < DECISION_SLOTS and self.scheduler.backlogged(self.queues):
            for _ in range(2 * PORTS * self.classes + 2):
                packet = self.scheduler.decide(self.queues)
                if packet is not None:
                    break
            else:
                raise AssertionError("scheduler made no progress")
            self.queue_cells[packet.queue] -= packet.cells
            self.decided.append(packet)
            decided = True
        return decided

    def take(self, uplink):
        if not self.decided:
            return None
        packet = self.decided.popleft()
        if not packet.complete:
            raise UnspecifiedInput(f"packet {packet.serial} taken before its end arrived")
        for index, count in enumerate(list_shares(packet.cells, packet.first_list)):
            self.free[index] += count
        record = {
            "port": packet.port,
            "class": packet.traffic_class,
            "length": packet.length,
            "error": int(packet.error),
            "uplink": uplink,
            "checksum": checksum(packet.words),
            "serial": packet.serial,
        }
        self.read_out.append(record)
        self.schedule()
        return record

    # Configuration

    def free_cells(self):
        return sum(self.free)

    def config(self, write, address, value=0):
        """Return (error, read data) of one configuration access."""
        if address % 4 or address >= 0x1000:
            return True, 0
        index = address // 4 % 64
        region = address >> 8
        if region in (0, 2, 3) and index % 8 >= self.classes:
            return True, 0
        if region == 0:
            if write:
                if not MIN_QUANTUM <= value <= MAX_QUANTUM:
                    return True, 0
                self.scheduler.class_quantum[index] = value
                return False, 0
            return False, self.scheduler.class_quantum[index]
        if region == 1:
            if index >= PORTS:
                return True, 0
            if write:
                if not MIN_QUANTUM <= value <= MAX_QUANTUM:
                    return True, 0
                self.scheduler.port_quantum[index] = value
                return False, 0
            return False, self.scheduler.port_quantum[index]
        if region == 2:
            if write:
                if value > CELLS:
                    return True, 0
                self.threshold[index] = value
                return False, 0
            return False, self.threshold[index]
        if region == 3:
            return (True, 0) if write else (False, self.queue_cells[index])
        counters = {
            0x400: self.received_packets,
            0x404: self.dropped_packets,
            0x408: self.error_packets,
            0x40C: self.free_cells(),
        }
        if address not in counters or write:
            return True, 0
        return False, counters[address] & MASK32
