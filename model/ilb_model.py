"""Interleave buffer reference model."""

from dataclasses import dataclass, field
from enum import Enum

import numpy as np

CODEWORDS = 4
INDICES = 9216
POSITIONS = CODEWORDS * INDICES
WORD_NIBBLES = 32
WORDS = INDICES // WORD_NIBBLES
BANKS = 9
SLOTS = 8
BEATS = WORDS // 2
ADDRESSES_PER_SLOT = 32
LLR_MIN = -8
LLR_MAX = 7


# Stride-by-four permutation
# The stride is a power of two, so the permutation is a split of the
# position's bits, as in the bit-level operand address generators of the
# mixed-radix 4/2/3 FFT processor on a transport triggered architecture
# (section IV).

def track_to_codeword(position):
    return position & 3, position >> 2


def codeword_to_track(codeword, index):
    return (index << 2) | codeword


def index_to_word(index):
    return index >> 5, index & 31


def word_to_index(word, nibble):
    return (word << 5) | nibble


# Bank map

def bank_closed_form(word, slot):
    return (word + slot) % BANKS, ADDRESSES_PER_SLOT * slot + word // BANKS


def bank_sequence(slot):
    """Yield (word, bank, address) for a slot's words in order, from counters."""
    bank = slot
    column = 0
    address = ADDRESSES_PER_SLOT * slot
    for word in range(WORDS):
        yield word, bank, address

        # step the counters as the hardware does, without a divider
        bank = 0 if bank == BANKS - 1 else bank + 1
        if column == BANKS - 1:
            column = 0
            address += 1
        else:
            column += 1


def beat_words(beat):
    return 2 * beat, 2 * beat + 1


# Map checks
# Each returns the list of violations, so that a test can show it failing.

def decoder_beat_conflicts(bank_map=bank_closed_form):
    conflicts = []
    for slot in range(SLOTS):
        for beat in range(BEATS):
            word_a, word_b = beat_words(beat)
            if bank_map(word_a, slot)[0] == bank_map(word_b, slot)[0]:
                conflicts.append((slot, beat))
    return conflicts


def detector_word_conflicts(bank_map=bank_closed_form, slot_sets=None):
    if slot_sets is None:
        slot_sets = all_slot_sets()
    conflicts = []
    for slots in slot_sets:
        for word in range(WORDS):
            banks = {bank_map(word, slot)[0] for slot in slots}
            if len(banks) != len(slots):
                conflicts.append((tuple(slots), word))
    return conflicts


def address_collisions(bank_map=bank_closed_form):
    seen = {}
    collisions = []
    for slot in range(SLOTS):
        for word in range(WORDS):
            place = bank_map(word, slot)
            if place in seen:
                collisions.append((seen[place], (slot, word)))
            seen[place] = (slot, word)
    return collisions


def counter_mismatches(sequence=bank_sequence, bank_map=bank_closed_form):
    mismatches = []
    for slot in range(SLOTS):
        for word, bank, address in sequence(slot):
            if (bank, address) != bank_map(word, slot):
                mismatches.append((slot, word))
    return mismatches


def all_slot_sets():
    from itertools import combinations
    return list(combinations(range(SLOTS), CODEWORDS))


# Saturation

def sat(value):
    return np.clip(value, LLR_MIN, LLR_MAX)


def to_nibble(values):
    return np.asarray(values, dtype=np.int64) & 0xF


def from_nibble(values):
    values = np.asarray(values, dtype=np.int64) & 0xF
    return np.where(values >= 8, values - 16, values)


def pack_nibbles(values):
    """Pack a sequence of 4-bit values, element 0 in the lowest bits."""
    word = 0
    for n, value in enumerate(to_nibble(values).tolist()):
        word |= value << (4 * n)
    return word


def unpack_nibbles(word, count):
    return from_nibble([(word >> (4 * n)) & 0xF for n in range(count)])


# Port streams

def decoder_read_stream(llr, ext):
    """Expected dec_rd_data beats of one codeword: 144 integers of 256 bits.

    llr and ext hold the codeword's 9,216 values. Pass zeros as ext for the
    first global iteration.
    """
    difference = sat(np.asarray(llr, dtype=np.int64) - np.asarray(ext, dtype=np.int64))
    words = difference.reshape(WORDS, WORD_NIBBLES)
    beats = []
    for beat in range(BEATS):
        word_a, word_b = beat_words(beat)
        beats.append(pack_nibbles(words[word_a]) | (pack_nibbles(words[word_b]) << 128))
    return beats


def decoder_write_stream(ext):
    """dec_wr_data beats that write a codeword's 9,216 extrinsics."""
    words = np.asarray(ext, dtype=np.int64).reshape(WORDS, WORD_NIBBLES)
    return [pack_nibbles(words[2 * beat]) | (pack_nibbles(words[2 * beat + 1]) << 128)
            for beat in range(BEATS)]


def detector_ext_stream(ext, retired=(False,) * CODEWORDS, new=False):
    """Expected det_ext_data beats of a pass: 9,216 integers of 16 bits.

    ext is indexed [codeword][index]. A new sector's pass and a retired
    codeword's nibbles are zero.
    """
    values = np.zeros((CODEWORDS, INDICES), dtype=np.int64)
    if not new:
        for codeword in range(CODEWORDS):
            if not retired[codeword]:
                values[codeword] = ext[codeword]
    nibbles = to_nibble(values)
    beats = nibbles[0] | (nibbles[1] << 4) | (nibbles[2] << 8) | (nibbles[3] << 12)
    return beats.tolist()


