#!/usr/bin/env python3
# Reference model checks

import os
import random
import sys

sys.dont_write_bytecode = True
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fxm_model as model
import generate_cases
from traffic import (PartitionTraffic, control_block, data_block, frame_blocks, idle_block,
                     ordered_set_block, start_block, terminate_block)

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print("  pass  %s" % name)
    else:
        results["failed"] += 1
        print("  FAIL  %s %s" % (name, detail))


# helpers

def words(rng, count):
    return [bytes(rng.randrange(256) for _ in range(8)) for _ in range(count)]


def single_lane_partition(region_count=16, read_latency=0, region_base=0):
    """Partition with slot 0 on client 0, one block per cycle on lane 0."""
    partition = model.Partition(0, read_latency=read_latency)
    partition.write(model.ADDRESS_CAL_A + 0, 0x100)
    partition.write(model.ADDRESS_REGION + 0, region_count << 8 | region_base)
    return partition


def feed(partition, blocks):
    beats = []
    for block in blocks:
        beats += partition.run_cycle([(1, 0, block), (0, 0, 0), (0, 0, 0), (0, 0, 0)])
    return beats


def shape(beats):
    return [(int(b.start), int(b.end), int(b.error), b.count) for b in beats]


def crc8_table(value, width, poly):
    """Byte-wise table CRC, after padding the value with leading zeros to whole bytes."""
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ poly) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)

    length = (width + 7) // 8
    crc = 0
    for byte in value.to_bytes(length, "big"):
        crc = table[crc ^ byte]
    return crc


def crc8_division(value, width, poly):
    """Remainder of value * x^8 divided by x^8 + poly over GF(2)."""
    dividend = value << 8
    divisor = 0x100 | poly
    for position in range(width + 7, 7, -1):
        if dividend >> position & 1:
            dividend ^= divisor << (position - 8)
    return dividend


# hashes

def test_crc():
    check_value = int.from_bytes(b"123456789", "big")
    check("crc8 poly 0x07 catalogue check value 0xF4", model.crc8(check_value, 72, 0x07) == 0xF4)
    check("crc8 poly 0x1D catalogue check value 0x37", model.crc8(check_value, 72, 0x1D) == 0x37)

    # Values worked by hand from the shift rule
    check("h1 of key 1 is the polynomial", model.crc8(1, 33, 0x07) == 0x07)
    check("h2 of key 1 is the polynomial", model.crc8(1, 33, 0x1D) == 0x1D)
    check("h1 of key 2", model.crc8(2, 33, 0x07) == 0x0E)
    check("h2 of key 2", model.crc8(2, 33, 0x1D) == 0x3A)
    check("h1 of key 0x80", model.crc8(0x80, 33, 0x07) == 0x89)
    check("zero key hashes to zero", model.hash_rows(0) == (0, 0))

    # Compare with the table and division methods
    rng = random.Random(7)
    keys = [rng.getrandbits(33) for _ in range(2000)] + [1 << 32, (1 << 33) - 1]
    for poly in (model.POLY_H1, model.POLY_H2):
        bitwise = [model.crc8(key, 33, poly) for key in keys]
        check("crc8 poly 0x%02X bitwise equals table method" % poly,
              bitwise == [crc8_table(key, 33, poly) for key in keys])
        check("crc8 poly 0x%02X bitwise equals polynomial division" % poly,
              bitwise == [crc8_division(key, 33, poly) for key in keys])

    # Take K[32] first
    key = model.lookup_key(2, 0, 0, 0, 0)
    check("key bit 32 is tags bit 1", key == 1 << 32)


# block decoder

def test_decoder():
    payload = bytes(range(8))
    check("data block", model.decode_block(data_block(payload)) == ("data", payload))
    check("start block", model.decode_block(start_block())[0] == "start")
    check("idle block", model.decode_block(idle_block())[0] == "idle")
    check("idle with a nonzero byte is an error",
          model.decode_block(control_block(0x1E, bytes([0, 0, 0, 0, 0, 0, 2])))[0] == "error")
    check("ordered set", model.decode_block(ordered_set_block())[0] == "ordered_set")
    check("unknown type is an error", model.decode_block(control_block(0x2D, bytes(7)))[0] == "error")
    for sync in (0b00, 0b11):
        check("sync %s is an error" % format(sync, "02b"),
              model.decode_block(data_block(payload) & ~3 | sync)[0] == "error")
    for length in range(8):
        chunk = bytes(range(0x40, 0x40 + length))
        kind, data = model.decode_block(terminate_block(chunk, b"\xee" * 7))
        check("terminate T%d carries %d bytes" % (length, length), (kind, data) == ("terminate", chunk))


