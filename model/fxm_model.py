# Sungari-FXM transaction-level model

from dataclasses import dataclass, field

CLIENTS = 16
PARTITIONS = 4
LANES = 4
SLOTS = 40
ROWS = 128
BANKS = 8
WORDS_PER_ROW = 8
BEAT_BYTES = 64
FREE_ROW_MARGIN = 4
TABLE_ROWS = 256

TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_ORDERED_SET = 0x4B
TERMINATE_LENGTH = {0x87: 0, 0x99: 1, 0xAA: 2, 0xB4: 3, 0xCC: 4, 0xD2: 5, 0xE1: 6, 0xFF: 7}

ETHERTYPE_CTAG = 0x8100
ETHERTYPE_STAG = 0x88A8

POLY_H1 = 0x07
POLY_H2 = 0x1D

MEMORY_BUCKET_LOW = 0
MEMORY_BUCKET_HIGH = 1
MEMORY_OVERFLOW = 2
MEMORY_NONE = 3

# partition register map
ADDRESS_CAL_A = 0x000
ADDRESS_CAL_B = 0x040
ADDRESS_CAL_CTRL = 0x080
ADDRESS_REGION = 0x100
ADDRESS_DROP_COUNT = 0x200
ADDRESS_ERROR_COUNT = 0x201

# top register map
ADDRESS_TABLE_DATA = 0x4000
ADDRESS_TABLE_WRITE = 0x4004
ADDRESS_TABLE_CLEAR = 0x4005
ADDRESS_SENSOR = 0x4008

MASK32 = 0xFFFFFFFF


def decode_block(block):
    sync = block & 0x3
    payload = [(block >> (2 + 8 * k)) & 0xFF for k in range(8)]

    if sync == 0b01:
        return "data", bytes(payload)
    if sync != 0b10:
        return "error", b""

    block_type = payload[0]
    if block_type == TYPE_IDLE:
        if any(payload[1:]):
            return "error", b""
        return "idle", b""
    if block_type == TYPE_START:
        return "start", b""
    if block_type == TYPE_ORDERED_SET:
        return "ordered_set", b""
    if block_type in TERMINATE_LENGTH:
        length = TERMINATE_LENGTH[block_type]
        return "terminate", bytes(payload[1:1 + length])
    return "error", b""


def parse_tags(data, count):
    tags = 0
    outer_vid = 0
    inner_vid = 0

    # Check the outer tag
    outer_type = data[12] << 8 | data[13]
    if count >= 16 and outer_type in (ETHERTYPE_CTAG, ETHERTYPE_STAG):
        tags |= 1
        outer_vid = (data[14] & 0xF) << 8 | data[15]

        # Check the inner tag
        inner_type = data[16] << 8 | data[17]
        if count >= 20 and inner_type == ETHERTYPE_CTAG:
            tags |= 2
            inner_vid = (data[18] & 0xF) << 8 | data[19]

    return tags, outer_vid, inner_vid


def crc8(value, width, poly):
    crc = 0
    for position in range(width - 1, -1, -1):
        bit = (value >> position) & 1
        feedback = (crc >> 7) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= poly
    return crc


def lookup_key(tags, group, client, outer_vid, inner_vid):
    return tags << 31 | group << 29 | client << 24 | outer_vid << 12 | inner_vid


def key_fields(key):
    return {
        "tags": (key >> 31) & 0x3,
        "group": (key >> 29) & 0x3,
        "client": (key >> 24) & 0x1F,
        "outer_vid": (key >> 12) & 0xFFF,
        "inner_vid": key & 0xFFF,
    }


def hash_rows(key):
    return crc8(key, 33, POLY_H1), crc8(key, 33, POLY_H2)


def table_entry(subif, tags, group, client, outer_vid, inner_vid, valid=True):
    entry = subif & 0xFFFF
    entry |= (inner_vid & 0xFFF) << 16
    entry |= (outer_vid & 0xFFF) << 28
    entry |= (client & 0x1F) << 40
    entry |= (group & 0x3) << 45
    entry |= (tags & 0x3) << 47
    if valid:
        entry |= 1 << 63
    return entry


