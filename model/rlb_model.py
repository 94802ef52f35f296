# Amur-RLB release and spill reference model

import heapq
import math
import zlib
from collections import deque
from dataclasses import dataclass, field

CORE_PERIOD_NS = 0.853
PLANE_PERIOD_NS = 1.28
PLANES = 4
PSN_MOD = 1 << 24
PSN_HALF = 1 << 23
WINDOW = 512
PAGES = 64
BANKS = 8
CELLS_PER_PAGE = 4 * BANKS
CELL_BYTES = 32
BEAT_BYTES = 16
RELEASE_BEAT_BYTES = 64
DESC_ENTRIES = 256
DESC_FREE_MIN = 4
LATE_QUEUE_PACKETS = 4
PREFETCH_ENTRIES = 2
RELEASE_QUEUE_PACKETS = 4
READ_PATH_BEATS = 8
LOAD_WAIT_CYCLES = 3
TARGET_CYCLES = 101
TARGET_WAIT_CYCLES = 161
SPILL_QUEUE_CELLS = 2
BUFFER_SOURCE = 4
MIN_LENGTH = 20
MAX_LENGTH = 4096
CONFIG_LENGTH = 32
MAX_RESPONSES = 2
CUT_HOLD_CYCLES = 16
ADMIT_CUT_CYCLES = 2
LOOK_AHEAD_CYCLES = 1
PEND_REPORT_CYCLES = 4
PLANE_CUT_EARLY_CYCLES = 1
PLANE_CUT_LATE_CYCLES = 2
TOP_RESET_CYCLES = 4
MIN_TIMEOUT = 64
RESET_END_CYCLES = round(16 * PLANE_PERIOD_NS / CORE_PERIOD_NS)
RESET_END_DOUBT_CYCLES = 3

TYPE_DATA = 0
TYPE_MARKER = 1
TYPE_CONFIG = 2

REG_ID = 0x0000
REG_CTRL = 0x0004
REG_EXPECT = 0x0008
REG_TIMEOUT = 0x000C
REG_SPILL_TIMEOUT = 0x0010
REG_RESV_FIXED = 0x0014
REG_RESV_NOW = 0x0018
REG_MARKER = 0x001C
REG_OFFSET = 0x0020
REG_PLANE_COUNTERS = 0x0040
REG_GLOBAL_COUNTERS = 0x0080

ID_VALUE = 0x524C4201
PLANE_COUNTER_NAMES = ("ADMIT", "SPILL", "DROP", "ERROR")
GLOBAL_COUNTER_NAMES = ("RELEASED", "LATE_SPILLED", "LATE_FREED", "SPILL_CUT", "CFG_DROPPED", "MARKS_PASSED")

STATUS_DONE = 0
STATUS_ADDRESS = 1
STATUS_OPCODE = 2
STATUS_REFUSED = 3


def ns_to_cycle(time_ns):
    return math.ceil(round(time_ns / CORE_PERIOD_NS, 6))


def cycle_to_ns(cycle):
    return round(cycle * CORE_PERIOD_NS, 3)


def psn_distance(psn, expected):
    return (psn - expected) % PSN_MOD


def short_distance(psn, expected):
    return (psn - expected) % 1024


def classify_distance(distance):
    if distance < WINDOW:
        return "window"
    if distance < PSN_HALF:
        return "ahead"
    return "behind"


# Packet building

def build_header(ptype, length, psn, marker=0, flags=0, message=0, offset=0):
    header = bytearray(16)
    header[0] = (ptype & 0xF) | ((flags & 0xF) << 4)
    header[1:3] = (length & 0xFFFF).to_bytes(2, "little")
    header[3:6] = (psn % PSN_MOD).to_bytes(3, "little")
    header[6] = marker & 0xFF
    header[8:12] = (message & 0xFFFFFFFF).to_bytes(4, "little")
    header[12:16] = (offset & 0xFFFFFFFF).to_bytes(4, "little")
    return bytes(header)


def append_crc(body):
    return bytes(body) + zlib.crc32(bytes(body)).to_bytes(4, "little")


def build_packet(psn, length, ptype=TYPE_DATA, marker=0, seed=None, message=0, offset=0):
    seed = psn if seed is None else seed
    header = build_header(ptype, length, psn, marker, message=message, offset=offset)
    payload = bytes((seed * 131 + i * 7 + (i >> 8)) & 0xFF for i in range(length - 20))
    return append_crc(header + payload)


def build_marker(number, psn=0, length=64):
    return build_packet(psn, length, ptype=TYPE_MARKER, marker=number)


def build_config(opcode, address, data=0, tag=0, psn=0):
    command = bytearray(12)
    command[0] = opcode & 0xFF
    command[2:4] = (address & 0xFFFF).to_bytes(2, "little")
    command[4:8] = (data & 0xFFFFFFFF).to_bytes(4, "little")
    command[8:12] = (tag & 0xFFFFFFFF).to_bytes(4, "little")
    return append_crc(build_header(TYPE_CONFIG, CONFIG_LENGTH, psn) + bytes(command))


# Packet checks

@dataclass
class Packet:
    index: int
    plane: int
    time_ns: float
    data: bytes
    fault: str = ""
    kind: str = "data"
    psn: int = 0
    marker: int = 0
    header_length: int = 0
    good: bool = True
    reason: str = ""
    cells: int = 1
    fate: str = ""
    fate_detail: str = ""
    start_cell: int = 0
    cut_after_first: bool = False

    def __post_init__(self):
        self.parse()

    def parse(self):
        data = self.data
        arrived = len(data)
        reasons = []
        if arrived >= 16:
            ptype = data[0] & 0xF
            self.header_length = int.from_bytes(data[1:3], "little")
            self.psn = int.from_bytes(data[3:6], "little")
            self.marker = data[6]
            self.kind = {TYPE_DATA: "data", TYPE_MARKER: "marker", TYPE_CONFIG: "config"}.get(ptype, "invalid")
        else:
            self.kind = "invalid"
            self.header_length = 0

        # Check in the order of the error list
        if self.fault == "tkeep":
            reasons.append("tkeep")
        if self.fault == "gap":
            reasons.append("gap")
        if arrived < MIN_LENGTH or self.header_length < MIN_LENGTH:
            reasons.append("runt")
        if arrived > MAX_LENGTH or self.header_length > MAX_LENGTH:
            reasons.append("oversize")
        if arrived != self.header_length:
            reasons.append("length")
        if self.kind == "invalid":
            reasons.append("type")
        if self.kind == "config" and arrived != CONFIG_LENGTH:
            reasons.append("type")
        if arrived < 4 or zlib.crc32(data[:-4]) != int.from_bytes(data[-4:], "little"):
            reasons.append("crc")
        self.good = not reasons
        self.reason = ",".join(reasons)

        # Cells are capped by the header length
        header_cells = max(1, math.ceil(min(max(self.header_length, 1), MAX_LENGTH) / CELL_BYTES))
        self.cells = min(max(1, math.ceil(arrived / CELL_BYTES)), header_cells)

    @property
    def beats(self):
        return max(1, math.ceil(len(self.data) / BEAT_BYTES))

    @property
    def written_bytes(self):
        return self.data[: self.cells * CELL_BYTES]


# Beat framing at a plane input

def frame_plane_beats(beats, reset_cycles=()):
    """Turn per-plane-cycle beats (valid, data, keep, last) into packets."""
    resets = set(reset_cycles)
    packets = []
    current = None
    previous_open = False
    skipping = False
    for cycle, (valid, data, keep, last) in enumerate(beats):
        if cycle in resets:
            current = None
            skipping = True
            previous_open = valid and not last
            continue

        # Drop the rest of a packet already under way at reset release
        if skipping:
            if valid and previous_open:
                previous_open = not last
                continue
            skipping = False

        if not valid:
            if current is not None:
                packets.append((bytes(current["data"]), "gap", current["cycle"]))
                current = None
            previous_open = False
            continue

        if current is None:
            current = {"data": bytearray(), "fault": "", "cycle": cycle}
        count = 0
        while count < BEAT_BYTES and (keep >> count) & 1:
            count += 1
        if (keep >> count) != 0 or (not last and count != BEAT_BYTES) or count == 0:
            current["fault"] = "tkeep"
        current["data"] += bytes(data[:count])
        current["cycle"] = cycle
        if last:
            packets.append((bytes(current["data"]), current["fault"], cycle))
            current = None
        previous_open = not last
    return packets


