import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gudja_model as gm  # noqa: E402

CASES = ROOT / "tests" / "cases"


def read_case(name):
    fields = {}
    for line in (CASES / name).read_text().splitlines():
        if ":" in line and not line.startswith(" "):
            key, value = line.split(":", 1)
            fields.setdefault(key.strip(), []).append(value.strip())
    return fields


def numbers(text):
    return [int(word, 0) for word in text.split()]


def box(sequence, x_min=0, y_min=0, x_max=0, y_max=0, attribute=0):
    return gm.Record(x_min, y_min, x_max, y_max, sequence, attribute)


# record format

def test_record_fields_pack_into_their_bits():
    record = gm.Record(0x1111, 0x2222, 0x3333, 0x4444, 0x89ABCDEF, 0x01234567)
    word = record.pack()
    assert word & 0xFFFF == 0x1111
    assert word >> 16 & 0xFFFF == 0x2222
    assert word >> 32 & 0xFFFF == 0x3333
    assert word >> 48 & 0xFFFF == 0x4444
    assert word >> 64 & 0xFFFFFFFF == 0x89ABCDEF
    assert word >> 96 == 0x01234567
    assert gm.Record.unpack(word) == record


def test_record_rejects_fields_that_do_not_fit():
    with pytest.raises(ValueError):
        gm.Record(0x10000, 0, 0, 0, 0)
    with pytest.raises(ValueError):
        gm.Record(0, 0, 0, 0, 1 << 32)


def test_fixed_point_has_four_fraction_bits():
    assert gm.fixed_point(1.0) == 16
    assert gm.fixed_point(4095.9375) == 0xFFFF


# overlap and filter

RECT = gm.Rectangle(100, 200, 300, 400)


@pytest.mark.parametrize("coords, expected", [
    ((300, 400, 500, 600), True),
    ((0, 0, 100, 200), True),
    ((301, 0, 500, 600), False),
    ((0, 0, 99, 600), False),
    ((0, 401, 500, 600), False),
    ((0, 0, 500, 199), False),
    ((150, 250, 160, 260), True),
    ((0, 0, 0xFFFF, 0xFFFF), True),
])
def test_overlap_edges_are_inclusive(coords, expected):
    assert gm.overlaps(box(0, *coords), RECT) is expected


def test_overlap_compares_unsigned():
    high = gm.Rectangle(0x8000, 0x8000, 0xFFFF, 0xFFFF)
    assert gm.overlaps(box(0, 0x9000, 0x9000, 0x9000, 0x9000), high)
    assert not gm.overlaps(box(0, 0, 0, 0x7FFF, 0x7FFF), high)


def test_filter_uses_only_enabled_rectangles():
    rectangles = [gm.Rectangle(16 * r, 0, 16 * r + 15, 15) for r in range(8)]
    record = box(0, 16 * 5 + 2, 2, 16 * 5 + 3, 3)
    tile_filter = gm.TileFilter(rectangles=rectangles, enable_mask=0xFF & ~(1 << 5))
    assert not gm.filter_record(record, tile_filter)
    tile_filter.enable_mask = 1 << 5
    assert gm.filter_record(record, tile_filter)
    tile_filter.enable_mask = 0
    assert not gm.filter_record(record, tile_filter)


def test_filter_checks_all_eight_rectangles():
    rectangles = [gm.Rectangle(0, 0, 0, 0)] * 7 + [gm.Rectangle(50, 50, 60, 60)]
    tile_filter = gm.TileFilter(rectangles=rectangles, enable_mask=0x80)
    assert tile_filter.keeps(box(0, 55, 55, 56, 56))


# ordered merge

def test_merge_interleaves_in_dense_order():
    result = gm.merge_streams([10, 12, 13], [11, 14], 10)
    assert result.issued_sequences() == [10, 11, 12, 13, 14]
    assert result.origins == ["local", "peer", "local", "local", "peer"]
    assert (result.records_issued, result.records_local, result.records_peer) == (5, 3, 2)
    assert result.sequence_errors == 0 and not result.sequence_error
    assert result.next_sequence == 15


def test_merge_wraps_at_two_to_the_32():
    result = gm.merge_streams([0xFFFFFFFF, 1], [0], 0xFFFFFFFE + 1)
    assert result.issued_sequences() == [0xFFFFFFFF, 0, 1]
    assert result.next_sequence == 2


def test_single_head_ahead_waits_for_the_other_stream():
    result = gm.merge_streams([12, 13], [], 10)
    assert result.issued == []
    assert [record.sequence for _, record in result.waiting] == [12, 13]
    assert result.sequence_errors == 0


def test_repeated_number_with_the_other_stream_idle_does_not_hang():
    result = gm.merge_streams([], [5, 5, 6], 5)
    assert result.issued_sequences() == [5, 6]
    assert result.heads_discarded == 1
    assert result.waiting == []


