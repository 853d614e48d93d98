# Reference model tests

import itertools
import pathlib
import random
import subprocess
import sys

import pytest

import router_model as rm

MODEL_FOLDER = pathlib.Path(__file__).resolve().parent
REPOSITORY = MODEL_FOLDER.parent


def ts_event(timestamp, address=0):
    return rm.make_event(timestamp, address)


def program(router, port, index, target, mask, delay=0):
    data = rm.make_entry(target, mask, delay)
    router.write(rm.entry_address(port, index, upper=True), data >> 32)
    router.write(rm.entry_address(port, index), data & 0xFFFF_FFFF)


def enabled_router(port_enable=rm.ALL_PORTS):
    router = rm.Router()
    router.write(rm.register_address(rm.LOCAL, rm.PORT_ENABLE), port_enable)
    return router


# Events and parity

def test_event_fields():
    event = rm.make_event(0x1234, rm.make_address(5, 0x2AB))
    assert rm.event_timestamp(event) == 0x1234
    assert rm.event_reticle(event) == 5
    assert rm.event_neuron(event) == 0x2AB
    assert rm.parity_ok(event)


def test_parity_detects_every_single_flip():
    generator = random.Random(3)
    for _ in range(50):
        event = rm.with_parity(generator.getrandbits(31))
        assert rm.parity_ok(event)
        for bit in range(32):
            assert not rm.parity_ok(event ^ (1 << bit))


def test_timestamp_wraps_modulo():
    event = rm.make_event(32767 + 5, 0)
    assert rm.event_timestamp(event) == 4


def test_earlier():
    assert rm.earlier(0, 1)
    assert rm.earlier(0, 16383)
    assert not rm.earlier(0, 16384)
    assert not rm.earlier(16384, 0)
    assert not rm.earlier(7, 7)
    assert rm.earlier(32767, 0)
    assert rm.earlier(32000, 100)
    assert not rm.earlier(100, 32000)


# SEC-DED code

def test_data_positions():
    assert rm.DATA_POSITIONS[:5] == (3, 5, 6, 7, 9)
    assert len(rm.DATA_POSITIONS) == 57
    assert rm.DATA_POSITIONS[-1] == 63
    for bit, position in enumerate(rm.DATA_POSITIONS):
        stored = rm.encode(1 << bit)
        assert (stored >> 57) & 0x3F == position
        assert stored >> 63 == rm.parity64(position) ^ 1


def sample_words():
    generator = random.Random(11)
    words = [0, rm.DATA_MASK, 0x155_5555_5555_5555 & rm.DATA_MASK]
    words += [generator.getrandbits(57) for _ in range(5)]
    return words


def test_encode_is_clean():
    for data in sample_words():
        stored = rm.encode(data)
        assert rm.syndrome(stored) == 0
        assert rm.parity64(stored) == 0
        assert rm.decode(stored) == rm.Decoded(data, rm.NO_ERROR, stored)


@pytest.mark.parametrize("bit", range(64))
def test_single_error_on_every_bit(bit):
    for data in sample_words():
        stored = rm.encode(data)
        decoded = rm.decode(stored ^ (1 << bit))
        assert decoded.outcome == rm.SINGLE_ERROR
        assert decoded.data == data

        # An error in the overall bit leaves the syndrome at zero and nothing is inverted
        if bit == rm.OVERALL_BIT:
            assert decoded.corrected == stored ^ (1 << bit)
        else:
            assert decoded.corrected == stored


def test_double_error_on_every_pair():
    pairs = 0
    for data in sample_words()[:3]:
        stored = rm.encode(data)
        for first, second in itertools.combinations(range(64), 2):
            decoded = rm.decode(stored ^ (1 << first) ^ (1 << second))
            assert decoded.outcome == rm.DOUBLE_ERROR, (first, second)
            pairs += 1
    assert pairs == 3 * 2016


# Table access

