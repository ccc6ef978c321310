import itertools
import os
import re
import string

import pytest

import rdr_model as rdr
from rdr_model import (Header, InstrumentRecord, PermissionRecord, PhaseEntry, Reason, RdrModel,
                       Resolver, TABLE_INSTRUMENT, TABLE_PERMISSION, TABLE_PHASE, ticker_key)

FIRM = 0x0123
SEGMENT = 5


# builders

def instrument(symbol, index=1, segment=SEGMENT, lot_class=2, collar_low=100, collar_high=200,
               live=0b11):
    return InstrumentRecord(key=ticker_key(symbol), index=index, segment=segment,
                            lot_class=lot_class, collar_low=collar_low, collar_high=collar_high,
                            live=live)


def permission(firm=FIRM, segment=SEGMENT, order_types=0xFFFF, sides=0xF,
               max_quantity=(1 << 19) - 1, live=0b11):
    return PermissionRecord(firm=firm, segment=segment, order_types=order_types, sides=sides,
                            max_quantity=max_quantity, live=live)


def open_phase(order_types=0xFFFF, sides=0xF, lot_classes=0xFFFF, max_quantity=(1 << 24) - 1):
    return PhaseEntry(phase=1, order_types=order_types, sides=sides, lot_classes=lot_classes,
                      max_quantity=max_quantity)


def order(symbol, firm=FIRM, order_type=3, side=1, quantity=1000, session=7, tag=0xCAFE):
    return Header(symbol=ticker_key(symbol), firm=firm, order_type=order_type, side=side,
                  quantity=quantity, session=session, tag=tag)


def put_instrument(resolver, record, way=0):
    bank, addresses = resolver.hashes.instrument_slots(record.key)
    resolver.tables.write(TABLE_INSTRUMENT, bank, way, addresses[way], record.pack())


def put_permission(resolver, record, way=0):
    bank, addresses = resolver.hashes.permission_slots(record.segment, record.firm)
    resolver.tables.write(TABLE_PERMISSION, bank, way, addresses[way], record.pack())


def put_phase(resolver, entry, segment=SEGMENT, versions=(0, 1)):
    for version in versions:
        resolver.tables.write(TABLE_PHASE, 0, version, segment, entry.pack())


def accepting_resolver(symbol="ACME"):
    resolver = Resolver()
    put_instrument(resolver, instrument(symbol))
    put_permission(resolver, permission())
    put_phase(resolver, open_phase())
    return resolver


def tickers(length):
    for letters in itertools.product(string.ascii_uppercase, repeat=length):
        yield "".join(letters)


def shared_bucket_symbols(count):
    hashes = rdr.Hashes()
    groups = {}
    for symbol in tickers(3):
        group = groups.setdefault(hashes.instrument_bank_bucket(ticker_key(symbol)), [])
        group.append(symbol)
        if len(group) == count:
            return group
    raise AssertionError("no bucket holds %d three-letter tickers" % count)


def ready_model():
    model = RdrModel()
    model.run_until_ready()
    return model


def slot_of(model, symbol, way=0):
    bank, addresses = model.hashes.instrument_slots(ticker_key(symbol))
    return bank, way, addresses[way]


def run(model, cycles, header_of=None):
    results = []
    for _ in range(cycles):
        header = header_of(model) if header_of else None
        result = model.step(header)
        results.append((model.edge, result))
    return results


def stream(symbol):
    counter = itertools.count()
    return lambda model: order(symbol, tag=next(counter))


def split_by_slot(results, slot):
    before, after = [], []
    for edge, result in results:
        if result.verdict is not None:
            accept_edge = edge - rdr.LATENCY
            (before if accept_edge < slot else after).append(result.verdict)
    return before, after


# fields and hashes

