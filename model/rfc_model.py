import bisect
import heapq
import math
from collections import deque
from dataclasses import dataclass, field, replace

import numpy as np

# SIZES
LANES = 3
SLOTS = 2 * LANES
ENTRIES = 256
SYMBOL_SAMPLES = 8832
FRAME_SAMPLES = 8192
SYMBOL_CYCLES = 30000
OUTPUT_CYCLES = 2 * SYMBOL_SAMPLES
AFE_PERIOD = 120.0 / 35.328
KERNEL_ENTRIES = 512
WINDOW_ENTRIES = 256
COEFFICIENT_MAX = 32767
QUEUE_DEPTH = 4
PHASE_MASK = (1 << 24) - 1
FREQ_UNITS = 2048
# The fine offset keeps four bits below one unit of the frequency word. Steps smaller
# than a unit then add up, where a whole-unit offset stopped the loop up to 1/8 rad off.
DELTA_FRACTION = 4
DELTA_LIMIT = 1024 << DELTA_FRACTION
FREQ_STEP_LIMIT = 256 << DELTA_FRACTION

# TIMING ESTIMATES (core cycles)
# The model works per symbol. These figures place its events in time so that the
# case generator can keep every dependent pair of events far apart.
CROSSING_CYCLES = 6
OUTPUT_DELAY_CYCLES = 8
OUTPUT_TAIL_CYCLES = 16
CLEAR_CYCLES = 256
RESET_SYNC_CYCLES = 3
BIST_CYCLES = 10 * 512 + 10
BIST_CYCLES_MAX = 7500
REALIGN_CYCLES = 20
REALIGN_CYCLES_MAX = 60
COPY_CYCLES = 260
SCAN_CYCLES = 262
WORD_CYCLES = 2
PACKET_CYCLES = 3
MARGIN_CYCLES = 150
REFIT_START_MAX = 29000

# REGISTER ADDRESSES
ID = 0x00
CTRL = 0x01
STATUS = 0x02
TONE_BASE = 0x03
FRAME_START = 0x04
WIN_LEN = 0x05
KERNEL_HALF = 0x06
THRESH = 0x07
FLOOR_MIN = 0x08
CLIP_SHIFT = 0x09
SMOOTH_SHIFT = 0x0A
GAIN_SHIFT = 0x0B
MAX_AGE = 0x0C
REFIT_START = 0x0D
FREQ_SHIFT = 0x0E
PKT_ERRORS = 0x10
DROPS = 0x11
OVERRUNS = 0x12
LOST_REPORTS = 0x13
FLOOR_LO = 0x14
FLOOR_HI = 0x15
MERGED = 0x16
SYMBOL = 0x17
COMP_FREQ_HI = 0x20
COMP_AI = 0x30
COMP_AQ = 0x40
COMP_FREQ_LO = 0x50

ID_VALUE = 0x5243
CTRL_CANCEL = 0x01
CTRL_REPORT = 0x02
CTRL_REALIGN = 0x04
CTRL_BIST = 0x08
CTRL_CLEAR_COUNTERS = 0x10
CTRL_BIST_INJECT = 0x20
CTRL_STORED = CTRL_CANCEL | CTRL_REPORT | CTRL_BIST_INJECT

RESET_VALUES = {
    CTRL: 0x0003,
    TONE_BASE: 1560,
    FRAME_START: 640,
    WIN_LEN: 0,
    KERNEL_HALF: 16,
    THRESH: 10,
    FLOOR_MIN: 16,
    CLIP_SHIFT: 2,
    SMOOTH_SHIFT: 3,
    GAIN_SHIFT: 2,
    MAX_AGE: 3,
    REFIT_START: 16000,
    FREQ_SHIFT: 7,
}
READ_WRITE = tuple(address for address in RESET_VALUES if address != CTRL)
REFIT_REGISTERS = (TONE_BASE, FRAME_START, WIN_LEN, KERNEL_HALF, THRESH, GAIN_SHIFT, MAX_AGE, FREQ_SHIFT)
OUTPUT_REGISTERS = (CTRL, FRAME_START, WIN_LEN)

# PACKETS
TAG_TONES = 0
TAG_REG_WRITE = 1
TAG_REG_READ = 2
TAG_MEM_WRITE = 3
TAG_MEM_READ = 4
TABLE_KERNEL = 1
TABLE_WINDOW = 2

# STATUS WORDS
KIND_RESPONSE = 1
KIND_REPORT_FIRST = 2
KIND_REPORT_SECOND = 3


# FIXED POINT

def sat16(value):
    if value < -32768:
        return -32768
    if value > 32767:
        return 32767
    return value


def complex_product(ai, aq, bi, bq, shift):
    return sat16((ai * bi - aq * bq) >> shift), sat16((ai * bq + aq * bi) >> shift)


def signed15(value):
    value &= 0x7FFF
    return value - 0x8000 if value & 0x4000 else value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# SINE TABLE

def quarter_table():
    # every value is non-negative, so floor(x + 0.5) rounds half away from zero
    return [math.floor(32767.0 * math.sin(2.0 * math.pi * i / 1024) + 0.5) for i in range(257)]


QUARTER = quarter_table()


def table_sine(p):
    quadrant = (p >> 8) & 3
    i = p & 255
    if quadrant == 0:
        return QUARTER[i]
    if quadrant == 1:
        return QUARTER[256 - i]
    if quadrant == 2:
        return -QUARTER[i]
    return -QUARTER[256 - i]


SINE_LIST = [table_sine(p) for p in range(1024)]
COSINE_LIST = [table_sine((p + 256) % 1024) for p in range(1024)]
SINE = np.array(SINE_LIST, dtype=np.int64)
COSINE = np.array(COSINE_LIST, dtype=np.int64)


# COMPONENT SLOT

@dataclass
class Slot:
    entry: int
    delta: int
    freq: int
    amplitude_i: int
    amplitude_q: int
    phase: int

    def step(self):
        return (SYMBOL_SAMPLES * self.freq) & PHASE_MASK

    def fraction(self):
        return max(-4, min(3, (self.delta + (128 << DELTA_FRACTION)) >> (8 + DELTA_FRACTION)))


def copy_slots(slots):
    return [None if slot is None else replace(slot) for slot in slots]


def active_count(slots):
    return sum(slot is not None for slot in slots)


# OUTPUT PATH

def correct_symbol(samples, slots, cancel, tables_valid, frame_start, win_len, coefficients):
    # cancel and tables_valid are the values sampled with sample 0 of the symbol. With
    # tables_valid low the symbol is neither corrected nor stored as prefix nor folded.
    x = np.asarray(samples, dtype=np.int64)
    active = [slot for slot in slots if slot is not None]
    if cancel and tables_valid and active:
        n = np.arange(SYMBOL_SAMPLES, dtype=np.int64)
        total = np.zeros(SYMBOL_SAMPLES, dtype=np.int64)
        for slot in active:
            theta = (slot.phase + n * slot.freq) & PHASE_MASK
            p = theta >> 14
            total += (slot.amplitude_i * COSINE[p] - slot.amplitude_q * SINE[p]) >> 15
        x = np.clip(x - total, -32768, 32767)
    y = x.copy()
    if tables_valid and win_len > 0:
        i = np.arange(win_len)
        prefix = x[frame_start - win_len + i]
        end = x[frame_start + FRAME_SAMPLES - win_len + i]
        # A coefficient is stored and read back as written. One over 32,767 is out of
        # its range and is clipped where the fold uses it.
        c = np.minimum(np.asarray(coefficients[:win_len], dtype=np.int64), COEFFICIENT_MAX)
        y[frame_start + FRAME_SAMPLES - win_len + i] = np.clip(end + ((c * (prefix - end)) >> 15), -32768, 32767)
    return y