# Model timing

@dataclass
class Timing:
    ingress_cycles: int = 10
    e_lag_cycles: int = 3
    descriptor_cycles: int = 11
    report_cycles: int = 12
    release_start_cycles: int = 4
    config_cycles: int = 11
    late_read_cycles: int = 2
    timeout_lag_cycles: int = 3
    drain_cycles: int = 10
    jump_cycles: int = 5
    margin_cycles: int = 8


class History:
    def __init__(self, value):
        self.times = [-(1 << 40)]
        self.values = [value]

    def set(self, time, value):
        if value == self.values[-1]:
            return
        if self.times[-1] == time:
            self.values[-1] = value
            if len(self.values) > 1 and self.values[-2] == value:
                self.times.pop()
                self.values.pop()
            return
        self.times.append(time)
        self.values.append(value)

    def at(self, time):
        low, high = 0, len(self.times) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if self.times[middle] <= time:
                low = middle
            else:
                high = middle - 1
        return self.values[low]

    def since(self, time):
        low, high = 0, len(self.times) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if self.times[middle] <= time:
                low = middle
            else:
                high = middle - 1
        return self.times[low]

    def between(self, start, end):
        found = [self.at(start)]
        for time, value in zip(self.times, self.values):
            if start < time <= end and value not in found:
                found.append(value)
        return found


@dataclass
class SpillRecord:
    tid: int
    late: int
    error: int
    data: bytes
    time_ns: float
    packet: object = None
    contested: bool = False
    stall_cut: bool = False


@dataclass
class ReleaseRecord:
    data: bytes
    time_ns: float
    packet: object = None
    response: bool = False
    request_time_ns: float = 0.0
    accepted_values: tuple = ()


@dataclass
class Descriptor:
    plane: int
    psn: int
    mark: bool
    packet: object
    arrive: int


@dataclass
class SpillCell:
    packet: object
    index: int
    data: bytes
    last: bool
    error: bool
    late: bool


class NominalResolver:
    def admission(self, packet, outcomes):
        return outcomes[0]

    def dropped_at_reset_end(self, packet, nominal):
        return nominal

    def passed_plane_cut(self, packet, nominal):
        return nominal

    def ended_before_plane_cut(self, packet, nominal):
        return nominal

    def early_arrivals(self, candidates):
        return []

    def unseen_starts(self, expected, packets):
        return False

    def early_starts(self, expected, packets):
        return []

    def response_before_stall(self, data, fall):
        return False

    def equal_copy(self, candidates):
        return candidates[0]

    def raise_first(self, time, options):
        return options[0]

    def late_hold(self, packet, nominal, since, held):
        return nominal


class PlaneState:
    def __init__(self):
        self.write = 0
        self.reach = 0
        self.live = deque()
        self.queue = deque()
        self.shown = 0
        self.stored = 0
        self.read_pending = False
        self.wrote = False
        self.shown_before = 0
        self.path = deque()
        self.pending = 0
        self.current = None
        self.resv = 16
        self.count = 16
        self.target = 16
        self.cut_time = None
        self.spill_queue = deque()
        self.spill_close = None
        self.spill_packet = None

    # Descriptor queue: a 2-entry prefetch in front of a single-port memory, whose read reaches the prefetch a
    # cycle after it is issued, and a bypass into the prefetch while the memory holds none of the plane's entries
    def enqueue(self, descriptor):
        self.queue.append(descriptor)
        if self.stored == 0 and not self.read_pending and self.shown < PREFETCH_ENTRIES:
            self.shown += 1
        else:
            self.stored += 1
            self.wrote = True

    def head(self):
        return self.queue[0] if self.shown else None

    def pop(self):
        self.shown -= 1
        return self.queue.popleft()

    def hidden(self):
        return self.shown == 0 and len(self.queue) > 0

    def read_step(self):
        fill = self.read_pending
        self.read_pending = not self.wrote and self.stored > 0 and self.shown_before + int(fill) <= 1
        self.stored -= int(self.read_pending)
        self.shown += int(fill)
        self.wrote = False

    def free_pointer(self):
        for start, cells, freed in self.live:
            if not freed:
                return start
        return self.write

    # A rewound packet's pages stay held, and later packets write into them again
    def held(self, write=None):
        write = max(self.write if write is None else write, self.reach)
        free = self.free_pointer()
        return max(write - 1, free) // CELLS_PER_PAGE - free // CELLS_PER_PAGE + 2

    def free_cells(self, start):
        for entry in self.live:
            if entry[0] == start:
                entry[2] = True
        while self.live and self.live[0][2]:
            self.live.popleft()