def detector_llr_beats(llr):
    """det_llr_data beats that carry llr[codeword][index] in track order."""
    nibbles = to_nibble(llr)
    beats = nibbles[0] | (nibbles[1] << 4) | (nibbles[2] << 8) | (nibbles[3] << 12)
    return beats.tolist()


def gather(beats):
    """Split det_llr_data beats into the four codewords' values."""
    beats = np.asarray(beats, dtype=np.int64)
    return np.stack([from_nibble(beats >> (4 * codeword)) for codeword in range(CODEWORDS)])


def track_values(llr):
    """The track-order sequence of positions that llr[codeword][index] gives."""
    track = np.zeros(POSITIONS, dtype=np.int64)
    for codeword in range(CODEWORDS):
        track[codeword::CODEWORDS] = llr[codeword]
    return track


# Slot life cycle

class SlotState(Enum):
    FREE = "free"
    DETECT = "detect"
    WAIT_DECODE = "wait for decode"
    DECODE = "decode"
    WRITTEN = "written"


class ProtocolError(Exception):
    pass


@dataclass
class Slot:
    state: SlotState = SlotState.FREE
    tag: int = 0
    codeword: int = 0
    iteration: int = 0
    read_ended: bool = False
    draining: bool = False


@dataclass
class Sector:
    tag: int
    cap: int
    slots: list
    retired: list = field(default_factory=lambda: [False] * CODEWORDS)
    failed: list = field(default_factory=lambda: [False] * CODEWORDS)


class SlotTable:
    """Slot table and pass scheduler at the level of port events.

    With join=False a sector is queued for its repeated pass as soon as one
    codeword is written, the rule that the design replaced.
    """

    def __init__(self, cap=4, join=True):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.sectors = {}
        self.cap = cap
        self.join = join
        self.pass_queue = []
        self.decode_queue = []
        self.sector_count = 0
        self.fail_count = 0

    # queries
    def free_slots(self):
        return [s for s, slot in enumerate(self.slots) if slot.state == SlotState.FREE]

    def state(self, slot):
        return self.slots[slot].state

    def can_start_new(self, det_new_avail):
        return det_new_avail and not self.pass_queue and len(self.free_slots()) >= CODEWORDS

    # pass start
    def start_new_sector(self, tag, det_new_avail=True):
        if not self.can_start_new(det_new_avail):
            raise ProtocolError("new-sector pass cannot start")
        taken = self.free_slots()[:CODEWORDS]
        for codeword, s in enumerate(taken):
            self.slots[s] = Slot(SlotState.DETECT, tag, codeword, 1)
        self.sectors[tag] = Sector(tag, self.cap, taken)
        return taken

    def start_repeated_pass(self):
        if not self.pass_queue:
            raise ProtocolError("no sector is ready for a repeated pass")
        tag = self.pass_queue.pop(0)
        sector = self.sectors[tag]
        members = []
        for codeword, s in enumerate(sector.slots):
            if sector.retired[codeword]:
                continue
            slot = self.slots[s]
            if slot.state == SlotState.WRITTEN:
                slot.state = SlotState.DETECT
                slot.iteration += 1
            members.append(s)
        return tag, members

    def prefetch_violations(self, members):
        """Slots of a repeated pass that are not ready to be read."""
        return [s for s in members
                if self.slots[s].state != SlotState.DETECT or self.slots[s].draining]

    # pass end
    def pass_landed(self, tag):
        sector = self.sectors[tag]
        for codeword, s in enumerate(sector.slots):
            if sector.retired[codeword]:
                continue
            slot = self.slots[s]
            if slot.state != SlotState.DETECT or slot.tag != tag:
                raise ProtocolError(f"pass end for slot {s} in {slot.state.value}")
            slot.state = SlotState.WAIT_DECODE
            self.decode_queue.append(s)

    # decoder
    def read(self):
        if not self.decode_queue:
            raise ProtocolError("no codeword waits for decode")
        s = self.decode_queue.pop(0)
        slot = self.slots[s]
        slot.state = SlotState.DECODE
        slot.read_ended = True
        return s

    def write_back(self, s, converged, beats=BEATS):
        """Take a write stream. Returns False where it is dropped as not valid."""
        slot = self.slots[s]
        if slot.state != SlotState.DECODE or not slot.read_ended:
            return False
        slot.read_ended = False
        sector = self.sectors[slot.tag]
        if converged and beats == BEATS:
            self._retire(s, failed=False)
        elif beats != BEATS or slot.iteration >= sector.cap:
            self._retire(s, failed=True)
        else:
            slot.state = SlotState.WRITTEN
            slot.draining = True
        return True

    def drained(self, s):
        slot = self.slots[s]
        if not slot.draining:
            raise ProtocolError(f"slot {s} has no write-back to drain")
        slot.draining = False
        self._join(slot.tag)

    # retirement and join
    def _retire(self, s, failed):
        slot = self.slots[s]
        sector = self.sectors[slot.tag]
        sector.retired[slot.codeword] = True
        sector.failed[slot.codeword] = failed
        if failed:
            self.fail_count += 1
        self.slots[s] = Slot()
        if all(sector.retired):
            self.sector_count += 1
            del self.sectors[sector.tag]
        else:
            self._join(sector.tag)

    def _join(self, tag):
        if tag in self.pass_queue:
            return
        sector = self.sectors[tag]
        live = [self.slots[s] for c, s in enumerate(sector.slots) if not sector.retired[c]]
        written = [slot.state == SlotState.WRITTEN and not slot.draining for slot in live]
        if (self.join and all(written)) or (not self.join and any(written)):
            self.pass_queue.append(tag)