def entry_matches(entry, key):
    fields = key_fields(key)
    return (
        (entry >> 63) & 1 == 1
        and (entry >> 16) & 0xFFF == fields["inner_vid"]
        and (entry >> 28) & 0xFFF == fields["outer_vid"]
        and (entry >> 40) & 0x1F == fields["client"]
        and (entry >> 45) & 0x3 == fields["group"]
        and (entry >> 47) & 0x3 == fields["tags"]
    )


def search_table(memories, key):
    """Return (hit, subif, position) with position 0..5 in search order, or -1."""
    bucket_row, overflow_row = hash_rows(key)
    rows = (
        memories[MEMORY_BUCKET_LOW][bucket_row],
        memories[MEMORY_BUCKET_HIGH][bucket_row],
        memories[MEMORY_OVERFLOW][overflow_row],
    )

    position = 0
    for row in rows:
        for half in range(2):
            entry = (row >> (64 * half)) & ((1 << 64) - 1)
            if entry_matches(entry, key):
                return True, entry & 0xFFFF, position
            position += 1

    return False, 0, -1


@dataclass
class Beat:
    group: int
    client: int
    start: bool
    end: bool
    error: bool
    count: int
    data: bytes
    tags: int = 0
    outer_vid: int = 0
    inner_vid: int = 0

    @property
    def bytes_field(self):
        return self.count % BEAT_BYTES


@dataclass
class Meta:
    group: int
    client: int
    hit: bool
    subif: int


@dataclass
class Row:
    number: int
    start_bank: int
    first: bool
    opened: int
    words: list = field(default_factory=list)


@dataclass
class ClientState:
    in_packet: bool = False
    dropping: bool = False
    first_row: bool = False
    row: Row = None
    row_index: int = 0
    bank: int = 0
    held_rows: list = field(default_factory=list)


