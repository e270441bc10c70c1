# Case files and their replay

import re
from pathlib import Path

from .slice_model import MASK32, SliceModel

WORD = 1
IDLE = 2
WRITE = 3
READ = 4
TAKES = 5
QUIET = 6
END = 15
ALL_TAKES = MASK32
HEADER = "// Made by tests/gen_cases.py. Do not edit by hand, run the generator instead."
SLICE_TOP = Path(__file__).resolve().parent.parent / "rtl" / "slice" / "ibuf_slice.sv"

# The next SOP must come this many cycles after a SOP that made a decision on arrival.
DECISION_SETTLE_CYCLES = 12


def expand(tag):
    word = 0
    for lane in range(8):
        value = ((tag * (2 * lane + 1)) & MASK32) ^ ((lane * 0x9E3779B9) & MASK32)
        word |= value << (32 * lane)
    return word


def encode_word(sop, eop, length=0, port=0, traffic_class=0, tag=0):
    return ((WORD << 60) | (int(sop) << 59) | (int(eop) << 58) | (length << 44)
            | (port << 41) | (traffic_class << 38) | (tag & MASK32))


def encode(opcode, value=0, address=0):
    return (opcode << 60) | (address << 32) | (value & MASK32)


def decode(entry):
    opcode = entry >> 60
    fields = {
        "opcode": opcode,
        "value": entry & MASK32,
        "address": (entry >> 32) & 0xFFF,
    }
    if opcode == WORD:
        fields.update(
            sop=(entry >> 59) & 1,
            eop=(entry >> 58) & 1,
            length=(entry >> 44) & 0x3FFF,
            port=(entry >> 41) & 7,
            traffic_class=(entry >> 38) & 7,
            tag=entry & MASK32,
        )
    return fields


def design_classes(path=SLICE_TOP):
    """The default of the slice's CLASSES parameter, as the RTL states it."""
    match = re.search(r"parameter\s+int\s+CLASSES\s*=\s*(\d+)", Path(path).read_text())
    if not match:
        raise ValueError(f"no CLASSES parameter in {path}")
    return int(match.group(1))


def write_case(path, name, entries, classes):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write(f"// Case {name}\n")
        handle.write(f"// Classes {classes}\n")
        for entry in entries:
            handle.write(f"{entry:016x}\n")


def case_classes(path):
    """The CLASSES value a case was made for, from its header, or None."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"//\s*Classes\s+(\d+)", line)
            if match:
                return int(match.group(1))
            if not line.startswith("//"):
                break
    return None


def read_case(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                entries.append(int(line, 16))
    return entries


class Replay:
    """Apply case entries to the model in order and collect the lines the testbench prints."""

    def __init__(self, classes=8):
        self.model = SliceModel(classes)
        self.packet_lines = []
        self.control_lines = []
        self.hazards = []
        self.finished = False
        self.take_limit = 0
        self.takes = 0
        self.cycle = 0
        self.settle_until = None

    def take_while_allowed(self):
        while self.takes < self.take_limit and self.model.decided:
            record = self.model.take(self.takes % 2)
            self.takes += 1
            self.packet_lines.append(packet_line(len(self.packet_lines), record))

    def apply(self, entry):
        fields = decode(entry)
        opcode = fields["opcode"]
        if self.finished:
            raise ValueError("entry after END")
        if opcode == WORD:
            if fields["sop"]:
                if self.settle_until is not None and self.cycle < self.settle_until:
                    self.hazards.append(self.cycle)
                self.settle_until = None
            before = len(self.model.arrival_decisions)
            self.model.word(fields["sop"], fields["eop"], fields["length"], fields["port"],
                            fields["traffic_class"], expand(fields["tag"]))
            if len(self.model.arrival_decisions) > before:
                self.settle_until = self.cycle + DECISION_SETTLE_CYCLES
            self.cycle += 1
            self.take_while_allowed()
        elif opcode == IDLE:
            for _ in range(fields["value"]):
                self.model.idle()
            self.cycle += fields["value"]
        elif opcode in (WRITE, READ):
            write = opcode == WRITE
            error, data = self.model.config(write, fields["address"], fields["value"])
            kind = "WRITE" if write else "READ"
            self.control_lines.append(
                f"{kind} address={fields['address']:03x} data={data:08x} error={int(error)}")
            self.take_while_allowed()
        elif opcode == TAKES:
            self.take_limit = fields["value"] if fields["value"] == ALL_TAKES else \
                self.takes + fields["value"]
            self.take_while_allowed()
        elif opcode == QUIET:
            self.take_while_allowed()
            self.take_limit = self.takes
            self.control_lines.append(f"QUIET takes={self.takes}")
        elif opcode == END:
            self.control_lines.append(f"INGRESS ready_low={self.model.ready_low_cycles}")
            self.finished = True
        else:
            raise ValueError(f"unknown opcode {opcode}")


def packet_line(index, record):
    return (f"PACKET {index} port={record['port']} class={record['class']} "
            f"length={record['length']} error={record['error']} uplink={record['uplink']} "
            f"checksum={record['checksum']:08x} flags=00")


def replay(entries, classes=8):
    result = Replay(classes)
    for entry in entries:
        result.apply(entry)
    if not result.finished:
        raise ValueError("case has no END")
    return result