def test_field_positions():
    assert InstrumentRecord(live=1).pack() == 1 << 123
    assert InstrumentRecord(segment=1).pack() == 1 << 80
    assert InstrumentRecord(collar_high=1).pack() == 1 << 107
    assert PermissionRecord(live=1).pack() == 1 << 62
    assert PermissionRecord(max_quantity=1).pack() == 1 << 43
    assert PhaseEntry(max_quantity=1).pack() == 1 << 40
    assert Header(quantity=1).pack() == 1 << 86
    assert Header(tag=1).pack() == 1 << 128
    assert rdr.Verdict(reason=1).pack() == 1 << 43
    assert rdr.Verdict(collar_high=1).pack() == 1 << 80

    header = order("ACME", quantity=0xFFFFFFFF, tag=0x89ABCDEF)
    assert Header.unpack(header.pack()) == header


def test_hash_masks_match_listing():
    with open(os.path.join(rdr.ROOT, "doc", "hash_matrices.rst")) as listing:
        masks = [int(text, 16) for text in re.findall(r"``([0-9a-f]+)``", listing.read())]
    hashes = rdr.Hashes()
    flat = hashes.symbol + sum(hashes.inst_way, []) + hashes.perm + sum(hashes.perm_way, [])
    assert masks == flat


def test_way_addresses():
    hashes = rdr.Hashes()
    symbol = ticker_key("ACME")
    bank, addresses = hashes.instrument_slots(symbol)
    assert (bank, addresses[0]) == hashes.instrument_bank_bucket(symbol)
    for way in range(1, 4):
        offset = rdr.hash_rows(hashes.inst_way[way - 1], symbol)
        assert addresses[way] == addresses[0] ^ offset

    other = ticker_key("ZZTOP")
    combined = rdr.hash_rows(hashes.symbol, symbol ^ other)
    assert combined == rdr.hash_rows(hashes.symbol, symbol) ^ rdr.hash_rows(hashes.symbol, other)

    bank, addresses = hashes.permission_slots(SEGMENT, FIRM)
    assert (bank, addresses[0]) == hashes.permission_bank_bucket(SEGMENT, FIRM)
    assert rdr.permission_key(SEGMENT, FIRM) == (SEGMENT << 16) | FIRM


def test_num_segments_from_package():
    assert Resolver().num_segments == rdr.read_num_segments()


# verdicts and reasons

def test_accept_verdict():
    verdict = accepting_resolver().resolve(order("ACME"), 0)
    assert verdict == rdr.Verdict(tag=0xCAFE, session=7, accept=1, reason=0, index=1,
                                  collar_low=100, collar_high=200)


def build_failing(failures):
    resolver = Resolver()
    put_instrument(resolver, instrument("ACME", lot_class=2))
    phase = open_phase()
    header = order("ACME", order_type=3, side=1, quantity=1000)
    if 3 in failures:
        phase.phase = 0
    if 4 in failures:
        phase.order_types &= ~(1 << 3)
    if 5 in failures:
        phase.sides &= ~(1 << 1)
    if 6 in failures:
        phase.lot_classes &= ~(1 << 2)
    if 7 in failures:
        phase.max_quantity = 999
    put_phase(resolver, phase)

    if 8 not in failures:
        record = permission()
        if 9 in failures:
            record.order_types &= ~(1 << 3)
        if 10 in failures:
            record.sides &= ~(1 << 1)
        if 11 in failures:
            record.max_quantity = 999
        put_permission(resolver, record)
    return resolver, header


def failure_sets():
    phase_checks = [3, 4, 5, 6, 7]
    permission_sets = [{8}] + [set(chosen) for size in range(4)
                               for chosen in itertools.combinations([9, 10, 11], size)]
    for size in range(len(phase_checks) + 1):
        for chosen in itertools.combinations(phase_checks, size):
            for permission_set in permission_sets:
                yield set(chosen) | permission_set


def test_reason_priority():
    seen = set()
    for failures in failure_sets():
        resolver, header = build_failing(failures)
        verdict = resolver.resolve(header, 0)
        expected = min(failures) if failures else 0
        assert verdict.reason == expected, sorted(failures)
        assert verdict.accept == int(expected == 0)
        assert verdict.index == 1
        seen.add(expected)
    assert seen == set(range(12)) - {1, 2}


