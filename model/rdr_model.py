import json
import os
import re
from collections import deque
from dataclasses import dataclass
from enum import IntEnum
from typing import NamedTuple, Optional

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_DIR)

BANKS = 8
WAYS = 4
DEPTH = 256
VERSIONS = 2
LATENCY = 17
SLOT_PERIOD = 32
CLEAR_EDGES = 273

TABLE_INSTRUMENT = 0
TABLE_PERMISSION = 1
TABLE_PHASE = 2

APB_ID = 0x000
APB_STATUS = 0x004
APB_COMMAND = 0x008
APB_TARGET = 0x00C
APB_DATA = (0x010, 0x014, 0x018, 0x01C)
ID_VALUE = 0x52445201


class Reason(IntEnum):
    ACCEPT = 0
    INSTRUMENT_MISS = 1
    SEGMENT_RANGE = 2
    PHASE_CLOSED = 3
    PHASE_ORDER_TYPE = 4
    PHASE_SIDE = 5
    PHASE_LOT_CLASS = 6
    PHASE_QUANTITY = 7
    PERMISSION_MISS = 8
    PERMISSION_ORDER_TYPE = 9
    PERMISSION_SIDE = 10
    PERMISSION_QUANTITY = 11


def read_num_segments(path=None):
    path = path or os.path.join(ROOT, "rtl", "common", "rdr_pkg.sv")
    with open(path) as source:
        found = re.search(r"NUM_SEGMENTS\s*=\s*(\d+)", source.read())
    if not found:
        raise ValueError("no NUM_SEGMENTS in %s" % path)
    return int(found.group(1))


def ticker_key(text):
    # the interface leaves the byte order open, so tickers are packed first character
    # in bits 63:56 and padded with spaces, as in most exchange feeds
    data = text.encode("ascii")
    if len(data) > 8:
        raise ValueError("ticker longer than 8 bytes: %r" % text)
    return int.from_bytes(data.ljust(8, b" "), "big")


# hashes

def hash_rows(rows, value):
    result = 0
    for bit, row in enumerate(rows):
        result |= ((value & row).bit_count() & 1) << bit
    return result


class Hashes:
    def __init__(self, path=None):
        path = path or os.path.join(MODEL_DIR, "hash_matrices.json")
        with open(path) as source:
            data = json.load(source)
        self.symbol = data["symbol"]
        self.inst_way = data["inst_way"]
        self.perm = data["perm"]
        self.perm_way = data["perm_way"]

    def instrument_bank_bucket(self, symbol):
        value = hash_rows(self.symbol, symbol)
        return value >> 8, value & 0xFF

    def instrument_slots(self, symbol):
        bank, bucket = self.instrument_bank_bucket(symbol)
        addresses = [bucket] + [bucket ^ hash_rows(rows, symbol) for rows in self.inst_way]
        return bank, addresses

    def permission_bank_bucket(self, segment, firm):
        value = hash_rows(self.perm, permission_key(segment, firm))
        return value >> 8, value & 0xFF

    def permission_slots(self, segment, firm):
        key = permission_key(segment, firm)
        value = hash_rows(self.perm, key)
        bucket = value & 0xFF
        addresses = [bucket] + [bucket ^ hash_rows(rows, key) for rows in self.perm_way]
        return value >> 8, addresses


def permission_key(segment, firm):
    return ((segment & 0x7F) << 16) | (firm & 0xFFFF)


# records

class Packed:
    layout = ()

    def pack(self):
        value = 0
        for name, low, width in self.layout:
            value |= (getattr(self, name) & ((1 << width) - 1)) << low
        return value

    @classmethod
    def unpack(cls, value):
        values = {name: (value >> low) & ((1 << width) - 1) for name, low, width in cls.layout}
        return cls(**values)


@dataclass
class Header(Packed):
    symbol: int = 0
    firm: int = 0
    order_type: int = 0
    side: int = 0
    quantity: int = 0
    session: int = 0
    tag: int = 0
    layout = (("symbol", 0, 64), ("firm", 64, 16), ("order_type", 80, 4), ("side", 84, 2),
              ("quantity", 86, 32), ("session", 118, 10), ("tag", 128, 32))


@dataclass
class InstrumentRecord(Packed):
    key: int = 0
    index: int = 0
    segment: int = 0
    lot_class: int = 0
    collar_low: int = 0
    collar_high: int = 0
    live: int = 0
    reserved: int = 0
    layout = (("key", 0, 64), ("index", 64, 16), ("segment", 80, 7), ("lot_class", 87, 4),
              ("collar_low", 91, 16), ("collar_high", 107, 16), ("live", 123, 2),
              ("reserved", 125, 3))


