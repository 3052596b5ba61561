import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import fib_model as fib  # noqa: E402


def package_matrix(name):
    text = (ROOT / "rtl" / "fib_pkg.sv").read_text()
    match = re.search(name + r"\s*=\s*\{([^}]*)\}", text)
    assert match, name + " not found in fib_pkg"
    # the concatenation lists row 18 first and row 0 last
    rows = [int(value, 16) for value in re.findall(r"32'h([0-9a-fA-F]+)", match.group(1))]
    return list(reversed(rows))


def matrix_product(matrix, folded):
    # bit by bit over GF(2), independent of the model's hash_value
    value = 0
    for output_bit, row in enumerate(matrix):
        total = 0
        for input_bit in range(32):
            total += ((row >> input_bit) & 1) * ((folded >> input_bit) & 1)
        value |= (total % 2) << output_bit
    return value


# fold and hash

def test_matrices_match_package():
    assert list(fib.HASH_HOST) == package_matrix("HASH_HOST")
    assert list(fib.HASH_SUBNET) == package_matrix("HASH_SUBNET")
    assert len(fib.HASH_HOST) == fib.HASH_BITS == 19


def test_fold():
    key = 0x11111111_22222222_44444444_88888888
    assert fib.fold_host(key) == 0xffffffff
    assert fib.fold_subnet(key) == 0x33333333
    assert fib.fold_subnet(0x12345678) == 0


def test_hand_worked_vector():
    # fold bit 0 alone picks bit 0 of every host row, so h = {1, 8'd136, 8'd146, 2'd3}
    key = 1 << 96
    assert fib.hash_value(fib.fold_host(key), fib.HASH_HOST) == 0x6224b
    (bank0, row0), (bank1, row1) = fib.candidates(key, fib.CLASS_HOST)
    assert (bank0, row0) == (3, 146)
    assert (bank1, row1) == (0, 136)


@pytest.mark.parametrize("klass", [fib.CLASS_HOST, fib.CLASS_SUBNET])
def test_hash_against_matrix_definition(klass):
    name = "HASH_HOST" if klass == fib.CLASS_HOST else "HASH_SUBNET"
    matrix = package_matrix(name)
    rng = random.Random(7)
    for _ in range(300):
        key = rng.getrandbits(128)
        words = [(key >> (32 * index)) & 0xffffffff for index in range(4)]
        folded = words[3] ^ words[2]
        if klass == fib.CLASS_HOST:
            folded ^= words[1] ^ words[0]
        expected = matrix_product(matrix, folded)
        bank0 = expected & 3
        row0 = (expected >> 2) & 0xff
        row1 = (expected >> 10) & 0xff
        bank1 = bank0 ^ (2 * ((expected >> 18) & 1) + 1)
        assert fib.candidates(key, klass) == ((bank0, row0), (bank1, row1))


def test_candidates_use_two_banks():
    rng = random.Random(3)
    for _ in range(500):
        key = rng.getrandbits(128)
        for klass in (fib.CLASS_HOST, fib.CLASS_SUBNET):
            (bank0, _), (bank1, _) = fib.candidates(key, klass)
            assert bank0 != bank1


def test_subnet_ignores_lower_half():
    upper = 0x20010db8_00000042 << 64
    assert fib.candidates(upper, fib.CLASS_SUBNET) == fib.candidates(upper | 0xdead, fib.CLASS_SUBNET)
    assert fib.candidates(upper, fib.CLASS_HOST) != fib.candidates(upper | 0xdead, fib.CLASS_HOST)


def test_probe_order():
    order = [(probe.klass, probe.candidate) for probe in fib.probes(1 << 96)]
    assert order == [(1, 0), (1, 1), (0, 0), (0, 1)]


# result word and parity

def test_result_encoding():
    assert fib.encode_result(0x000001, fib.CLASS_HOST) == 0x07000001
    assert fib.encode_result(0x000003, fib.CLASS_HOST) == 0x03000003
    assert fib.encode_result(0x000001, fib.CLASS_SUBNET) == 0x02000001
    assert fib.encode_result(0, fib.CLASS_SUBNET, valid=False) == 0


def test_parity_check():
    good = fib.encode_result(0xabcdef, fib.CLASS_HOST)
    assert fib.decode_result(good).parity_ok
    for bit in range(27):
        assert not fib.decode_result(good ^ (1 << bit)).parity_ok
    for bit in range(27, 32):
        assert fib.decode_result(good ^ (1 << bit)).parity_ok


# slot layout