def test_instrument_miss():
    resolver = accepting_resolver()
    verdict = resolver.resolve(order("ACMX"), 0)
    assert (verdict.reason, verdict.accept) == (Reason.INSTRUMENT_MISS, 0)
    assert (verdict.index, verdict.collar_low, verdict.collar_high) == (0, 0, 0)
    assert (verdict.tag, verdict.session) == (0xCAFE, 7)

    resolver = Resolver()
    put_instrument(resolver, instrument("ACME", live=0b10))
    assert resolver.resolve(order("ACME"), 0).reason == Reason.INSTRUMENT_MISS


def test_record_at_wrong_address_misses():
    resolver = accepting_resolver("ACME")
    resolver.tables.clear()
    bank, addresses = resolver.hashes.instrument_slots(ticker_key("ACME"))
    record = instrument("ACME").pack()
    resolver.tables.write(TABLE_INSTRUMENT, bank, 1, addresses[1] ^ 1, record)
    resolver.tables.write(TABLE_INSTRUMENT, bank ^ 1, 0, addresses[0], record)
    assert resolver.resolve(order("ACME"), 0).reason == Reason.INSTRUMENT_MISS


def test_permission_miss_on_other_segment_or_firm():
    resolver = accepting_resolver()
    resolver.tables.clear()
    put_instrument(resolver, instrument("ACME"))
    put_phase(resolver, open_phase())
    put_permission(resolver, permission(segment=SEGMENT + 1))
    put_permission(resolver, permission(firm=FIRM + 1))
    put_permission(resolver, permission(live=0b10))
    assert resolver.resolve(order("ACME"), 0).reason == Reason.PERMISSION_MISS


def test_segment_range():
    resolver = Resolver()
    last = resolver.num_segments - 1
    for segment, expected in ((last, Reason.ACCEPT), (last + 1, Reason.SEGMENT_RANGE)):
        symbol = "SEG%d" % segment
        put_instrument(resolver, instrument(symbol, segment=segment, index=segment))
        put_phase(resolver, open_phase(), segment=segment)
        put_permission(resolver, permission(segment=segment))
        verdict = resolver.resolve(order(symbol), 0)
        assert verdict.reason == expected
        assert verdict.index == segment

    assert resolver.tables.read(TABLE_PHASE, 0, 0, last + 1) == 0


def test_lowest_matching_way():
    resolver = Resolver()
    put_phase(resolver, open_phase())
    put_permission(resolver, permission(), way=2)
    put_instrument(resolver, instrument("ACME", index=3, collar_low=33), way=3)
    put_instrument(resolver, instrument("ACME", index=2, collar_low=22), way=2)
    verdict = resolver.resolve(order("ACME"), 0)
    assert (verdict.index, verdict.collar_low) == (2, 22)

    put_permission(resolver, permission(order_types=0), way=1)
    assert resolver.resolve(order("ACME"), 0).reason == Reason.PERMISSION_ORDER_TYPE


def test_versions_select_records_and_phase():
    resolver = Resolver()
    put_instrument(resolver, instrument("ACME", index=10, live=0b01), way=0)
    put_instrument(resolver, instrument("ACME", index=11, live=0b10), way=1)
    put_phase(resolver, open_phase(), versions=(0,))
    put_phase(resolver, PhaseEntry(), versions=(1,))
    put_permission(resolver, permission())
    assert resolver.resolve(order("ACME"), 0).index == 10
    verdict = resolver.resolve(order("ACME"), 1)
    assert (verdict.index, verdict.reason) == (11, Reason.PHASE_CLOSED)


# front end timing

def test_ready_after_reset_and_slot_pattern():
    model = RdrModel()
    ready = []
    for _ in range(rdr.CLEAR_EDGES + 1 + 32 * 4):
        model.step()
        ready.append(model.hdr_ready)
    assert not any(ready[:273])
    assert ready[273]
    pattern = ready[273:]
    for start in range(0, len(pattern) - 31, 32):
        assert pattern[start:start + 32] == [True] * 31 + [False]


