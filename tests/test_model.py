"""Reference model tests."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import ilb_model as m  # noqa: E402


# Broken maps, each of which must be caught
def map_pairs_share_bank(word, slot):
    return (word // 2 + slot) % m.BANKS, m.ADDRESSES_PER_SLOT * slot + word // m.BANKS


def map_ignores_slot(word, slot):
    return word % m.BANKS, m.ADDRESSES_PER_SLOT * slot + word // m.BANKS


def map_slot_mod_four(word, slot):
    return (word + slot % 4) % m.BANKS, m.ADDRESSES_PER_SLOT * slot + word // m.BANKS


def counters_mod_eight(slot):
    bank = slot % m.BANKS
    for word in range(m.WORDS):
        yield word, bank, m.ADDRESSES_PER_SLOT * slot + word // m.BANKS
        bank = 0 if bank == 7 else bank + 1


# Bank map

@pytest.mark.parametrize("bank_map, broken", [
    (m.bank_closed_form, False),
    (map_pairs_share_bank, True),
])
def test_decoder_beat_words_in_different_banks(bank_map, broken):
    conflicts = m.decoder_beat_conflicts(bank_map)
    print(f"decoder beats checked, {len(conflicts)} conflicts")
    assert bool(conflicts) == broken


@pytest.mark.parametrize("bank_map, broken", [
    (m.bank_closed_form, False),
    (map_ignores_slot, True),
    (map_slot_mod_four, True),
])
def test_detector_word_in_four_banks(bank_map, broken):
    conflicts = m.detector_word_conflicts(bank_map)
    print(f"{len(m.all_slot_sets())} slot sets checked, {len(conflicts)} conflicts")
    assert bool(conflicts) == broken


def test_map_fills_each_bank_once():
    assert m.address_collisions() == []
    assert m.address_collisions(map_ignores_slot) == []
    assert m.address_collisions(lambda word, slot: (word % m.BANKS, word // m.BANKS)) != []


@pytest.mark.parametrize("sequence, broken", [
    (m.bank_sequence, False),
    (counters_mod_eight, True),
])
def test_counters_match_closed_form(sequence, broken):
    mismatches = m.counter_mismatches(sequence)
    print(f"counter sequence checked, {len(mismatches)} mismatches")
    assert bool(mismatches) == broken


def test_addresses_stay_in_bank():
    for slot in range(m.SLOTS):
        addresses = [address for _, _, address in m.bank_sequence(slot)]
        assert min(addresses) == 32 * slot
        assert max(addresses) == 32 * slot + 31
    assert max(address for _, _, address in m.bank_sequence(7)) < 256


# Permutation

def round_trip_errors(forward, inverse):
    errors = []
    for position in range(m.POSITIONS):
        codeword, index = forward(position)
        word, nibble = m.index_to_word(index)
        if inverse(codeword, m.word_to_index(word, nibble)) != position:
            errors.append(position)
    return errors


def test_permutation_round_trip():
    assert round_trip_errors(m.track_to_codeword, m.codeword_to_track) == []
    broken = round_trip_errors(m.track_to_codeword, lambda c, i: i * 4 + (c ^ 1))
    assert broken


def test_permutation_examples():
    assert m.track_to_codeword(0) == (0, 0)
    assert m.track_to_codeword(7) == (3, 1)
    assert m.track_to_codeword(m.POSITIONS - 1) == (3, m.INDICES - 1)
    assert m.index_to_word(33) == (1, 1)
    assert m.index_to_word(m.INDICES - 1) == (m.WORDS - 1, 31)


def test_gather_inverts_detector_beats():
    rng = np.random.default_rng(1)
    llr = rng.integers(-8, 8, size=(m.CODEWORDS, m.INDICES))
    beats = m.detector_llr_beats(llr)
    assert len(beats) == m.INDICES
    assert np.array_equal(m.gather(beats), llr)

    track = m.track_values(llr)
    assert track[4 * 100 + 2] == llr[2][100]


# Saturation

def wrapping_difference(value):
    return m.from_nibble(value)


@pytest.mark.parametrize("function, broken", [(m.sat, False), (wrapping_difference, True)])
def test_saturation(function, broken):
    differences = np.arange(-15, 16)
    expected = np.minimum(np.maximum(differences, -8), 7)
    wrong = np.count_nonzero(function(differences) != expected)
    print(f"{len(differences)} differences checked, {wrong} wrong")
    assert bool(wrong) == broken


def test_decoder_stream_values():
    llr = np.full(m.INDICES, 7)
    ext = np.full(m.INDICES, -8)
    llr[0], ext[0] = -8, 7
    llr[32], ext[32] = 3, 1
    beats = m.decoder_read_stream(llr, ext)
    assert len(beats) == m.BEATS

    lane_a = m.unpack_nibbles(beats[0] & ((1 << 128) - 1), 32)
    lane_b = m.unpack_nibbles(beats[0] >> 128, 32)
    assert lane_a[0] == -8
    assert lane_a[1] == 7
    assert lane_b[0] == 2


def test_decoder_stream_first_iteration_matches_llr():
    rng = np.random.default_rng(2)
    llr = rng.integers(-8, 8, size=m.INDICES)
    assert m.decoder_read_stream(llr, np.zeros(m.INDICES, dtype=int)) == m.decoder_write_stream(llr)


def test_detector_stream_zeroes_retired_and_new():
    ext = np.ones((m.CODEWORDS, m.INDICES), dtype=int) * np.array([[1], [-1], [2], [-2]])
    beats = m.detector_ext_stream(ext, retired=(False, True, False, False))
    assert beats[0] == (0x1 | 0x0 << 4 | 0x2 << 8 | 0xE << 12)
    assert set(m.detector_ext_stream(ext, new=True)) == {0}


# Slot life cycle

def decode_all(table, converged):
    for _ in range(len(table.decode_queue)):
        slot = table.read()
        table.write_back(slot, converged[table.slots[slot].codeword])


def test_sector_converges_first_time():
    table = m.SlotTable(cap=4)
    slots = table.start_new_sector(tag=0x11)
    assert slots == [0, 1, 2, 3]
    table.pass_landed(0x11)
    decode_all(table, [True] * 4)
    assert table.sector_count == 1
    assert len(table.free_slots()) == m.SLOTS


def test_new_sector_waits_for_det_new_avail():
    table = m.SlotTable()
    assert not table.can_start_new(det_new_avail=False)
    with pytest.raises(m.ProtocolError):
        table.start_new_sector(tag=1, det_new_avail=False)


@pytest.mark.parametrize("join, broken", [(True, False), (False, True)])
def test_stragglers_join_before_repeated_pass(join, broken):
    table = m.SlotTable(cap=4, join=join)
    table.start_new_sector(tag=0xA)
    table.pass_landed(0xA)

    # codewords 0 and 3 converge, 1 and 2 straggle and are decoded in turn
    first = [table.read() for _ in range(4)]
    assert first == [0, 1, 2, 3]
    table.write_back(0, True)
    table.write_back(3, True)
    table.write_back(1, False)
    table.drained(1)

    started_early = bool(table.pass_queue)
    violations = []
    if started_early:
        _, members = table.start_repeated_pass()
        violations = table.prefetch_violations(members)
    print(f"join={join}: pass queued early={started_early}, prefetch violations {violations}")
    assert bool(violations) == broken
    if broken:
        return

    table.write_back(2, False)
    assert not table.pass_queue
    table.drained(2)
    tag, members = table.start_repeated_pass()
    assert (tag, members) == (0xA, [1, 2])
    assert table.prefetch_violations(members) == []
    assert [table.slots[s].iteration for s in members] == [2, 2]


def test_single_sector_straggler_gets_repeated_pass():
    table = m.SlotTable(cap=2)
    table.start_new_sector(tag=5)
    table.pass_landed(5)
    decode_all(table, [True, True, False, True])
    table.drained(2)

    # no new sector is waiting, so the repeated pass must be able to start
    assert len(table.free_slots()) >= m.CODEWORDS
    assert not table.can_start_new(det_new_avail=False)
    tag, members = table.start_repeated_pass()
    assert members == [2]

    table.pass_landed(5)
    decode_all(table, [False] * 4)
    assert table.fail_count == 1
    assert table.sector_count == 1


def test_repeated_pass_goes_before_new_sector():
    table = m.SlotTable(cap=3)
    table.start_new_sector(tag=1)
    table.pass_landed(1)
    decode_all(table, [True, False, True, True])
    table.drained(1)
    assert not table.can_start_new(det_new_avail=True)


def test_write_stream_for_slot_not_in_decode_is_dropped():
    table = m.SlotTable()
    table.start_new_sector(tag=3)
    assert table.write_back(0, True) is False
    table.pass_landed(3)
    assert table.write_back(0, True) is False
    slot = table.read()
    assert table.write_back(slot, True) is True
    assert table.write_back(slot, True) is False


def test_short_stream_retires_as_failed():
    table = m.SlotTable()
    table.start_new_sector(tag=4)
    table.pass_landed(4)
    slot = table.read()
    table.write_back(slot, True, beats=100)
    assert table.fail_count == 1
    assert table.state(slot) == m.SlotState.FREE