# FFT STAND-IN

def tone_values(output, frame_start, tone_base):
    frame = np.asarray(output[frame_start:frame_start + FRAME_SAMPLES], dtype=np.float64)
    spectrum = np.fft.fft(frame)[tone_base:tone_base + ENTRIES] / 4096.0
    values_i = np.clip(np.round(spectrum.real), -16384, 16383).astype(np.int64)
    values_q = np.clip(np.round(spectrum.imag), -16384, 16383).astype(np.int64)
    return values_i, values_q


# TABLES

def window_coefficients(win_len):
    coefficients = []
    for i in range(WINDOW_ENTRIES):
        if i < win_len:
            rise = 0.5 * (1.0 - math.cos(math.pi * (i + 0.5) / win_len))
            coefficients.append(min(32767, int(round(32768.0 * rise))))
        else:
            coefficients.append(32767)
    return coefficients


def kernel_entry_index(fraction, offset):
    return 64 * (fraction % 8) + (offset % 64)


def to_q2_14(value):
    return max(-32768, min(32767, int(round(value * 16384.0))))


def kernel_table(win_len, coefficients):
    n = np.arange(FRAME_SAMPLES)
    table = [(0, 0)] * KERNEL_ENTRIES
    for fraction in range(-4, 4):
        delta = fraction / 8.0
        frame = np.exp(2j * np.pi * delta * n / FRAME_SAMPLES)
        if win_len > 0:
            i = np.arange(win_len)
            position = FRAME_SAMPLES - win_len + i
            prefix = np.exp(2j * np.pi * delta * (position - FRAME_SAMPLES) / FRAME_SAMPLES)
            c = np.asarray(coefficients[:win_len], dtype=np.float64) / 32768.0
            frame[position] = frame[position] + c * (prefix - frame[position])
        spectrum = np.fft.fft(frame) / FRAME_SAMPLES
        for offset in range(-31, 32):
            value = spectrum[offset % FRAME_SAMPLES]
            table[kernel_entry_index(fraction, offset)] = (to_q2_14(value.real), to_q2_14(value.imag))
        inverse = 1.0 / spectrum[0]
        table[kernel_entry_index(fraction, -32)] = (to_q2_14(inverse.real), to_q2_14(inverse.imag))
    return table


# PACKET WORDS

def header(tag, length, argument):
    return 0x80000000 | ((tag & 7) << 28) | ((length & 0xFFF) << 16) | (argument & 0xFFFF)


def tones_packet(values_i, values_q, impulse=False):
    words = [header(TAG_TONES, ENTRIES, 1 if impulse else 0)]
    for value_i, value_q in zip(values_i, values_q):
        words.append(((int(value_i) & 0x7FFF) << 15) | (int(value_q) & 0x7FFF))
    return words


def reg_write_packet(address, values):
    return [header(TAG_REG_WRITE, len(values), address)] + [value & 0xFFFF for value in values]


def reg_read_packet(address):
    return [header(TAG_REG_READ, 0, address)]


def kernel_write_packet(first, entries):
    words = [header(TAG_MEM_WRITE, 2 * len(entries), (TABLE_KERNEL << 14) | first)]
    for value_i, value_q in entries:
        words.append(value_i & 0xFFFF)
        words.append(value_q & 0xFFFF)
    return words


def window_write_packet(first, coefficients):
    words = [header(TAG_MEM_WRITE, len(coefficients), (TABLE_WINDOW << 14) | first)]
    return words + [value & 0xFFFF for value in coefficients]


def mem_read_packet(table, entry):
    return [header(TAG_MEM_READ, 0, (table << 14) | entry)]


def response_word(source, half, address, data):
    return (KIND_RESPONSE << 29) | (source << 27) | (half << 26) | ((address & 0x3FF) << 16) | (data & 0xFFFF)


# REFIT RESULT

@dataclass
class RefitResult:
    target: int
    ran: bool = False
    stale: bool = False
    age: int = 0
    floor: int = 0
    threshold: int = 0
    mean_power: int = 0
    slots: list = None
    cycles: int = 0
    found: list = field(default_factory=list)
    released: list = field(default_factory=list)
    moved: list = field(default_factory=list)
    frequency: list = field(default_factory=list)
    power_only_hits: int = 0
    copied_merged: int = 0
    start: float = 0.0
    end: float = 0.0
    end_max: float = 0.0
    copy_end: float = 0.0
    copy_end_max: float = 0.0


@dataclass
class Packet:
    tag: int
    length: int
    argument: int
    number: int = 0
    impulse: bool = False
    position: int = 0
    smooth_shift: int = 0
    clip: int = 0


# BLOCK STATE