def test_commit_computes_check_bits():
    router = rm.Router()
    data = rm.make_entry(0xBEEF, 0b10101, 200)
    router.write(rm.entry_address(1, 700, upper=True), 0xFE00_0000 | (data >> 32))
    router.write(rm.entry_address(1, 700), data & 0xFFFF_FFFF)
    assert router.tables[1][700] == rm.encode(data)
    assert router.read(rm.entry_address(1, 700)) == data & 0xFFFF_FFFF
    assert router.read(rm.entry_address(1, 700, upper=True)) == rm.encode(data) >> 32


def test_raw_commit_stores_as_written():
    router = rm.Router()
    stored = rm.encode(rm.make_entry(0x1111, 1, 0)) ^ (1 << 3) ^ (1 << 60)
    router.write(rm.register_address(2, rm.CONTROL), 1)
    router.write(rm.entry_address(2, 5, upper=True), stored >> 32)
    router.write(rm.entry_address(2, 5), stored & 0xFFFF_FFFF)
    assert router.tables[2][5] == stored
    assert router.read(rm.entry_address(2, 5)) == stored & 0xFFFF_FFFF


def test_router_reset_keeps_tables_and_clears_staging():
    router = enabled_router()
    program(router, 0, 1, 0x0042, 0b10000)
    router.write(rm.entry_address(0, 2, upper=True), 0x1FF_FFFF)
    router.reset()
    assert 1 in router.tables[0]
    assert router.ports[0].staged_upper == 0
    assert router.port_enable == 0


def test_address_map():
    router = rm.Router()
    assert rm.entry_address(rm.LOCAL, 0) == 0x0000
    assert rm.entry_address(3, 1023, upper=True) == 0x9FFC
    assert rm.register_address(rm.LOCAL, rm.PORT_ENABLE) == 0xA080
    assert rm.register_address(2, rm.ZERO_MASK_DROPS) == 0xC830
    assert rm.map_address(3, 63) == 0xCDFC
    with pytest.raises(rm.BusError):
        router.read(0xA002)
    with pytest.raises(rm.BusError):
        router.read(0xB000)
    router.write(0xC0F0, 0xFFFF_FFFF)
    assert router.read(0xC0F0) == 0
    router.write(rm.register_address(rm.LOCAL, rm.DEAD_MASK), 0x1F)
    assert router.read(rm.register_address(rm.LOCAL, rm.DEAD_MASK)) == 0
    assert router.read(0xA100) == 1


# Forming the copies

def test_multicast_copies_share_address_and_delay():
    router = enabled_router()
    program(router, rm.LOCAL, 9, 0x0C09, 0b01011, 30)
    copies = router.route(rm.LOCAL, ts_event(32760, 9))
    expected = rm.make_event(22, 0x0C09)
    assert copies == [(0, expected), (1, expected), (3, expected)]


def test_uturn_bit_is_cleared():
    router = enabled_router()
    program(router, 2, 4, 0x0004, 0b00110)
    assert [destination for destination, _ in router.route(2, ts_event(0, 4))] == [1]


def test_zero_mask_drops():
    router = enabled_router()
    program(router, 1, 3, 0x0003, 0b00000)
    program(router, 1, 4, 0x0004, 0b00010)
    assert router.route(1, ts_event(0, 3)) == []
    assert router.route(1, ts_event(0, 4)) == []
    assert router.ports[1].counters[rm.ZERO_MASK_DROPS] == 2


def test_disabled_destinations_are_counted():
    router = enabled_router(0b10101)
    program(router, 0, 8, 0x0008, 0b11110)
    copies = router.route(0, ts_event(0, 8))
    assert [destination for destination, _ in copies] == [2, 4]
    assert router.ports[0].counters[rm.DISABLED_DROPS] == 2
    assert router.ports[0].counters[rm.ZERO_MASK_DROPS] == 0


def test_all_destinations_disabled_is_not_a_zero_mask():
    router = enabled_router(0b00001)
    program(router, 0, 8, 0x0008, 0b00110)
    assert router.route(0, ts_event(0, 8)) == []
    assert router.ports[0].counters[rm.DISABLED_DROPS] == 2
    assert router.ports[0].counters[rm.ZERO_MASK_DROPS] == 0