def test_latency_order_and_throughput():
    model = ready_model()
    model.write(TABLE_INSTRUMENT, *slot_of(model, "ACME"), instrument("ACME"))
    model.write(TABLE_PHASE, 0, 0, SEGMENT, open_phase())
    bank, addresses = model.hashes.permission_slots(SEGMENT, FIRM)
    model.write(TABLE_PERMISSION, bank, 0, addresses[0], permission())
    run(model, 32 * 4)

    accepted = {}
    verdicts = []
    tag = 0
    for _ in range(32 * 20):
        result = model.step(order("ACME", tag=tag))
        if result.accepted:
            accepted[tag] = model.edge
            tag += 1
        if result.verdict is not None:
            verdicts.append((model.edge, result.verdict))

    assert len(accepted) == 31 * 20
    assert [verdict.tag for _, verdict in verdicts] == list(range(len(verdicts)))
    for edge, verdict in verdicts:
        assert edge - accepted[verdict.tag] == rdr.LATENCY
        assert verdict.accept == 1


def test_write_ordered_by_slot():
    model = ready_model()
    model.write(TABLE_PHASE, 0, 0, SEGMENT, open_phase())
    bank, addresses = model.hashes.permission_slots(SEGMENT, FIRM)
    model.write(TABLE_PERMISSION, bank, 0, addresses[0], permission())
    run(model, 64)

    slot = model.write(TABLE_INSTRUMENT, *slot_of(model, "ACME"), instrument("ACME"), slot=None)
    assert model.is_reserved(slot)
    results = run(model, 100, stream("ACME"))
    before, after = split_by_slot(results, slot)
    assert before and after
    assert all(verdict.reason == Reason.INSTRUMENT_MISS for verdict in before)
    assert all(verdict.reason == Reason.ACCEPT for verdict in after)


def test_chosen_slot_and_refusals():
    model = ready_model()
    first = model.next_reserved_slot()
    later = first + 3 * rdr.SLOT_PERIOD
    assert model.flip(slot=later) == later
    assert model.write(TABLE_PHASE, 0, 0, 0, 0) == first
    assert model.write(TABLE_PHASE, 0, 0, 0, 0) == first + rdr.SLOT_PERIOD
    with pytest.raises(ValueError):
        model.flip(slot=later)
    with pytest.raises(ValueError):
        model.flip(slot=later + 1)
    with pytest.raises(ValueError):
        model.flip(slot=model.edge)


def test_flip_ordered_by_slot():
    model = ready_model()
    model.write(TABLE_INSTRUMENT, *slot_of(model, "ACME", 0), instrument("ACME", index=10,
                                                                        live=0b01))
    model.write(TABLE_INSTRUMENT, *slot_of(model, "ACME", 1), instrument("ACME", index=11,
                                                                        live=0b10))
    run(model, 96)

    slot = model.flip()
    results = run(model, 100, stream("ACME"))
    before, after = split_by_slot(results, slot)
    assert before and after
    assert {verdict.index for verdict in before} == {10}
    assert {verdict.index for verdict in after} == {11}
    assert model.version == 1


def test_phase_write_ignores_segment_out_of_range():
    model = ready_model()
    last = model.num_segments - 1
    model.write(TABLE_PHASE, 3, 0b11, last, open_phase())
    model.write(TABLE_PHASE, 5, 0b10, 0x80 | 1, open_phase())
    model.write(TABLE_PHASE, 0, 0, model.num_segments, open_phase())
    run(model, 128)
    assert model.tables.phase[1][last] == open_phase().pack()
    assert model.tables.phase[0][last] == 0
    assert model.tables.phase[0][1] == open_phase().pack()
    assert sum(model.tables.phase[0]) == open_phase().pack()


# resets

def test_core_reset_after_flip():
    model = ready_model()
    assert not model.apb_write(rdr.APB_TARGET, 0x00020010)
    model.write(TABLE_INSTRUMENT, *slot_of(model, "ACME"), instrument("ACME"))
    model.flip()
    run(model, 96)
    assert model.apb_read(rdr.APB_STATUS) == (0b110, False)

    run(model, 10, stream("ACME"))
    model.core_reset()
    assert model.apb_read(rdr.APB_STATUS) == (0b000, False)
    assert model.apb_write(rdr.APB_COMMAND, 2)
    assert model.apb_read(rdr.APB_TARGET) == (0x00020010, False)

    results = run(model, 340, stream("ACME"))
    verdict_edges = [edge for edge, result in results if result.verdict]
    assert model.since_release(verdict_edges[0]) == rdr.CLEAR_EDGES + 1 + rdr.LATENCY
    assert model.apb_read(rdr.APB_STATUS) == (0b100, False)
    verdicts = [result.verdict for _, result in results if result.verdict]
    assert all(verdict.reason == Reason.INSTRUMENT_MISS for verdict in verdicts)