class Core:
    """Registers, packet port, tone model, refit engine and tables of the core domain."""

    def __init__(self):
        self.kernel = [(0, 0)] * KERNEL_ENTRIES
        self.window = [0] * WINDOW_ENTRIES
        self.status_words = []
        self.requests = []
        self.word_number = 0
        self.reset()

    # RESET

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.pkt_errors = 0
        self.drops = 0
        self.overruns = 0
        self.lost_reports = 0
        self.kernel_loaded = False
        self.window_loaded = False
        self.bist_done = False
        self.bist_fail = False
        self.bist_busy = False
        self.merged = 0
        self.last_copy_merged = 0
        self.symbol_number = 0
        self.committed = [None] * SLOTS
        self.packet = None
        self.tones_taken = []
        self.clear_tone_model()

    def clear_tone_model(self):
        # The held floor and held symbol number belong to the held copy, so they are
        # cleared with both tone macros (Weisshorn-RFC plan, Tone model).
        self.live_r = [(0, 0)] * ENTRIES
        self.live_p = [0] * ENTRIES
        self.floor = 0
        self.live_symbol = 0
        self.queue = deque(maxlen=QUEUE_DEPTH)
        self.held_r = [(0, 0)] * ENTRIES
        self.held_p = [0] * ENTRIES
        self.held_floor = 0
        self.held_symbol = 0

    def end_bist(self, inject):
        # March C- ends with up(r0) after down(r1, w0), so every macro holds zeros.
        # MERGED and the count at the last copy are registers outside the macros and
        # are kept, since the plan lists only the macros, floor, symbol number and queue.
        self.clear_tone_model()
        self.kernel = [(0, 0)] * KERNEL_ENTRIES
        self.window = [0] * WINDOW_ENTRIES
        self.kernel_loaded = False
        self.window_loaded = False
        self.committed = [None] * SLOTS
        self.bist_busy = False
        self.bist_done = True
        self.bist_fail = inject

    # CONFIGURATION IN USE
    # Every register keeps the 16 bits written, and a value out of range is clipped here,
    # where it is used: THRESH 0 counts as 1 and MAX_AGE 0 as 1. The same clipped frame
    # start serves the fold and the rotation of refit step 8.

    def tables_valid(self):
        return self.kernel_loaded and self.window_loaded

    def tone_base(self):
        return min(self.registers[TONE_BASE], 3840)

    def win_len(self):
        return min(self.registers[WIN_LEN], 256)

    def frame_start(self):
        return max(self.win_len(), min(self.registers[FRAME_START], 640))

    def kernel_half(self):
        return min(self.registers[KERNEL_HALF], 31)

    def thresh(self):
        return max(1, min(self.registers[THRESH], 255))

    def floor_min(self):
        return self.registers[FLOOR_MIN]

    def clip_shift(self):
        return min(self.registers[CLIP_SHIFT], 7)

    def smooth_shift(self):
        return min(self.registers[SMOOTH_SHIFT], 7)

    def gain_shift(self):
        return min(self.registers[GAIN_SHIFT], 7)

    def max_age(self):
        return max(1, min(self.registers[MAX_AGE], 3))

    def freq_shift(self):
        return min(self.registers[FREQ_SHIFT], 15)

    def refit_start(self):
        return min(self.registers[REFIT_START], REFIT_START_MAX)

    # COUNTERS

    def count_error(self):
        self.pkt_errors = min(self.pkt_errors + 1, 0xFFFF)

    def count_drop(self):
        self.drops = min(self.drops + 1, 0xFFFF)

    def count_overrun(self):
        self.overruns = min(self.overruns + 1, 0xFFFF)

    # REGISTERS

    def write_register(self, address, value, time):
        if address == CTRL:
            self.registers[CTRL] = value & CTRL_STORED
            if value & CTRL_REALIGN:
                self.requests.append(('realign', time, self.word_number))
            if value & CTRL_BIST:
                self.requests.append(('bist', time, self.word_number))
                self.request_bist()
            if value & CTRL_CLEAR_COUNTERS:
                # MERGED and SYMBOL are wrapping counts used by the refit, not
                # saturating counters, so clear_counters leaves them alone.
                self.pkt_errors = 0
                self.drops = 0
                self.overruns = 0
                self.lost_reports = 0
        elif address in READ_WRITE:
            self.registers[address] = value & 0xFFFF
            if address == REFIT_START:
                self.requests.append(('refit_start', time, self.word_number))

    def request_bist(self):
        # STATUS.bist_busy is set from the request, through the wait for the output
        # symbol and the status word in flight, until the run ends. A new request
        # clears bist_done and bist_fail.
        if not self.bist_busy:
            self.bist_busy = True
            self.bist_done = False
            self.bist_fail = False

    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.registers[CTRL] & CTRL_STORED
        if address == STATUS:
            return (int(self.tables_valid()) | (int(self.kernel_loaded) << 1) | (int(self.window_loaded) << 2)
                    | (int(self.bist_busy) << 3) | (int(self.bist_done) << 4) | (int(self.bist_fail) << 5)
                    | (active_count(self.committed) << 8))
        if address in READ_WRITE:
            return self.registers[address]
        values = {PKT_ERRORS: self.pkt_errors, DROPS: self.drops, OVERRUNS: self.overruns,
                  LOST_REPORTS: self.lost_reports, FLOOR_LO: self.floor & 0xFFFF,
                  FLOOR_HI: (self.floor >> 16) & 0xFFFF, MERGED: self.merged, SYMBOL: self.symbol_number}
        if address in values:
            return values[address]
        for base in (COMP_FREQ_HI, COMP_AI, COMP_AQ, COMP_FREQ_LO):
            slot_index = address - base
            if 0 <= slot_index < 16:
                # A free slot reads zero in all four registers, as do slots beyond SLOTS.
                if slot_index >= SLOTS or self.committed[slot_index] is None:
                    return 0
                slot = self.committed[slot_index]
                if base == COMP_FREQ_HI:
                    return 0x8000 | (slot.freq >> 16)
                if base == COMP_AI:
                    return slot.amplitude_i & 0xFFFF
                if base == COMP_AQ:
                    return slot.amplitude_q & 0xFFFF
                return slot.freq & 0xFFFF
        return 0

    # PACKET PORT

    def receive_words(self, words, time):
        for number, word in enumerate(words):
            self.word_number = number
            self.receive_word(word, time)

    def receive_word(self, word, time):
        if word & 0x80000000:
            # The cut is counted before the new header acts, and a register read takes
            # effect a cycle after its header, so a read of PKT_ERRORS includes the
            # packet that its own header cut.
            if self.packet is not None:
                self.count_error()
            self.packet = None
            self.open_packet(word, time)
        elif self.packet is not None:
            self.payload_word(word, time)

    def packet_allowed(self, tag, length, argument):
        if tag == TAG_TONES:
            return length == ENTRIES and len(self.queue) > 0
        if tag == TAG_REG_WRITE:
            return 1 <= length <= 64 and argument & 0xFF00 == 0
        if tag == TAG_REG_READ:
            return length == 0 and argument & 0xFF00 == 0
        if tag in (TAG_MEM_WRITE, TAG_MEM_READ):
            table = argument >> 14
            first = argument & 0x3FF
            if tag == TAG_MEM_READ:
                if length != 0:
                    return False
                return (table == TABLE_KERNEL and first < KERNEL_ENTRIES) or (table == TABLE_WINDOW and first < WINDOW_ENTRIES)
            if table == TABLE_KERNEL:
                return length % 2 == 0 and 2 <= length <= 2 * KERNEL_ENTRIES and first + length // 2 <= KERNEL_ENTRIES
            if table == TABLE_WINDOW:
                return 1 <= length <= WINDOW_ENTRIES and first + length <= WINDOW_ENTRIES
            return False
        return False

    def open_packet(self, word, time):
        tag = (word >> 28) & 7
        length = (word >> 16) & 0xFFF
        argument = word & 0xFFFF
        if not self.packet_allowed(tag, length, argument):
            self.count_error()
            return
        if tag == TAG_REG_READ:
            self.respond(time, response_word(0, 0, argument & 0xFF, self.read_register(argument & 0xFF)))
            return
        if tag == TAG_MEM_READ:
            table = argument >> 14
            entry = argument & 0x3FF
            if table == TABLE_KERNEL:
                value_i, value_q = self.kernel[entry]
                self.respond(time, response_word(1, 1, entry, value_i))
                self.respond(time, response_word(1, 0, entry, value_q))
            else:
                self.respond(time, response_word(2, 0, entry, self.window[entry]))
            return
        packet = Packet(tag, length, argument)
        if tag == TAG_TONES:
            # An accepted TONES header takes its number even if the packet is cut later;
            # a rejected one takes none. If the header takes a number in the cycle in
            # which an output start adds one, the number is taken first, so a full queue
            # loses nothing and an empty queue rejects the header. The cases keep the two
            # apart.
            packet.number = self.queue.popleft()
            packet.impulse = bool(argument & 1)
            self.tones_taken.append((time, packet.number, packet.impulse))
        self.packet = packet

    def payload_word(self, word, time):
        packet = self.packet
        k = packet.position
        if packet.tag == TAG_TONES:
            if not packet.impulse:
                if k == 0:
                    # SMOOTH_SHIFT, CLIP_SHIFT and FLOOR_MIN are sampled at the first
                    # payload word, and the clip uses the floor of that moment. No merge
                    # ends inside the packet, so it is the floor before the update.
                    packet.smooth_shift = self.smooth_shift()
                    packet.clip = min(max(self.floor << self.clip_shift(), self.floor_min()), 0xFFFFFFFF)
                self.merge_word(packet, k, word)
        elif packet.tag == TAG_REG_WRITE:
            # Consecutive addresses wrap within the 8-bit register space.
            self.write_register((packet.argument + k) & 0xFF, word & 0xFFFF, time)
        elif packet.tag == TAG_MEM_WRITE:
            first = packet.argument & 0x3FF
            if packet.argument >> 14 == TABLE_KERNEL:
                entry = first + k // 2
                value_i, value_q = self.kernel[entry]
                if k % 2 == 0:
                    value_i = signed16(word)
                else:
                    value_q = signed16(word)
                self.kernel[entry] = (value_i, value_q)
            else:
                self.window[first + k] = word & 0xFFFF
        packet.position += 1
        if packet.position == packet.length:
            self.complete_packet(packet)
            self.packet = None

    def complete_packet(self, packet):
        if packet.tag == TAG_TONES and not packet.impulse:
            self.finish_merge(packet)
        elif packet.tag == TAG_MEM_WRITE:
            if packet.argument >> 14 == TABLE_KERNEL:
                self.kernel_loaded = True
            else:
                self.window_loaded = True

    def respond(self, time, word):
        # While a BIST request waits, the status port starts no new word except the
        # second word of a report already started, and words not yet offered leave after
        # the run. The order within each kind is kept, and that is all stat.txt fixes.
        self.status_words.append((time, word))

    # TONE MODEL

    def merge_word(self, packet, entry, word):
        value_i = signed15(word >> 15)
        value_q = signed15(word)
        self.live_r[entry] = (value_i, value_q)
        power = value_i * value_i + value_q * value_q
        smoothed = self.live_p[entry]
        self.live_p[entry] = smoothed + ((power - smoothed) >> packet.smooth_shift)

    def finish_merge(self, packet):
        self.floor = sum(min(power, packet.clip) for power in self.live_p) >> 8
        self.merged = (self.merged + 1) & 0xFFFF
        self.live_symbol = packet.number

    # REFIT ENGINE

    def kernel_value(self, fraction, offset):
        return self.kernel[kernel_entry_index(fraction, offset)]

    def subtract_image(self, held, entry, fraction, error_i, error_q, half):
        for offset in range(-half, half + 1):
            position = entry + offset
            if 0 <= position < ENTRIES:
                kernel_i, kernel_q = self.kernel_value(fraction, offset)
                image_i, image_q = complex_product(error_i, error_q, kernel_i, kernel_q, 14)
                value_i, value_q = held[position]
                held[position] = (sat16(value_i - image_i), sat16(value_q - image_q))

    def estimate(self, held, entry, fraction):
        value_i, value_q = held[entry]
        inverse_i, inverse_q = self.kernel_value(fraction, -32)
        return complex_product(value_i, value_q, inverse_i, inverse_q, 14)

    @staticmethod
    def rotate(error_i, error_q, psi):
        q = psi >> 14
        return complex_product(error_i, error_q, COSINE_LIST[q], -SINE_LIST[q], 15)

    @staticmethod
    def move_frequency(slot, delta_i, delta_q, shift):
        """Step 9. Returns the step taken and how it was limited, for the tests."""
        cross = delta_q * slot.amplitude_i - delta_i * slot.amplitude_q
        power = slot.amplitude_i * slot.amplitude_i + slot.amplitude_q * slot.amplitude_q
        if power == 0 or power.bit_length() - 1 < shift:
            return 0, 'weak'
        step = cross >> (power.bit_length() - 1 - shift)
        move = max(-FREQ_STEP_LIMIT, min(FREQ_STEP_LIMIT, step))
        delta = max(-DELTA_LIMIT, min(DELTA_LIMIT - 1, slot.delta + move))
        slot.freq += (delta >> DELTA_FRACTION) - (slot.delta >> DELTA_FRACTION)
        outcome = 'step limit' if move != step else 'offset limit' if delta != slot.delta + move else 'free'
        slot.delta = delta
        return move, outcome

    def run_refit(self, target):
        result = RefitResult(target=target, floor=self.held_floor)

        # step 1
        # MERGED is compared with its value at the end of the last copy. A merge in
        # progress at the refit start, from a TONES header that is not impulse-flagged
        # to the floor update after its last word, is waited for and counts as a move,
        # since the copy that follows takes it in. The model has merged it already.
        if not self.tables_valid() or self.merged == self.last_copy_merged:
            return result

        # step 2
        result.copied_merged = self.last_copy_merged
        self.held_r = list(self.live_r)
        self.held_p = list(self.live_p)
        self.held_floor = self.floor
        self.held_symbol = self.live_symbol
        self.last_copy_merged = self.merged
        result.ran = True
        result.floor = self.held_floor
        result.mean_power = sum(self.held_p) >> 8
        result.cycles = COPY_CYCLES

        # step 3
        age = (target - self.held_symbol) & 0xFFFF
        result.age = age
        working = copy_slots(self.committed)
        result.slots = working
        if age == 0 or age > self.max_age():
            result.stale = True
            return result

        # step 4
        threshold = self.thresh() * self.held_floor
        result.threshold = threshold
        half = self.kernel_half()
        gain = self.gain_shift()
        freq_shift = self.freq_shift()
        frame_start = self.frame_start()
        tone_base = self.tone_base()
        held = self.held_r
        update_cycles = 2 * (2 * half + 1) + 9

        # steps 5 to 11
        # A slot is marked for release if the square of its new amplitude is below T.
        marked = set()
        for index in range(SLOTS):
            slot = working[index]
            if slot is None:
                continue
            fraction = slot.fraction()
            error_i, error_q = self.estimate(held, slot.entry, fraction)
            self.subtract_image(held, slot.entry, fraction, error_i, error_q, half)
            psi = (slot.phase - age * slot.step() + frame_start * slot.freq) & PHASE_MASK
            delta_i, delta_q = self.rotate(error_i, error_q, psi)
            result.frequency.append((index,) + self.move_frequency(slot, delta_i, delta_q, freq_shift))
            slot.amplitude_i = sat16(slot.amplitude_i + (delta_i >> gain))
            slot.amplitude_q = sat16(slot.amplitude_q + (delta_q >> gain))
            if slot.amplitude_i ** 2 + slot.amplitude_q ** 2 < threshold:
                marked.add(index)
            result.cycles += update_cycles

        # release
        # A component moved into a freed slot keeps its own release mark, and marked
        # slots are taken lowest first until none is left, so a moved component that
        # was itself marked is still released.
        while marked:
            index = min(marked)
            marked.remove(index)
            working[index] = None
            result.released.append(index)
            lane = index // 2
            for other in range(LANES):
                if other == lane:
                    continue
                pair = (working[2 * other], working[2 * other + 1])
                if (pair[0] is None) != (pair[1] is None):
                    source = 2 * other if pair[0] is not None else 2 * other + 1
                    working[index] = working[source]
                    working[source] = None
                    result.moved.append((source, index))
                    if source in marked:
                        marked.remove(source)
                        marked.add(index)
                    break

        # steps 12 to 15
        # The candidates are entries 1 to 254, and a peak is accepted only if M > T.
        while any(slot is None for slot in working):
            result.cycles += SCAN_CYCLES
            excluded = set()
            for slot in working:
                if slot is not None:
                    excluded.update(range(slot.entry - 2, slot.entry + 3))
            best = -1
            peak = None
            largest_power = -1
            for entry in range(1, ENTRIES - 1):
                if entry in excluded:
                    continue
                value_i, value_q = held[entry]
                metric = min(self.held_p[entry], value_i * value_i + value_q * value_q)
                largest_power = max(largest_power, self.held_p[entry])
                if metric > best:
                    best = metric
                    peak = entry
            if peak is None or best <= threshold:
                if largest_power > threshold:
                    result.power_only_hits += 1
                break
            centre = self.present_power(held, peak)
            left = self.present_power(held, peak - 1)
            right = self.present_power(held, peak + 1)
            larger = max(left, right)
            level = sum(1 for weight in (3600, 300, 77, 26) if larger * weight >= 16 * centre)
            entry = peak
            if right > left:
                if level == 4:
                    entry = peak + 1
                    fraction = -4
                else:
                    fraction = level
            else:
                fraction = -level
            delta = fraction << (8 + DELTA_FRACTION)
            slot = Slot(entry, delta, FREQ_UNITS * (tone_base + entry) + (delta >> DELTA_FRACTION), 0, 0, 0)
            error_i, error_q = self.estimate(held, entry, fraction)
            psi = (0 - age * slot.step() + frame_start * slot.freq) & PHASE_MASK
            slot.amplitude_i, slot.amplitude_q = self.rotate(error_i, error_q, psi)
            index = self.new_slot_index(working)
            working[index] = slot
            self.subtract_image(held, entry, fraction, error_i, error_q, half)
            result.found.append(index)
            result.cycles += update_cycles
        return result

    @staticmethod
    def present_power(held, entry):
        value_i, value_q = held[entry]
        return value_i * value_i + value_q * value_q

    @staticmethod
    def new_slot_index(working):
        for lane in range(LANES):
            pair = (working[2 * lane], working[2 * lane + 1])
            if pair[0] is None and pair[1] is not None:
                return 2 * lane
            if pair[1] is None and pair[0] is not None:
                return 2 * lane + 1
        return working.index(None)