def test_bad_parity_is_dropped_before_the_lookup():
    router = enabled_router()
    stored = rm.encode(rm.make_entry(0x0001, 0b10000, 0)) ^ (1 << 7) ^ (1 << 9)
    router.tables[0][1] = stored
    assert router.route(0, ts_event(5, 1) ^ (1 << 31)) == []
    assert router.ports[0].counters[rm.PARITY_ERRORS] == 1
    assert router.ports[0].counters[rm.DOUBLE_ERRORS] == 0


def test_single_error_is_corrected_on_every_read():
    router = enabled_router()
    router.tables[rm.LOCAL][6] = rm.encode(rm.make_entry(0x0106, 0b00001, 4)) ^ (1 << 18)
    for _ in range(3):
        assert router.route(rm.LOCAL, ts_event(10, 6)) == [(0, rm.make_event(14, 0x0106))]
    assert router.ports[rm.LOCAL].counters[rm.SINGLE_ERRORS] == 3


def test_double_error_sets_ecc_status():
    router = enabled_router()
    router.tables[3][0x2F5] = rm.encode(rm.make_entry(0, 0b10000, 0)) ^ (1 << 0) ^ (1 << 63)
    router.tables[3][0x011] = rm.encode(rm.make_entry(0, 0b10000, 0)) ^ (1 << 57) ^ (1 << 58)
    assert router.route(3, ts_event(0, 0x2F5)) == []
    assert router.route(3, ts_event(0, 0x011)) == []
    assert router.ports[3].counters[rm.DOUBLE_ERRORS] == 2
    assert router.read(rm.register_address(3, rm.ECC_STATUS)) == 0x102F5
    router.write(rm.register_address(3, rm.ECC_STATUS), 0)
    assert router.read(rm.register_address(3, rm.ECC_STATUS)) == 0


def test_ecc_status_holds_the_first_double_error_until_written():
    router = enabled_router()
    for index in (0x000, 0x155, 0x3FF):
        router.tables[rm.LOCAL][index] = rm.encode(rm.make_entry(0, 0b00001, 0)) ^ (1 << 3) ^ (1 << 40)
    router.tables[rm.LOCAL][0x200] = rm.encode(rm.make_entry(0, 0b00001, 0)) ^ (1 << 3)
    address = rm.register_address(rm.LOCAL, rm.ECC_STATUS)

    # Index 0 sets bit 16 alone, and later errors leave it
    for index in (0x000, 0x200, 0x155, 0x3FF):
        router.route(rm.LOCAL, ts_event(0, index))
    assert router.read(address) == 0x10000
    assert router.ports[rm.LOCAL].counters[rm.DOUBLE_ERRORS] == 3

    # A write clears it, and the next double error is held
    router.write(address, 0xFFFF_FFFF)
    assert router.read(address) == 0
    router.route(rm.LOCAL, ts_event(0, 0x200))
    assert router.read(address) == 0
    router.route(rm.LOCAL, ts_event(0, 0x3FF))
    router.route(rm.LOCAL, ts_event(0, 0x155))
    assert router.read(address) == 0x103FF

    # A router reset clears it too
    router.reset()
    router.write(rm.register_address(rm.LOCAL, rm.PORT_ENABLE), rm.ALL_PORTS)
    assert router.read(address) == 0
    router.route(rm.LOCAL, ts_event(0, 0x155))
    assert router.read(address) == 0x10155


def test_counters_wrap_and_clear_on_write():
    router = enabled_router()
    router.ports[0].counters[rm.PARITY_ERRORS] = 0xFFFF
    router.route(0, ts_event(0, 0) ^ 1)
    assert router.read(rm.register_address(0, rm.PARITY_ERRORS)) == 0
    router.route(0, ts_event(0, 0) ^ 1)
    router.write(rm.register_address(0, rm.PARITY_ERRORS), 0x1234)
    assert router.read(rm.register_address(0, rm.PARITY_ERRORS)) == 0