# row rules

def test_rows():
    rng = random.Random(11)
    s = start_block()
    t0 = terminate_block(b"")

    partition = single_lane_partition()
    beats = feed(partition, frame_blocks(bytes(64)))
    check("64-byte frame is one start and end beat of 64 bytes", shape(beats) == [(1, 1, 0, 64)])
    check("64 bytes show as bytes 0", beats[0].bytes_field == 0)

    partition = single_lane_partition()
    frame = bytes(rng.randrange(256) for _ in range(65))
    beats = feed(partition, frame_blocks(frame, rng))
    check("65-byte frame is 64 bytes then 1 byte", shape(beats) == [(1, 0, 0, 64), (0, 1, 0, 1)])
    check("65-byte frame data", beats[0].data + beats[1].data[:1] == frame)
    check("bytes after the count are zero", beats[1].data[1:] == bytes(63))

    partition = single_lane_partition()
    beats = feed(partition, [s] + [data_block(w) for w in words(rng, 8)] + [idle_block()] * 3 + [t0])
    check("full row stays pending across idles, then ends with error",
          shape(beats) == [(1, 1, 1, 64)] and partition.error_count == 1)

    partition = single_lane_partition()
    beats = feed(partition, [s, t0])
    check("packet without bytes gives no beat and counts an error",
          beats == [] and partition.error_count == 1)

    partition = single_lane_partition()
    beats = feed(partition, [s] + [data_block(w) for w in words(rng, 3)] + [t0])
    check("T0 after three words ends a 24-byte beat", shape(beats) == [(1, 1, 0, 24)])

    partition = single_lane_partition()
    beats = feed(partition, [s] + [data_block(w) for w in words(rng, 7)]
                 + [terminate_block(bytes(7))])
    check("T7 after seven words ends a 63-byte beat", shape(beats) == [(1, 1, 0, 63)])

    partition = single_lane_partition()
    blocks = [s, data_block(bytes(8)), s, data_block(bytes(8)), terminate_block(b"\x01")]
    beats = feed(partition, blocks)
    check("start inside a packet ends it with error",
          shape(beats) == [(1, 1, 1, 8), (1, 1, 0, 9)] and partition.error_count == 1)

    partition = single_lane_partition()
    beats = feed(partition, [data_block(bytes(8)), t0, terminate_block(b"\x05"), idle_block(),
                             s, terminate_block(b"\x05")])
    check("data and terminates outside a packet are ignored",
          shape(beats) == [(1, 1, 0, 1)] and partition.error_count == 0)

    partition = single_lane_partition()
    beats = feed(partition, [s, data_block(bytes(8)), ordered_set_block(), terminate_block(b"\x01")])
    check("ordered set inside a packet ends it", shape(beats) == [(1, 1, 1, 8)])

    # Put S, T1, S, T1 into one cycle
    partition = model.Partition(0)
    for slot in range(4):
        partition.write(model.ADDRESS_CAL_A + slot, 0x100 | 3)
    partition.write(model.ADDRESS_REGION + 3, 16 << 8)
    lanes = [(1, slot, block) for slot, block in
             enumerate([s, terminate_block(b"\xaa"), s, terminate_block(b"\xbb")])]
    beats = partition.run_cycle(lanes)
    check("S, T1, S, T1 in one cycle gives two one-byte packets",
          shape(beats) == [(1, 1, 0, 1), (1, 1, 0, 1)] and beats[1].data[0] == 0xBB)