def test_headers_refused_during_clear():
    model = RdrModel()
    results = run(model, rdr.CLEAR_EDGES + 1, stream("ACME"))
    assert not any(result.accepted for _, result in results)
    assert model.step(order("ACME")).accepted


def test_apb_reset_after_flip():
    model = ready_model()
    model.write(TABLE_INSTRUMENT, *slot_of(model, "ACME"), instrument("ACME"))
    model.flip()
    run(model, 96)
    model.apb_reset()
    assert model.apb_read(rdr.APB_STATUS) == (0b110, False)
    assert model.lookup_instrument(ticker_key("ACME"), 1) is not None


def test_reset_ends_busy_command():
    model = ready_model()
    commit_phase(model, segment=SEGMENT)
    assert model.apb_read(rdr.APB_STATUS)[0] & 1
    model.core_reset()
    assert model.apb_read(rdr.APB_STATUS)[0] == 0b001
    run(model, rdr.CLEAR_EDGES + 1)
    assert model.apb_read(rdr.APB_STATUS)[0] == 0b100
    run(model, 64)
    assert model.tables.phase[0][SEGMENT] == 0

    for completes, expected in ((True, open_phase().pack()), (False, 0)):
        model = ready_model()
        commit_phase(model, segment=SEGMENT)
        model.apb_reset(command_completes=completes)
        assert model.apb_read(rdr.APB_STATUS)[0] & 1 == int(completes)
        run(model, 64)
        assert model.apb_read(rdr.APB_STATUS)[0] & 1 == 0
        assert model.tables.phase[0][SEGMENT] == expected


# apb

def commit_phase(model, segment, version=0, entry=None):
    data = (entry or open_phase()).pack()
    target = (TABLE_PHASE << 4) | (version << 8) | (segment << 16)
    assert not model.apb_write(rdr.APB_TARGET, target)
    assert not model.apb_write(rdr.APB_DATA[0], data & 0xFFFFFFFF)
    assert not model.apb_write(rdr.APB_DATA[1], data >> 32)
    assert not model.apb_write(rdr.APB_COMMAND, 1)


def test_apb_register_map():
    model = RdrModel()
    assert model.apb_read(rdr.APB_ID) == (0x52445201, False)
    assert model.apb_read(rdr.APB_STATUS) == (0, False)
    assert model.apb_read(rdr.APB_TARGET) == (None, False)
    assert model.apb_read(rdr.APB_COMMAND) == (0, False)
    for address in (0x002, 0x020, 0x0FC, 0xFFC):
        assert model.apb_read(address) == (0, True)
        assert model.apb_write(address, 1)

    assert not model.apb_write(rdr.APB_TARGET, 0xFFFFFFFF)
    assert model.apb_read(rdr.APB_TARGET) == (0x00FF0337, False)
    assert model.apb_write(rdr.APB_COMMAND, 1)

    model.run_until_ready()
    assert model.apb_read(rdr.APB_STATUS) == (0b100, False)
    assert model.apb_write(rdr.APB_COMMAND, 3)
    assert model.apb_write(rdr.APB_COMMAND, 1)
    assert not model.apb_write(rdr.APB_COMMAND, 0)
    assert model.apb_read(rdr.APB_STATUS) == (0b100, False)


def register_reads(model):
    addresses = (rdr.APB_ID, rdr.APB_STATUS, rdr.APB_COMMAND, rdr.APB_TARGET) + tuple(rdr.APB_DATA)
    return [model.apb_read(address) for address in addresses]