def test_steering_around_dead_link1():
    router = enabled_router()
    reticle = 12
    program(router, 0, 5, 0x0805, 0b10000)
    program(router, 0, 6, 0x0806, 0b00010)
    router.write(rm.register_address(0, rm.DEAD_MASK), 0b00010)
    router.write(rm.map_address(0, reticle), 0x20 | 0b00100)
    steered = router.route(0, ts_event(50, rm.make_address(reticle, 6)))
    untouched = router.route(0, ts_event(50, rm.make_address(reticle, 5)))
    assert steered == [(2, rm.make_event(50, 0x0806))]
    assert untouched == [(4, rm.make_event(50, 0x0805))]

    # Another reticle without steer keeps the dead destination
    other = router.route(0, ts_event(50, rm.make_address(reticle + 1, 6)))
    assert other == [(1, rm.make_event(50, 0x0806))]


def test_steer_mask_ignored_without_steer_bit():
    assert rm.steer(0b00010, 0b00100, 0b00010) == 0b00010
    assert rm.steer(0b00010, 0x20 | 0b00100, 0b00000) == 0b00010
    assert rm.steer(0b10010, 0x20 | 0b00101, 0b00010) == 0b10101


def test_steered_mask_loses_its_uturn_bit():
    router = enabled_router()
    program(router, 3, 2, 0x0002, 0b00001)
    router.write(rm.register_address(3, rm.DEAD_MASK), 0b00001)
    router.write(rm.map_address(3, 7), 0x20 | 0b01000)
    assert router.route(3, ts_event(0, rm.make_address(7, 2))) == []
    assert router.ports[3].counters[rm.ZERO_MASK_DROPS] == 1


def test_merge_slots():
    assert rm.merge_sources(1) == (0, 2, 3, 4)
    assert rm.merge_sources(rm.LOCAL) == (0, 1, 2, 3)
    assert rm.slot_of(3, rm.LOCAL) == 3
    assert rm.slot_of(0, 2) == 1


# Choice among heads

def test_equal_heads_go_to_the_lowest_slot():
    assert rm.grants([ts_event(9), None, ts_event(9), ts_event(9)]) == [True, False, False, False]
    assert rm.choose([None, ts_event(9), ts_event(9), None]) == 1


def test_earliest_head_wins():
    assert rm.choose([ts_event(30), ts_event(10), ts_event(20), None]) == 1
    assert rm.choose([ts_event(5), ts_event(32760), None, None]) == 1


@pytest.mark.parametrize("order", [(0, 1), (1, 0)])
def test_half_range_heads_have_one_grant(order):
    timestamps = (0, 16384)
    heads = [None] * 4
    for slot, which in zip((1, 3), order):
        heads[slot] = ts_event(timestamps[which])
    granted = rm.grants(heads)
    assert granted.count(True) == 1
    assert granted[1]


@pytest.mark.parametrize("slots", list(itertools.permutations(range(4), 3)))
def test_cyclic_heads_have_one_grant(slots):
    heads = [None] * 4
    for slot, timestamp in zip(slots, (0, 10923, 21846)):
        heads[slot] = ts_event(timestamp)
    assert rm.event_earlier(ts_event(0), ts_event(10923))
    assert rm.event_earlier(ts_event(10923), ts_event(21846))
    assert rm.event_earlier(ts_event(21846), ts_event(0))
    granted = rm.grants(heads)
    assert granted.count(True) == 1
    assert granted.index(True) == min(slots)


def test_cyclic_merge_never_stalls():
    merge = rm.Merge()
    merge.step({0: ts_event(0), 1: ts_event(10923), 2: ts_event(21846)})
    released = [merge.step().released for _ in range(3)]
    assert [rm.event_timestamp(event) for event in released] == [0, 10923, 21846]
    assert merge.held() == 0


# Insertion

def test_insertion_keeps_arrival_order_of_equal_timestamps():
    entries = []
    for address in range(3):
        entries = rm.inserted(entries, ts_event(40, address))
    entries = rm.inserted(entries, ts_event(39, 9))
    assert [rm.event_address(event) for event in entries] == [9, 0, 1, 2]


def test_insertion_with_cyclic_timestamps_loses_nothing():
    held = [ts_event(0), ts_event(10923)]
    result = rm.inserted(held, ts_event(21846))
    assert [rm.event_timestamp(event) for event in result] == [21846, 0, 10923]
    assert sorted(result) == sorted(held + [ts_event(21846)])