class Partition:
    def __init__(self, group, clients=CLIENTS, read_latency=0):
        self.group = group
        self.client_count = clients
        self.read_latency = read_latency

        self.calendar = [[0] * SLOTS, [0] * SLOTS]
        self.active_copy = 0
        self.next_copy = 0
        self.switch_pending = False

        self.region_base = [0] * clients
        self.region_count = [0] * clients
        self.drop_count = 0
        self.error_count = 0

        self.clients = [ClientState() for _ in range(clients)]
        self.cycle_number = 0
        self.new_beats = []

    # register access

    def write(self, address, data):
        if address < ADDRESS_CAL_A + SLOTS:
            self.calendar[0][address - ADDRESS_CAL_A] = data & 0x11F
        elif ADDRESS_CAL_B <= address < ADDRESS_CAL_B + SLOTS:
            self.calendar[1][address - ADDRESS_CAL_B] = data & 0x11F
        elif address == ADDRESS_CAL_CTRL:
            self.next_copy = data & 1
            self.switch_pending = True
        elif ADDRESS_REGION <= address < ADDRESS_REGION + self.client_count:
            client = address - ADDRESS_REGION
            self.region_base[client] = data & 0x7F
            self.region_count[client] = (data >> 8) & 0xFF
            self._flush(client)

    def read(self, address):
        if address < ADDRESS_CAL_A + SLOTS:
            return self.calendar[0][address - ADDRESS_CAL_A]
        if ADDRESS_CAL_B <= address < ADDRESS_CAL_B + SLOTS:
            return self.calendar[1][address - ADDRESS_CAL_B]
        if address == ADDRESS_CAL_CTRL:
            return self.active_copy | int(self.switch_pending) << 1 | self.next_copy << 2
        if ADDRESS_REGION <= address < ADDRESS_REGION + self.client_count:
            client = address - ADDRESS_REGION
            return self.region_base[client] | self.region_count[client] << 8
        if address == ADDRESS_DROP_COUNT:
            return self.drop_count
        if address == ADDRESS_ERROR_COUNT:
            return self.error_count
        return 0

    # traffic

    def run_cycle(self, lanes):
        """Take one cycle of (valid, slot, block) per lane and return the beats it completes."""
        self.new_beats = []

        # Find the switch lane
        switch_lane = None
        if self.switch_pending:
            for lane, (valid, slot, _) in enumerate(lanes):
                if valid and slot == 0:
                    switch_lane = lane
                    break

        # Decode lanes in arrival order
        for lane, (valid, slot, block) in enumerate(lanes):
            if not valid or slot >= SLOTS:
                continue
            copy = self.active_copy
            if switch_lane is not None and lane >= switch_lane:
                copy = self.next_copy
            entry = self.calendar[copy][slot]
            client = entry & 0x1F
            if not entry & 0x100 or client >= self.client_count:
                continue
            kind, payload = decode_block(block)
            self._client_block(client, kind, payload)

        # Complete the switch
        if switch_lane is not None:
            self.active_copy = self.next_copy
            self.switch_pending = False
            self._close_absent_clients()

        self.cycle_number += 1
        return self.new_beats

    def present_clients(self, copy):
        present = set()
        for entry in self.calendar[copy]:
            if entry & 0x100 and (entry & 0x1F) < self.client_count:
                present.add(entry & 0x1F)
        return present

    def _close_absent_clients(self):
        present = self.present_clients(self.active_copy)
        for client in range(self.client_count):
            if client in present:
                continue
            state = self.clients[client]
            if state.in_packet and not state.dropping:
                self._abnormal_end(client)
            state.in_packet = False
            state.dropping = False

    # per-client row rules

    def _client_block(self, client, kind, payload):
        state = self.clients[client]

        if kind == "data":
            self._data(client, payload)
        elif kind == "terminate":
            self._terminate(client, payload)
        elif kind == "start":
            if state.in_packet and not state.dropping:
                self._abnormal_end(client)
            state.in_packet = True
            state.dropping = False
            state.first_row = True
        else:
            if state.in_packet and not state.dropping:
                self._abnormal_end(client)
            state.in_packet = False
            state.dropping = False

    def _data(self, client, payload):
        state = self.clients[client]
        if not state.in_packet or state.dropping:
            return

        # Open a row when none is open or the pending one is full
        if state.row is None or len(state.row.words) == WORDS_PER_ROW:
            if not self._has_room(client):
                self._drop(client)
                return
            if state.row is not None:
                self._complete_row(client, end=False, error=False, count=BEAT_BYTES)
            self._open_row(client)

        self._write_word(client, payload)

    def _terminate(self, client, payload):
        state = self.clients[client]
        if not state.in_packet:
            return
        if state.dropping:
            state.in_packet = False
            state.dropping = False
            return

        length = len(payload)
        words = 0 if state.row is None else len(state.row.words)

        if words == WORDS_PER_ROW and length == 0:
            self._complete_row(client, end=True, error=False, count=BEAT_BYTES)
        elif words == WORDS_PER_ROW or (words == 0 and length > 0):
            if self._has_room(client):
                if words == WORDS_PER_ROW:
                    self._complete_row(client, end=False, error=False, count=BEAT_BYTES)
                self._open_row(client)
                self._write_word(client, payload)
                self._complete_row(client, end=True, error=False, count=length)
            else:
                self._drop(client)
        elif words == 0:
            # Count a packet without client bytes as an abnormal end
            self._abnormal_end(client)
        else:
            if length > 0:
                self._write_word(client, payload)
            self._complete_row(client, end=True, error=False, count=8 * words + length)

        state.in_packet = False
        state.dropping = False

    def _abnormal_end(self, client):
        state = self.clients[client]
        if state.row is not None:
            count = 8 * len(state.row.words)
            self._complete_row(client, end=True, error=True, count=count)
        self.error_count = (self.error_count + 1) & MASK32

    def _drop(self, client):
        state = self.clients[client]
        if state.row is not None:
            count = 8 * len(state.row.words)
            self._complete_row(client, end=True, error=True, count=count)
        state.dropping = True
        self.drop_count = (self.drop_count + 1) & MASK32

    # rows and banks

    def _rows_in_use(self, client):
        state = self.clients[client]
        now = self.cycle_number

        # Drop rows the reader has already taken
        state.held_rows = [(opened, freed) for opened, freed in state.held_rows if freed >= now]

        in_use = sum(1 for opened, _ in state.held_rows if opened < now)
        if state.row is not None and state.row.opened < now:
            in_use += 1
        return in_use

    def _has_room(self, client):
        free = self.region_count[client] - self._rows_in_use(client)
        return free >= FREE_ROW_MARGIN

    def _open_row(self, client):
        state = self.clients[client]
        base = self.region_base[client]
        number = (base + state.row_index) % ROWS
        state.row_index = (state.row_index + 1) % max(self.region_count[client], 1)
        state.row = Row(number=number, start_bank=state.bank, first=state.first_row,
                        opened=self.cycle_number)
        state.first_row = False

    def _write_word(self, client, payload):
        state = self.clients[client]
        state.row.words.append(payload + bytes(8 - len(payload)))
        state.bank = (state.bank + 1) % BANKS

    def _complete_row(self, client, end, error, count):
        state = self.clients[client]
        row = state.row
        state.row = None
        state.held_rows.append((row.opened, self.cycle_number + self.read_latency))

        # Zero the bytes beyond the count
        data = b"".join(row.words)[:count]
        data = data + bytes(BEAT_BYTES - len(data))

        beat = Beat(group=self.group, client=client, start=row.first, end=end, error=error,
                    count=count, data=data)
        if row.first:
            beat.tags, beat.outer_vid, beat.inner_vid = parse_tags(data, count)
        self.new_beats.append(beat)

    def _flush(self, client):
        state = self.clients[client]
        if state.in_packet:
            state.dropping = True
        state.row = None
        state.row_index = 0
        state.bank = 0
        state.held_rows = []