def test_tie_issues_local_then_discards_peer():
    local = [box(7, attribute=0xA)]
    peer = [box(7, attribute=0xB), box(8)]
    result = gm.merge_streams(local, peer, 7)
    assert result.issued_sequences() == [7, 8]
    assert result.origins == ["local", "peer"]
    assert result.issued[0].attribute == 0xA
    assert result.discarded == [("peer", peer[0])]


def test_both_ahead_moves_to_the_nearer_head():
    result = gm.merge_streams([9, 10], [12], 7)
    assert result.issued_sequences() == [9, 10]
    assert result.sequence_errors == 1
    assert result.heads_discarded == 0
    assert result.sequence_error
    assert [record.sequence for _, record in result.waiting] == [12]


def test_behind_head_is_discarded_and_counted():
    result = gm.merge_streams([3, 8], [7], 7)
    assert result.issued_sequences() == [7, 8]
    assert result.discarded == [("local", box(3))]
    assert result.sequence_errors == 1


# model-checker counterexamples

MERGE_CASES = ["murphi_tie_agreement.txt", "murphi_repeat_idle.txt",
               "murphi_double_discard.txt", "murphi_double_move.txt"]


@pytest.mark.parametrize("name", MERGE_CASES)
def test_murphi_merge_case(name):
    case = read_case(name)
    local = numbers(case["local"][0]) if case.get("local", [""])[0] else []
    peer = numbers(case["peer"][0]) if case.get("peer", [""])[0] else []
    result = gm.merge_streams(local, peer, int(case["start_sequence"][0], 0))
    assert result.issued_sequences() == numbers(case["expect_issued"][0])
    assert result.origins == case["expect_origin"][0].split()
    assert result.sequence_errors == int(case["expect_sequence_errors"][0])
    assert result.heads_discarded == int(case["expect_heads_discarded"][0])
    assert result.sequence_error == bool(int(case["expect_status_sequence_error"][0]))
    assert result.waiting == []


def test_murphi_tie_two_dies_issue_different_records():
    die0_local = [box(0xFFFFFFFE, attribute=0), box(0xFFFFFFFF)]
    die1_local = [box(0xFFFFFFFE, attribute=1)]
    die0 = gm.merge_streams(die0_local, die1_local, 0xFFFFFFFE)
    die1 = gm.merge_streams(die1_local, die0_local, 0xFFFFFFFE)
    assert die0.issued_sequences() == die1.issued_sequences()
    assert die0.issued[0].attribute == 0
    assert die1.issued[0].attribute == 1


def test_murphi_short_reset_link_overflows_without_stretch():
    read_case("murphi_short_reset_link.txt")
    short = gm.simulate_link_reset(reset_cycles=1)
    assert short.overflow
    assert short.stale_credits_counted > 0


def test_murphi_short_reset_link_is_safe_with_the_stretch():
    for start in range(1, 10):
        result = gm.simulate_link_reset(reset_cycles=gm.RESET_STRETCH_CYCLES, reset_at=start)
        assert not result.overflow
        assert result.stale_credits_counted == 0
        assert result.max_sender_credits == gm.RECEIVE_DEPTH


def test_reset_stretch_covers_the_link_round_trip():
    needed = gm.minimum_reset_cycles()
    assert needed <= gm.RESET_STRETCH_CYCLES
    assert gm.simulate_link_reset(reset_cycles=needed - 1, reset_at=3).overflow or \
        any(gm.simulate_link_reset(needed - 1, reset_at=s).overflow for s in range(1, 9))


# per-tile streams

def test_distribute_keeps_order_and_counts_drops():
    filters = [gm.TileFilter(rectangles=[gm.Rectangle(0, 0, 10, 10)] + [gm.Rectangle(0, 0, 0, 0)] * 7,
                             enable_mask=1)
               for _ in range(gm.TILE_COUNT)]
    filters[3].enable_mask = 0
    issued = [box(1, 0, 0, 1, 1), box(2, 20, 20, 30, 30), box(3, 5, 5, 50, 50)]
    streams = gm.distribute(issued, filters)
    assert [r.sequence for r in streams[0].kept] == [1, 3]
    assert (streams[0].records_written, streams[0].records_dropped) == (2, 1)
    assert streams[3].kept == [] and streams[3].records_dropped == 3


# latencies

@pytest.mark.parametrize("tile, cycles", [(0, 8), (1, 8), (2, 9), (5, 9), (6, 10), (7, 10)])
def test_fe_to_engine_cycles(tile, cycles):
    assert gm.fe_to_engine_cycles(tile) == cycles
    assert gm.fifo_write_edge(tile) == cycles - 1


def test_credit_return_within_limit():
    assert gm.credit_free_return_cycles(7) == 6
    assert gm.credit_free_return_cycles(0) == 4
    assert all(gm.credit_free_return_cycles(k) <= 7 for k in range(gm.TILE_COUNT))
    assert gm.fe_to_engine_cycles(7) <= 12


# registers

def enabled_model(start=100):
    model = gm.GudjaModel()
    assert model.ahb_write(gm.START_SEQUENCE, start) == gm.OKAY
    assert model.ahb_write(gm.CONTROL, 1) == gm.OKAY
    return model