def test_insertion_after_pop_in_the_same_cycle():
    merge = rm.Merge(output_depth=2)
    merge.step({0: ts_event(0)})
    merge.step({0: ts_event(10923)}, tx_ready=False)
    step = merge.step({0: ts_event(21846)}, tx_ready=False)
    assert rm.event_timestamp(step.released) == 10923
    assert [rm.event_timestamp(event) for event in merge.slots[0]] == [21846]
    assert merge.held() + len(merge.output) == 3


def test_insertion_into_held_slot_under_back_pressure():
    merge = rm.Merge(output_depth=2)
    for timestamp in (1, 2):
        merge.step({0: ts_event(timestamp)}, tx_ready=False)
    merge.step({0: ts_event(0)}, tx_ready=False)
    merge.step({0: ts_event(10923)}, tx_ready=False)
    merge.step({0: ts_event(21846)}, tx_ready=False)
    assert [rm.event_timestamp(event) for event in merge.slots[0]] == [21846, 0, 10923]


def test_late_arrival_is_issued_in_turn():
    merge = rm.Merge()
    merge.step({0: ts_event(50)})
    merge.step()
    step = merge.step({1: ts_event(40)})
    assert rm.event_timestamp(step.issued) == 50
    assert rm.event_timestamp(merge.step().released) == 40


# One source with mixed delays

def test_sorted_slot_orders_one_source():
    router = enabled_router()
    program(router, rm.LOCAL, 1, 0x0001, 0b00001, 20)
    program(router, rm.LOCAL, 2, 0x0002, 0b00001, 0)
    program(router, rm.LOCAL, 3, 0x0003, 0b00001, 0)
    first = router.route(rm.LOCAL, ts_event(100, 1))
    second = router.route(rm.LOCAL, ts_event(101, 2))
    assert [rm.event_timestamp(event) for _, event in first + second] == [120, 101]

    # Fill the output stage so that both copies meet in the slot
    slot = rm.slot_of(0, rm.LOCAL)
    merge = rm.Merge()
    fill = [copy for _, copy in router.route(rm.LOCAL, ts_event(90, 3))
            + router.route(rm.LOCAL, ts_event(91, 3))]
    issued = []
    for arrival in fill + [first[0][1], second[0][1]]:
        merge.step({slot: arrival}, tx_ready=False)
    for _ in range(6):
        step = merge.step()
        if step.issued is not None:
            issued.append(rm.event_timestamp(step.issued))
    assert issued == [90, 91, 101, 120]


# Wait bound

def run_stream(wait_bound, source_mask, cycles, silent_arrival=None):
    merge = rm.Merge(wait_bound=wait_bound, source_mask=source_mask)
    credits = rm.Credits(depth=merge.depth, destinations=1)
    returned = ()
    releases = []
    timestamp = 0
    for cycle in range(cycles):
        arrivals = {}
        if credits.step(launch_mask=1, returned=returned):
            arrivals[0] = ts_event(timestamp)
            timestamp += 1
        if silent_arrival is not None and cycle == silent_arrival:
            arrivals[3] = ts_event(timestamp - 5)
        step = merge.step(arrivals)
        returned = tuple(0 for slot in step.credits if slot == 0)
        if step.released is not None:
            releases.append(cycle)
    return releases


def test_wait_once_then_one_per_cycle():
    releases = run_stream(wait_bound=100, source_mask=0b1001, cycles=400)
    assert releases[0] == 101
    assert releases == list(range(101, 400))


def test_no_wait_with_bound_zero():
    assert run_stream(wait_bound=0, source_mask=0b1001, cycles=50) == list(range(1, 50))


def test_no_wait_with_source_mask_zero():
    assert run_stream(wait_bound=100, source_mask=0, cycles=50) == list(range(1, 50))


def test_wait_again_after_the_silent_source_sends():
    releases = run_stream(wait_bound=10, source_mask=0b1001, cycles=120, silent_arrival=40)
    gaps = [later - earlier for earlier, later in zip(releases, releases[1:]) if later - earlier > 1]
    assert releases[0] == 11
    assert len(gaps) == 1


