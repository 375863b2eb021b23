# Lane traffic builder

from collections import deque

from fxm_model import CLIENTS, LANES, SLOTS, TERMINATE_LENGTH, TYPE_IDLE, TYPE_ORDERED_SET, TYPE_START

TERMINATE_TYPE = {length: block_type for block_type, length in TERMINATE_LENGTH.items()}
PREAMBLE = bytes([0x55] * 6 + [0xD5])


def payload_value(payload):
    return int.from_bytes(bytes(payload), "little")


def data_block(payload):
    assert len(payload) == 8
    return payload_value(payload) << 2 | 0b01


def control_block(block_type, tail):
    assert len(tail) == 7
    return payload_value(bytes([block_type]) + bytes(tail)) << 2 | 0b10


def start_block():
    return control_block(TYPE_START, PREAMBLE)


def idle_block():
    return control_block(TYPE_IDLE, bytes(7))


def ordered_set_block():
    return control_block(TYPE_ORDERED_SET, bytes([0x00, 0x00, 0x01, 0x00, 0x00, 0x00, 0x00]))


def terminate_block(chunk, filler=b""):
    # Fill the bytes after the terminate with junk, which the design must not pass on
    tail = bytes(chunk) + bytes(filler)[: 7 - len(chunk)]
    tail = tail + bytes(7 - len(tail))
    return control_block(TERMINATE_TYPE[len(chunk)], tail)


def frame_blocks(frame, rng=None):
    blocks = [start_block()]
    whole = len(frame) // 8
    for index in range(whole):
        blocks.append(data_block(frame[8 * index: 8 * index + 8]))
    filler = bytes(rng.randrange(1, 256) for _ in range(7)) if rng else b""
    blocks.append(terminate_block(frame[8 * whole:], filler))
    return blocks


def ethernet_frame(rng, length, ethertype=0x0800, tags=()):
    """Build a frame of length bytes: addresses, then (tpid, tci) tags, then the ethertype."""
    header = bytes(rng.randrange(256) for _ in range(12))
    for tpid, tci in tags:
        header += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    header += ethertype.to_bytes(2, "big")
    body = bytes(rng.randrange(256) for _ in range(max(0, length - len(header))))
    return (header + body)[:length]


def calendar_entry(client):
    if client is None:
        return 0
    return 0x100 | client


def spread_calendar(slot_counts, offset=0):
    """Place each client's slots evenly over the 40 slots, largest clients first."""
    slots = [None] * SLOTS
    order = sorted(slot_counts.items(), key=lambda item: (-item[1], item[0]))
    for client, count in order:
        for index in range(count):
            slot = (offset + (index * SLOTS) // count) % SLOTS
            while slots[slot] is not None:
                slot = (slot + 1) % SLOTS
            slots[slot] = client
    return slots


def client_slot_counts(slot_clients):
    counts = {}
    for client in slot_clients:
        if client is not None and client < CLIENTS:
            counts[client] = counts.get(client, 0) + 1
    return counts


def always_valid(cycle, lane):
    return "valid"


class PartitionTraffic:
    """Feed client block queues into lanes through a calendar, as the PCS would."""

    def __init__(self, rng, calendar_a, calendar_b=None, first_slot=0, lane_pattern=always_valid):
        self.rng = rng
        self.calendars = [list(calendar_a), list(calendar_b) if calendar_b else list(calendar_a)]
        self.switch_pending = calendar_b is not None
        self.copy = 0
        self.slot = first_slot
        self.lane_pattern = lane_pattern
        self.queues = {client: deque() for client in range(CLIENTS)}
        self.sent = {client: [] for client in range(CLIENTS)}
        self.cycle = 0

    def send(self, client, blocks):
        self.queues[client].extend(blocks)

    def idle(self, client, count):
        self.send(client, [idle_block()] * count)

    def frame(self, client, frame):
        self.send(client, frame_blocks(frame, self.rng))

    def filler_block(self):
        return data_block(bytes(self.rng.randrange(256) for _ in range(8)))

    @property
    def done(self):
        if self.switch_pending:
            return False
        present = set(client for client in self.calendars[self.copy] if client is not None)
        return all(not self.queues[client] for client in present if client < CLIENTS)

    def next_cycle(self):
        lanes = []
        for lane in range(LANES):
            kind = self.lane_pattern(self.cycle, lane)
            if kind == "invalid":
                lanes.append((0, 0, 0))
                continue
            if kind == "junk":
                lanes.append((1, self.rng.randrange(SLOTS, 64), self.filler_block()))
                continue

            slot = self.slot
            self.slot = (self.slot + 1) % SLOTS

            # Switch copies at the first slot 0
            if slot == 0 and self.switch_pending:
                self.copy = 1
                self.switch_pending = False

            client = self.calendars[self.copy][slot]
            if client is None or client >= CLIENTS:
                block = self.filler_block()
            elif self.queues[client]:
                block = self.queues[client].popleft()
                self.sent[client].append(block)
            else:
                block = idle_block()
            lanes.append((1, slot, block))

        self.cycle += 1
        return lanes