class RlbModel:
    def __init__(self, packets, timing=None, resolver=None, stimulus=()):
        self.timing = timing or Timing()
        self.contested_packets = set()
        self.cut_packets = set()
        self.stall_cut_packets = set()
        self.plane_cut_packets = set()
        self.resolver = resolver or NominalResolver()
        self.packets = list(packets)
        self.stimulus = sorted(stimulus, key=lambda item: item[0])
        self.reset_state(0)
        self.released = []
        self.responses = []
        self.spilled = []
        self.violations = []
        self.counter_log = []
        self.register_log = []
        self.e_log = []
        self.events = []
        self.sequence = 0

    # State after a core reset

    def reset_state(self, time):
        self.planes = [PlaneState() for _ in range(PLANES)]
        self.e_set = False
        self.e = 0
        self.e_changed = time
        self.e_loaded = time
        self.all_ahead_jump = None
        self.head_valid = History((False, 0))
        self.ahead_reports = []
        self.drain = None
        self.counters = {name + str(p): 0 for name in PLANE_COUNTER_NAMES for p in range(PLANES)}
        self.counters.update({name: 0 for name in GLOBAL_COUNTER_NAMES})
        self.registers = {
            REG_CTRL: 0x0000000F,
            REG_TIMEOUT: 2048,
            REG_SPILL_TIMEOUT: 256,
            REG_RESV_FIXED: 0x10101010,
        }
        self.marker_value = 0
        self.offsets = [0] * PLANES
        self.estimated = [16] * PLANES
        self.round = None
        self.late_queue = deque()
        self.late_source = None
        self.late_held = deque(maxlen=2 * LATE_QUEUE_PACKETS)
        self.release_queue = deque()
        self.release_current = None
        self.release_response = None
        self.release_reads = 0
        self.pending_responses = deque()
        self.spill_rr = 0
        self.spill_assembly = {}
        self.late_low_cycles = 0
        self.late_dropping = False
        self.reset_until = time
        self.incoming_reports = []
        self.epoch = getattr(self, "epoch", 0) + 1
        self.held_history = [History(2) for _ in range(PLANES)]
        self.raise_shift = 0
        self.raise_settled = time
        self.target_changes = []
        self.resv_history = [History(16) for _ in range(PLANES)]
        self.desc_history = [History(0) for _ in range(PLANES)]
        self.spill_room_history = [History(True) for _ in range(PLANES)]

    # Event queue

    def schedule(self, time, kind, *payload):
        self.sequence += 1
        heapq.heappush(self.events, (time, self.sequence, kind, payload))

    def count(self, name, time):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF
        self.counter_log.append((time, name, self.counters[name]))

    def log_register(self, time):
        entry = (self.read_register_raw(REG_RESV_NOW), tuple(self.offsets), self.read_register_raw(REG_EXPECT),
                 self.read_register_raw(REG_MARKER))
        if not self.register_log or self.register_log[-1][1:] != entry:
            self.register_log.append((time,) + entry)

    def enabled(self, plane):
        return (self.registers[REG_CTRL] >> plane) & 1 == 1

    def timeout(self):
        return max(self.registers[REG_TIMEOUT] & 0xFFFF, MIN_TIMEOUT)

    def set_e(self, value, time, load=True):
        self.e = value % PSN_MOD
        self.e_set = True
        self.e_changed = time
        if load:
            self.e_loaded = time
        self.ahead_reports = []
        self.e_log.append((time, self.e))

    def update_head_valid(self, time):
        self.head_valid.set(time, (self.e_set and self.drain is None, self.e))

    # Packet timeline

    # The beat that a cell waits for at admission
    # A packet's first two cells step only once the packer's output register holds the next cell, unless they are
    # the last, so they wait for the next cell's beat and step a cycle before that cell would reach admission.
    def looks_ahead(self, packet, index):
        return index <= 1 and 2 * index + 1 < packet.beats - 1

    def cell_beat(self, packet, index):
        if self.looks_ahead(packet, index):
            index += 1
        return min(2 * index + 1, packet.beats - 1)

    def cell_time(self, packet, index):
        beat = self.cell_beat(packet, index)
        beat_ns = packet.time_ns - (packet.beats - 1 - beat) * PLANE_PERIOD_NS
        ahead = LOOK_AHEAD_CYCLES if self.looks_ahead(packet, index) else 0
        return ns_to_cycle(beat_ns) + self.timing.ingress_cycles - ahead

    def first_beat_cycle(self, packet):
        return ns_to_cycle(packet.time_ns - (packet.beats - 1) * PLANE_PERIOD_NS)

    def run(self, end_cycle=None):
        for packet in self.packets:
            self.schedule(self.cell_time(packet, 0), "first", packet)
        for item in self.stimulus:
            self.schedule(self.cut_cycle(item), "stimulus", item)
        self.rel_ready = History(True)
        self.spill_ready = History(True)
        for item in self.stimulus:
            if item[1] == "rel_tready":
                self.rel_ready.set(item[0], bool(item[2]))
            elif item[1] == "spill_tready":
                self.spill_ready.set(item[0], bool(item[2]))
        self.resets = [item for item in self.stimulus if item[1] == "reset"]

        # Stop a run whose ports stay stalled after the last stimulus
        quiet = max([event[0] for event in self.events] + [0]) + 20000
        time = 0
        limit = end_cycle if end_cycle is not None else 1 << 40
        while time <= limit:
            if self.events:
                quiet = max(quiet, self.events[-1][0] + 20000, self.events[0][0] + 20000)
            if time > quiet:
                break
            while self.events and self.events[0][0] <= time:
                _, _, kind, payload = heapq.heappop(self.events)
                getattr(self, "on_" + kind)(time, *payload)
            self.head_step(time)
            self.booking_step(time)
            self.release_step(time)
            self.release_read_step(time)
            self.spill_step(time)
            self.record(time)
            self.check_invariants(time)
            if self.busy():
                time += 1
                continue
            upcoming = [self.events[0][0]] if self.events else []
            if self.e_set and self.drain is None:
                upcoming.append(self.e_changed + self.timeout() + self.timing.timeout_lag_cycles)
            upcoming = [value for value in upcoming if value > time]
            if not upcoming:
                break
            time = min(upcoming) if end_cycle is None else min(min(upcoming), limit + 1)
        for packet in self.packets:
            if not packet.fate:
                packet.fate = "pending"
        return self

    def busy(self):
        if self.drain is not None or self.late_queue or self.late_source or self.release_queue:
            return True
        if self.release_current or self.release_response or self.pending_responses:
            return True
        for plane in self.planes:
            if plane.queue or plane.path or plane.spill_queue or plane.spill_close or plane.cut_time is not None:
                return True
            if plane.target != plane.resv:
                return True
        return False

    def record(self, time):
        for p, plane in enumerate(self.planes):
            self.held_history[p].set(time, plane.held())
            self.resv_history[p].set(time, plane.resv)
            self.desc_history[p].set(time, len(plane.queue) + len(plane.path) + plane.pending)
            self.spill_room_history[p].set(time, self.spill_room(p))
        self.update_head_valid(time)

    def check_invariants(self, time):
        held = [plane.held() for plane in self.planes]
        counts = [plane.count for plane in self.planes]
        if sum(held) > PAGES:
            self.violations.append((time, "pages held %d exceed the buffer" % sum(held)))
        if sum(counts) > PAGES:
            self.violations.append((time, "booked counts %d exceed the buffer" % sum(counts)))
        for p in range(PLANES):
            if held[p] > counts[p]:
                self.violations.append((time, "plane %d holds %d pages against a count of %d, "
                                        "so a page request is ungranted" % (p, held[p], counts[p])))

    # Stimulus

    def on_stimulus(self, time, item):
        if item[1] == "reset":
            _, _, domain, end = item
            if domain == "core":
                self.core_reset(time, end)
            else:
                self.plane_reset(int(domain[-1]), time, end)

    # Admission takes a plane reset two cycles after the FIFO read side and the packer, which lose their beats at once
    def cut_cycle(self, item):
        if item[1] == "reset" and item[2] != "core":
            return item[0] + ADMIT_CUT_CYCLES
        return item[0]

    # A plane reset also takes a packet whose first cell is still on its way
    def in_reset(self, packet):
        start_cycle = self.first_beat_cycle(packet)
        end_cycle = ns_to_cycle(packet.time_ns)
        first_cell = self.cell_time(packet, 0)
        for item in self.resets:
            if item[2] == "core" and item[0] > end_cycle:
                continue
            if item[2] != "core" and item[2] != "plane%d" % packet.plane:
                continue

            # A first cell near the cut may or may not pass, since its latency varies with the clocks
            # A first cell that looks ahead loses its next cell with the packer, so it must step a cycle before the
            # reset's first edge, ahead of admission's own cut.
            if item[2] != "core":
                cut = self.cut_cycle(item)
                if self.looks_ahead(packet, 0):
                    cut = item[0] - LOOK_AHEAD_CYCLES
                if -PLANE_CUT_EARLY_CYCLES <= first_cell - cut <= PLANE_CUT_LATE_CYCLES:
                    if self.resolver.passed_plane_cut(packet, first_cell <= cut):
                        packet.cut_after_first = first_cell > cut
                        continue
                elif first_cell <= cut:
                    continue

            # The plane side accepts a first beat from RESET_END on, which its synchronizer may move by a cycle
            accept_from = item[3] + RESET_END_CYCLES
            if start_cycle < accept_from - RESET_END_DOUBT_CYCLES:
                return item
            if start_cycle <= accept_from + RESET_END_DOUBT_CYCLES and \
                    self.resolver.dropped_at_reset_end(packet, start_cycle < accept_from):
                return item
        return None

    def core_reset(self, time, end):
        released, responses, spilled = self.released, self.responses, self.spilled
        counter_log, register_log, e_log = self.counter_log, self.register_log, self.e_log
        for plane in self.planes:
            for entry in list(plane.queue) + list(plane.path):
                if entry.packet is not None and not entry.packet.fate.startswith("cut"):
                    entry.packet.fate = "lost"
        for descriptor in self.late_queue:
            descriptor.packet.fate = "lost"
        for entry in self.release_queue:
            entry["packet"].fate = "lost"
        if self.release_current:
            self.release_current["packet"].fate = "lost"
        if self.late_source:
            self.late_source["packet"].fate = "lost"
        self.reset_state(time)
        self.reset_until = end
        self.released, self.responses, self.spilled = released, responses, spilled
        self.counter_log, self.register_log, self.e_log = counter_log, register_log, e_log
        self.counter_log.append((time, "reset", 0))

    def plane_reset(self, p, time, end):
        plane = self.planes[p]
        current = plane.current
        if current is not None and self.last_cell_passes(current["packet"], current["end"] - time):
            return
        if current is not None:
            self.cut_packet(current, time)
        plane.current = None

    # Ask whether a last cell this many cycles after a plane cut has passed admission
    # The cut comes 7 to 9 core cycles after a last beat, or 6 to 8 when its synchronizer resolves late, which at the
    # model's latencies puts a last cell from one cycle before the cut to two after it in either outcome. A packet's
    # only cell has passed with its first.
    def last_cell_passes(self, packet, offset):
        if not -PLANE_CUT_EARLY_CYCLES <= offset <= PLANE_CUT_LATE_CYCLES:
            return offset < 0
        if packet.cells == 1:
            return True
        return self.resolver.ended_before_plane_cut(packet, offset < 0)

    def cut_ahead(self, packet, time):
        for item in self.resets:
            if item[2] == "plane%d" % packet.plane and 0 < self.cut_cycle(item) - time <= PLANE_CUT_EARLY_CYCLES:
                return not self.last_cell_passes(packet, time - self.cut_cycle(item))
        return False

    def cut_packet(self, state, time):
        packet = state["packet"]
        plane = self.planes[packet.plane]
        packet.fate = "cut"
        self.count("ERROR%d" % packet.plane, time)
        if state["decision"] == "admit":
            written = sum(1 for index in range(packet.cells) if self.cell_time(packet, index) < time)
            plane.reach = max(plane.reach, state["start"] + written)
            plane.write = state["start"]
            plane.live = deque(entry for entry in plane.live if entry[0] != state["start"])
        elif state["decision"] == "spill":
            self.close_spill(packet, state, time, error=True)
            self.plane_cut_packets.add(packet.index)
        if state["pending"]:
            plane.pending -= 1
        state["cut"] = True

    # Partition: first cell

    def on_first(self, time, packet):
        p = packet.plane
        plane = self.planes[p]
        # Drop a packet whose first cell meets a reset
        # A plane reset that the first cell did not pass drops it, also when a first cell that looks ahead comes a
        # cycle before the reset's first edge.
        first_cell_beat = ns_to_cycle(packet.time_ns - (packet.beats - 1 - self.cell_beat(packet, 0)) * PLANE_PERIOD_NS)
        reset = self.in_reset(packet)
        if reset is not None and reset[2] != "core":
            first_cell_beat = max(time, reset[0])
        if time < self.reset_until or (reset is not None and first_cell_beat >= reset[0]):
            packet.fate = "reset_dropped"
            return

        state = {"packet": packet, "decision": "discard", "start": plane.write, "late": False,
                 "mark": False, "report": False, "pending": False, "cut": False, "epoch": self.epoch,
                 "first": time}
        # A bad header is discarded here, without a decision
        header_good = MIN_LENGTH <= packet.header_length <= MAX_LENGTH
        if packet.kind == "data" and len(packet.data) >= 16 and header_good:
            state.update(self.admission(time, packet))
        plane.current = state
        decision = state["decision"]

        # Book the first-cell outcome
        if decision == "admit":
            packet.start_cell = plane.write
            plane.live.append([plane.write, packet.cells, False])
            plane.write += packet.cells
            self.count("ADMIT%d" % p, time)
        elif decision == "spill":
            self.count("SPILL%d" % p, time)
            plane.spill_packet = state
        elif decision == "drop":
            self.count("DROP%d" % p, time)
        if state["pending"]:
            plane.pending += 1

        for index in range(packet.cells):
            cell_time = self.cell_time(packet, index)
            if decision == "spill":
                self.schedule(cell_time, "spill_cell", state, index)
        state["end"] = self.cell_time(packet, packet.cells - 1)
        self.schedule(state["end"], "end", state)

        # Cut a packet whose first cell passed just ahead of a plane cut that the model placed earlier
        if packet.cut_after_first:
            self.schedule(time + 1, "late_plane_cut", state)

    def on_late_plane_cut(self, time, state):
        plane = self.planes[state["packet"].plane]
        if plane.current is state and not self.stale(state) and not state.get("done"):
            self.cut_packet(state, time)
            plane.current = None

    def stale(self, state):
        if state["epoch"] == self.epoch:
            return False
        if state["packet"].fate in ("", "admitted", "spilled"):
            state["packet"].fate = "lost"
        return True

    def admission(self, time, packet):
        p = packet.plane
        plane = self.planes[p]
        margin = self.timing.margin_cycles
        seen = time - self.timing.e_lag_cycles
        nominal_head = self.head_valid.at(seen)
        heads = [nominal_head] + [value for value in self.head_valid.between(seen - margin, time)
                                  if value != nominal_head]
        held_end = plane.held(plane.write + packet.cells)

        # Targets of the estimator take effect up to TARGET_CYCLES after the report that completes a round
        resv_start = time - margin
        for change, bound in self.target_changes:
            if change <= time <= change + bound + margin:
                resv_start = min(resv_start, change - 1)
        resv_values = self.resv_history[p].between(resv_start, time)
        held_values = self.held_history[p].between(time - margin, time)
        page_rooms = [held_end <= plane.resv]
        for resv in resv_values:
            for held in held_values:
                room = held + (held_end - plane.held()) <= resv
                if room not in page_rooms:
                    page_rooms.append(room)
        desc_rooms = [DESC_ENTRIES - len(plane.queue) - len(plane.path) - plane.pending >= DESC_FREE_MIN]
        for used in self.desc_history[p].between(time - margin, time):
            room = DESC_ENTRIES - used >= DESC_FREE_MIN
            if room not in desc_rooms:
                desc_rooms.append(room)
        spill_rooms = [self.spill_room(p)]
        for room in self.spill_room_history[p].between(time - margin, time):
            if room not in spill_rooms:
                spill_rooms.append(room)

        # Take either room just behind a spilled packet whose cells met other sources at the port
        # The queue's fill then depends on the cycles in which the port took each source, which the model's cell
        # times place only to a cycle or two.
        previous = plane.spill_packet
        if previous is not None and previous["packet"].index in self.contested_packets and \
                previous["end"] >= time - margin and (not spill_rooms[0]) not in spill_rooms:
            spill_rooms.append(not spill_rooms[0])

        outcomes = []
        for head in heads:
            for page_room in page_rooms:
                for desc_room in desc_rooms:
                    for spill_room in spill_rooms:
                        outcome = self.admission_outcome(packet, head, page_room, desc_room, spill_room)
                        if outcome not in outcomes:
                            outcomes.append(outcome)
        chosen = self.resolver.admission(packet, outcomes) if len(outcomes) > 1 else outcomes[0]
        return dict(chosen)

    def admission_outcome(self, packet, head, page_room, desc_room, spill_room):
        valid, expected = head
        if not valid:
            verdict = {"class": "closed", "report": True}
        else:
            verdict = {"class": classify_distance(psn_distance(packet.psn, expected)), "report": False}
            verdict["report"] = verdict["class"] == "ahead"
        outcome = {"decision": "spill" if spill_room else "drop", "late": False, "mark": False,
                   "pending": False, "report": verdict["report"], "class": verdict["class"]}
        if verdict["class"] == "window":
            outcome["pending"] = True
            if page_room and desc_room:
                outcome["decision"] = "admit"
            else:
                outcome["mark"] = desc_room
        elif verdict["class"] == "behind":
            outcome["late"] = True
        return tuple(sorted(outcome.items()))

    # Partition: packet end

    def on_end(self, time, state):
        packet = state["packet"]
        p = packet.plane
        plane = self.planes[p]
        if self.stale(state) or state["cut"] or state.get("done"):
            return

        # Cut a packet that ends just ahead of a plane cut that the design took earlier
        if self.cut_ahead(packet, time):
            self.cut_packet(state, time)
            plane.current = None
            return
        plane.current = None
        if state["pending"]:
            plane.pending -= 1

        if not packet.good:
            self.count("ERROR%d" % p, time)
            packet.fate = "error"
            packet.fate_detail = packet.reason
            if state["decision"] == "admit":
                plane.reach = max(plane.reach, state["start"] + packet.cells)
                plane.write = state["start"]
                plane.live = deque(entry for entry in plane.live if entry[0] != state["start"])
            elif state["decision"] == "spill":
                packet.fate = "error_spilled"
            return

        if packet.kind == "marker":
            packet.fate = "consumed"
            self.schedule(time + self.timing.report_cycles, "marker_report", p, packet.marker, self.epoch)
            return
        if packet.kind == "config":
            if p == 0 and len(self.pending_responses) + self.config_in_flight() < MAX_RESPONSES:
                packet.fate = "config"
                self.schedule(time + self.timing.config_cycles, "config", packet, self.epoch)
            else:
                packet.fate = "config_dropped"
                self.count("CFG_DROPPED", time)
            return

        if state["decision"] == "admit":
            packet.fate = "admitted"
            plane.path.append(Descriptor(p, packet.psn, False, packet, time + self.timing.descriptor_cycles))
        elif state["decision"] == "spill":
            packet.fate = "spilled"
        elif state["decision"] == "drop":
            packet.fate = "dropped"
        if state["mark"]:
            plane.path.append(Descriptor(p, packet.psn, True, packet, time + self.timing.descriptor_cycles))
        if state["report"]:
            self.schedule(time + self.timing.report_cycles, "ahead_report", p, packet.psn, self.epoch)

    def config_in_flight(self):
        return sum(1 for event in self.events if event[2] == "config")

    # Head

    def on_ahead_report(self, time, p, psn, epoch):
        if epoch != self.epoch or time < self.reset_until:
            return
        self.incoming_reports.append((time, p, psn))

    def head_step(self, time):
        if time < self.reset_until:
            return
        for plane in self.planes:
            while plane.path and plane.path[0].arrive <= time:
                plane.enqueue(plane.path.popleft())
            plane.shown_before = plane.shown
        self.head_rules(time)
        for plane in self.planes:
            plane.read_step()

    def head_rules(self, time):
        # Take reports of this cycle, the lowest plane first
        reports = sorted(self.incoming_reports, key=lambda report: report[1])
        self.incoming_reports = []
        if reports and not self.e_set:
            self.set_e(reports[0][2], time)
            reports = reports[1:]
        self.ahead_reports.extend(reports)

        if self.drain is not None:
            if self.drain_step(time):
                return
        if not self.e_set:
            return

        # Finish a rule-3 jump, and hold the rules while the queues take a loaded E
        if self.all_ahead_jump is not None:
            if time >= self.all_ahead_jump[1]:
                self.set_e(self.all_ahead_jump[0], time)
                self.all_ahead_jump = None
            return
        if time - self.e_loaded <= LOAD_WAIT_CYCLES:
            return

        if self.apply_rules(time):
            return

        # Rule 4
        waited = time - self.e_changed - self.timeout() - self.timing.timeout_lag_cycles
        if self.drain is None and waited >= 0 and (self.nearest_queued() is not None or self.ahead_reports):
            # Race arrivals with the timeout only around its expiry, not while rule 4 waits for an arriving packet
            horizon = time + self.timing.margin_cycles if waited <= self.timing.margin_cycles else time
            candidates = [(d.arrive, p, d) for p, plane in enumerate(self.planes) for d in plane.path
                          if d.arrive <= horizon]

            # Offer packets that end within the margin as well
            for p, plane in enumerate(self.planes):
                state = plane.current
                if state and state["decision"] == "admit" and state["packet"].good and not state["cut"] \
                        and state["end"] + self.timing.descriptor_cycles <= horizon:
                    descriptor = Descriptor(p, state["packet"].psn, False, state["packet"],
                                            state["end"] + self.timing.descriptor_cycles)
                    descriptor.state = state
                    candidates.append((descriptor.arrive, p, descriptor))
            for descriptor in self.resolver.early_arrivals([entry[2] for entry in sorted(candidates)]):
                plane = self.planes[descriptor.plane]
                state = getattr(descriptor, "state", None)
                if state is not None:
                    state["done"] = True
                    plane.current = None
                    plane.pending -= 1
                    descriptor.packet.fate = "admitted"
                else:
                    plane.path.remove(descriptor)
                plane.enqueue(descriptor)
            if candidates and self.apply_rules(time):
                return
            nearest = self.nearest_queued()
            racing = waited <= self.timing.margin_cycles
            reported = time - PEND_REPORT_CYCLES if racing else None
            if self.arriving_nearer(nearest, reported) or self.queue_hidden():
                return

            # Offer packets whose first cell came too recently for the head to see them as not yet arriving
            recent = self.arriving_since(nearest, reported) if racing else []
            if recent and not self.resolver.unseen_starts(self.e, recent):
                return

            # Offer packets whose first cell comes within the margin as already arriving
            limit = WINDOW if nearest is None else short_distance(nearest.psn, self.e)
            starting = [payload[0] for event_time, _, kind, payload in self.events
                        if kind == "first" and event_time <= horizon and payload[0].kind == "data"
                        and psn_distance(payload[0].psn, self.e) < limit]
            if self.resolver.early_starts(self.e, starting):
                return
            if (nearest is not None and not self.release_full()) or (nearest is None and self.ahead_reports):
                self.drain = {"kind": "jump", "start": time, "old": self.e}
                self.update_head_valid(time)

    # Find a packet in the window, still arriving or with its descriptor on the way, at E or nearer than the head
    # A packet still arriving may yet fail its checks, so rule 4 waits for its descriptor rather than jump to it.
    # With a time given, only a packet whose first cell came before it counts as still arriving.
    def arriving_nearer(self, nearest, reported=None):
        limit = WINDOW if nearest is None else short_distance(nearest.psn, self.e)
        for state in self.arriving(limit):
            if reported is None or state["first"] < reported:
                return True
        for plane in self.planes:
            for descriptor in plane.path:
                if short_distance(descriptor.psn, self.e) < limit:
                    return True
        return False

    def arriving(self, limit):
        for plane in self.planes:
            state = plane.current
            if state and state["pending"] and not state["cut"] and not state.get("done"):
                if short_distance(state["packet"].psn, self.e) < limit:
                    yield state

    def arriving_since(self, nearest, reported):
        limit = WINDOW if nearest is None else short_distance(nearest.psn, self.e)
        return [state["packet"] for state in self.arriving(limit) if state["first"] >= reported]

    def full_psn(self, descriptor):
        return (self.e + short_distance(descriptor.psn, self.e)) % PSN_MOD

    def nearest_queued(self):
        best = None
        for plane in self.planes:
            head = plane.head()
            if head is not None:
                distance = short_distance(head.psn, self.e)
                if best is None or distance < best[0]:
                    best = (distance, head)
        return None if best is None else best[1]

    def queue_hidden(self):
        return any(plane.hidden() for plane in self.planes)

    # The head holds its rules while its release queue is full. The read path behind that queue buffers
    # READ_PATH_BEATS beats, so the packets whose first beat lies within them have left the queue.
    def release_full(self):
        current = self.release_current
        ahead = 0 if current is None else current["beats"] - current["sent"]
        taken = 0
        for entry in self.release_queue:
            if ahead >= READ_PATH_BEATS:
                break
            taken += 1
            ahead += entry["beats"]
        return len(self.release_queue) - taken >= RELEASE_QUEUE_PACKETS

    def apply_rules(self, time):
        if self.release_full():
            return False
        heads = [(p, plane.head()) for p, plane in enumerate(self.planes) if plane.head() is not None]

        # Rule 1
        for p, head in heads:
            if short_distance(head.psn, self.e) >= 512:
                self.pop_late(p, time)
                return True

        # Rule 2
        for p, head in heads:
            if short_distance(head.psn, self.e) == 0:
                head = self.equal_copy(head, time)
                p = head.plane
                self.planes[p].pop()
                if head.mark:
                    self.count("MARKS_PASSED", time)
                else:
                    self.release(head, time)
                self.set_e(self.e + 1, time, load=False)
                return True

        # Rule 3
        enabled = [p for p in range(PLANES) if self.enabled(p)]
        if enabled and all(self.planes[p].head() is not None for p in enabled):
            best = min(enabled, key=lambda p: (short_distance(self.planes[p].head().psn, self.e), p))
            self.all_ahead_jump = (self.full_psn(self.planes[best].head()), time + self.timing.jump_cycles)
            return True
        return False

    # Copies of E whose descriptors arrive within the margin of each other may reach the head in either order
    def equal_copy(self, nominal, time):
        margin = self.timing.margin_cycles
        candidates = [nominal]
        for p, plane in enumerate(self.planes):
            entries = [plane.head()] if plane.head() is not None else []
            if not plane.queue and plane.path:
                entries = [plane.path[0]]
            for entry in entries:
                if entry is not nominal and short_distance(entry.psn, self.e) == 0 and \
                        abs(entry.arrive - nominal.arrive) <= margin and entry.arrive <= time + margin:
                    candidates.append(entry)
        chosen = self.resolver.equal_copy(candidates) if len(candidates) > 1 else nominal
        plane = self.planes[chosen.plane]
        if plane.head() is not chosen:
            plane.path.remove(chosen)
            plane.queue.append(chosen)
            plane.shown += 1
        return chosen

    def end_drain(self, time):
        self.drain = None
        self.update_head_valid(time)

    # Rule-4 drain: rules 1 to 3 go on, and a change of E by them ends it without a jump
    # At its end the jump is chosen, and E is loaded jump_cycles later unless a packet still arriving is nearer.
    def jump_step(self, time):
        drain = self.drain
        if "target" in drain:
            if time - drain["chosen"] < self.timing.jump_cycles:
                return True
            if drain["target"] is not None:
                self.set_e(drain["target"], time)
            self.end_drain(time)
            return True
        if self.e != drain["old"]:
            self.end_drain(time)
            return False
        if time - drain["start"] < self.timing.drain_cycles or self.queue_hidden():
            return False
        nearest = self.nearest_queued()
        if nearest is not None:
            drain["target"] = None if self.arriving_nearer(nearest) else self.full_psn(nearest)
            drain["chosen"] = time
            return True
        if self.ahead_reports and not self.arriving_nearer(None):
            report = min(self.ahead_reports, key=lambda r: (psn_distance(r[2], self.e), r[1]))
            self.set_e(report[2], time)
        self.end_drain(time)
        return True

    def drain_step(self, time):
        drain = self.drain
        if drain["kind"] == "jump":
            return self.jump_step(time)
        if time - drain["start"] < self.timing.drain_cycles:
            return False
        if any(plane.pending or plane.path for plane in self.planes):
            return False

        # Pop queued descriptors as late before the written E, the lowest plane that shows one first
        for p, plane in enumerate(self.planes):
            if plane.head() is not None:
                if not self.release_full():
                    self.pop_late(p, time)
                return True
        if any(plane.queue for plane in self.planes):
            return True
        self.set_e(drain["value"], time)
        self.end_drain(time)
        self.finish_config(drain["command"], time)
        return True

    def pop_late(self, p, time):
        plane = self.planes[p]
        descriptor = plane.pop()
        if descriptor.mark:
            return
        packet = descriptor.packet
        reading = self.late_source is not None and not self.late_source["done"]
        hold = not self.late_dropping and len(self.late_queue) + int(reading) < LATE_QUEUE_PACKETS

        # Late reads take only the lanes that release reads leave, and rules 1 and 2 may pass over a plane whose
        # popped packets wait, so how many late packets are held at a pop is free
        if not self.late_dropping:
            hold = self.resolver.late_hold(packet, hold, time - self.timing.margin_cycles, list(self.late_held))
        if hold:
            packet.fate = "late_spilled"
            self.late_queue.append(descriptor)
            self.late_held.append(packet)
        else:
            self.free_late(packet, time)

    # Free a late packet without a transfer
    def free_late(self, packet, time):
        packet.fate = "late_freed"
        self.planes[packet.plane].free_cells(packet.start_cell)
        self.count("LATE_FREED", time)

    def release(self, descriptor, time):
        descriptor.packet.fate = "released"
        self.release_queue.append({"packet": descriptor.packet, "ready": time + self.timing.release_start_cycles,
                                   "beats": math.ceil(len(descriptor.packet.data) / RELEASE_BEAT_BYTES),
                                   "sent": 0, "read": 0, "read_from": time + 1})
        self.count("RELEASED", time)

    # Release port

    def release_step(self, time):
        if time < self.reset_until:
            return

        # Fill an empty output register, a waiting response first, also while rel_tready is low
        if self.release_current is None and self.release_response is None:
            if self.pending_responses and self.pending_responses[0]["ready"] <= time:
                self.release_response = self.pending_responses.popleft()
            elif self.release_queue and self.release_queue[0]["ready"] <= time:
                self.release_current = self.release_queue.popleft()
        if not self.rel_ready.at(time):
            self.response_before_stall(time)
            return

        # Send the response or one beat of the packet
        response = self.release_response
        if response is not None:
            self.release_response = None
            self.responses.append(ReleaseRecord(response["data"], cycle_to_ns(time), None, True,
                                                response["request_ns"], response["accepted"]))
            return
        current = self.release_current
        if current is None:
            return
        current["sent"] += 1
        if current["sent"] == current["beats"]:
            packet = current["packet"]
            self.released.append(ReleaseRecord(packet.data, cycle_to_ns(time), packet))
            plane = self.planes[packet.plane]
            plane.free_cells(packet.start_cell)
            self.release_current = None

    # Read released cells, two a cycle in release order, while the read path has room for them
    # Late reads take only the lanes that these reads leave free.
    def release_read_step(self, time):
        self.release_reads = 0
        entries = ([self.release_current] if self.release_current else []) + list(self.release_queue)
        waiting = sum(entry["read"] - min(entry["read"], 2 * entry["sent"]) for entry in entries)
        for entry in entries:
            if entry["read_from"] > time:
                break
            cells = entry["packet"].cells
            while entry["read"] < cells and self.release_reads < 2 and waiting < 2 * READ_PATH_BEATS:
                entry["read"] += 1
                waiting += 1
                self.release_reads += 1
            if entry["read"] < cells:
                break

    # A response that is ready within the margin after rel_tready falls may have left in the cycle before the fall
    def response_before_stall(self, time):
        response = self.release_response
        fall = self.rel_ready.since(time)
        if response is None or fall <= self.reset_until or response["ready"] >= fall + self.timing.margin_cycles:
            return
        if self.resolver.response_before_stall(response["data"], fall):
            self.release_response = None
            self.responses.append(ReleaseRecord(response["data"], cycle_to_ns(fall - 1), None, True,
                                                response["request_ns"], response["accepted"]))

    # Spill port

    def spill_room(self, p):
        plane = self.planes[p]
        return len(plane.spill_queue) < SPILL_QUEUE_CELLS and plane.spill_close is None

    def on_spill_cell(self, time, state, index):
        packet = state["packet"]
        plane = self.planes[packet.plane]
        if self.stale(state) or state["cut"] or state.get("closed"):
            return
        last = index == packet.cells - 1
        data = packet.written_bytes[index * CELL_BYTES:(index + 1) * CELL_BYTES]
        error = last and not packet.good
        cell = SpillCell(packet, index, data, last, error, state["late"])
        if len(plane.spill_queue) < SPILL_QUEUE_CELLS and plane.spill_close is None:
            plane.spill_queue.append(cell)
            if last:
                state["closed"] = True
            return

        # Close the packet on the cell that found no room
        cell.last = True
        cell.error = True
        plane.spill_close = cell
        state["closed"] = True
        state["cut_by_room"] = True
        self.cut_packets.add(packet.index)
        self.count("SPILL_CUT", time)

    # Close a spilled packet with a transfer that carries no byte
    def close_spill(self, packet, state, time, error):
        plane = self.planes[packet.plane]
        if state.get("closed"):
            return
        state["closed"] = True
        index = max((cell.index for cell in plane.spill_queue if cell.packet is packet), default=-1) + 1
        plane.spill_close = SpillCell(packet, index, b"", True, error, state["late"])

    def spill_step(self, time):
        if time < self.reset_until:
            return
        ready = self.spill_ready.at(time)

        # Read late packets into the buffer source, counting each at its first read
        if ready:
            self.late_dropping = False
        source = self.late_source
        if source is None and self.late_queue:
            descriptor = self.late_queue.popleft()
            source = self.late_source = {"packet": descriptor.packet, "read": 0, "queue": deque(),
                                         "ready": time + self.timing.late_read_cycles, "done": False}
        if source is not None and not source["done"] and source["ready"] <= time and self.release_reads < 2:
            packet = source["packet"]
            if len(source["queue"]) < SPILL_QUEUE_CELLS and source["read"] < packet.cells:
                index = source["read"]
                data = packet.data[index * CELL_BYTES:(index + 1) * CELL_BYTES]
                last = index == packet.cells - 1
                source["queue"].append(SpillCell(packet, index, data, last, False, True))
                source["read"] += 1
                if index == 0:
                    self.count("LATE_SPILLED", time)
                if last:
                    source["done"] = True
                    self.planes[packet.plane].free_cells(packet.start_cell)

        # Drop every late packet held too long: cut the one being read and free the others
        # Until spill_tready is high again, rule 1 frees late packets at their pop.
        reading = source is not None and not source["done"]
        if ready or self.late_dropping or not (reading or self.late_queue):
            self.late_low_cycles = 0
        else:
            self.late_low_cycles += 1
        spill_timeout = max(self.registers[REG_SPILL_TIMEOUT] & 0xFFFF, 1)
        if self.late_low_cycles >= spill_timeout:
            self.late_low_cycles = 0
            self.late_dropping = True
            self.late_held.clear()
            while self.late_queue:
                self.free_late(self.late_queue.popleft().packet, time)
            if reading and source["read"] == 0:
                self.free_late(source["packet"], time)
                source = self.late_source = None
            elif reading:
                packet = source["packet"]
                if source["queue"]:
                    source["queue"][-1].last = True
                    source["queue"][-1].error = True
                else:
                    index = source["read"]
                    data = packet.data[index * CELL_BYTES:(index + 1) * CELL_BYTES]
                    source["queue"].append(SpillCell(packet, index, data, True, True, True))
                source["done"] = True
                source["cut"] = True
                self.planes[packet.plane].free_cells(packet.start_cell)
                self.cut_packets.add(packet.index)
                self.stall_cut_packets.add(packet.index)
                self.count("SPILL_CUT", time)

        # Mark the plane packets that wait while spill_tready is low or another source waits
        if self.spill_contested(time):
            for plane in self.planes:
                for cell in list(plane.spill_queue) + [plane.spill_close]:
                    if cell is not None:
                        self.contested_packets.add(cell.packet.index)
                state = plane.spill_packet
                if state is not None and not state["cut"] and not state.get("closed"):
                    self.contested_packets.add(state["packet"].index)

        # Send one cell round-robin
        if ready:
            for step in range(PLANES + 1):
                tid = (self.spill_rr + step) % (PLANES + 1)
                cell = self.take_spill_cell(tid)
                if cell is None:
                    continue
                self.spill_rr = (tid + 1) % (PLANES + 1)
                self.emit_spill_cell(tid, cell, time)
                break

        if source is not None and source["done"] and not source["queue"]:
            self.late_source = None

    def take_spill_cell(self, tid):
        if tid == BUFFER_SOURCE:
            if self.late_source and self.late_source["queue"]:
                return self.late_source["queue"].popleft()
            return None
        plane = self.planes[tid]
        if plane.spill_queue:
            return plane.spill_queue.popleft()
        if plane.spill_close is not None:
            cell, plane.spill_close = plane.spill_close, None
            return cell
        return None

    def emit_spill_cell(self, tid, cell, time):
        assembly = self.spill_assembly.setdefault(tid, {"data": bytearray(), "contested": False})
        assembly["data"] += cell.data
        assembly["contested"] = assembly["contested"] or self.spill_contested(time)
        if tid != BUFFER_SOURCE and cell.packet.index in self.contested_packets:
            assembly["contested"] = True
        if cell.last:
            record = SpillRecord(tid, int(cell.late), int(cell.error), bytes(assembly["data"]), cycle_to_ns(time),
                                 cell.packet, assembly["contested"],
                                 tid == BUFFER_SOURCE and cell.packet.index in self.stall_cut_packets)
            self.spilled.append(record)
            del self.spill_assembly[tid]

    def spill_contested(self, time):
        active = sum(1 for plane in self.planes if plane.spill_queue or plane.spill_close)
        active += 1 if self.late_source else 0
        return active > 1 or not self.spill_ready.at(time)

    # Reservations

    def booking_step(self, time):
        if time < self.reset_until:
            return
        counts = [plane.count for plane in self.planes]
        for plane in self.planes:
            if plane.target < plane.resv:
                plane.resv = plane.target
                plane.cut_time = time
            if plane.cut_time is not None:
                if time - plane.cut_time >= CUT_HOLD_CYCLES:
                    held = plane.held(plane.write)
                    if held <= plane.resv:
                        plane.count = plane.resv
                        plane.cut_time = None
                    else:
                        plane.count = max(plane.resv, held)

        # Raise the plane whose turn it is, one plane every second cycle, as far as the uncovered pages allow
        turn = (time - self.reset_until - TOP_RESET_CYCLES + self.raise_shift) % (2 * PLANES)
        if turn % 2 == 0 and time >= self.raise_settled:
            turn = self.contested_raise(time, turn, counts)
        if turn % 2 == 0:
            plane = self.planes[turn // 2]
            room = PAGES - sum(count for index, count in enumerate(counts) if index != turn // 2)
            if plane.target > plane.resv and room > plane.resv:
                plane.resv = min(plane.target, room)
                plane.count = max(plane.count, plane.resv)
        self.log_register(time)

    # Raises that share too few uncovered pages: the plane served first depends on where the rotation stands when
    # the pages come free, so any raised plane may go first, and the others follow in rotation order.
    def contested_raise(self, time, turn, counts):
        wanting = [p for p, plane in enumerate(self.planes)
                   if plane.target > plane.resv and PAGES - sum(counts) + counts[p] > plane.resv]
        uncovered = PAGES - sum(counts)
        if len(wanting) < 2 or sum(self.planes[p].target - counts[p] for p in wanting) <= uncovered:
            return turn
        order = [(turn // 2 + step) % PLANES for step in range(PLANES)]
        options = []
        for first in sorted(wanting, key=order.index):
            resv = [plane.resv for plane in self.planes]
            booked = list(counts)
            for step in range(PLANES):
                p = (first + step) % PLANES
                room = PAGES - sum(booked) + booked[p]
                if p in wanting and room > resv[p]:
                    resv[p] = min(self.planes[p].target, room)
                    booked[p] = max(booked[p], resv[p])
            options.append((first, tuple(resv)))
        first = self.resolver.raise_first(time, options)[0]
        self.raise_shift = (self.raise_shift + 2 * first - turn) % (2 * PLANES)
        self.raise_settled = time + 2 * PLANES
        return 2 * first

    def set_targets(self, targets):
        for plane, target in zip(self.planes, targets):
            plane.target = target

    def fixed_targets(self):
        value = self.registers[REG_RESV_FIXED]
        return [(value >> (8 * p)) & 0x7F for p in range(PLANES)]

    # Skew estimator

    def on_marker_report(self, time, p, number, epoch):
        if epoch != self.epoch or time < self.reset_until:
            return
        current = self.round
        if current is None:
            self.round = {"number": number, "times": {p: time}}
        elif number == current["number"] and p not in current["times"]:
            current["times"][p] = time
        elif 0 < (number - current["number"]) % 256 < 128:
            self.round = {"number": number, "times": {p: time}}
        else:
            return
        enabled = [plane for plane in range(PLANES) if self.enabled(plane)]
        times = self.round["times"]
        if not enabled or not all(plane in times for plane in enabled):
            return
        earliest = min(times[plane] for plane in enabled)
        latest = max(times[plane] for plane in enabled)
        for plane in range(PLANES):
            if plane in enabled:
                self.offsets[plane] = (times[plane] - earliest) & 0xFFFF
        self.marker_value = (1 << 31) | self.round["number"]
        self.round = None

        # Keep the earlier targets when the round completes under fixed reservations
        if not (self.registers[REG_CTRL] >> 4) & 1:
            weights = {plane: min(latest - times[plane], 4095) + 128 for plane in enabled}
            total = sum(weights.values())
            self.estimated = [(10 + (24 * weights[plane]) // total if total else 16) if plane in enabled else 10
                              for plane in range(PLANES)]
            busy = any(change > time - TARGET_CYCLES for change, _ in self.target_changes)
            self.target_changes.append((time, TARGET_WAIT_CYCLES if busy else TARGET_CYCLES))
            self.set_targets(self.estimated)

    # Configuration

    def on_config(self, time, packet, epoch):
        if epoch != self.epoch or time < self.reset_until:
            return
        data = packet.data
        opcode = data[16]
        address = int.from_bytes(data[18:20], "little")
        value = int.from_bytes(data[20:24], "little")
        command = {"packet": packet, "opcode": opcode, "address": address, "value": value, "status": STATUS_DONE}
        if opcode == 1 and address == REG_EXPECT:
            if self.drain is not None:
                self.schedule(time + 1, "config", packet, epoch)
                return
            self.drain = {"kind": "write", "start": time, "old": self.e, "value": value & 0xFFFFFF,
                          "command": command}
            self.update_head_valid(time)
            return
        if opcode == 1:
            command["status"] = self.write_register(address, value, time)
        elif opcode != 0:
            command["status"] = STATUS_OPCODE
        elif not self.readable(address):
            command["status"] = STATUS_ADDRESS
        self.finish_config(command, time)

    def finish_config(self, command, time):
        address = command["address"]
        result = self.read_register_raw(address) if self.readable(address) else 0
        response = bytearray(command["packet"].data[:28])
        response[20:24] = result.to_bytes(4, "little")
        response += bytes([command["status"], 0, 0, 0])
        accepted = self.accepted_values(address, result, time, command["status"])
        self.pending_responses.append({"data": bytes(response), "ready": time,
                                       "request_ns": command["packet"].time_ns, "accepted": accepted})

    def accepted_values(self, address, result, time, status):
        if status != STATUS_DONE and status != STATUS_REFUSED:
            return (result,)
        if address in self.counter_addresses() or address in (REG_RESV_NOW, REG_MARKER) or \
                REG_OFFSET <= address < REG_OFFSET + 4 * PLANES:
            return ("timed", address, time)
        return (result,)

    def counter_addresses(self):
        addresses = {REG_PLANE_COUNTERS + 16 * p + 4 * k for p in range(PLANES) for k in range(4)}
        addresses |= {REG_GLOBAL_COUNTERS + 4 * k for k in range(len(GLOBAL_COUNTER_NAMES))}
        return addresses

    def readable(self, address):
        if address in (REG_ID, REG_CTRL, REG_EXPECT, REG_TIMEOUT, REG_SPILL_TIMEOUT, REG_RESV_FIXED,
                       REG_RESV_NOW, REG_MARKER):
            return True
        if REG_OFFSET <= address < REG_OFFSET + 4 * PLANES and address % 4 == 0:
            return True
        return address in self.counter_addresses()

    def counter_name(self, address):
        if REG_PLANE_COUNTERS <= address < REG_GLOBAL_COUNTERS:
            offset = address - REG_PLANE_COUNTERS
            return PLANE_COUNTER_NAMES[(offset % 16) // 4] + str(offset // 16)
        return GLOBAL_COUNTER_NAMES[(address - REG_GLOBAL_COUNTERS) // 4]

    def read_register_raw(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_EXPECT:
            return (self.e & 0xFFFFFF) | ((1 << 31) if self.e_set else 0)
        if address == REG_RESV_NOW:
            return sum(plane.resv << (8 * p) for p, plane in enumerate(self.planes))
        if address == REG_MARKER:
            return self.marker_value
        if REG_OFFSET <= address < REG_OFFSET + 4 * PLANES:
            return self.offsets[(address - REG_OFFSET) // 4]
        if address in self.counter_addresses():
            return self.counters[self.counter_name(address)]
        return self.registers.get(address, 0)

    def write_register(self, address, value, time):
        if address == REG_CTRL:
            self.registers[REG_CTRL] = value & 0x1F
            self.apply_reservation_mode()
            return STATUS_DONE
        if address in (REG_TIMEOUT, REG_SPILL_TIMEOUT):
            self.registers[address] = value & 0xFFFF
            return STATUS_DONE
        if address == REG_RESV_FIXED:
            fields = [(value >> (8 * p)) & 0x7F for p in range(PLANES)]
            if sum(fields) > PAGES:
                return STATUS_REFUSED
            self.registers[REG_RESV_FIXED] = sum(field << (8 * p) for p, field in enumerate(fields))
            self.apply_reservation_mode()
            return STATUS_DONE
        return STATUS_ADDRESS

    def apply_reservation_mode(self):
        if (self.registers[REG_CTRL] >> 4) & 1:
            self.set_targets(self.fixed_targets())
        else:
            self.set_targets(self.estimated)

    # Counters at a time, for readback with timing freedom

    def counter_at(self, name, time):
        value = 0
        for entry_time, entry_name, entry_value in self.counter_log:
            if entry_time > time:
                break
            if entry_name == "reset":
                value = 0
            elif entry_name == name:
                value = entry_value
        return value

    def timed_values(self, address, time):
        margin = self.timing.margin_cycles
        values = set()
        if address in self.counter_addresses():
            name = self.counter_name(address)
            low = self.counter_at(name, time - margin)
            high = self.counter_at(name, time + margin)
            values.update(range(low, high + 1) if high >= low else range(low, high + 0x10001))
            return {value & 0xFFFF for value in values}

        # Take the value held when the window opens and every change within it
        held = [entry for entry in self.register_log if entry[0] < time - margin][-1:]
        window = [entry for entry in self.register_log if time - margin <= entry[0] <= time + margin]
        for entry in held + window:
            if address == REG_RESV_NOW:
                values.add(entry[1])
            elif address == REG_MARKER:
                values.add(entry[4])
            else:
                offset = entry[2][(address - REG_OFFSET) // 4]
                values.update(range(max(0, offset - margin), offset + margin + 1))
        return values


def model_packets(entries):
    """entries: (plane, time_ns, data[, fault]) tuples in input order."""
    packets = []
    for index, entry in enumerate(entries):
        plane, time_ns, data = entry[:3]
        fault = entry[3] if len(entry) > 3 else ""
        packets.append(Packet(index, plane, time_ns, bytes(data), fault))
    return packets


def run_model(entries, timing=None, resolver=None, stimulus=()):
    model = RlbModel(model_packets(entries), timing, resolver, stimulus)
    return model.run()