def test_wait_counts_persist_across_releases():
    merge = rm.Merge(wait_bound=3, source_mask=0b0011)
    merge.step({0: ts_event(1)})
    for _ in range(3):
        assert merge.step().released is None
    assert merge.step().released is not None
    assert merge.wait_counts[1] == 4
    merge.step({0: ts_event(2)})
    assert merge.step().released is not None


def test_wait_counts_stop_at_255():
    merge = rm.Merge(source_mask=0b0010)
    for timestamp in range(3):
        merge.step({0: ts_event(timestamp)}, tx_ready=False)
    for _ in range(300):
        merge.step(tx_ready=False)
    assert merge.held() == 1
    assert merge.wait_counts[1] == 255


# Stream through an empty slot

def test_stream_spends_one_cycle_in_the_slot():
    merge = rm.Merge()
    arrived = {}
    issued = []
    for cycle in range(40):
        arrivals = {1: ts_event(cycle, cycle)} if cycle < 30 else {}
        step = merge.step(arrivals)
        for event in arrivals.values():
            arrived[rm.event_address(event)] = cycle
        if step.released is not None:
            assert cycle - arrived[rm.event_address(step.released)] == 1
        if step.issued is not None:
            issued.append((cycle, rm.event_address(step.issued)))
    assert [cycle - arrived[address] for cycle, address in issued] == [2] * 30
    assert [address for _, address in issued] == list(range(30))


# Disabled output and back pressure

def test_disabled_output_drains_every_slot():
    merge = rm.Merge()
    merge.step({0: ts_event(3), 1: ts_event(1), 2: ts_event(2)}, tx_ready=False)
    merge.step({0: ts_event(4)}, tx_ready=False)
    merge.step(tx_ready=False)
    assert len(merge.output) == 2
    merge.enabled = False
    step = merge.step({3: ts_event(9)})
    assert step.credits == (0,)
    assert step.issued is None
    assert merge.output == []
    assert len(step.drained) == 3
    step = merge.step()
    assert step.credits == (0, 3)
    assert merge.held() == 0
    assert merge.drained == 5


def test_back_pressure_loses_nothing():
    merge = rm.Merge(depth=4)
    credits = rm.Credits(depth=4, destinations=1)
    returned = ()
    generator = random.Random(5)
    sent = []
    issued = []
    for cycle in range(400):
        arrivals = {}
        if cycle < 300 and credits.step(launch_mask=1, returned=returned):
            arrivals[2] = ts_event(cycle, cycle)
            sent.append(arrivals[2])
        elif cycle >= 300:
            credits.step(returned=returned)
        step = merge.step(arrivals, tx_ready=generator.random() < 0.3 or cycle >= 300)
        returned = tuple(0 for _ in step.credits)
        if step.issued is not None:
            issued.append(step.issued)
    assert issued == sent


def test_credit_returned_in_a_launch_cycle_serves_the_next_launch():
    credits = rm.Credits(depth=1, destinations=2)
    assert credits.step(launch_mask=0b11)
    assert not credits.step(launch_mask=0b01, returned=(0,))
    assert credits.step(launch_mask=0b01)
    assert not credits.step(launch_mask=0b10)


# Spine stage

LINK_TO_LINK = (1, 0)
LOCAL_TO_LINK = (rm.LOCAL, 2)
LINK_TO_LOCAL = (3, rm.LOCAL)


def run_pair(pair, count, tx_ready=lambda edge: True, accept=lambda edge: True, edges=None):
    """Offer count events to a pair, at most one per edge, and step until every one is issued."""
    edges = edges or count * 4 + 40
    offered = 0
    for edge in range(edges):
        event = None
        if offered < count and accept(edge):
            event = ts_event(edge, offered)
            offered += 1
        pair.step(event, tx_ready=tx_ready(edge))
    return pair


@pytest.mark.parametrize("source, destination", rm.PAIRS)
def test_pair_timing_table(source, destination):
    timing = rm.pair_timing(source, destination)
    if destination == rm.LOCAL:
        assert timing == rm.PairTiming(latency=7, credit_loop=6)
    else:
        assert timing == rm.PairTiming(latency=8, credit_loop=7)
    assert timing.latency <= 9