def test_read_only_writes_refused():
    model = ready_model()
    assert not model.apb_write(rdr.APB_TARGET, 0x00120304)
    for word in range(4):
        assert not model.apb_write(rdr.APB_DATA[word], 0x01010101 * (word + 1))

    for busy in (False, True):
        if busy:
            commit_phase(model, segment=SEGMENT)
        before = register_reads(model)
        for address, data in ((rdr.APB_ID, 0), (rdr.APB_ID, ~rdr.ID_VALUE), (rdr.APB_STATUS, 0x7),
                              (rdr.APB_STATUS, 0), (rdr.APB_STATUS, 0xFFFFFFFF)):
            assert model.apb_write(address, data)
        assert register_reads(model) == before
        assert model.apb_busy == busy
        assert model.version == 0

    run(model, 64)
    assert model.apb_read(rdr.APB_STATUS) == (0b100, False)
    assert model.tables.phase[0][SEGMENT] == open_phase().pack()


def test_apb_commit_and_flip():
    model = ready_model()
    record = instrument("ACME", index=77)
    bank, way, address = slot_of(model, "ACME", 2)
    data = record.pack()
    assert not model.apb_write(rdr.APB_TARGET, bank | (way << 8) | (address << 16))
    for word in range(4):
        assert not model.apb_write(rdr.APB_DATA[word], (data >> (32 * word)) & 0xFFFFFFFF)
    assert not model.apb_write(rdr.APB_COMMAND, 1)
    assert model.apb_read(rdr.APB_STATUS)[0] == 0b101

    assert model.apb_write(rdr.APB_COMMAND, 2)
    assert model.apb_write(rdr.APB_TARGET, 0)
    assert model.apb_write(rdr.APB_DATA[0], 0)
    assert model.apb_read(rdr.APB_DATA[0]) == (data & 0xFFFFFFFF, False)

    run(model, 40)
    assert model.apb_read(rdr.APB_STATUS)[0] == 0b100
    assert model.lookup_instrument(record.key, 0) == (2, record)

    assert not model.apb_write(rdr.APB_COMMAND, 2)
    run(model, 40)
    assert model.apb_read(rdr.APB_STATUS)[0] == 0b110


def test_apb_commit_in_chosen_slot():
    model = ready_model()
    slot = model.next_reserved_slot() + 2 * rdr.SLOT_PERIOD
    assert not model.apb_write(rdr.APB_COMMAND, 2, slot=slot)
    run(model, slot - model.edge - 1)
    assert model.version == 0
    model.step()
    assert model.version == 1


# software rules and replacement

def slot_value(model, symbol, way):
    bank, _, address = slot_of(model, symbol, way)
    return model.tables.instrument[bank][way][address]


class Software:
    def __init__(self, model):
        self.model = model

    def settle(self):
        run(self.model, rdr.SLOT_PERIOD * (len(self.model.commands) + 1))

    def current(self):
        return 1 << self.model.version

    def shadow(self):
        return 1 << (1 - self.model.version)

    def find(self, symbol, version):
        found = self.model.lookup_instrument(ticker_key(symbol), version)
        return found[0] if found else None

    def free_way(self, symbol):
        bank, addresses = self.model.hashes.instrument_slots(ticker_key(symbol))
        pending = {(command.bank, command.way, command.address)
                   for command in self.model.commands.values() if not command.flip}
        for way, address in enumerate(addresses):
            value = self.model.tables.instrument[bank][way][address]
            if rdr.live_mask(TABLE_INSTRUMENT, value) == 0 and (bank, way, address) not in pending:
                return way
        return None

    def stage(self, symbol, **fields):
        way = self.free_way(symbol)
        assert way is not None, "no free way for %s" % symbol
        record = instrument(symbol, live=self.shadow(), **fields)
        self.model.write(TABLE_INSTRUMENT, *slot_of(self.model, symbol, way), record)
        return way

    def rewrite_live(self, symbol, way, live):
        record = InstrumentRecord.unpack(slot_value(self.model, symbol, way))
        record.live = live
        self.model.write(TABLE_INSTRUMENT, *slot_of(self.model, symbol, way), record)

    def retire(self, symbol, way):
        self.rewrite_live(symbol, way, self.current())

    def carry(self, symbol, way):
        self.rewrite_live(symbol, way, 0b11)

    def clear(self, symbol, way):
        self.model.write(TABLE_INSTRUMENT, *slot_of(self.model, symbol, way), 0)

    def flip(self):
        self.model.flip()
        self.settle()

    def replace(self, symbol, **fields):
        old_way = self.find(symbol, self.model.version)
        new_way = self.stage(symbol, **fields)
        self.retire(symbol, old_way)
        return old_way, new_way

    def after_flip(self, moved):
        for symbol, old_way, new_way in moved:
            self.carry(symbol, new_way)
            self.clear(symbol, old_way)
        self.settle()