def test_slot_layout():
    key = 0x0123456789abcdef_fedcba9876543210
    word = fib.encode_result(0x123456, fib.CLASS_HOST)
    row = fib.RowImage().with_slot(3, key, word)
    assert row.key_upper1 == 0x0123456789abcdef << 64
    assert row.key_lower1 == 0xfedcba9876543210 << 64
    assert row.key_upper0 == row.key_lower0 == 0
    assert row.result == word << 96

    row = row.with_slot(0, key, word)
    assert row.key_upper0 == 0x0123456789abcdef
    assert row.key_lower0 == 0xfedcba9876543210
    assert row.result == (word << 96) | word


# hit rule and priority

HOST_KEY = 0x20010db8_00000001_00000000_00000100
OTHER_KEY = 0x20010db8_00000001_00000000_00000200


def row_of(*slots):
    row = fib.RowImage()
    for slot, key, word in slots:
        row = row.with_slot(slot, key, word)
    return row


def test_lowest_slot_wins():
    row = row_of((1, HOST_KEY, fib.encode_result(11, 1)), (3, HOST_KEY, fib.encode_result(33, 1)))
    response = fib.row_lookup(row, HOST_KEY, fib.CLASS_HOST)
    assert (response.hit, response.slot, response.next_hop) == (True, 1, 11)


def test_host_needs_lower_half():
    row = row_of((0, OTHER_KEY, fib.encode_result(5, 1)))
    assert not fib.row_lookup(row, HOST_KEY, fib.CLASS_HOST).hit


def test_subnet_matches_upper_half_only():
    row = row_of((2, OTHER_KEY, fib.encode_result(9, 0)))
    response = fib.row_lookup(row, HOST_KEY, fib.CLASS_SUBNET)
    assert (response.hit, response.next_hop) == (True, 9)
    assert not fib.row_lookup(row, HOST_KEY, fib.CLASS_HOST).hit


def test_invalid_slot_never_hits():
    row = row_of((0, HOST_KEY, fib.encode_result(5, 1, valid=False)))
    assert not fib.row_lookup(row, HOST_KEY, fib.CLASS_HOST).hit


def test_bad_parity_skips_slot_and_flags_pass():
    bad = fib.encode_result(7, 1) ^ (1 << 3)
    row = row_of((0, HOST_KEY, bad), (2, HOST_KEY, fib.encode_result(8, 1)))
    response = fib.row_lookup(row, HOST_KEY, fib.CLASS_HOST)
    assert (response.hit, response.slot, response.next_hop, response.parity_error) == (True, 2, 8, True)


def test_parity_error_regardless_of_match():
    bad = fib.encode_result(7, 0, valid=False) ^ 1
    row = row_of((3, OTHER_KEY, bad))
    response = fib.row_lookup(row, HOST_KEY, fib.CLASS_HOST)
    assert (response.hit, response.next_hop, response.parity_error) == (False, 0, True)


def probe(klass, candidate):
    return fib.Probe(klass, candidate, 0, 0)


def hit(next_hop):
    return fib.BankResponse(True, next_hop, False, 0)


MISS = fib.BankResponse(False, 0, False)


def test_host_beats_subnet():
    responses = [(probe(0, 0), hit(1)), (probe(1, 1), hit(2)), (probe(1, 0), MISS), (probe(0, 1), hit(3))]
    assert fib.merge(responses) == fib.LookupResult(True, fib.CLASS_HOST, 2)


def test_candidate_zero_beats_one():
    responses = [(probe(1, 1), hit(2)), (probe(1, 0), hit(1)), (probe(0, 0), MISS), (probe(0, 1), MISS)]
    assert fib.merge(responses) == fib.LookupResult(True, fib.CLASS_HOST, 1)
    responses = [(probe(0, 1), hit(4)), (probe(0, 0), hit(3)), (probe(1, 0), MISS), (probe(1, 1), MISS)]
    assert fib.merge(responses) == fib.LookupResult(True, fib.CLASS_SUBNET, 3)


def test_miss_is_all_zero():
    responses = [(probe(klass, candidate), MISS) for klass in (1, 0) for candidate in (0, 1)]
    assert fib.merge(responses) == fib.LookupResult(False, 0, 0)


# table and updates

def placed(table, key, klass, candidate, slot, next_hop):
    bank, row = fib.candidates(key, klass)[candidate]
    table.apply(fib.Update(bank, row, slot, key, fib.encode_result(next_hop, klass)))
    return bank, row