def test_no_local_to_local_pair():
    assert len(rm.PAIRS) == 20
    with pytest.raises(ValueError):
        rm.pair_timing(rm.LOCAL, rm.LOCAL)


@pytest.mark.parametrize("source, destination, latency",
                         [LINK_TO_LINK + (8,), LOCAL_TO_LINK + (8,), LINK_TO_LOCAL + (7,)])
def test_pair_latency(source, destination, latency):
    pair = run_pair(rm.Pair(source, destination), count=1)
    print(f"{rm.PORT_NAMES[source]} to {rm.PORT_NAMES[destination]}: latency {pair.latencies()}")
    assert pair.latencies() == [latency]
    assert pair.launches == [rm.LAUNCH_EDGE]


@pytest.mark.parametrize("source, destination, loop",
                         [LINK_TO_LINK + (7,), LOCAL_TO_LINK + (7,), LINK_TO_LOCAL + (6,)])
def test_pair_credit_loop(source, destination, loop):
    # With one credit every launch waits for the entry that the previous launch freed
    pair = run_pair(rm.Pair(source, destination, depth=1), count=5)
    gaps = {later - earlier for earlier, later in zip(pair.launches, pair.launches[1:])}
    print(f"{rm.PORT_NAMES[source]} to {rm.PORT_NAMES[destination]}: launches {pair.launches}")
    assert gaps == {loop}
    assert rm.pair_timing(source, destination).credit_loop == loop


@pytest.mark.parametrize("source, destination", [LINK_TO_LINK, LOCAL_TO_LINK, LINK_TO_LOCAL])
def test_one_event_per_cycle_through_depth_8(source, destination):
    pair = run_pair(rm.Pair(source, destination), count=200)
    latency = rm.pair_timing(source, destination).latency
    issue_edges = [edge for edge, _ in pair.issued]
    print(f"{rm.PORT_NAMES[source]} to {rm.PORT_NAMES[destination]}: {len(issue_edges)} issued, "
          f"latencies {sorted(set(pair.latencies()))}")
    assert pair.blocked == []
    assert set(pair.latencies()) == {latency}
    assert issue_edges == list(range(latency, latency + 200))
    assert pair.merge.held() == 0


@pytest.mark.parametrize("source, destination", [LINK_TO_LINK, LOCAL_TO_LINK, LINK_TO_LOCAL])
def test_depth_equal_to_the_loop_is_the_smallest_without_a_bubble(source, destination):
    loop = rm.pair_timing(source, destination).credit_loop
    full = run_pair(rm.Pair(source, destination, depth=loop), count=100)
    short = run_pair(rm.Pair(source, destination, depth=loop - 1), count=100)
    short_edges = [edge for edge, _ in short.issued]
    gaps = sum(1 for earlier, later in zip(short_edges, short_edges[1:]) if later > earlier + 1)
    print(f"{rm.PORT_NAMES[source]} to {rm.PORT_NAMES[destination]}: depth {loop}: {len(full.blocked)} blocked edges, "
          f"depth {loop - 1}: {len(short.blocked)} blocked edges, {gaps} gaps at the output")
    assert full.blocked == []
    assert [edge for edge, _ in full.issued] == list(range(full.timing.latency, full.timing.latency + 100))
    assert short.blocked
    assert gaps
    assert len(short.issued) == 100


def test_stream_recovers_from_back_pressure_without_a_bubble():
    pair = run_pair(rm.Pair(*LINK_TO_LINK), count=300, tx_ready=lambda edge: not 40 <= edge < 70)
    edges = [edge for edge, _ in pair.issued]
    after = [edge for edge in edges if edge >= 70]
    assert len(edges) == 300
    assert after == list(range(70, 70 + len(after)))


@pytest.mark.parametrize("source, destination", [LINK_TO_LINK, LOCAL_TO_LINK, LINK_TO_LOCAL])
def test_credits_are_conserved_through_the_spine(source, destination):
    generator = random.Random(17 + destination)
    pair = rm.Pair(source, destination)
    offered = 0
    for edge in range(3000):
        event = None
        if offered < 1000 and generator.random() < 0.8:
            event = ts_event(edge, offered)
            offered += 1
        pair.merge.enabled = not 900 <= edge < 920
        pair.step(event, tx_ready=generator.random() < 0.6 or edge >= 2000)
        assert pair.credits.counts[0] + pair.credits_in_flight() == pair.depth, edge
    print(f"{rm.PORT_NAMES[source]} to {rm.PORT_NAMES[destination]}: {offered} offered, "
          f"{len(pair.issued)} issued, {pair.merge.drained} drained")
    assert pair.credits.counts[0] == pair.depth
    assert len(pair.issued) + pair.merge.drained == offered