def loaded_model(symbols, ways=None):
    model = ready_model()
    software = Software(model)
    model.write(TABLE_PHASE, 0, 0, SEGMENT, open_phase())
    model.write(TABLE_PHASE, 0, 1, SEGMENT, open_phase())
    bank, addresses = model.hashes.permission_slots(SEGMENT, FIRM)
    model.write(TABLE_PERMISSION, bank, 0, addresses[0], permission(live=0b10))
    for position, symbol in enumerate(symbols):
        way = ways[position] if ways else 0
        record = instrument(symbol, index=position, collar_low=position, live=0b10)
        model.write(TABLE_INSTRUMENT, *slot_of(model, symbol, way), record)
    software.flip()

    model.write(TABLE_PERMISSION, bank, 0, addresses[0], permission())
    for position, symbol in enumerate(symbols):
        software.carry(symbol, ways[position] if ways else 0)
    software.settle()
    assert model.version == 1
    return model


def resolved(model, symbols):
    results = {}
    for symbol in symbols:
        verdict = model.resolve(order(symbol), model.version)
        results[symbol] = (verdict.reason, verdict.collar_low)
    return results


def symbol_at(hashes, bank, way, address, exclude):
    for symbol in tickers(3):
        if symbol in exclude:
            continue
        symbol_bank, addresses = hashes.instrument_slots(ticker_key(symbol))
        if symbol_bank == bank and addresses[way] == address:
            return symbol
    raise AssertionError("no three-letter ticker at bank %d way %d address %d"
                         % (bank, way, address))


def test_dr1_old_copy_in_lower_way():
    model = loaded_model(["ACME"])
    software = Software(model)
    old_way, new_way = software.replace("ACME", collar_low=555)
    assert (old_way, new_way) == (0, 1)
    software.settle()
    assert resolved(model, ["ACME"]) == {"ACME": (0, 0)}
    software.flip()
    assert resolved(model, ["ACME"]) == {"ACME": (0, 555)}
    assert model.rules.violations == []


def test_dr1_lowest_way_wins_without_retire():
    model = loaded_model(["ACME"])
    software = Software(model)
    software.stage("ACME", collar_low=555)
    software.flip()
    assert resolved(model, ["ACME"]) == {"ACME": (0, 0)}


def test_dr1_three_live_records():
    first, target = shared_bucket_symbols(2)
    bank, addresses = rdr.Hashes().instrument_slots(ticker_key(target))
    third = symbol_at(rdr.Hashes(), bank, 2, addresses[2], {first, target})
    symbols = [first, target, third]
    model = loaded_model(symbols, ways=[0, 1, 2])
    software = Software(model)

    old_way, new_way = software.replace(target, collar_low=999)
    assert (old_way, new_way) == (1, 3)
    software.flip()
    expected = {symbol: (0, position) for position, symbol in enumerate(symbols)}
    expected[target] = (0, 999)
    assert resolved(model, symbols) == expected
    assert model.rules.violations == []


def test_sr1_carry_forward():
    symbols = ["ACME", "BOLT", "CRAB"]
    model = loaded_model(symbols)
    software = Software(model)

    old_way, new_way = software.replace("ACME", collar_low=1001)
    software.flip()
    software.after_flip([("ACME", old_way, new_way)])
    assert slot_value(model, "ACME", old_way) == 0
    assert rdr.live_mask(TABLE_INSTRUMENT, slot_value(model, "ACME", new_way)) == 0b11

    old_way, new_way = software.replace("BOLT", collar_low=2002)
    software.flip()
    software.after_flip([("BOLT", old_way, new_way)])

    assert resolved(model, symbols) == {"ACME": (0, 1001), "BOLT": (0, 2002), "CRAB": (0, 2)}
    assert model.rules.violations == []