@dataclass
class PermissionRecord(Packed):
    firm: int = 0
    segment: int = 0
    order_types: int = 0
    sides: int = 0
    max_quantity: int = 0
    live: int = 0
    layout = (("firm", 0, 16), ("segment", 16, 7), ("order_types", 23, 16), ("sides", 39, 4),
              ("max_quantity", 43, 19), ("live", 62, 2))


@dataclass
class PhaseEntry(Packed):
    phase: int = 0
    order_types: int = 0
    sides: int = 0
    lot_classes: int = 0
    max_quantity: int = 0
    layout = (("phase", 0, 4), ("order_types", 4, 16), ("sides", 20, 4), ("lot_classes", 24, 16),
              ("max_quantity", 40, 24))


@dataclass
class Verdict(Packed):
    tag: int = 0
    session: int = 0
    accept: int = 0
    reason: int = 0
    index: int = 0
    collar_low: int = 0
    collar_high: int = 0
    layout = (("tag", 0, 32), ("session", 32, 10), ("accept", 42, 1), ("reason", 43, 5),
              ("index", 48, 16), ("collar_low", 64, 16), ("collar_high", 80, 16))


LIVE_LOW = {TABLE_INSTRUMENT: 123, TABLE_PERMISSION: 62}
RECORD_WIDTH = {TABLE_INSTRUMENT: 128, TABLE_PERMISSION: 64, TABLE_PHASE: 64}


def live_mask(table, value):
    return (value >> LIVE_LOW[table]) & 0b11


# tables and lookup

class Tables:
    def __init__(self, num_segments):
        self.num_segments = num_segments
        self.clear()

    def clear(self):
        self.instrument = [[[0] * DEPTH for _ in range(WAYS)] for _ in range(BANKS)]
        self.permission = [[[0] * DEPTH for _ in range(WAYS)] for _ in range(BANKS)]
        self.phase = [[0] * self.num_segments for _ in range(VERSIONS)]

    def table(self, table):
        return self.instrument if table == TABLE_INSTRUMENT else self.permission

    def read(self, table, bank, way, address):
        if table == TABLE_PHASE:
            segment = address & 0x7F
            return self.phase[way & 1][segment] if segment < self.num_segments else 0
        return self.table(table)[bank][way][address]

    def write(self, table, bank, way, address, data):
        data &= (1 << RECORD_WIDTH[table]) - 1
        if table == TABLE_PHASE:
            segment = address & 0x7F
            if segment < self.num_segments:
                self.phase[way & 1][segment] = data
            return
        self.table(table)[bank][way][address] = data


class Resolver:
    def __init__(self, num_segments=None, hashes=None):
        self.num_segments = num_segments if num_segments is not None else read_num_segments()
        self.hashes = hashes or Hashes()
        self.tables = Tables(self.num_segments)

    def lookup_instrument(self, symbol, version):
        bank, addresses = self.hashes.instrument_slots(symbol)
        for way, address in enumerate(addresses):
            record = InstrumentRecord.unpack(self.tables.instrument[bank][way][address])
            if record.key == symbol and (record.live >> version) & 1:
                return way, record
        return None

    def lookup_permission(self, segment, firm, version):
        bank, addresses = self.hashes.permission_slots(segment, firm)
        for way, address in enumerate(addresses):
            record = PermissionRecord.unpack(self.tables.permission[bank][way][address])
            if record.firm == firm and record.segment == segment and (record.live >> version) & 1:
                return way, record
        return None

    def reason(self, header, version, instrument):
        if instrument is None:
            return Reason.INSTRUMENT_MISS
        if instrument.segment >= self.num_segments:
            return Reason.SEGMENT_RANGE

        phase = PhaseEntry.unpack(self.tables.phase[version][instrument.segment])
        if phase.phase == 0:
            return Reason.PHASE_CLOSED
        if not (phase.order_types >> header.order_type) & 1:
            return Reason.PHASE_ORDER_TYPE
        if not (phase.sides >> header.side) & 1:
            return Reason.PHASE_SIDE
        if not (phase.lot_classes >> instrument.lot_class) & 1:
            return Reason.PHASE_LOT_CLASS
        if header.quantity > phase.max_quantity:
            return Reason.PHASE_QUANTITY

        found = self.lookup_permission(instrument.segment, header.firm, version)
        if found is None:
            return Reason.PERMISSION_MISS
        permission = found[1]
        if not (permission.order_types >> header.order_type) & 1:
            return Reason.PERMISSION_ORDER_TYPE
        if not (permission.sides >> header.side) & 1:
            return Reason.PERMISSION_SIDE
        if header.quantity > permission.max_quantity:
            return Reason.PERMISSION_QUANTITY
        return Reason.ACCEPT

    def resolve(self, header, version):
        if not isinstance(header, Header):
            header = Header.unpack(header)
        found = self.lookup_instrument(header.symbol, version)
        instrument = found[1] if found else None
        reason = self.reason(header, version, instrument)
        verdict = Verdict(tag=header.tag, session=header.session, accept=int(reason == 0),
                          reason=int(reason))
        if instrument is not None:
            verdict.index = instrument.index
            verdict.collar_low = instrument.collar_low
            verdict.collar_high = instrument.collar_high
        return verdict


