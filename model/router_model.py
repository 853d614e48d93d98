# Router reference model

from dataclasses import dataclass, field

# Sizes
TIMESTAMP_BITS = 15
TIMESTAMP_MODULUS = 1 << TIMESTAMP_BITS
HALF_RANGE = 1 << (TIMESTAMP_BITS - 1)
MERGE_DEPTH = 8
OUTPUT_DEPTH = 2
LAUNCH_EDGE = 4
SPINE_STAGES = 1
CREDIT_INPUT_STAGES = 1
WAIT_LIMIT = 255
COUNTER_MASK = 0xFFFF

# Port numbering of masks, enables and files
PORTS = 5
LOCAL = 4
SLOTS = 4
PORT_NAMES = ("link0", "link1", "link2", "link3", "local")
ALL_PORTS = (1 << PORTS) - 1


# Event fields

def parity(word):
    return bin(word).count("1") & 1


def with_parity(body):
    body &= 0x7FFF_FFFF
    return body | (parity(body) << 31)


def parity_ok(word):
    return parity(word & 0xFFFF_FFFF) == 0


def make_event(timestamp, address):
    body = ((timestamp % TIMESTAMP_MODULUS) << 16) | (address & 0xFFFF)
    return with_parity(body)


def event_timestamp(word):
    return (word >> 16) & (TIMESTAMP_MODULUS - 1)


def event_address(word):
    return word & 0xFFFF


def event_reticle(word):
    return (word >> 10) & 0x3F


def event_neuron(word):
    return word & 0x3FF


def make_address(reticle, neuron):
    return ((reticle & 0x3F) << 10) | (neuron & 0x3FF)


def earlier(first, second):
    difference = (second - first) % TIMESTAMP_MODULUS
    return 1 <= difference < HALF_RANGE


def event_earlier(first, second):
    return earlier(event_timestamp(first), event_timestamp(second))


# SEC-DED code

DATA_BITS = 57
DATA_MASK = (1 << DATA_BITS) - 1
CHECK_BITS = 6
DATA_POSITIONS = tuple(position for position in range(1, 64) if position & (position - 1))
STORED_BIT_OF_POSITION = {position: bit for bit, position in enumerate(DATA_POSITIONS)}
STORED_BIT_OF_POSITION.update({1 << k: DATA_BITS + k for k in range(CHECK_BITS)})
OVERALL_BIT = 63

NO_ERROR = "none"
SINGLE_ERROR = "single"
DOUBLE_ERROR = "double"


def parity64(word):
    return bin(word & ((1 << 64) - 1)).count("1") & 1


def check_bits(data):
    syndrome = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            syndrome ^= position
    return syndrome


def encode(data):
    data &= DATA_MASK
    word = data | (check_bits(data) << DATA_BITS)
    return word | (parity64(word) << OVERALL_BIT)


def syndrome(stored):
    value = check_bits(stored & DATA_MASK)
    return value ^ ((stored >> DATA_BITS) & ((1 << CHECK_BITS) - 1))


@dataclass(frozen=True)
class Decoded:
    data: int
    outcome: str
    corrected: int


def decode(stored):
    position = syndrome(stored)
    overall = parity64(stored)
    if position == 0 and overall == 0:
        return Decoded(stored & DATA_MASK, NO_ERROR, stored)
    if overall == 1:
        corrected = stored
        if position:
            corrected ^= 1 << STORED_BIT_OF_POSITION[position]
        return Decoded(corrected & DATA_MASK, SINGLE_ERROR, corrected)
    return Decoded(stored & DATA_MASK, DOUBLE_ERROR, stored)


# Table entries

def make_entry(target, mask, delay):
    return (target & 0xFFFF) | ((mask & 0x1F) << 16) | ((delay & 0xFF) << 21)


def entry_fields(data):
    return data & 0xFFFF, (data >> 16) & 0x1F, (data >> 21) & 0xFF


def commit(staged_upper, lower, raw):
    # Without raw the upper word gives only data bits 56:32, and the encoder the rest
    if raw:
        return ((staged_upper & 0xFFFF_FFFF) << 32) | (lower & 0xFFFF_FFFF)
    data = ((staged_upper & 0x1FF_FFFF) << 32) | (lower & 0xFFFF_FFFF)
    return encode(data)


# Address map