# TIMING SHELL

@dataclass
class Arm:
    name: str
    state: str = 'free'
    symbol: int = 0
    start_sample: int = 0
    count: int = 0
    order: int = 0
    params: list = None
    output: object = None
    end: float = 0.0
    end_max: float = 0.0


@dataclass
class Output:
    symbol: int
    arm: str
    params: list
    cancel: bool
    tables_valid: bool
    frame_start: int
    win_len: int
    start: float
    start_max: float
    region: float
    end: float
    end_max: float
    region_max: float = 0.0
    samples: np.ndarray = None
    corrected: np.ndarray = None
    values_i: np.ndarray = None
    values_q: np.ndarray = None
    tone_base: int = 0
    first_sample: int = 0
    complete: bool = False
    cut: bool = False
    feedback_index: int = None
    impulse: bool = False


@dataclass
class BoundaryRecord:
    time: float
    sample: int
    ended: int
    committed: list
    stored: bool
    dropped: bool
    report: tuple
    refit: object


@dataclass
class Block:
    index: int
    words: list
    label: str = ''
    allow_refit_inside: bool = False
    allow_refit_before: bool = False
    allow_reset: bool = False
    feedback_symbol: int = None
    start: float = None
    end: float = None
    end_max: float = None
    taken: list = field(default_factory=list)
    sequence: int = 0

    def has(self, predicate):
        return any(predicate(word) for word in self.words if word & 0x80000000)