# software rules

class SoftwareRules:
    live_limit = 4096
    stage_limit = 1024

    def __init__(self):
        self.violations = []
        self.reset()

    def reset(self):
        self.live = {TABLE_INSTRUMENT: [0, 0], TABLE_PERMISSION: [0, 0]}
        self.staged = {TABLE_INSTRUMENT: 0, TABLE_PERMISSION: 0}

    def flag(self, edge, rule, text):
        self.violations.append((edge, rule, text))

    def check_write(self, edge, table, place, old, new, version):
        if table == TABLE_PHASE:
            return
        current = 1 << version
        shadow = 1 << (1 - version)
        old_live = live_mask(table, old)
        new_live = live_mask(table, new)
        shadow_bit = shadow << LIVE_LOW[table]

        # rule 1 and 2
        if old_live & current:
            if (old ^ new) & ~shadow_bit:
                self.flag(edge, 1, "%s is live in version %d and the write changes more than "
                                   "its shadow live bit" % (place, version))
        elif new_live & current:
            self.flag(edge, 2, "%s is written live in the current version %d" % (place, version))
        elif new_live & shadow:
            if old_live & shadow:
                self.flag(edge, 2, "%s is staged over a record live in the shadow version"
                          % place)
            else:
                self.staged[table] += 1
                if self.staged[table] == self.stage_limit + 1:
                    self.flag(edge, 5, "more than %d records staged in one epoch in table %d"
                              % (self.stage_limit, table))

        # rule 5, live records a version
        for bit in range(VERSIONS):
            change = ((new_live >> bit) & 1) - ((old_live >> bit) & 1)
            self.live[table][bit] += change
            if change > 0 and self.live[table][bit] == self.live_limit + 1:
                self.flag(edge, 5, "more than %d records live in version %d of table %d"
                          % (self.live_limit, bit, table))

    def flip(self):
        self.staged = {TABLE_INSTRUMENT: 0, TABLE_PERMISSION: 0}


# cycle model

class StepResult(NamedTuple):
    accepted: bool
    verdict: Optional[Verdict]


@dataclass
class Command:
    flip: bool
    table: int = 0
    bank: int = 0
    way: int = 0
    address: int = 0
    data: int = 0
    from_apb: bool = False