TABLE_SPAN = 0x2000
ENTRY_BYTES = 8
LOCAL_WINDOW = 0xA000
BLOCK_STATUS_WINDOW = 0xA100
LINK_WINDOW = 0xC000
LINK_WINDOW_SPAN = 0x400

CONTROL = 0x00
WAIT_BOUND = 0x04
SOURCE_MASK = 0x08
DEAD_MASK = 0x0C
ECC_STATUS = 0x10
PARITY_ERRORS = 0x20
SINGLE_ERRORS = 0x24
DOUBLE_ERRORS = 0x28
DISABLED_DROPS = 0x2C
ZERO_MASK_DROPS = 0x30
DRAINED = 0x34
PORT_ENABLE = 0x80
MAP = 0x100
MAP_ENTRIES = 64

COUNTERS = (PARITY_ERRORS, SINGLE_ERRORS, DOUBLE_ERRORS, DISABLED_DROPS, ZERO_MASK_DROPS, DRAINED)
REGISTER_NAMES = {
    CONTROL: "CONTROL",
    WAIT_BOUND: "WAIT_BOUND",
    SOURCE_MASK: "SOURCE_MASK",
    DEAD_MASK: "DEAD_MASK",
    ECC_STATUS: "ECC_STATUS",
    PARITY_ERRORS: "PARITY_ERRORS",
    SINGLE_ERRORS: "SINGLE_ERRORS",
    DOUBLE_ERRORS: "DOUBLE_ERRORS",
    DISABLED_DROPS: "DISABLED_DROPS",
    ZERO_MASK_DROPS: "ZERO_MASK_DROPS",
    DRAINED: "DRAINED",
    PORT_ENABLE: "PORT_ENABLE",
}


def table_base(port):
    return 0x0000 if port == LOCAL else TABLE_SPAN * (port + 1)


def entry_address(port, index, upper=False):
    return table_base(port) + ENTRY_BYTES * index + (4 if upper else 0)


def window_base(port):
    return LOCAL_WINDOW if port == LOCAL else LINK_WINDOW + LINK_WINDOW_SPAN * port


def register_address(port, offset):
    return window_base(port) + offset


def map_address(port, reticle):
    return window_base(port) + MAP + 4 * reticle


class BusError(Exception):
    """Raised where the AHB-Lite slave answers ERROR."""


# Merge slots

def merge_sources(destination):
    if destination == LOCAL:
        return (0, 1, 2, 3)
    return tuple(port for port in range(4) if port != destination) + (LOCAL,)


def slot_of(destination, source):
    return merge_sources(destination).index(source)


# Spine stage

def event_stages(destination):
    # The local merge's arrival registers end the link buses, so local gets no spine register
    return 0 if destination == LOCAL else SPINE_STAGES


def credit_stages(destination):
    # The launch stage registers credit_in once more before it counts the pulse
    return SPINE_STAGES + CREDIT_INPUT_STAGES


def insert_edge(destination):
    return LAUNCH_EDGE + event_stages(destination) + 1


@dataclass(frozen=True)
class PairTiming:
    latency: int
    credit_loop: int


def pair_timing(source, destination):
    """Uncontended latency and credit loop of one source and destination pair, in cycles."""
    if source == destination:
        raise ValueError(f"{PORT_NAMES[source]} never sends to itself")

    # Insertion, then merge choice into the output register, then the output handshake
    latency = insert_edge(destination) + 2

    # Launch to insertion, pop, spine and credit_in registers, count update, next launch
    credit_loop = event_stages(destination) + 1 + 1 + credit_stages(destination) + 1 + 1
    return PairTiming(latency, credit_loop)


PAIRS = tuple((source, destination) for source in range(PORTS) for destination in range(PORTS)
              if source != destination)


# Mask forming

def steer(mask, map_entry, dead_mask):
    steering = (map_entry >> 5) & 1
    if steering and (mask & dead_mask):
        return (mask & ~dead_mask & ALL_PORTS) | (map_entry & 0x1F)
    return mask


@dataclass
class PortState:
    control: int = 0
    wait_bound: int = 0
    source_mask: int = 0
    dead_mask: int = 0
    ecc_status: int = 0
    staged_upper: int = 0
    counters: dict = field(default_factory=lambda: {offset: 0 for offset in COUNTERS})
    map: list = field(default_factory=lambda: [0] * MAP_ENTRIES)

    def count(self, offset, amount=1):
        self.counters[offset] = (self.counters[offset] + amount) & COUNTER_MASK