def test_register_reset_values():
    model = gm.GudjaModel()
    for address in (gm.CONTROL, gm.START_SEQUENCE, gm.STATUS, gm.NEXT_SEQUENCE) + gm.TOP_COUNTERS:
        assert model.ahb_read(address) == (gm.OKAY, 0)
    assert model.ahb_read(gm.PARAMETERS) == (gm.OKAY, 0x0C140800 | gm.ENTRIES_PER_BANK)
    assert gm.parameters_value(8) == 0x0C140808
    assert 6 <= gm.ENTRIES_PER_BANK <= 9
    assert model.ahb_read(gm.region_enable_address(7)) == (gm.OKAY, 0)


def test_next_sequence_follows_start_while_merge_disabled():
    model = gm.GudjaModel()
    model.ahb_write(gm.START_SEQUENCE, 0x1234)
    assert model.ahb_read(gm.NEXT_SEQUENCE) == (gm.OKAY, 0x1234)
    model.ahb_write(gm.CONTROL, 1)
    model.run([0x1234], [])
    model.ahb_write(gm.START_SEQUENCE, 0x9999)
    assert model.ahb_read(gm.NEXT_SEQUENCE) == (gm.OKAY, 0x1235)


def test_counters_are_read_only_and_status_is_write_one_to_clear():
    model = enabled_model(100)
    model.run([100, 102], [99, 103])
    assert model.ahb_read(gm.RECORDS_ISSUED) == (gm.OKAY, 3)
    assert model.ahb_read(gm.SEQUENCE_ERRORS) == (gm.OKAY, 2)
    assert model.ahb_read(gm.HEADS_DISCARDED) == (gm.OKAY, 1)
    assert model.ahb_read(gm.STATUS) == (gm.OKAY, 1)
    assert model.ahb_write(gm.RECORDS_ISSUED, 0) == gm.OKAY
    assert model.ahb_read(gm.RECORDS_ISSUED) == (gm.OKAY, 3)
    assert model.ahb_write(gm.STATUS, 0) == gm.OKAY
    assert model.ahb_read(gm.STATUS) == (gm.OKAY, 1)
    assert model.ahb_write(gm.STATUS, 1) == gm.OKAY
    assert model.ahb_read(gm.STATUS) == (gm.OKAY, 0)


@pytest.mark.parametrize("address", [0x030, 0x3FC, 0x44C, 0x47C, 0x800, 0xFFC])
def test_unmapped_addresses_answer_error(address):
    model = gm.GudjaModel()
    assert model.ahb_read(address) == (gm.ERROR, 0)
    assert model.ahb_write(address, 1) == gm.ERROR


def test_size_and_alignment_errors():
    model = gm.GudjaModel()
    assert model.ahb_read(gm.CONTROL, size=1) == (gm.ERROR, 0)
    assert model.ahb_read(gm.CONTROL + 2) == (gm.ERROR, 0)
    assert model.ahb_write(gm.START_SEQUENCE + 1, 5) == gm.ERROR


def test_access_during_core_reset_answers_error():
    model = enabled_model()
    model.core_reset(True)
    assert model.ahb_read(gm.CONTROL) == (gm.ERROR, 0)
    assert model.ahb_write(gm.CONTROL, 1) == gm.ERROR
    model.core_reset(False)
    assert model.ahb_read(gm.CONTROL) == (gm.OKAY, 0)


def test_rectangle_words_and_enable_mask_read_back():
    model = gm.GudjaModel()
    model.ahb_write(gm.rect_min_address(6, 3), 0x0020_0010)
    model.ahb_write(gm.rect_max_address(6, 3), 0x0040_0030)
    model.ahb_write(gm.region_enable_address(6), 0x1FF)
    assert model.ahb_read(gm.rect_min_address(6, 3)) == (gm.OKAY, 0x00200010)
    assert model.ahb_read(gm.rect_max_address(6, 3)) == (gm.OKAY, 0x00400030)
    assert model.ahb_read(gm.region_enable_address(6)) == (gm.OKAY, 0xFF)
    assert model.filters[6].rectangles[3] == gm.Rectangle(0x10, 0x20, 0x30, 0x40)
    assert gm.rect_max_address(7, 7) == 0x7BC


def test_tile_counters_follow_the_filter():
    model = enabled_model(0)
    model.ahb_write(gm.rect_min_address(2, 0), 0)
    model.ahb_write(gm.rect_max_address(2, 0), 0x0100_0100)
    model.ahb_write(gm.region_enable_address(2), 1)
    model.run([box(0, 0, 0, 8, 8), box(1, 0x200, 0x200, 0x300, 0x300)], [box(2, 0x100, 0x100, 0x100, 0x100)])
    assert model.ahb_read(gm.records_written_address(2)) == (gm.OKAY, 2)
    assert model.ahb_read(gm.records_dropped_address(2)) == (gm.OKAY, 1)
    assert model.ahb_read(gm.records_dropped_address(0)) == (gm.OKAY, 3)
    assert [r.sequence for r in model.tile_streams[2]] == [0, 2]