class RdrModel(Resolver):
    def __init__(self, num_segments=None, hashes=None):
        super().__init__(num_segments, hashes)
        self.edge = 0
        self.rules = SoftwareRules()
        self.apb_target = None
        self.apb_data = [None] * 4
        self.apb_busy = False
        self.core_reset()

    # core reset and ready

    def core_reset(self):
        # models rst_n asserted and released, so that the next edge is the release edge
        self.tables.clear()
        self.rules.reset()
        self.version = 0
        self.in_flight = deque()
        self.commands = {}
        self.release_edge = self.edge + 1
        self.hdr_ready = False

    def since_release(self, edge=None):
        return (self.edge if edge is None else edge) - self.release_edge

    @property
    def core_ready(self):
        return self.since_release() >= CLEAR_EDGES

    def is_reserved(self, edge):
        count = self.since_release(edge)
        return count > CLEAR_EDGES and (count - CLEAR_EDGES) % SLOT_PERIOD == 0

    def ready_after(self, edge):
        count = self.since_release(edge)
        return count >= CLEAR_EDGES and (count - CLEAR_EDGES) % SLOT_PERIOD != SLOT_PERIOD - 1

    def next_reserved_slot(self, after=None):
        edge = self.edge if after is None else after
        start = self.release_edge + CLEAR_EDGES + SLOT_PERIOD
        if edge < start:
            return start
        return start + ((edge - start) // SLOT_PERIOD + 1) * SLOT_PERIOD

    def run_until_ready(self):
        while not self.hdr_ready:
            self.step()

    # commands

    def schedule(self, command, slot=None):
        if slot is None:
            slot = self.next_reserved_slot()
            while slot in self.commands:
                slot += SLOT_PERIOD
        elif slot <= self.edge or not self.is_reserved(slot):
            raise ValueError("edge %d is not a future reserved slot" % slot)
        elif slot in self.commands:
            raise ValueError("reserved slot %d already carries a command" % slot)
        self.commands[slot] = command
        return slot

    def write(self, table, bank, way, address, data, slot=None):
        if isinstance(data, Packed):
            data = data.pack()
        command = Command(False, table, bank, way, address, data)
        return self.schedule(command, slot)

    def flip(self, slot=None):
        return self.schedule(Command(True), slot)

    def execute(self, command):
        if command.flip:
            self.version ^= 1
            self.rules.flip()
        else:
            old = self.tables.read(command.table, command.bank, command.way, command.address)
            new = command.data & ((1 << RECORD_WIDTH[command.table]) - 1)
            place = "table %d bank %d way %d address %d" % (
                command.table, command.bank, command.way, command.address)
            self.rules.check_write(self.edge, command.table, place, old, new, self.version)
            self.tables.write(command.table, command.bank, command.way, command.address, new)
        if command.from_apb:
            self.apb_busy = False

    # one rising edge of clk

    def step(self, header=None):
        accepted = header is not None and self.hdr_ready
        self.edge += 1

        command = self.commands.pop(self.edge, None)
        if command is not None:
            self.execute(command)

        if accepted:
            verdict = self.resolve(header, self.version)
            self.in_flight.append((self.edge + LATENCY, verdict))

        verdict = None
        if self.in_flight and self.in_flight[0][0] == self.edge:
            verdict = self.in_flight.popleft()[1]

        if self.apb_busy and self.core_ready and not self.commands_from_apb():
            self.apb_busy = False
        self.hdr_ready = self.ready_after(self.edge)
        return StepResult(accepted, verdict)

    def commands_from_apb(self):
        return any(command.from_apb for command in self.commands.values())

    # apb

    def apb_reset(self, command_completes=True):
        # a command in its crossing is carried out in full or not at all, the caller picks
        pending = [slot for slot, command in self.commands.items() if command.from_apb]
        if not command_completes:
            for slot in pending:
                del self.commands[slot]
        self.apb_busy = bool(pending) and command_completes

    def status(self):
        return int(self.apb_busy) | (self.version << 1) | (int(self.core_ready) << 2)

    def apb_read(self, address):
        if address == APB_ID:
            return ID_VALUE, False
        if address == APB_STATUS:
            return self.status(), False
        if address == APB_COMMAND:
            return 0, False
        if address == APB_TARGET:
            return self.apb_target, False
        if address in APB_DATA:
            return self.apb_data[APB_DATA.index(address)], False
        return 0, True

    def apb_write(self, address, data, slot=None):
        data &= 0xFFFFFFFF
        if address in (APB_ID, APB_STATUS):
            return True
        if address == APB_COMMAND:
            return self.apb_command(data, slot)
        if address == APB_TARGET or address in APB_DATA:
            if self.apb_busy:
                return True
            if address == APB_TARGET:
                self.apb_target = data & 0x00FF0337
            else:
                self.apb_data[APB_DATA.index(address)] = data
            return False
        return True

    def apb_command(self, data, slot):
        write = data & 1
        flip = (data >> 1) & 1
        if self.apb_busy or not self.core_ready or (write and flip):
            return True
        if write and self.apb_target is not None and (self.apb_target >> 4) & 3 == 3:
            return True
        if not write and not flip:
            return False

        if flip:
            command = Command(True, from_apb=True)
        else:
            command = self.staged_command()
        self.schedule(command, slot)
        self.apb_busy = True
        return False

    def staged_command(self):
        if self.apb_target is None:
            raise ValueError("TARGET is unknown at a commit")
        target = self.apb_target
        table = (target >> 4) & 3
        words = RECORD_WIDTH[table] // 32
        if any(word is None for word in self.apb_data[:words]):
            raise ValueError("DATA is unknown at a commit")
        data = sum(word << (32 * index) for index, word in enumerate(self.apb_data[:words]))
        return Command(False, table, target & 7, (target >> 8) & 3, (target >> 16) & 0xFF, data,
                       from_apb=True)