def test_table_lookup_through_updates():
    table = fib.Table()
    key = 0x3ffe0000_00000000_00000000_00000001
    assert table.lookup(key) == (fib.LookupResult(False, 0, 0), False)

    placed(table, key, fib.CLASS_SUBNET, 0, 1, 0x111)
    assert table.lookup(key)[0] == fib.LookupResult(True, fib.CLASS_SUBNET, 0x111)

    bank, row = placed(table, key, fib.CLASS_HOST, 1, 3, 0x222)
    assert table.lookup(key)[0] == fib.LookupResult(True, fib.CLASS_HOST, 0x222)

    table.apply(fib.Update(bank, row, 3, key, 0))
    assert table.lookup(key)[0] == fib.LookupResult(True, fib.CLASS_SUBNET, 0x111)


def test_second_update_to_row_keeps_first():
    table = fib.Table()
    first = 0x1 << 100
    second = 0x5 << 100
    table.apply(fib.Update(2, 17, 0, first, fib.encode_result(1, 1)))
    table.apply(fib.Update(2, 17, 1, second, fib.encode_result(2, 1)))
    row = table.rows[2][17]
    assert row.slot(0)[0] == first >> 64
    assert row.slot(1)[0] == second >> 64

    table.apply(fib.Update(2, 17, 1, first, fib.encode_result(3, 1)))
    assert fib.decode_result(table.rows[2][17].slot(1)[2]).next_hop == 3


def test_table_reports_parity_error():
    table = fib.Table()
    key = 1 << 96
    bank, row = fib.candidates(key, fib.CLASS_HOST)[0]
    table.apply(fib.Update(bank, row, 2, 0, 1))
    result, parity_error = table.lookup(key)
    assert result == fib.LookupResult(False, 0, 0)
    assert parity_error


# revision C word rule

SUBNET_KEY = 0x3ffe0000_00000007_00000000_00000000
RESERVED_BITS = range(fib.RESULT_RESERVED_LOW, 32)


def matching_key(klass):
    return HOST_KEY if klass == fib.CLASS_HOST else SUBNET_KEY


def test_word_rule_by_revision():
    good = fib.encode_result(0x5a5a5a, fib.CLASS_HOST)
    for revision in fib.REVISIONS:
        assert fib.word_good(good, revision)
        for bit in range(fib.RESULT_RESERVED_LOW):
            assert not fib.word_good(good ^ (1 << bit), revision)
    for bit in RESERVED_BITS:
        assert fib.word_good(good | 1 << bit, fib.REVISION_BASE)
        assert fib.word_good(good | 1 << bit, fib.REVISION_B)
        assert not fib.word_good(good | 1 << bit, fib.REVISION_C)
    assert not fib.word_good(fib.RESERVED_MASK, fib.REVISION_C)
    assert fib.RESERVED_MASK == 0xf8000000


@pytest.mark.parametrize("klass", [fib.CLASS_HOST, fib.CLASS_SUBNET])
@pytest.mark.parametrize("slot", range(fib.SLOTS))
@pytest.mark.parametrize("bit", RESERVED_BITS)
def test_reserved_bit_skips_slot_in_revision_c(bit, slot, klass):
    key = matching_key(klass)
    bad = fib.encode_result(0x100 + slot, klass) | 1 << bit
    slots = [(slot, key, bad)]
    if slot + 1 < fib.SLOTS:
        slots.append((slot + 1, key, fib.encode_result(0x200 + slot, klass)))
    row = row_of(*slots)

    response = fib.row_lookup(row, key, klass, fib.REVISION_C)
    assert response.parity_error
    if slot + 1 < fib.SLOTS:
        assert (response.hit, response.slot, response.next_hop) == (True, slot + 1, 0x200 + slot)
    else:
        assert (response.hit, response.next_hop) == (False, 0)

    # the grade and earlier revisions ignore the reserved bits
    for revision in (fib.REVISION_BASE, fib.REVISION_B):
        response = fib.row_lookup(row, key, klass, revision)
        assert (response.hit, response.slot, response.next_hop, response.parity_error) == (True, slot, 0x100 + slot, False)


@pytest.mark.parametrize("klass", [fib.CLASS_HOST, fib.CLASS_SUBNET])
@pytest.mark.parametrize("slot", range(fib.SLOTS))
def test_clean_word_hits_in_revision_c(slot, klass):
    key = matching_key(klass)
    word = fib.encode_result(0xabc000 + slot, klass)
    assert word & fib.RESERVED_MASK == 0
    response = fib.row_lookup(row_of((slot, key, word)), key, klass, fib.REVISION_C)
    assert (response.hit, response.slot, response.next_hop, response.parity_error) == (True, slot, 0xabc000 + slot, False)