class Top:
    def __init__(self, clients=CLIENTS, read_latency=0):
        self.partitions = [Partition(group, clients, read_latency) for group in range(PARTITIONS)]
        self.memories = [[0] * TABLE_ROWS for _ in range(3)]
        self.staging = [0] * 4
        self.table_command = 0
        self.beats = []
        self.metas = []

    def write(self, address, data):
        data &= MASK32
        if address < 0x4000:
            partition = (address >> 12) & 0x3
            self.partitions[partition].write(address & 0xFFF, data)
        elif ADDRESS_TABLE_DATA <= address < ADDRESS_TABLE_DATA + 4:
            self.staging[address - ADDRESS_TABLE_DATA] = data
        elif address == ADDRESS_TABLE_WRITE:
            self.table_command = data & 0x3FF
            self._table_write(data & 0xFF, (data >> 8) & 0x3)
        elif address == ADDRESS_TABLE_CLEAR:
            self.memories = [[0] * TABLE_ROWS for _ in range(3)]

    def read(self, address):
        if address < 0x4000:
            partition = (address >> 12) & 0x3
            return self.partitions[partition].read(address & 0xFFF)
        if ADDRESS_TABLE_DATA <= address < ADDRESS_TABLE_DATA + 4:
            return self.staging[address - ADDRESS_TABLE_DATA]
        if address == ADDRESS_TABLE_WRITE:
            return self.table_command
        if address == ADDRESS_SENSOR:
            raise ValueError("the model has no sensor")
        return 0

    def _table_write(self, row, memory):
        if memory == MEMORY_NONE:
            return
        value = 0
        for index, word in enumerate(self.staging):
            value |= word << (32 * index)
        self.memories[memory][row] = value

    def run_cycle(self, lanes_per_partition):
        """Take per partition a list of four (valid, slot, block) and return the new beats."""
        new_beats = []
        for partition, lanes in zip(self.partitions, lanes_per_partition):
            new_beats.extend(partition.run_cycle(lanes))

        # Look up every start beat
        for beat in new_beats:
            self.beats.append(beat)
            if beat.start:
                key = lookup_key(beat.tags, beat.group, beat.client, beat.outer_vid, beat.inner_vid)
                hit, subif, _ = search_table(self.memories, key)
                self.metas.append(Meta(beat.group, beat.client, hit, subif))

        return new_beats