class Router:
    """Event-level model: tables, maps, registers and the forming of copies."""

    def __init__(self):
        self.tables = [dict() for _ in range(PORTS)]
        self.reset()

    def reset(self):
        self.ports = [PortState() for _ in range(PORTS)]
        self.port_enable = 0

    # Configuration access

    def write(self, address, value):
        port, offset, kind = self._decode(address)
        value &= 0xFFFF_FFFF
        state = self.ports[port] if port is not None else None
        if kind == "table":
            index = offset // ENTRY_BYTES
            if offset & 4:
                state.staged_upper = value
            else:
                raw = state.control & 1
                self.tables[port][index] = commit(state.staged_upper, value, raw)
        elif kind == "register":
            self._write_register(port, offset, value)

    def read(self, address):
        port, offset, kind = self._decode(address)
        if kind == "table":
            stored = self.tables[port].get(offset // ENTRY_BYTES)
            if stored is None:
                return None
            return (stored >> 32) if offset & 4 else (stored & 0xFFFF_FFFF)
        if kind == "status":
            return 1 if offset == 0 else 0
        return self._read_register(port, offset)

    def _decode(self, address):
        if address & 3 or not 0 <= address <= 0xFFFF:
            raise BusError(f"address {address:#06x} is not a word address")
        if address < LOCAL_WINDOW:
            block = address // TABLE_SPAN
            port = LOCAL if block == 0 else block - 1
            return port, address % TABLE_SPAN, "table"
        if LOCAL_WINDOW <= address < LOCAL_WINDOW + 0x100:
            return LOCAL, address - LOCAL_WINDOW, "register"
        if BLOCK_STATUS_WINDOW <= address < BLOCK_STATUS_WINDOW + 0x100:
            return None, address - BLOCK_STATUS_WINDOW, "status"
        if LINK_WINDOW <= address < LINK_WINDOW + 4 * LINK_WINDOW_SPAN:
            port = (address - LINK_WINDOW) // LINK_WINDOW_SPAN
            return port, (address - LINK_WINDOW) % LINK_WINDOW_SPAN, "register"
        raise BusError(f"address {address:#06x} is outside the map")

    def _write_register(self, port, offset, value):
        state = self.ports[port]
        link = port != LOCAL
        if offset == CONTROL:
            state.control = value & 1
        elif offset == WAIT_BOUND:
            state.wait_bound = value & 0xFF
        elif offset == SOURCE_MASK:
            state.source_mask = value & 0xF
        elif offset == DEAD_MASK and link:
            state.dead_mask = value & 0x1F
        elif offset == ECC_STATUS:
            state.ecc_status = 0
        elif offset in COUNTERS:
            state.counters[offset] = 0
        elif offset == PORT_ENABLE and not link:
            self.port_enable = value & ALL_PORTS
        elif link and MAP <= offset < MAP + 4 * MAP_ENTRIES:
            state.map[(offset - MAP) // 4] = value & 0x3F

    def _read_register(self, port, offset):
        state = self.ports[port]
        link = port != LOCAL
        if offset == CONTROL:
            return state.control
        if offset == WAIT_BOUND:
            return state.wait_bound
        if offset == SOURCE_MASK:
            return state.source_mask
        if offset == DEAD_MASK and link:
            return state.dead_mask
        if offset == ECC_STATUS:
            return state.ecc_status
        if offset in COUNTERS:
            return state.counters[offset]
        if offset == PORT_ENABLE and not link:
            return self.port_enable
        if link and MAP <= offset < MAP + 4 * MAP_ENTRIES:
            return state.map[(offset - MAP) // 4]
        return 0

    # Routing

    def route(self, port, event):
        """Return the copies of one accepted event as (destination, event) pairs."""
        state = self.ports[port]

        # Check parity
        if not parity_ok(event):
            state.count(PARITY_ERRORS)
            return []

        # Read and correct the entry
        index = event_neuron(event)
        stored = self.tables[port].get(index)
        if stored is None:
            raise LookupError(f"{PORT_NAMES[port]} entry {index} was never written")
        decoded = decode(stored)
        if decoded.outcome == SINGLE_ERROR:
            state.count(SINGLE_ERRORS)
        elif decoded.outcome == DOUBLE_ERROR:
            state.count(DOUBLE_ERRORS)

            # Keep the first double error until ECC_STATUS is cleared
            if not state.ecc_status & (1 << 16):
                state.ecc_status = (1 << 16) | index
            return []
        target, mask, delay = entry_fields(decoded.data)

        # Apply the map
        if port != LOCAL:
            mask = steer(mask, state.map[event_reticle(event)], state.dead_mask)

        # Clear the U-turn bit
        mask &= ~(1 << port) & ALL_PORTS
        if mask == 0:
            state.count(ZERO_MASK_DROPS)
            return []

        # Drop copies for disabled destinations
        disabled = mask & ~self.port_enable
        state.count(DISABLED_DROPS, bin(disabled).count("1"))
        mask &= self.port_enable

        # Form the copies
        copy = make_event(event_timestamp(event) + delay, target)
        return [(destination, copy) for destination in range(PORTS) if (mask >> destination) & 1]


# Merge rules

def insert_position(entries, event):
    for position, held in enumerate(entries):
        if event_earlier(event, held):
            return position
    return len(entries)


def inserted(entries, event):
    position = insert_position(entries, event)
    return entries[:position] + [event] + entries[position:]


def rule_one(heads, index):
    own = event_timestamp(heads[index])
    for other, head in enumerate(heads):
        if other == index or head is None:
            continue
        theirs = event_timestamp(head)
        if other > index and earlier(theirs, own):
            return False
        if other < index and not earlier(own, theirs):
            return False
    return True


def grants(heads):
    """Return the one-hot grant as a list of booleans, as the choice logic forms it."""
    first = [head is not None and rule_one(heads, index) for index, head in enumerate(heads)]
    if any(first):
        return first
    occupied = [index for index, head in enumerate(heads) if head is not None]
    return [bool(occupied) and index == occupied[0] for index in range(len(heads))]


def choose(heads):
    granted = grants(heads)
    return granted.index(True) if any(granted) else None


def release_ready(occupied, wait_counts, source_mask, wait_bound):
    for slot, held in enumerate(occupied):
        if (source_mask >> slot) & 1 and not held and wait_counts[slot] < wait_bound:
            return False
    return True


def next_wait_count(count, arrived, empty, merge_occupied):
    if arrived:
        return 0
    if empty and merge_occupied:
        return min(count + 1, WAIT_LIMIT)
    return count


@dataclass
class Step:
    issued: int = None
    released: int = None
    released_slot: int = None
    credits: tuple = ()
    drained: tuple = ()


class Merge:
    """One output merge, stepped once per rising edge of clk_router.

    An arrival passed to step() is the event that the merge's bus input shows
    before that edge, and it is inserted at the edge (E6 at a link, E5 at local).
    The release at an edge uses the state left by the edge before, and the
    output handshake at the next edge takes the oldest event of the output stage.
    """

    def __init__(self, depth=MERGE_DEPTH, slots=SLOTS, output_depth=OUTPUT_DEPTH,
                 wait_bound=0, source_mask=0, enabled=True):
        self.depth = depth
        self.slots = [[] for _ in range(slots)]
        self.wait_counts = [0] * slots
        self.output = []
        self.output_depth = output_depth
        self.wait_bound = wait_bound
        self.source_mask = source_mask
        self.enabled = enabled
        self.drained = 0
        self.cycle = 0

    def heads(self):
        return [entries[0] if entries else None for entries in self.slots]

    def occupied(self):
        return [bool(entries) for entries in self.slots]

    def can_release(self):
        occupied = self.occupied()
        return (self.enabled and any(occupied) and len(self.output) < self.output_depth
                and release_ready(occupied, self.wait_counts, self.source_mask, self.wait_bound))

    def step(self, arrivals=None, tx_ready=True):
        arrivals = arrivals or {}
        result = Step()
        occupied = self.occupied()
        merge_occupied = any(occupied)
        release = self.can_release()

        # Release or drain from the state before this edge
        if self.enabled:
            if tx_ready and self.output:
                result.issued = self.output.pop(0)
            if release:
                slot = choose(self.heads())
                result.released = self.slots[slot].pop(0)
                result.released_slot = slot
                result.credits = (slot,)
                self.output.append(result.released)
        else:
            popped = []
            for slot, entries in enumerate(self.slots):
                if entries:
                    popped.append((slot, entries.pop(0)))
            result.credits = tuple(slot for slot, _ in popped)

            # Count the cleared output stage too, so that every copy is issued or counted
            result.drained = tuple(self.output) + tuple(event for _, event in popped)
            self.drained = (self.drained + len(result.drained)) & COUNTER_MASK
            self.output = []

        # Update the wait counts
        for slot in range(len(self.slots)):
            self.wait_counts[slot] = next_wait_count(
                self.wait_counts[slot], slot in arrivals, not occupied[slot], merge_occupied)

        # Insert the arrivals after the pop
        for slot, event in arrivals.items():
            if len(self.slots[slot]) >= self.depth:
                raise OverflowError(f"slot {slot} is full at cycle {self.cycle}")
            self.slots[slot] = inserted(self.slots[slot], event)

        self.cycle += 1
        return result

    def held(self):
        return sum(len(entries) for entries in self.slots)


class Credits:
    """Credit counts of one source, one per destination."""

    def __init__(self, depth=MERGE_DEPTH, destinations=PORTS):
        self.counts = [depth] * destinations
        self.depth = depth

    def can_launch(self, mask):
        return all(self.counts[d] > 0 for d in range(len(self.counts)) if (mask >> d) & 1)

    def step(self, launch_mask=0, returned=()):
        # Decide the launch on the counts before this edge, then add the returns
        launched = bool(launch_mask) and self.can_launch(launch_mask)
        for destination in range(len(self.counts)):
            if launched and (launch_mask >> destination) & 1:
                self.counts[destination] -= 1
        for destination in returned:
            if self.counts[destination] >= self.depth:
                raise OverflowError(f"credit returned to a full count for destination {destination}")
            self.counts[destination] += 1
        return launched


class RegisterStages:
    """Registers between a source and a destination, loaded at every edge."""

    def __init__(self, stages=SPINE_STAGES, empty=None):
        self.empty = empty
        self.registers = [empty] * stages

    def step(self, incoming):
        # Return what the last register drove before this edge, then load every register
        if not self.registers:
            return incoming
        leaving = self.registers[-1]
        self.registers = [incoming] + self.registers[:-1]
        return leaving

    def contents(self):
        return [value for value in self.registers if value != self.empty]


class Pair:
    """One source feeding one destination merge through the spine, stepped per edge.

    An event offered to step() is accepted at that edge (E0) and launched at
    LAUNCH_EDGE or later, once the source holds a credit of the destination.
    A credit pulse passes the spine register and then the source's own
    credit_in register before the count takes it.
    """

    def __init__(self, source, destination, depth=MERGE_DEPTH):
        self.timing = pair_timing(source, destination)
        self.slot = slot_of(destination, source)
        self.depth = depth
        self.merge = Merge(depth=depth)
        self.credits = Credits(depth=depth, destinations=1)
        self.events = RegisterStages(event_stages(destination))
        self.returns = RegisterStages(credit_stages(destination), empty=())
        self.launched = None
        self.credit_pulses = ()
        self.waiting = []
        self.edge = 0
        self.accepted = {}
        self.launches = []
        self.issued = []
        self.blocked = []

    def step(self, event=None, tx_ready=True):
        edge = self.edge
        if event is not None:
            self.accepted[event] = edge
            self.waiting.append((edge + LAUNCH_EDGE, event))

        # Insert what the spine drove before this edge
        arriving = self.events.step(self.launched)
        arrivals = {} if arriving is None else {self.slot: arriving}
        result = self.merge.step(arrivals, tx_ready=tx_ready)
        if result.issued is not None:
            self.issued.append((edge, result.issued))

        # Pass the credit pulses through the spine and credit_in registers
        returned = self.returns.step(self.credit_pulses)
        self.credit_pulses = tuple(0 for slot in result.credits if slot == self.slot)

        # Launch the oldest looked-up event with the count from before this edge
        ready = bool(self.waiting) and self.waiting[0][0] <= edge
        launched = self.credits.step(launch_mask=1 if ready else 0, returned=returned)
        self.launched = None
        if launched:
            self.launched = self.waiting.pop(0)[1]
            self.launches.append(edge)
        elif ready:
            self.blocked.append(edge)

        self.edge += 1
        return result

    def credits_in_flight(self):
        return ((self.launched is not None) + len(self.events.contents()) + len(self.merge.slots[self.slot])
                + len(self.credit_pulses) + sum(len(pulses) for pulses in self.returns.contents()))

    def latencies(self):
        return [edge - self.accepted[event] for edge, event in self.issued]