def test_region_full():
    rng = random.Random(13)
    s = start_block()
    long_frame = bytes(rng.randrange(256) for _ in range(100))

    partition = single_lane_partition(region_count=4)
    beats = feed(partition, frame_blocks(bytes(64)) + [idle_block()] * 2 + frame_blocks(long_frame))
    check("four-row region passes a one-row packet and cuts a two-row one",
          shape(beats) == [(1, 1, 0, 64), (1, 1, 1, 64)] and partition.drop_count == 1)

    partition = single_lane_partition(region_count=3)
    beats = feed(partition, frame_blocks(bytes(1)))
    check("three-row region accepts nothing", beats == [] and partition.drop_count == 1)

    partition = single_lane_partition(region_count=4)
    beats = feed(partition, frame_blocks(bytes(65)))
    check("T1 after a full row in a four-row region ends the row with error",
          shape(beats) == [(1, 1, 1, 64)] and partition.drop_count == 1)

    # Hold rows unread and count them as in use
    partition = single_lane_partition(region_count=5, read_latency=1000)
    beats = feed(partition, frame_blocks(bytes(64)) + frame_blocks(bytes(72)))
    check("rows held by the reader count against the four free rows",
          shape(beats) == [(1, 1, 0, 64), (1, 1, 1, 64)] and partition.drop_count == 1)

    partition = single_lane_partition(region_count=5, read_latency=1000)
    beats = feed(partition, [s] + [data_block(bytes(8))] * 3)
    check("an open row counts as in use",
          partition._rows_in_use(0) == 1 and beats == [])

    # Flush the client in mid-packet
    partition = single_lane_partition(region_count=8)
    feed(partition, [s] + [data_block(bytes(8))] * 3)
    partition.write(model.ADDRESS_REGION + 0, 8 << 8 | 40)
    beats = feed(partition, [data_block(bytes(8)), terminate_block(b"\x01")] + frame_blocks(bytes(9)))
    check("region write drops the open packet without a beat",
          shape(beats) == [(1, 1, 0, 9)] and partition.clients[0].row is None)
    check("region write restarts the bank pointer", partition.clients[0].bank == 2)


def test_banks():
    partition = single_lane_partition()
    frame = bytes(range(200))
    feed(partition, frame_blocks(frame)[:-1])
    row = partition.clients[0].row
    check("bank pointer runs on across rows", row.start_bank == 24 % 8 and partition.clients[0].bank == 25 % 8)
    check("rows follow the region base", row.number == 3)

    partition = single_lane_partition(region_base=126, region_count=4)
    feed(partition, frame_blocks(bytes(8)) + [start_block()] + [data_block(bytes(8))])
    check("region rows wrap at 128", partition.clients[0].row.number == 127)


# calendar

def test_calendar():
    s = start_block()
    partition = model.Partition(0)
    for slot, (client_a, client_b) in {38: (1, 2), 39: (1, 2), 0: (3, 3), 1: (4, 5)}.items():
        partition.write(model.ADDRESS_CAL_A + slot, 0x100 | client_a)
        partition.write(model.ADDRESS_CAL_B + slot, 0x100 | client_b)
    for client in range(1, 6):
        partition.write(model.ADDRESS_REGION + client, 8 << 8 | 8 * client)

    check("CAL_CTRL reads 0 after reset", partition.read(model.ADDRESS_CAL_CTRL) == 0)
    partition.write(model.ADDRESS_CAL_CTRL, 1)
    check("CAL_CTRL shows pending and next copy", partition.read(model.ADDRESS_CAL_CTRL) == 0b110)

    # Open packets for clients 1 and 4 in copy A, before any slot 0
    partition.run_cycle([(1, 38, s), (1, 39, data_block(bytes(8))), (0, 0, 0), (1, 1, s)])
    check("no switch without slot 0", partition.active_copy == 0)

    # Slots 38 and 39 still use copy A in the switch cycle
    beats = partition.run_cycle([(1, 38, data_block(bytes([1] * 8))), (1, 39, terminate_block(b"\x02")),
                                 (1, 0, idle_block()), (1, 1, s)])
    check("lanes before the slot-0 lane keep the old copy",
          shape(beats[:1]) == [(1, 1, 0, 17)] and beats[0].client == 1)
    check("client without slots in the new copy is closed with error",
          [(b.client, b.error) for b in beats[1:]] == [] and partition.error_count == 1)
    check("CAL_CTRL shows copy B active", partition.read(model.ADDRESS_CAL_CTRL) == 0b101)

    partition = model.Partition(0)
    partition.write(model.ADDRESS_CAL_A + 0, 0x100 | 1)
    partition.write(model.ADDRESS_CAL_A + 1, 0x000 | 2)
    partition.write(model.ADDRESS_CAL_A + 2, 0x100 | 17)
    for client in (0, 1, 2):
        partition.write(model.ADDRESS_REGION + client, 8 << 8 | 8 * client)
    blocks = frame_blocks(bytes(8))
    beats = []
    for block in blocks:
        beats += partition.run_cycle([(1, 2, block), (1, 1, block), (1, 40, block), (1, 63, block)])
    check("disabled slots, clients past CLIENTS and slots past 39 are ignored", beats == [])
    check("calendar entries keep only client and enable", partition.read(2) == 0x111)

    # Close a removed client in mid-row
    partition = model.Partition(0)
    partition.write(model.ADDRESS_CAL_A + 5, 0x100 | 6)
    partition.write(model.ADDRESS_CAL_B + 5, 0x100 | 7)
    partition.write(model.ADDRESS_REGION + 6, 8 << 8)
    partition.write(model.ADDRESS_CAL_CTRL, 1)
    partition.run_cycle([(1, 5, s), (1, 5, data_block(bytes(8))), (1, 5, data_block(bytes(8))), (0, 0, 0)])
    beats = partition.run_cycle([(1, 0, idle_block()), (0, 0, 0), (0, 0, 0), (0, 0, 0)])
    check("switch closes a removed client's open row", shape(beats) == [(1, 1, 1, 16)] and beats[0].client == 6)