def test_reserved_bit_flags_any_word_of_the_row():
    # an empty slot under another key still raises the flag
    row = row_of((1, OTHER_KEY, 1 << 31), (2, HOST_KEY, fib.encode_result(0x42, fib.CLASS_HOST)))
    response = fib.row_lookup(row, HOST_KEY, fib.CLASS_HOST, fib.REVISION_C)
    assert (response.hit, response.slot, response.next_hop, response.parity_error) == (True, 2, 0x42, True)
    assert not fib.row_lookup(row, HOST_KEY, fib.CLASS_HOST, fib.REVISION_B).parity_error


def test_table_reserved_bits_by_revision():
    # the word of the locked bench's run parity_dup, bits 31:27 set over good parity
    key = 1 << 100
    bank, row = fib.candidates(key, fib.CLASS_HOST)[0]
    word = fib.encode_result(0x00001f, fib.CLASS_HOST) | fib.RESERVED_MASK
    results = {}
    for revision in fib.REVISIONS:
        table = fib.Table(revision)
        table.apply(fib.Update(bank, row, 2, key, word))
        results[revision] = table.lookup(key)
    assert results[fib.REVISION_BASE] == (fib.LookupResult(True, fib.CLASS_HOST, 0x00001f), False)
    assert results[fib.REVISION_B] == results[fib.REVISION_BASE]
    assert results[fib.REVISION_C] == (fib.LookupResult(False, 0, 0), True)


def test_table_refuses_unknown_revision():
    with pytest.raises(ValueError):
        fib.Table(revision="d")


# ring node

def test_ring_read_control():
    node = fib.RingNode()
    out = node.run([fib.ring_header(fib.REG_CONTROL), 0x1234])
    assert out == [0xa000, 0x0007]


def test_ring_delay_is_two_cycles():
    node = fib.RingNode()
    outputs = [node.step(word) for word in [0x0042, 0x0000, 0x0000, 0x0000]]
    assert outputs == [0, 0, 0x0042, 0]


def test_ring_write_and_read_back():
    node = fib.RingNode()
    out = node.run([fib.ring_header(0, write=True), 0xfff2, fib.ring_header(0), 0])
    assert out == [0xe000, 0xfff2, 0xa000, 0x0002]
    assert (node.enable_lookup, node.enable_update, node.enable_count) == (False, True, False)


def test_ring_hop_decrement_passes_data():
    node = fib.RingNode()
    out = node.run([fib.ring_header(0, write=True, hop=3), 0x0000])
    assert out == [0xc200, 0x0000]
    assert node.control == fib.CONTROL_RESET


def test_ring_done_frame_unchanged():
    node = fib.RingNode()
    header = fib.ring_header(0, write=True, done=True)
    out = node.run([header, 0x0000, fib.ring_header(0, done=True, hop=4), 0x9999])
    assert out == [header, 0x0000, 0xa400, 0x9999]
    assert node.control == fib.CONTROL_RESET


def test_ring_data_word_with_start_bit_is_data():
    node = fib.RingNode()
    out = node.run([fib.ring_header(0x20, hop=1), fib.ring_header(0), 0x0001])
    assert out == [0x8020, 0x8000, 0x0001]


def test_ring_unknown_address():
    node = fib.RingNode()
    out = node.run([fib.ring_header(0x33), 0xffff, fib.ring_header(0x33, write=True), 0xffff])
    assert out == [0xa033, 0x0000, 0xe033, 0xffff]
    assert node.control == fib.CONTROL_RESET


def test_ring_counter_latch_on_hit_low():
    node = fib.RingNode()
    node.load_copy(0x00012345, 0x0006789a, 0xbcdef012, parity_error=True, core_reset_seen=False)

    def read(address):
        return node.run([fib.ring_header(address), 0])[1]

    assert read(fib.REG_HIT_HIGH) == 0
    assert read(fib.REG_HIT_LOW) == 0x2345
    node.load_copy(0xffffffff, 0, 0, parity_error=False, core_reset_seen=True)
    assert read(fib.REG_HIT_HIGH) == 0x0001
    assert read(fib.REG_MISS_LOW) == 0x789a
    assert read(fib.REG_MISS_HIGH) == 0x0006
    assert read(fib.REG_CONFLICT_LOW) == 0xf012
    assert read(fib.REG_CONFLICT_HIGH) == 0xbcde
    assert read(fib.REG_STATUS) & 0x3 == 0x1

    assert read(fib.REG_HIT_LOW) == 0xffff
    assert read(fib.REG_STATUS) & 0x3 == 0x2