def is_tones(word):
    return (word >> 28) & 7 == TAG_TONES


def is_merged_tones(word):
    return is_tones(word) and not word & 1


def is_kernel_access(word):
    return (word >> 28) & 7 in (TAG_MEM_WRITE, TAG_MEM_READ) and (word & 0xFFFF) >> 14 == TABLE_KERNEL


def is_window_write(word):
    return (word >> 28) & 7 == TAG_MEM_WRITE and (word & 0xFFFF) >> 14 == TABLE_WINDOW


class Simulation:
    """Runs the core against an AFE sample stream, tone blocks and events, in time order.

    lines: one entry per afe_clk cycle of the stimulus, a sample value or None for no sample.
    events: (sample index, name, argument), fired when that many samples have been driven.
    blocks: Block objects sent on the tone port in index order.
    policy(simulation, output) returns (sample index, impulse[, options]) for the feedback
    of an output symbol, or None for no feedback; options are Block fields, and 'keep'
    cuts the TONES packet after that many words.
    """

    def __init__(self, lines, events=(), blocks=(), policy=None, output_slowdown=1.0, word_slowdown=1.5,
                 realign_indices=()):
        self.lines = list(lines)
        self.events = sorted(events, key=lambda event: event[0])
        self.policy = policy
        self.output_slowdown = output_slowdown
        self.word_slowdown = word_slowdown
        self.core = Core()
        self.arms = [Arm('A'), Arm('B')]
        self.filling = None
        self.draining = None
        self.fill_order = 0
        self.epoch = 0
        self.heap = []
        self.sequence = 0
        self.violations = []
        self.boundaries = []
        self.outputs = []
        self.refits = []
        self.block_queue = []
        self.sent_blocks = []
        self.block_busy = False
        self.block_epoch = 0
        self.current_block = None
        self.core_ready = -1e18
        self.bist_active = False
        self.bist_requested = False
        self.bist_runs = []
        self.bist_inject = False
        self.waiting_for_flag = False
        self.afe_count = 0
        self.afe_restart = False
        self.realign_request = None
        self.realigns = []
        self.pending_refit = None
        self.symbol_origin = None
        self.refit_armed = False
        self.last_end_max = -1e18
        self.unavailable = []
        self.instants = []
        self.flags = []
        self.resets = []
        self.tone_stalls = []
        self.stalls = []
        self.driven = 0
        self.samples = [value for value in self.lines if value is not None]
        self.sample_times = []
        self.event_times = []
        self.lay_out_time()
        self.predicted_flags = self.predict_flags(realign_indices)
        for block in blocks:
            self.add_block(block)

    # STIMULUS TIME

    def lay_out_time(self):
        afe_cycle = 0
        driven = 0
        pointer = 0
        self.line_times = []
        for value in self.lines:
            while pointer < len(self.events) and self.events[pointer][0] == driven:
                pointer, afe_cycle = self.fire_index_event(pointer, afe_cycle)
            self.line_times.append(afe_cycle * AFE_PERIOD)
            afe_cycle += 1
            if value is not None:
                self.sample_times.append(afe_cycle * AFE_PERIOD - AFE_PERIOD)
                driven += 1
        while pointer < len(self.events) and self.events[pointer][0] == driven:
            pointer, afe_cycle = self.fire_index_event(pointer, afe_cycle)
        if pointer != len(self.events):
            raise ValueError('event beyond the last sample: %r' % (self.events[pointer],))
        self.end_time = afe_cycle * AFE_PERIOD

    def fire_index_event(self, pointer, afe_cycle):
        index, name, argument = self.events[pointer]
        time = afe_cycle * AFE_PERIOD
        self.event_times.append((time, index, name, argument))
        if name == 'afe_reset':
            afe_cycle += argument
        elif name == 'stall':
            self.stalls.append((time, time + argument))
        elif name == 'tone_stall':
            self.tone_stalls.append((time, time + argument))
        return pointer + 1, afe_cycle

    def index_time(self, index):
        if index <= 0:
            return 0.0
        return self.sample_times[min(index, len(self.sample_times)) - 1] + AFE_PERIOD

    def samples_by(self, time):
        return bisect.bisect_right(self.sample_times, time)

    def predict_flags(self, realign_indices):
        restarts = set(realign_indices)
        restarts.update(index for _, index, name, _ in self.event_times if name == 'afe_reset')
        flags = []
        count = 0
        for index in range(len(self.samples)):
            if count == 0 or index in restarts:
                flags.append(index)
                count = 0
            count += 1
            if count == SYMBOL_SAMPLES:
                count = 0
        return flags

    def next_flag_after(self, index):
        position = bisect.bisect_right(self.predicted_flags, index)
        if position < len(self.predicted_flags):
            return self.predicted_flags[position]
        return self.predicted_flags[-1] + SYMBOL_SAMPLES * (position - len(self.predicted_flags) + 1)

    # EVENT QUEUE

    def schedule(self, time, name, *payload):
        self.sequence += 1
        heapq.heappush(self.heap, (time, self.sequence, name, payload))

    def advance_to(self, time):
        while self.heap and self.heap[0][0] <= time:
            when, _, name, payload = heapq.heappop(self.heap)
            getattr(self, 'on_' + name)(when, *payload)

    def run(self):
        for time, index, name, argument in self.event_times:
            self.schedule(time, 'index_event', name, argument)
        if self.block_queue and self.block_queue[0].index == 0:
            self.send_block(-1.0, self.block_queue.pop(0), startup=True)
        sample_index = 0
        for line, value in enumerate(self.lines):
            time = self.line_times[line]
            self.advance_to(time)
            if value is not None:
                self.take_sample(sample_index, value, time)
                sample_index += 1
                self.driven = sample_index
                self.try_block(time)
        self.advance_to(self.end_time)
        self.try_block(self.end_time)
        self.advance_to(float('inf'))
        if self.block_queue:
            self.violations.append('blocks never sent: %s' % [block.index for block in self.block_queue])
        self.check_timing()
        return self

    # SAMPLES AND BOUNDARIES

    def take_sample(self, index, value, time):
        flagged = self.afe_count == 0 or self.afe_restart
        if self.realign_request is not None and time >= self.realign_request + REALIGN_CYCLES:
            flagged = True
            self.realign_request = None
        self.afe_restart = False
        self.afe_count = 1 if flagged else self.afe_count + 1
        if self.afe_count == SYMBOL_SAMPLES:
            self.afe_count = 0
        arrival = time + CROSSING_CYCLES
        # Samples are dropped while BIST runs and during the tone-model clear that
        # follows a core reset or a BIST run.
        if self.bist_active or arrival < self.core_ready:
            if flagged:
                self.flags.append((arrival, index, False))
            return
        if flagged:
            self.flags.append((arrival, index, True))
            self.boundary(arrival, index)
            return
        arm = self.filling
        if self.waiting_for_flag or arm is None:
            return
        if arm.start_sample + arm.count != index:
            raise AssertionError('non-contiguous symbol at sample %d' % index)
        arm.count += 1

    def boundary(self, time, index):
        core = self.core
        self.waiting_for_flag = False
        self.check_arms(time)
        ended = core.symbol_number

        # filling arm
        # A symbol becomes full at the boundary that ends it, so the last symbol before
        # the stimulus ends is output only if the next flagged sample arrives.
        stored_arm = None
        if self.filling is not None:
            if self.filling.count == SYMBOL_SAMPLES:
                self.filling.state = 'full'
                stored_arm = self.filling
            else:
                self.filling.state = 'free'
            self.filling = None

        # commit
        # The refit flag "ran" means the live model was copied, so a stale or
        # overrunning refit reports ran as well.
        result = self.pending_refit if self.pending_refit is not None and self.pending_refit.target == ended else None
        self.pending_refit = None
        overrun = False
        if result is not None:
            self.check_refit_end(result, time)
            if result.end > time:
                overrun = True
                core.count_overrun()
            elif result.ran and not result.stale:
                core.committed = copy_slots(result.slots)
        if stored_arm is not None:
            stored_arm.params = copy_slots(core.committed)
        committed = copy_slots(core.committed)

        # Every boundary advances the start phases by a whole symbol's step, also one
        # that ends a symbol cut short by realignment or an AFE reset. A free slot keeps
        # phase 0, and a new component starts from 0.
        for slot in core.committed:
            if slot is not None:
                slot.phase = (slot.phase + slot.step()) & PHASE_MASK

        # report
        # A report goes out at every boundary, the first one after a reset included
        # (symbol number 0, nothing committed). Its floor is the held floor of the last
        # copy, also when this symbol's refit did not run.
        ran = bool(result is not None and result.ran)
        stale = bool(result is not None and result.stale)
        report = (ended, active_count(committed), overrun, ran, stale, core.tables_valid(), core.held_floor)
        if core.registers[CTRL] & CTRL_REPORT:
            first = ((KIND_REPORT_FIRST << 29) | ((ended & 0xFFFF) << 13) | (active_count(committed) << 9)
                     | (int(overrun) << 8) | (int(ran) << 7) | (int(stale) << 6) | (int(core.tables_valid()) << 5))
            second = (KIND_REPORT_SECOND << 29) | min(core.held_floor, (1 << 29) - 1)
            core.respond(time, first)
            core.respond(time, second)

        # new symbol
        core.symbol_number = (ended + 1) & 0xFFFF
        free = [arm for arm in self.arms if arm.state == 'free']
        dropped = not free
        if free:
            arm = free[0]
            arm.state = 'filling'
            arm.symbol = core.symbol_number
            arm.start_sample = index
            arm.count = 1
            self.fill_order += 1
            arm.order = self.fill_order
            self.filling = arm
        else:
            core.count_drop()
        self.boundaries.append(BoundaryRecord(time, index, ended, committed, stored_arm is not None, dropped,
                                              report, result))
        self.instants.append(('boundary', time, time))
        self.symbol_origin = time
        self.refit_armed = True
        self.schedule(time + core.refit_start(), 'refit', self.epoch, core.symbol_number, core.refit_start())
        self.try_output(time)

    def check_arms(self, time):
        for arm in self.arms:
            if arm.state == 'free' and arm.output is not None and arm.end_max + MARGIN_CYCLES > time > arm.end - MARGIN_CYCLES:
                self.violations.append('arm %s freed too close to the boundary at %.0f' % (arm.name, time))
            if arm.state == 'draining' and arm.end < time + MARGIN_CYCLES:
                self.violations.append('arm %s drains too close to the boundary at %.0f' % (arm.name, time))

    def check_refit_end(self, result, time):
        if result.end_max + MARGIN_CYCLES > time and result.end < time + MARGIN_CYCLES:
            self.violations.append('refit of symbol %d ends near its boundary' % result.target)

    # REFIT

    def on_refit(self, time, epoch, symbol, phase):
        # The symbol timer restarts at a boundary, so a start scheduled for a symbol that
        # has ended is dropped. With REFIT_START = 0 the refit starts after the boundary,
        # for the new symbol. A refit start within a few cycles of a boundary is kept out
        # of the cases. A refit also starts while a BIST request waits for the output.
        # The timer is compared with REFIT_START as it stands, so a start scheduled for a
        # value written over since is dropped, and a refit starts at most once a symbol.
        if epoch != self.epoch or symbol != self.core.symbol_number:
            return
        if not self.refit_armed or phase != self.core.refit_start():
            return
        self.refit_armed = False
        if self.bist_active or time < self.core_ready:
            self.violations.append('refit start at %.0f while the core is unavailable' % time)
            return
        self.instants.append(('refit', time, time))

        # Only a TONES packet that is not impulse-flagged holds off the copy.
        wait = 0.0
        wait_max = 0.0
        block = self.current_block
        if block is not None and self.block_busy and block.has(is_merged_tones) and block.end > time:
            wait = block.end - time
            wait_max = max(wait, block.end_max - time)
        result = self.core.run_refit(symbol)
        result.start = time
        result.end = time + wait + result.cycles
        result.end_max = time + wait + 2 * result.cycles + 600
        result.copy_end = time + wait + COPY_CYCLES
        result.copy_end_max = time + wait_max + 2 * COPY_CYCLES
        self.pending_refit = result
        self.refits.append(result)

    # OUTPUT

    def ready_span(self, start, cycles):
        time = start
        remaining = cycles
        for stall_start, stall_end in sorted(self.stalls):
            if stall_end <= time:
                continue
            if stall_start >= time + remaining:
                break
            if stall_start > time:
                remaining -= stall_start - time
                time = stall_start
            time = max(time, stall_end)
        return time + remaining

    def try_output(self, time):
        # tables_valid is sampled with CTRL.cancel, FRAME_START and WIN_LEN at the
        # start of the output, so a table load never switches the fold within a symbol.
        if self.draining is not None or self.bist_active or self.bist_requested:
            return
        full = [arm for arm in self.arms if arm.state == 'full']
        if not full:
            return
        arm = min(full, key=lambda candidate: candidate.order)
        core = self.core
        start = time + OUTPUT_DELAY_CYCLES
        start_max = max(start, self.last_end_max + OUTPUT_DELAY_CYCLES)
        frame_start = core.frame_start()
        win_len = core.win_len()
        region_samples = frame_start + FRAME_SAMPLES - win_len
        output = Output(
            symbol=arm.symbol, arm=arm.name, params=arm.params,
            cancel=bool(core.registers[CTRL] & CTRL_CANCEL), tables_valid=core.tables_valid(),
            frame_start=frame_start, win_len=win_len, start=start, start_max=start_max,
            region=self.ready_span(start, 2 * region_samples),
            end=self.ready_span(start, OUTPUT_CYCLES + OUTPUT_TAIL_CYCLES),
            end_max=self.ready_span(start_max, OUTPUT_CYCLES * self.output_slowdown + OUTPUT_TAIL_CYCLES),
            samples=np.array(self.samples[arm.start_sample:arm.start_sample + SYMBOL_SAMPLES], dtype=np.int64),
            first_sample=arm.start_sample)
        output.region_max = self.ready_span(start_max, 2 * (frame_start + FRAME_SAMPLES) * self.output_slowdown)
        arm.state = 'draining'
        arm.output = output
        arm.end = output.end
        arm.end_max = output.end_max
        self.last_end_max = output.end_max
        self.draining = arm
        core.queue.append(arm.symbol)
        self.outputs.append(output)
        self.instants.append(('output', start, start_max))
        self.schedule(output.region, 'region', self.epoch, arm)
        self.schedule(output.end, 'output_end', self.epoch, arm)

    def on_region(self, time, epoch, arm):
        if epoch != self.epoch:
            return
        output = arm.output
        core = self.core
        output.corrected = correct_symbol(output.samples, output.params, output.cancel, output.tables_valid,
                                          output.frame_start, output.win_len, core.window)
        output.tone_base = core.tone_base()
        output.values_i, output.values_q = tone_values(output.corrected, output.frame_start, output.tone_base)
        if self.policy is None:
            return
        decision = self.policy(self, output)
        if decision is None:
            return
        index, impulse = decision[:2]
        options = dict(decision[2]) if len(decision) > 2 else {}
        keep = options.pop('keep', ENTRIES)
        output.feedback_index = index
        output.impulse = impulse
        words = tones_packet(output.values_i, output.values_q, impulse)[:1 + keep]
        self.add_block(Block(index, words, label='feedback %d' % output.symbol, feedback_symbol=output.symbol, **options))

    def on_output_end(self, time, epoch, arm):
        if epoch != self.epoch:
            return
        arm.output.complete = True
        arm.state = 'free'
        self.draining = None
        if self.bist_requested:
            self.start_bist(time, arm.output.end_max)
        else:
            self.try_output(time)

    # TONE PORT

    def add_block(self, block):
        if self.sent_blocks and block.index < self.sent_blocks[-1].index:
            raise ValueError('block at %d after a block at %d was sent' % (block.index, self.sent_blocks[-1].index))
        if block.index == 0 and (self.sent_blocks or any(queued.index == 0 for queued in self.block_queue)):
            raise ValueError('only one start-up block may sit at index 0')
        position = bisect.bisect_right([queued.index for queued in self.block_queue], block.index)
        self.block_queue.insert(position, block)

    def port_available(self, time):
        if self.bist_active or time < self.core_ready:
            return False
        return not any(start <= time < end for start, end in self.tone_stalls)

    def port_free_time(self, time):
        time = max(time, self.core_ready)
        for start, end in sorted(self.tone_stalls):
            if start <= time < end:
                time = end
        return time

    def try_block(self, time):
        if self.block_busy or not self.block_queue:
            return
        block = self.block_queue[0]
        if block.index > self.driven:
            return
        self.block_busy = True
        self.schedule(max(time, self.index_time(block.index)), 'block_start', self.block_epoch)

    def on_block_start(self, time, epoch):
        if epoch != self.block_epoch:
            return
        if not self.port_available(time):
            if self.bist_active:
                return
            self.schedule(self.port_free_time(time), 'block_start', epoch)
            return
        block = self.block_queue.pop(0)
        self.send_block(time, block)

    def send_block(self, time, block, startup=False):
        core = self.core
        self.sequence += 1
        block.sequence = self.sequence
        block.start = time
        taken_before = len(core.tones_taken)
        core.receive_words(block.words, time)
        block.taken = core.tones_taken[taken_before:]
        duration = WORD_CYCLES * len(block.words) + PACKET_CYCLES * sum(1 for word in block.words if word & 0x80000000)
        wait = 0.0
        wait_max = 0.0
        result = self.pending_refit
        if result is not None and block.has(is_kernel_access) and result.start <= time < result.end_max:
            wait = max(0.0, result.end - time)
            wait_max = result.end_max - time
        elif result is not None and block.has(is_tones) and result.start <= time < result.start + COPY_CYCLES:
            wait = wait_max = result.start + COPY_CYCLES - time
        block.end = time + wait + duration
        block.end_max = time + wait_max + duration * self.word_slowdown
        for stall_start, stall_end in self.tone_stalls:
            if stall_start < block.end_max and stall_end > time:
                block.end += max(0.0, min(stall_end, block.end) - max(stall_start, time))
                block.end_max += stall_end - max(stall_start, time)
        self.sent_blocks.append(block)
        for name, when, number in core.requests:
            if name == 'realign':
                self.realign_request = when
                self.realigns.append(when)
            elif name == 'bist':
                # BIST start flushes the tone input buffer, so words behind the request
                # would be lost if the run could start at once.
                if number < len(block.words) - 1 and self.draining is None and not self.bist_active:
                    self.violations.append('words follow a BIST request at %d that starts at once' % block.index)
                self.request_bist(when)
            elif name == 'refit_start':
                self.move_refit_start(when)
        core.requests = []
        if block.feedback_symbol is not None:
            numbers = [number for _, number, _ in block.taken]
            if numbers != [block.feedback_symbol]:
                self.violations.append('feedback of symbol %d took %s' % (block.feedback_symbol, numbers))
        if startup:
            return
        self.current_block = block
        self.block_epoch += 1
        self.schedule(block.end, 'block_end', self.block_epoch)

    def on_block_end(self, time, epoch):
        if epoch != self.block_epoch:
            return
        self.block_busy = False
        self.current_block = None
        self.try_block(time)

    def move_refit_start(self, time):
        # A REFIT_START written within a symbol applies to it if the timer has not yet
        # passed the new value. The cases keep the write away from that instant.
        if not self.refit_armed or self.symbol_origin is None:
            return
        phase = self.core.refit_start()
        start = self.symbol_origin + phase
        if abs(start - time) < MARGIN_CYCLES:
            self.violations.append('REFIT_START written at %.0f near the start it sets' % time)
        if start > time:
            self.schedule(start, 'refit', self.epoch, self.core.symbol_number, phase)

    # EVENTS

    def on_index_event(self, time, name, argument):
        if name == 'core_reset':
            self.core_reset(time, argument)
        elif name == 'afe_reset':
            self.afe_reset(time)
        elif name == 'bist':
            self.request_bist(time)

    def core_reset(self, time, cycles):
        self.epoch += 1
        self.resets.append(time)
        if self.draining is not None:
            self.draining.output.cut = True
        self.core.reset()
        for arm in self.arms:
            arm.state = 'free'
            arm.output = None
        self.filling = None
        self.draining = None
        self.pending_refit = None
        self.refit_armed = False
        self.bist_active = False
        self.bist_requested = False
        self.last_end_max = -1e18
        self.core_ready = time + cycles + RESET_SYNC_CYCLES + CLEAR_CYCLES
        self.unavailable.append((time, time, self.core_ready, self.core_ready + 64))
        self.waiting_for_flag = True
        self.instants.append(('reset', time, time))
        block = self.current_block
        if self.block_busy and block is not None and block.end > time:
            if not block.allow_reset:
                self.violations.append('block at %d in progress at a core reset' % block.index)
            remaining = block.end - time
            block.end = self.core_ready + remaining
            block.end_max = self.core_ready + remaining * self.word_slowdown
            self.block_epoch += 1
            self.schedule(block.end, 'block_end', self.block_epoch)
        elif self.block_busy and block is None:
            self.block_epoch += 1
            self.block_busy = False
            self.schedule(self.core_ready, 'block_retry')

    def on_block_retry(self, time):
        self.try_block(time)

    def afe_reset(self, time):
        self.afe_restart = True
        self.instants.append(('afe_reset', time, time))
        if self.filling is not None:
            self.filling.state = 'free'
            self.filling = None

    def request_bist(self, time):
        if self.bist_active or self.bist_requested:
            return
        self.core.request_bist()
        self.bist_requested = True
        if self.draining is None:
            self.start_bist(time, time)

    def start_bist(self, time, time_max):
        self.bist_requested = False
        self.bist_active = True
        self.instants.append(('bist', time, time_max))
        end = time + BIST_CYCLES + CLEAR_CYCLES
        end_max = time_max + BIST_CYCLES_MAX + CLEAR_CYCLES
        self.unavailable.append((time, time_max, end, end_max))
        self.bist_runs.append({'start': time, 'inject': bool(self.core.registers[CTRL] & CTRL_BIST_INJECT)})
        self.bist_inject = self.bist_runs[-1]['inject']
        block = self.current_block
        if self.block_busy and block is not None and block.end > time:
            self.violations.append('block at %d in progress when memory BIST starts' % block.index)

        # BIST start acts on the parser like a reset: an open packet is cut without an
        # error count and the tone input buffer is flushed. The cases send no word near
        # a BIST start, so the flush drops nothing here.
        self.core.packet = None

        # A refit in progress is abandoned. If its copy had not ended, MERGED keeps the
        # comparison value of the copy before it. The cases keep BIST starts away from
        # copies, since the copy end is only estimated.
        result = self.pending_refit
        if result is not None and result.ran:
            if time <= result.copy_end_max + MARGIN_CYCLES:
                self.violations.append('memory BIST starts near the copy of the refit of symbol %d' % result.target)
            if time < result.copy_end:
                self.core.last_copy_merged = result.copied_merged
        self.schedule(time + BIST_CYCLES, 'bist_end', self.epoch)

    def on_bist_end(self, time, epoch):
        if epoch != self.epoch:
            return

        # All components are released, including any refit result not yet committed.
        core = self.core
        core.end_bist(self.bist_inject)
        self.bist_runs[-1]['fail'] = core.bist_fail
        for arm in self.arms:
            arm.state = 'free'
            arm.output = None
        self.filling = None
        self.draining = None
        self.pending_refit = None
        self.bist_active = False

        # tone_ready stays low from the end of the run through the tone-model clear.
        self.core_ready = time + CLEAR_CYCLES
        self.waiting_for_flag = True
        if self.block_busy and self.current_block is None:
            self.block_epoch += 1
            self.block_busy = False
        self.schedule(self.core_ready, 'block_retry')

    # TIMING CHECKS

    def check_timing(self):
        margin = MARGIN_CYCLES
        for block in self.sent_blocks:
            if block.start is None or block.start < 0:
                continue
            low = block.start - margin
            high = block.end_max + margin
            for kind, start, end in self.instants:
                if end < low or start > high:
                    continue
                if kind == 'refit' and block.allow_refit_inside and block.start + margin <= start <= block.end - margin:
                    continue
                if kind == 'refit' and block.allow_refit_before and start <= block.start - REALIGN_CYCLES_MAX:
                    continue
                if kind == 'reset' and block.allow_reset:
                    continue
                self.violations.append('block %s at %d (%.0f..%.0f) meets %s at %.0f'
                                       % (block.label, block.index, block.start, block.end_max, kind, start))
            if block.has(is_window_write):
                for output in self.outputs:
                    if not (block.end_max + margin < output.region or block.start > output.region_max + margin):
                        self.violations.append('window write at %d meets the fold of symbol %d'
                                               % (block.index, output.symbol))
        for time, index, accepted in self.flags:
            for start, start_max, end, end_max in self.unavailable:
                if start - margin <= time <= start_max + margin or end - margin <= time <= end_max + margin:
                    self.violations.append('flagged sample %d near a reset or BIST edge' % index)
        boundary_times = [time for kind, time, _ in self.instants if kind == 'boundary']
        for kind, start, _ in self.instants:
            if kind == 'refit' and any(abs(start - time) < MARGIN_CYCLES for time in boundary_times):
                self.violations.append('refit start at %.0f near a boundary' % start)
        for reset in self.resets:
            for output in self.outputs:
                if output.end - margin <= reset <= output.end_max + margin:
                    self.violations.append('core reset near the end of output %d' % output.symbol)
        for request in self.realigns:
            lines = [time for time in self.sample_times if request <= time <= request + REALIGN_CYCLES_MAX + margin]
            if lines:
                self.violations.append('samples taken while a realignment crosses at %.0f' % request)
        for output in self.outputs:
            if output.cut and output.corrected is not None:
                self.violations.append('output %d cut by a reset after its feedback was formed' % output.symbol)