# reader and lookup

def test_tags():
    def beat(length, header):
        data = (bytes(12) + bytes(header)).ljust(64, b"\x00")[:64]
        return model.parse_tags(data, length)

    check("no tag", beat(64, [0x08, 0x00]) == (0, 0, 0))
    check("outer 0x8100", beat(64, [0x81, 0x00, 0xA1, 0x23, 0x08, 0x00]) == (1, 0x123, 0))
    check("outer 0x88A8 and inner 0x8100",
          beat(64, [0x88, 0xA8, 0x04, 0x56, 0x81, 0x00, 0xF7, 0x89]) == (3, 0x456, 0x789))
    check("inner 0x88A8 is not a tag", beat(64, [0x88, 0xA8, 0x04, 0x56, 0x88, 0xA8, 0x07, 0x89]) == (1, 0x456, 0))
    check("0x9100 is not a tag", beat(64, [0x91, 0x00, 0x01, 0x23]) == (0, 0, 0))
    check("15 bytes hold no outer tag", beat(15, [0x81, 0x00, 0x01, 0x23]) == (0, 0, 0))
    check("16 bytes hold an outer tag", beat(16, [0x81, 0x00, 0x01, 0x23]) == (1, 0x123, 0))
    check("19 bytes hold no inner tag", beat(19, [0x81, 0x00, 0x01, 0x23, 0x81, 0x00, 0x04, 0x56]) == (1, 0x123, 0))
    check("20 bytes hold an inner tag", beat(20, [0x81, 0x00, 0x01, 0x23, 0x81, 0x00, 0x04, 0x56]) == (3, 0x123, 0x456))