def test_ring_status_live_bits():
    node = fib.RingNode()
    node.idle = True
    node.core_in_reset = True
    assert node.run([fib.ring_header(fib.REG_STATUS), 0])[1] == 0xc


# bank schedule and revision B

ROW = 17
OTHER_ROW = 18
MOVED_KEY = 0x20010db8_00000000_00000000_0000beef


def bank_write(row, slot, key, next_hop, klass=fib.CLASS_HOST):
    word = fib.encode_result(next_hop, klass) if next_hop is not None else 0
    return fib.BankWrite(row, slot, key if next_hop is not None else 0, word)


def responses_by_tag(events):
    answers = {}
    for event in events:
        answers.setdefault(event.tag, []).append(event)
    return answers


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        fib.BankSchedule(revision="d")


@pytest.mark.parametrize("revision", fib.REVISIONS)
def test_idle_bank_answers_five_cycles_after_probe(revision):
    bank = fib.BankSchedule(revision)
    events = bank.run([(4, fib.BankProbe(1, ROW, MOVED_KEY, fib.CLASS_HOST))])
    assert [(event.cycle, event.tag, event.response.hit) for event in events] == [(9, 1, False)]
    assert bank.releases == [8]


def gap_collision(revision, row):
    bank = fib.BankSchedule(revision)
    events = bank.run([
        (10, bank_write(ROW, 2, MOVED_KEY, 0x000123)),
        (11, fib.BankProbe(5, row, MOVED_KEY, fib.CLASS_HOST)),
    ])
    return bank, events


def test_gap_probe_on_the_written_row_differs_between_revisions():
    # the update issues at 12, so the probe issues in its gap cycle 13
    base, base_events = gap_collision(fib.REVISION_BASE, ROW)
    revb, revb_events = gap_collision(fib.REVISION_B, ROW)

    assert [(event.cycle, event.response.hit) for event in base_events] == [(16, False)]
    assert base.replays == 0

    assert [(event.cycle, event.response.hit, event.response.next_hop) for event in revb_events] == [(18, True, 0x000123)]
    assert revb.replays == 1
    assert [(bank_pass.cycle, bank_pass.suppressed) for bank_pass in revb.passes] == [(12, False), (13, True), (15, False)]
    assert revb.releases == [14, 17]

    revc, revc_events = gap_collision(fib.REVISION_C, ROW)
    assert revc_events == revb_events
    assert revc.passes == revb.passes


@pytest.mark.parametrize("revision", fib.REVISIONS)
def test_gap_probe_on_another_row_is_not_delayed(revision):
    bank, events = gap_collision(revision, OTHER_ROW)
    assert [(event.cycle, event.response.hit) for event in events] == [(16, False)]
    assert bank.replays == 0


def test_replay_issues_ahead_of_a_younger_update_to_its_row():
    rows = {ROW: fib.RowImage().with_slot(0, MOVED_KEY, fib.encode_result(0x0000a0, fib.CLASS_HOST))}
    arrivals = [
        (20, bank_write(ROW, 0, MOVED_KEY, 0x0000a1)),
        (21, fib.BankProbe(1, ROW, MOVED_KEY, fib.CLASS_HOST)),
        (22, bank_write(ROW, 0, MOVED_KEY, 0x0000a2)),
        (23, fib.BankProbe(2, ROW, MOVED_KEY, fib.CLASS_HOST)),
    ]

    # in the base both probes issue in a gap cycle and see the row before the update ahead
    base = fib.BankSchedule(fib.REVISION_BASE, rows)
    answers = responses_by_tag(base.run(arrivals))
    assert [event.response.next_hop for event in answers[1]] == [0x0000a0]
    assert [event.response.next_hop for event in answers[2]] == [0x0000a1]

    revb = fib.BankSchedule(fib.REVISION_B, rows)
    answers = responses_by_tag(revb.run(arrivals))
    assert [event.response.next_hop for event in answers[1]] == [0x0000a1]
    assert [event.response.next_hop for event in answers[2]] == [0x0000a2]
    assert revb.replays == 2
    order = [bank_pass.entry for bank_pass in revb.passes if not bank_pass.suppressed]
    assert order == [0, 1, 2, 3]