def test_sr1_without_carry():
    symbols = ["ACME", "BOLT"]
    model = loaded_model(symbols)
    software = Software(model)
    old_way, _ = software.replace("ACME", collar_low=1001)
    software.flip()
    software.replace("BOLT", collar_low=2002)
    software.flip()
    assert resolved(model, symbols)["ACME"] == (0, 0)

    model = loaded_model(symbols)
    software = Software(model)
    old_way, _ = software.replace("ACME", collar_low=1001)
    software.flip()
    software.clear("ACME", old_way)
    software.replace("BOLT", collar_low=2002)
    software.flip()
    assert resolved(model, symbols)["ACME"][0] == Reason.INSTRUMENT_MISS


def test_sr2_shared_bucket_replaced_in_one_epoch():
    symbols = shared_bucket_symbols(3)
    model = loaded_model(symbols, ways=[0, 1, 2])
    software = Software(model)
    moved = []
    for position, symbol in enumerate(symbols):
        old_way, new_way = software.replace(symbol, collar_low=700 + position)
        moved.append((symbol, old_way, new_way))
    software.flip()
    software.after_flip(moved)

    expected = {symbol: (0, 700 + position) for position, symbol in enumerate(symbols)}
    assert resolved(model, symbols) == expected
    assert model.rules.violations == []


def test_sr3_more_symbols_than_ways_on_one_bucket():
    symbols = shared_bucket_symbols(6)
    model = loaded_model(symbols[:1])
    software = Software(model)
    for symbol in symbols[1:]:
        software.stage(symbol, collar_low=len(symbol))
    software.flip()
    software.after_flip([])
    for symbol in symbols[1:]:
        software.carry(symbol, software.find(symbol, model.version))
    software.settle()

    results = resolved(model, symbols)
    assert results[symbols[0]] == (0, 0)
    assert all(results[symbol] == (0, 3) for symbol in symbols[1:])
    assert model.rules.live[TABLE_INSTRUMENT] == [6, 6]
    assert model.rules.violations == []


def test_rule_checker_flags():
    model = loaded_model(["ACME"])
    software = Software(model)
    current = software.current()
    shadow = software.shadow()

    model.write(TABLE_INSTRUMENT, *slot_of(model, "ACME", 0), instrument("ACME", collar_low=1))
    software.settle()
    assert [rule for _, rule, _ in model.rules.violations] == [1]

    model.write(TABLE_INSTRUMENT, *slot_of(model, "ACME", 1), instrument("ACME", live=current))
    software.settle()
    assert [rule for _, rule, _ in model.rules.violations] == [1, 2]

    staged = slot_of(model, "ACME", 2)
    model.write(TABLE_INSTRUMENT, *staged, instrument("ACME", live=shadow))
    model.write(TABLE_INSTRUMENT, *staged, instrument("ACME", live=shadow, collar_low=4))
    software.settle()
    assert [rule for _, rule, _ in model.rules.violations] == [1, 2, 2]

    model.write(TABLE_INSTRUMENT, *staged, 0)
    software.retire("ACME", 0)
    software.carry("ACME", 0)
    software.settle()
    assert len(model.rules.violations) == 3


def test_rule5_counts():
    symbols = shared_bucket_symbols(4)
    model = loaded_model(symbols[:2], ways=[0, 1])
    model.rules.live_limit = 3
    model.rules.stage_limit = 1
    software = Software(model)
    assert model.rules.live[TABLE_INSTRUMENT] == [2, 2]

    software.stage(symbols[2])
    software.settle()
    assert model.rules.live[TABLE_INSTRUMENT] == [3, 2]
    assert model.rules.violations == []

    software.stage(symbols[3])
    software.settle()
    assert model.rules.live[TABLE_INSTRUMENT] == [4, 2]
    assert sorted(rule for _, rule, _ in model.rules.violations) == [5, 5]

    software.flip()
    software.stage("ACME")
    software.settle()
    assert model.rules.staged[TABLE_INSTRUMENT] == 1
    assert len(model.rules.violations) == 2