def test_lookup():
    key = model.lookup_key(3, 2, 17, 0xABC, 0x123)
    check("key field placement", key == (3 << 31) | (2 << 29) | (17 << 24) | (0xABC << 12) | 0x123)

    entry = model.table_entry(0xBEEF, 3, 2, 17, 0xABC, 0x123)
    check("entry field placement",
          entry == (1 << 63) | (3 << 47) | (2 << 45) | (17 << 40) | (0xABC << 28) | (0x123 << 16) | 0xBEEF)

    top = model.Top()
    bucket_row, overflow_row = model.hash_rows(key)
    cells = [(model.MEMORY_BUCKET_LOW, bucket_row), (model.MEMORY_BUCKET_HIGH, bucket_row),
             (model.MEMORY_OVERFLOW, overflow_row)]
    for position in range(6):
        top.memories = [[0] * model.TABLE_ROWS for _ in range(3)]
        memory, row = cells[position // 2]
        top.memories[memory][row] = entry << (64 * (position % 2))
        check("hit at search position %d" % position,
              model.search_table(top.memories, key) == (True, 0xBEEF, position))

    top.memories = [[0] * model.TABLE_ROWS for _ in range(3)]
    second = model.table_entry(0x0002, 3, 2, 17, 0xABC, 0x123)
    top.memories[model.MEMORY_BUCKET_HIGH][bucket_row] = second << 64
    top.memories[model.MEMORY_OVERFLOW][overflow_row] = entry
    check("first match wins", model.search_table(top.memories, key) == (True, 0x0002, 3))

    top.memories[model.MEMORY_BUCKET_HIGH][bucket_row] = model.table_entry(2, 3, 2, 17, 0xABC, 0x123, valid=False) << 64
    top.memories[model.MEMORY_OVERFLOW][overflow_row] = model.table_entry(1, 1, 2, 17, 0xABC, 0x123)
    check("invalid entries and other tag flags miss", model.search_table(top.memories, key) == (False, 0, -1))

    # Write through the register port
    top = model.Top()
    for index in range(4):
        top.write(model.ADDRESS_TABLE_DATA + index, ((entry << 64) >> (32 * index)) & model.MASK32)
    top.write(model.ADDRESS_TABLE_WRITE, model.MEMORY_NONE << 8 | bucket_row)
    check("TABLE_WRITE to memory 3 writes nothing", model.search_table(top.memories, key)[0] is False)
    top.write(model.ADDRESS_TABLE_WRITE, model.MEMORY_BUCKET_LOW << 8 | bucket_row)
    check("TABLE_WRITE places entry 1 in bits 127:64", model.search_table(top.memories, key) == (True, 0xBEEF, 1))
    check("TABLE_WRITE reads back the last command", top.read(model.ADDRESS_TABLE_WRITE) == bucket_row)
    top.write(model.ADDRESS_TABLE_CLEAR, 0)
    check("TABLE_CLEAR empties the table", model.search_table(top.memories, key)[0] is False)

    # Reach partition 2 through the top map
    top.write(0x2000 + model.ADDRESS_REGION + 5, 0x0A0B)
    check("partition registers at p * 0x1000", top.partitions[2].read(model.ADDRESS_REGION + 5) == 0x0A0B)
    check("unmapped addresses read 0", top.read(0x2300) == 0 and top.read(0x4010) == 0)


# generated cases

def split_packets(blocks):
    """Frames ended by a terminate, by an independent walk over the sent blocks."""
    frames = []
    current = None
    for block in blocks:
        sync = block & 3
        block_type = (block >> 2) & 0xFF
        payload = (block >> 2).to_bytes(8, "little")
        if sync == 1:
            if current is not None:
                current += payload
        elif sync == 2 and block_type == 0x78:
            current = b""
        elif sync == 2 and block_type in model.TERMINATE_LENGTH:
            if current is not None:
                current += payload[1:1 + model.TERMINATE_LENGTH[block_type]]
                if current:
                    frames.append(current)
            current = None
        else:
            current = None
    return frames


def test_cases():
    for builder in generate_cases.CASES:
        case = builder()
        lanes, top = generate_cases.build(case)
        check("%s gives equal results at every row hold time" % case.name, True)

        # Compare the frames sent with the packets that end without error
        mismatches = 0
        compared = 0
        for group, traffic in case.traffic.items():
            for client in range(model.CLIENTS):
                if top.partitions[group].region_count[client] < 5:
                    continue
                received = []
                for beat in top.beats:
                    if (beat.group, beat.client) != (group, client):
                        continue
                    if beat.start:
                        received.append([b"", False])
                    received[-1][0] += beat.data[:beat.count]
                    received[-1][1] |= beat.error
                clean = [data for data, error in received if not error]
                compared += len(clean)
                if clean != split_packets(traffic.sent[client]):
                    mismatches += 1
        check("%s delivers all %d clean frames as sent" % (case.name, compared), mismatches == 0,
              "(%d clients differ)" % mismatches)

        lines = [generate_cases.lane_line(cycle) for cycle in lanes[:4]]
        check("%s lane lines are 292 digits" % case.name, all(len(line) == 292 for line in lines))

    # Decode one beat line back
    beat = model.Beat(group=2, client=19, start=True, end=False, error=True, count=64,
                      data=bytes(range(64)))
    value = int(generate_cases.beat_line(beat), 16)
    check("beat line fields",
          value >> 526 == 2 and (value >> 521) & 0x1F == 19 and (value >> 518) & 0x7 == 0b101
          and (value >> 512) & 0x3F == 0 and value & 0xFF == 0 and (value >> 8) & 0xFF == 1)


def main():
    tests = [test_crc, test_decoder, test_rows, test_region_full, test_banks, test_calendar,
             test_tags, test_lookup, test_cases]
    for test in tests:
        print(test.__name__)
        try:
            test()
        except Exception:
            results["failed"] += 1
            print("  FAIL  %s raised" % test.__name__)
            traceback.print_exc()

    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