def test_unfenced_move_misses_in_the_base_and_hits_in_revision_b():
    # the copy goes to candidate 0 and the clear to candidate 1, and the lookup is queued
    # behind both, right behind the copy in its bank
    (copy_bank, copy_row), (home_bank, home_row) = fib.candidates(MOVED_KEY, fib.CLASS_HOST)
    word = fib.encode_result(0x00beef, fib.CLASS_HOST)
    home_rows = {home_row: fib.RowImage().with_slot(1, MOVED_KEY, word)}
    lookup = fib.probes(MOVED_KEY)

    results = {}
    for revision in fib.REVISIONS:
        copy = fib.BankSchedule(revision)
        copy_events = copy.run([
            (30, fib.BankWrite(copy_row, 3, MOVED_KEY, word)),
            (31, fib.BankProbe(0, copy_row, MOVED_KEY, fib.CLASS_HOST)),
        ])
        home = fib.BankSchedule(revision, home_rows)
        home_events = home.run([
            (30, fib.BankWrite(home_row, 1, 0, 0)),
            (33, fib.BankProbe(1, home_row, MOVED_KEY, fib.CLASS_HOST)),
        ])
        assert len(copy_events) == len(home_events) == 1
        misses = [(probe, fib.BankResponse(False, 0, False)) for probe in lookup[2:]]
        results[revision] = fib.merge([(lookup[0], copy_events[0].response), (lookup[1], home_events[0].response)] + misses)

    assert (copy_bank, home_bank) == (lookup[0].bank, lookup[1].bank)
    assert results[fib.REVISION_BASE] == fib.LookupResult(False, 0, 0)
    assert results[fib.REVISION_B] == fib.LookupResult(True, fib.CLASS_HOST, 0x00beef)
    assert results[fib.REVISION_C] == results[fib.REVISION_B]


def queue_order_answers(arrivals, rows, passes, revision):
    # every probe against the row after every update ahead of it in queue order, except a
    # base probe that issued in the gap cycle of an update to its row
    table = dict(rows)
    final_pass = {bank_pass.entry: bank_pass.cycle for bank_pass in passes if not bank_pass.suppressed}
    answers = {}
    previous = None
    for index, (_, entry) in enumerate(arrivals):
        if isinstance(entry, fib.BankWrite):
            before = table.get(entry.row, fib.RowImage())
            table[entry.row] = before.with_slot(entry.slot, entry.key, entry.result)
            previous = (index, entry.row, before)
            continue
        row = table.get(entry.row, fib.RowImage())
        if revision == fib.REVISION_BASE and previous is not None and previous[1] == entry.row:
            if final_pass[index] == final_pass[previous[0]] + 1:
                row = previous[2]
        answers[entry.tag] = fib.row_lookup(row, entry.key, entry.klass, revision)
    return answers


@pytest.mark.parametrize("revision", fib.REVISIONS)
def test_one_response_per_probe_in_queue_order(revision):
    rng = random.Random(11)
    keys = [rng.getrandbits(128) for _ in range(3)]
    replays = 0
    for trial in range(300):
        rows = {}
        arrivals = []
        cycle = 0
        for index in range(rng.randrange(4, 14)):
            cycle += rng.choice((1, 1, 1, 2, 3))
            row = rng.choice((ROW, OTHER_ROW))
            key = rng.choice(keys)
            if rng.random() < 0.4:
                next_hop = rng.choice((None, rng.getrandbits(24)))
                arrivals.append((cycle, bank_write(row, rng.randrange(fib.SLOTS), key, next_hop)))
            else:
                arrivals.append((cycle, fib.BankProbe(index, row, key, fib.CLASS_HOST)))
        bank = fib.BankSchedule(revision, rows)
        events = bank.run(arrivals)
        replays += bank.replays

        tags = sorted(entry.tag for _, entry in arrivals if isinstance(entry, fib.BankProbe))
        assert sorted(event.tag for event in events) == tags
        assert len(set(bank.releases)) == len(bank.releases) == len(arrivals)
        expected = queue_order_answers(arrivals, rows, bank.passes, revision)
        for event in events:
            assert event.response == expected[event.tag], (trial, event)

        suppressed = [bank_pass.entry for bank_pass in bank.passes if bank_pass.suppressed]
        assert len(suppressed) == len(set(suppressed))
        for bank_pass in bank.passes:
            if bank_pass.suppressed:
                assert isinstance(arrivals[bank_pass.entry][1], fib.BankProbe)
    if revision in fib.REPLAY_REVISIONS:
        assert replays > 20
    else:
        assert replays == 0