# Protocol model counterexamples, replayed at the merge of link0

def replay(accepted, edges, ready=lambda edge: True, enabled=lambda edge: True, **settings):
    """Accepted events are (edge, slot, timestamp, address); return (edge, timestamp, address) issued."""
    merge = rm.Merge(**settings)
    arrivals = {}
    for edge, slot, timestamp, address in accepted:
        arrivals.setdefault(edge + rm.insert_edge(0), {})[slot] = rm.make_event(timestamp, address)
    issued = []
    for edge in range(edges):
        merge.enabled = enabled(edge)
        step = merge.step(arrivals.get(edge, {}), tx_ready=ready(edge))
        if step.issued is not None:
            issued.append((edge, rm.event_timestamp(step.issued), rm.event_address(step.issued)))
    return issued, merge


def test_case_cyclic_heads_in_one_cycle():
    issued, _ = replay([(0, 0, 0, 1), (0, 1, 10923, 2), (0, 2, 21846, 3)], 20)
    assert issued == [(8, 0, 1), (9, 10923, 2), (10, 21846, 3)]


def test_case_late_arrival_with_every_source_named():
    accepted = [(0, 0, 100, 1), (0, 1, 100, 2), (0, 2, 100, 3), (0, 3, 100, 4),
                (1, 0, 101, 5), (1, 1, 101, 6), (1, 2, 90, 7), (1, 3, 101, 8)]
    issued, _ = replay(accepted, 40, wait_bound=3, source_mask=0xF)
    assert issued == [(8, 100, 1), (9, 90, 7), (10, 100, 2), (11, 100, 3),
                      (15, 100, 4), (16, 101, 5), (20, 101, 6), (24, 101, 8)]


def test_case_disable_clears_the_output_stage():
    accepted = [(edge, 3, 10 + edge, edge) for edge in range(5)]
    issued, merge = replay(accepted, 60, ready=lambda edge: False, enabled=lambda edge: edge < 30)
    assert issued == []
    assert merge.drained == 5
    assert merge.held() == 0


def test_case_no_bubble_after_back_pressure():
    accepted = [(edge, 3, 10 + edge, edge) for edge in range(4)]
    issued, _ = replay(accepted, 40, ready=lambda edge: edge >= 20)
    assert issued == [(20, 10, 0), (21, 11, 1), (22, 12, 2), (23, 13, 3)]


def test_case_later_event_overtaken_in_its_slot():
    accepted = [(0, 3, 200, 1), (1, 3, 150, 2), (2, 3, 160, 3), (3, 3, 170, 4)]
    issued, _ = replay(accepted, 120, wait_bound=50, source_mask=0b0001)
    assert issued == [(58, 150, 2), (59, 160, 3), (60, 170, 4), (61, 200, 1)]


def test_case_equal_timestamps():
    accepted = [(0, 3, 300, 1), (1, 3, 300, 2), (2, 3, 300, 3), (10, 0, 300, 4)]
    issued, _ = replay(accepted, 120, wait_bound=50, source_mask=0b0001)
    assert issued == [(18, 300, 4), (69, 300, 1), (70, 300, 2), (71, 300, 3)]


# Generated vectors

def test_vectors_are_current(tmp_path):
    command = [sys.executable, str(MODEL_FOLDER / "make_vectors.py"), "--out", str(tmp_path)]
    subprocess.run(command, check=True, capture_output=True)
    committed = REPOSITORY / "tests" / "cases" / "routing"
    for name in ("table", "registers", "stimulus", "expected", "counters"):
        generated = (tmp_path / f"{name}.hex").read_text()
        assert generated == (committed / f"{name}.hex").read_text(), name
