#!/usr/bin/env python3
import argparse
import copy
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# SIZES
CHANNELS = 4
VELOCITIES = 4
LAGS = 128
CHIPS = 1024
PAIRS = 1024            # sample pairs a repetition
SAMPLES = 2048          # samples a repetition, and a pass
CODE_WORDS = 64         # 16-bit code SRAM words a code
BANK_WORDS = 512        # bank words a pass
ACC_BITS = 20
REP_LEAD = 24           # map start to the map's first weight word at the partitions
PRELOAD = 5             # code words a prefetch buffer asks for when it is loaded

MASK16 = (1 << 16) - 1
MASK31 = (1 << 31) - 1
MASK32 = (1 << 32) - 1
MASK41 = (1 << 41) - 1

# PACKETS
OP_REG_WRITE = 1
OP_REG_READ = 2
OP_CODE_WRITE = 3
OP_STATUS = 4
PKT_SYNC = 0b0101

# RESULT BEAT KINDS
KIND_RESULT = 0b00
KIND_READBACK = 0b01
KIND_STATUS = 0b10

# REGISTERS
ADDR_CTRL = 0x00
ADDR_CODE_SEL = 0x01
ADDR_PHASE0 = 0x10
ADDR_STATUS = 0x20
ADDR_ABORT_COUNT = 0x21
ADDR_DROP_COUNT = 0x22
ADDR_WORD_DROP_COUNT = 0x23
ADDR_TRUNC_COUNT = 0x24
ADDR_CODE_REFUSE_COUNT = 0x25
ADDR_MAP_REFUSE_COUNT = 0x26

WRITABLE = {ADDR_CTRL: 0x1, ADDR_CODE_SEL: 0x3}
for _velocity in range(VELOCITIES):
    WRITABLE[ADDR_PHASE0 + 4 * _velocity] = MASK31
    WRITABLE[ADDR_PHASE0 + 4 * _velocity + 1] = MASK31
    WRITABLE[ADDR_PHASE0 + 4 * _velocity + 2] = MASK16


@dataclass(frozen=True)
class Sizes:
    lags_per_pass: int
    repetitions: int
    passes: int
    units: int
    pass_bits: int


def sizes(lags_per_pass=4):
    # 128/3 passes and 64/3 repetitions are not whole, so only 2 and 4 exist.
    if lags_per_pass not in (2, 4):
        raise ValueError(f"LAGS_PER_PASS must be 2 or 4, not {lags_per_pass}")
    passes = LAGS // lags_per_pass
    return Sizes(lags_per_pass=lags_per_pass,
                 repetitions=64 // lags_per_pass,
                 passes=passes,
                 units=VELOCITIES * lags_per_pass,
                 pass_bits=passes.bit_length() - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def parity(word):
    return bin(word).count("1") & 1


# SAMPLE GENERATOR
def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


class SampleSource:
    def __init__(self, seed, mode, pattern):
        if mode not in (0, 1):
            raise ValueError(f"sample mode must be 0 (PRNG) or 1 (constant), not {mode}")
        if mode == 0 and seed & MASK32 == 0:
            raise ValueError("the PRNG seed must be nonzero")
        self.state = seed & MASK32
        self.mode = mode
        self.pattern = pattern & MASK16

    def next_word(self):
        if self.mode == 1:
            return self.pattern * 0x0001_0001_0001_0001
        self.state = xorshift32(self.state)
        low = self.state
        self.state = xorshift32(self.state)
        return (self.state << 32) | low

    def interval(self, repetitions):
        words = [self.next_word() for _ in range(repetitions * PAIRS)]
        return np.array(words, dtype=np.uint64).reshape(repetitions, PAIRS)


def unpack_samples(words):
    # (..., pairs) 64-bit words to I and Q of shape (CHANNELS, ..., 2 x pairs)
    shifts = (16 * np.arange(CHANNELS, dtype=np.uint64)).reshape((CHANNELS,) + (1,) * words.ndim)
    pairs = ((words[None] >> shifts) & np.uint64(MASK16)).astype(np.int64)
    earlier = pairs & 0xFF
    later = pairs >> 8
    samples = np.stack([earlier, later], axis=-1).reshape(pairs.shape[:-1] + (2 * pairs.shape[-1],))
    in_phase = ((samples & 0xF) ^ 8) - 8
    quadrature = ((samples >> 4) ^ 8) - 8
    return in_phase, quadrature


# PRESUM
def presum(samples):
    # saturated after every repetition, as the read-modify-write does
    total = np.zeros((samples.shape[0], samples.shape[2]), dtype=np.int64)
    for repetition in range(samples.shape[1]):
        total = np.clip(total + samples[:, repetition], -128, 127)
    return total


def bank_words(sum_i, sum_q):
    # one channel's presums as the 512 bank words
    i_bytes = (sum_i & 0xFF).astype(np.uint64).reshape(-1, 4)
    q_bytes = (sum_q & 0xFF).astype(np.uint64).reshape(-1, 4)
    words = np.zeros(i_bytes.shape[0], dtype=np.uint64)
    for sample in range(4):
        words |= (i_bytes[:, sample] | (q_bytes[:, sample] << np.uint64(8))) << np.uint64(16 * sample)
    return words


# NCO
def nco(phase, rate, drift):
    # phase(0..2048), chip(n) and straddle(n) of one pass
    index = np.arange(SAMPLES, dtype=np.int64)
    rates = (rate + index * signed(drift, 16)) & MASK32
    phases = np.empty(SAMPLES + 1, dtype=np.int64)
    phases[0] = (phase & MASK31) << 10
    phases[1:] = phases[0] + np.cumsum(rates)
    phases &= MASK41
    chips = phases[:-1] >> 31
    straddle = (((phases[1:] - 1) & MASK41) >> 31) != chips
    return phases, chips, straddle


def rate_legal(rate, drift):
    index = np.arange(SAMPLES, dtype=np.int64)
    rates = (rate + index * signed(drift, 16)) & MASK32
    return bool(np.all((rates >= 1 << 28) & (rates < 3 << 29)))


# REPLICA
def code_chips(code_ram, code):
    words = code_ram[code * CODE_WORDS:(code + 1) * CODE_WORDS]
    if any(word is None for word in words):
        raise ValueError(f"code {code} holds unwritten words")
    chip = np.arange(CHIPS)
    return np.array([(words[x >> 4] >> (x & 15)) & 1 for x in chip], dtype=np.int64)


def chips_to_words(chips):
    words = [0] * CODE_WORDS
    for index, bit in enumerate(chips):
        words[index >> 4] |= (int(bit) & 1) << (index & 15)
    return words


def weights(nco_settings, chips_of_code):
    # (VELOCITIES, LAGS, SAMPLES) in {-1, 0, +1}
    lag = np.arange(LAGS)
    table = np.empty((VELOCITIES, LAGS, SAMPLES), dtype=np.int64)
    for velocity, (phase, rate, drift) in enumerate(nco_settings):
        _, chip, straddle = nco(phase, rate, drift)
        bits = chips_of_code[(chip[None, :] - lag[:, None]) % CHIPS]
        table[velocity] = np.where(straddle[None, :], 0, 1 - 2 * bits)
    return table


def weight_bus(table, pass_index, word, size):
    # rep_weight of one pass and bank word: 2'b01 = +1, 2'b11 = -1, 2'b00 = 0
    bus = 0
    for unit in range(size.units):
        velocity, lag_in_pass = divmod(unit, size.lags_per_pass)
        lag = pass_index * size.lags_per_pass + lag_in_pass
        for sample in range(4):
            code = {1: 0b01, -1: 0b11, 0: 0b00}[int(table[velocity, lag, 4 * word + sample])]
            bus |= code << (2 * (4 * unit + sample))
    return bus


# CORRELATION
def correlate(sum_i, sum_q, table):
    # accumulators of every channel, velocity and lag, wrapped to 20 bits
    flat = table.reshape(VELOCITIES * LAGS, SAMPLES)
    acc_i = (flat @ sum_i.T).T.reshape(CHANNELS, VELOCITIES, LAGS)
    acc_q = (flat @ sum_q.T).T.reshape(CHANNELS, VELOCITIES, LAGS)
    half = 1 << (ACC_BITS - 1)
    return ((acc_i + half) % (2 * half)) - half, ((acc_q + half) % (2 * half)) - half


# RESULT BEATS
def result_tag(map_sequence, pass_index, size):
    # map_seq above pass, which takes 5 bits at N = 4 and 6 bits at N = 2
    return ((map_sequence << size.pass_bits) | pass_index) & 0xFF


def result_header(channel, velocity, lag):
    return (KIND_RESULT << 14) | (channel << 12) | (velocity << 10) | (lag << 3)


def result_beat(tag, channel, velocity, lag, acc_i, acc_q):
    mask = (1 << ACC_BITS) - 1
    body = (tag << 40) | ((acc_i & mask) << 20) | (acc_q & mask)
    return (result_header(channel, velocity, lag) << 48) | body


def readback_beat(address, value):
    body = ((address & 0xFF) << 40) | (value & MASK32)
    return (KIND_READBACK << 62) | body


def status_beat(code_loaded, map_running, map_sequence, drop_count, abort_count,
                word_drop_count, code_refuse_count, map_refuse_count):
    body = (code_loaded & 0xF) << 44
    body |= (int(map_running) & 1) << 43
    body |= (map_sequence & 0x7) << 40
    body |= (drop_count & 0xFF) << 32
    body |= (abort_count & 0xFF) << 24
    body |= (word_drop_count & 0xFF) << 16
    body |= (code_refuse_count & 0xFF) << 8
    body |= map_refuse_count & 0xFF
    return (KIND_STATUS << 62) | body


def map_beats(acc_i, acc_q, map_sequence, size):
    # pass by pass, partition 0 first, unit u = v*N + j
    beats = []
    for pass_index in range(size.passes):
        tag = result_tag(map_sequence, pass_index, size)
        for channel in range(CHANNELS):
            for unit in range(size.units):
                velocity, lag_in_pass = divmod(unit, size.lags_per_pass)
                lag = pass_index * size.lags_per_pass + lag_in_pass
                beats.append(result_beat(tag, channel, velocity, lag,
                                         int(acc_i[channel, velocity, lag]),
                                         int(acc_q[channel, velocity, lag])))
    return beats


# PACKET WORDS
def header_word(opcode, count, address):
    word = (1 << 31) | (PKT_SYNC << 27) | ((opcode & 7) << 24) | ((count & 0xFF) << 16) | ((address & 0xFF) << 8)
    return word | parity(word)


def reg_write_packet(address, values):
    return [header_word(OP_REG_WRITE, len(values), address)] + [value & MASK31 for value in values]


def reg_read_packet(address, count):
    return [header_word(OP_REG_READ, count, address)]


def status_packet():
    return [header_word(OP_STATUS, 1, 0)]


def code_write_packet(address, words):
    return [header_word(OP_CODE_WRITE, len(words), address)] + [word & MASK16 for word in words]


def load_code_packet(code, chips):
    return code_write_packet(code * CODE_WORDS, chips_to_words(chips))


def header_fields(word):
    # (opcode, count, address) of a valid header, else None
    if not word >> 31 or (word >> 27) & 0xF != PKT_SYNC or (word >> 1) & 0x7F or parity(word):
        return None
    opcode = (word >> 24) & 7
    count = (word >> 16) & 0xFF
    address = (word >> 8) & 0xFF
    if opcode in (OP_REG_WRITE, OP_REG_READ) and count >= 1:
        return opcode, count, address
    if opcode == OP_CODE_WRITE and count >= 1 and address + count - 1 <= 255:
        return opcode, count, address
    if opcode == OP_STATUS and count == 1:
        return opcode, count, address
    return None


# PACKET DECODER
@dataclass
class OpenPacket:
    opcode: int
    count: int
    address: int
    refused: bool = False
    received: int = 0
    staged: list = field(default_factory=list)


class PacketDecoder:
    def __init__(self):
        self.shadow = {address: 0 for address in WRITABLE}
        self.code_ram = [None] * 256            # undefined after a core reset
        self.code_loaded = [False] * 4
        self.word_drop_count = 0
        self.trunc_count = 0
        self.code_refuse_count = 0
        self.packet = None
        self.replies = []

        # driven by the replica, sequencer and result buffer
        self.code_busy = 0                      # one bit a code
        self.map_running = False
        self.map_sequence = 0
        self.abort_count = 0
        self.drop_count = 0
        self.map_refuse_count = 0

    def feed(self, words):
        for word in words:
            self.push(word)
        return self

    def push(self, word):
        word &= MASK32
        if self.packet is not None:
            if not word >> 31:
                self.payload(word)
                return
            self.trunc_count = (self.trunc_count + 1) & MASK16
            self.packet = None

        fields = header_fields(word)
        if fields is None:
            self.word_drop_count = (self.word_drop_count + 1) & MASK16
            return
        opcode, count, address = fields

        if opcode == OP_REG_WRITE:
            self.packet = OpenPacket(opcode, count, address)
        elif opcode == OP_REG_READ:
            for offset in range(count):
                target = (address + offset) & 0xFF
                self.replies.append(readback_beat(target, self.read(target)))
        elif opcode == OP_STATUS:
            self.replies.append(self.status())
        else:
            touched = range(address // CODE_WORDS, (address + count - 1) // CODE_WORDS + 1)
            selected = self.shadow[ADDR_CODE_SEL]
            refused = any((self.code_busy >> code) & 1 or code == selected for code in touched)
            if refused:
                self.code_refuse_count = (self.code_refuse_count + 1) & MASK16
            self.packet = OpenPacket(opcode, count, address, refused=refused)

    def payload(self, word):
        packet = self.packet
        if packet.opcode == OP_REG_WRITE:
            packet.staged.append(word & MASK31)
        elif not packet.refused:
            self.code_ram[packet.address + packet.received] = word & MASK16
        packet.received += 1
        if packet.received < packet.count:
            return

        # commit at the last word
        if packet.opcode == OP_REG_WRITE:
            for offset, value in enumerate(packet.staged):
                target = (packet.address + offset) & 0xFF
                if target in WRITABLE:
                    self.shadow[target] = value & WRITABLE[target]
        elif not packet.refused:
            last = packet.address + packet.count - 1
            for code in range(4):
                if packet.address <= code * CODE_WORDS and last >= (code + 1) * CODE_WORDS - 1:
                    self.code_loaded[code] = True
        self.packet = None

    def loaded_bits(self):
        return sum(int(flag) << code for code, flag in enumerate(self.code_loaded))

    def read(self, address):
        if address in WRITABLE:
            return self.shadow[address]
        values = {
            ADDR_STATUS: self.loaded_bits() | (int(self.map_running) << 4) | ((self.map_sequence & 7) << 5),
            ADDR_ABORT_COUNT: self.abort_count & MASK16,
            ADDR_DROP_COUNT: self.drop_count & MASK16,
            ADDR_WORD_DROP_COUNT: self.word_drop_count,
            ADDR_TRUNC_COUNT: self.trunc_count,
            ADDR_CODE_REFUSE_COUNT: self.code_refuse_count,
            ADDR_MAP_REFUSE_COUNT: self.map_refuse_count & MASK16,
        }
        return values.get(address, 0)

    def status(self):
        return status_beat(self.loaded_bits(), self.map_running, self.map_sequence, self.drop_count,
                           self.abort_count, self.word_drop_count, self.code_refuse_count,
                           self.map_refuse_count)

    def nco_settings(self):
        return [(self.shadow[ADDR_PHASE0 + 4 * velocity],
                 self.shadow[ADDR_PHASE0 + 4 * velocity + 1],
                 self.shadow[ADDR_PHASE0 + 4 * velocity + 2]) for velocity in range(VELOCITIES)]


# CODE WRITE TIMING
# A map is refused at its map start when the generator's write buffer holds a word of the map's code that the
# code SRAM port does not take in that cycle, because a velocity reads. The classes below follow the packet port,
# the decoder's code word register, the write buffer and the port's reads cycle by cycle, so that the admission
# can be decided for packets sent close to a map start.

def start_pair(size):
    # index of the pair that makes the map start, two cycles after it reaches the ports
    return size.repetitions * PAIRS - 1 + 6 - REP_LEAD


def pop_table(nco_settings, size):
    # (passes, bank words, velocities): the velocity's window leaves its code word after this word
    table = np.zeros((size.passes, BANK_WORDS, VELOCITIES), dtype=bool)
    word_shift = size.lags_per_pass * np.arange(size.passes)[:, None] + size.lags_per_pass - 1
    for velocity, (phase, rate, drift) in enumerate(nco_settings):
        phases, _, _ = nco(phase, rate, drift)
        chips = phases[0::4] >> 31
        step = (chips[1:] - chips[:-1]) % CHIPS
        offset = (chips[None, :-1] - word_shift) % 16
        table[:, :, velocity] = offset + step[None, :] >= 16
    return [[tuple(bool(pop) for pop in row) for row in rows] for rows in table]


class Generator:
    # The replica generator's map timeline, prefetch requests, SRAM port arbiter and write buffer, as far as they
    # decide in which cycles a velocity reads.
    def __init__(self, size):
        self.size = size
        self.reach = (16 * (PRELOAD - 1) - size.lags_per_pass - 2) // 3 + 1
        self.lead = 0
        self.run = False
        self.word = 0
        self.pass_index = 0
        self.run_map = 0
        self.first = [False] * 4
        self.last = [False] * 4
        self.valid = [False] * 4
        self.tail = [False] * 4
        self.stage_word = [None] * 4            # (map, pass, word) in stages 1 to 3
        self.weight_valid = False
        self.weight_word = None                 # (map, pass, word) in the weight register
        self.active = 0
        self.code_active = 0
        self.code_previous = 0
        self.previous_cut = False               # the previous map was cut in its lead, before any word
        self.wanted = [[0, 0] for _ in range(VELOCITIES)]
        self.turn = 0
        self.pops = []                          # pop table of every map started
        self.write_pending = False
        self.write_address = 0
        self.write_entered = 0

    def running(self):
        return self.lead != 0 or self.run or any(self.valid[1:]) or self.weight_valid

    def code_busy(self):
        # After a map start the previous map's code stays in use while that map's own words are on their way to
        # the weight register, or through lead REP_LEAD-1 when it was cut before any word.
        busy = 0
        if self.running():
            busy |= 1 << self.code_active
        current = len(self.pops) - 1
        words = [self.stage_word[1], self.stage_word[2], self.stage_word[3]]
        words += [(self.run_map,) if self.run else None, self.weight_word if self.weight_valid else None]
        previous_words = any(word is not None and word[0] != current for word in words)
        if self.lead != 0 and (self.previous_cut or previous_words):
            busy |= 1 << self.code_previous
        return busy

    def reading(self):
        return any(wanted[0] or wanted[1] for wanted in self.wanted)

    def step(self, cycle, map_start, code_sel, nco_settings, code_valid, code_address):
        # one clock edge; returns (address, cycle entered, cycle taken) when the port takes a code word
        size = self.size
        last_pass = size.passes - 1
        front_start = self.lead == REP_LEAD - 5 and not map_start
        pass_end = self.run and self.word == BANK_WORDS - 1
        pass_next = pass_end and self.pass_index != last_pass and self.lead == 0 and not map_start
        swap = self.first[3] and not map_start
        cut = REP_LEAD - 1 - self.reach <= self.lead <= REP_LEAD - 2
        hold = self.tail[3] or cut
        if map_start and (self.first[1] or self.first[2]):
            raise ValueError(f"cycle {cycle}: a map start cuts a pass start, which the model does not follow")

        pops = (False,) * VELOCITIES
        if self.valid[3]:
            map_index, pass_index, word = self.stage_word[3]
            pops = self.pops[map_index][pass_index][word]

        # reads rotate over the velocities, and a velocity's buffer in use asks first
        requests = [wanted[0] > 0 or wanted[1] > 0 for wanted in self.wanted]
        reading = any(requests)
        winner = None
        granted = None
        if reading:
            winner = next((self.turn + pick) % 4 for pick in range(4) if requests[(self.turn + pick) % 4])
            granted = self.active if self.wanted[winner][self.active] else 1 - self.active
            self.turn = (winner + 1) % 4

        # write buffer
        taken = None
        if code_valid and not self.write_pending:
            self.write_pending = True
            self.write_address = code_address
            self.write_entered = cycle + 1
        elif self.write_pending and not reading:
            self.write_pending = False
            taken = (self.write_address, self.write_entered, cycle)

        # prefetch requests
        load = map_start or swap
        load_buffer = 1 - self.active if map_start else self.active
        load_fetch = map_start or not self.last[3]
        for velocity, wanted in enumerate(self.wanted):
            for buffer in range(2):
                if load and buffer == load_buffer:
                    wanted[buffer] = PRELOAD if load_fetch else 0
                    continue
                if pops[velocity] and buffer == self.active and not hold:
                    wanted[buffer] += 1
                if velocity == winner and buffer == granted:
                    wanted[buffer] -= 1

        if map_start:
            self.pops.append(pop_table(nco_settings, size))
            self.code_previous = self.code_active
            self.code_active = code_sel
            self.previous_cut = self.lead != 0

        # stages
        stage_0 = (self.run_map, self.pass_index, self.word) if self.run else None
        self.weight_valid = self.valid[3]
        self.weight_word = self.stage_word[3]
        self.stage_word = [None, stage_0, self.stage_word[1], self.stage_word[2]]
        self.valid = [False, self.run, self.valid[1], self.valid[2]]
        self.tail = [False, self.run and self.word >= BANK_WORDS - self.reach, self.tail[1], self.tail[2]]
        self.last = [False, pass_next and self.pass_index == last_pass - 1, self.last[1], self.last[2]]
        self.first = [False, front_start or pass_next, self.first[1] and not map_start,
                      self.first[2] and not map_start]
        if swap:
            self.active ^= 1

        if front_start:
            self.run = True
            self.word = 0
            self.pass_index = 0
            self.run_map = len(self.pops) - 1
        elif pass_next:
            self.word = 0
            self.pass_index += 1
        elif pass_end:
            self.run = False
        elif self.run:
            self.word += 1

        if map_start:
            self.lead = 1
        elif self.lead == REP_LEAD - 1:
            self.lead = 0
        elif self.lead:
            self.lead += 1
        return taken


class PacketPort:
    # The packet port's ready register, the decoder's two-word input buffer and stalls, and its code word
    # register in front of the generator's write buffer. Each word is fed to the PacketDecoder in the cycle that
    # handles it, and the last word of a REG_WRITE in the cycle of its commit. Replies are taken to find room in
    # the reply queue at once.
    def __init__(self, decoder):
        self.decoder = decoder
        self.waiting = deque()                  # (index, word) transferred and not yet handled
        self.ready = True
        self.emitting = 0                       # reply beats still to queue
        self.commit = None
        self.code_valid = False
        self.code_address = 0
        self.code_loads = 0                     # codes marked loaded when this word enters the write buffer

    def handle(self, word, code_busy):
        decoder = self.decoder
        packet = decoder.packet
        if packet is not None and not word >> 31:
            if packet.opcode == OP_REG_WRITE and packet.received == packet.count - 1:
                self.commit = word
                return None
            code_word = None
            if packet.opcode == OP_CODE_WRITE and not packet.refused:
                loads = 0
                if packet.received == packet.count - 1:
                    last = packet.address + packet.count - 1
                    for code in range(4):
                        if packet.address <= code * CODE_WORDS and last >= (code + 1) * CODE_WORDS - 1:
                            loads |= 1 << code
                code_word = (packet.address + packet.received, loads)
            decoder.push(word)
            return code_word
        decoder.code_busy = code_busy
        decoder.push(word)
        fields = header_fields(word)
        if fields is not None and fields[0] in (OP_REG_READ, OP_STATUS):
            self.emitting = fields[1]
        return None

    def step(self, offered, write_pending, code_busy):
        # one clock edge; returns (transferred, index of the word handled or None, codes marked loaded)
        committing = self.commit is not None
        if committing:
            self.decoder.push(self.commit)
            self.commit = None
        stall = self.emitting > 0 or committing or (self.code_valid and write_pending)
        consume = bool(self.waiting) and not stall
        backlog = len(self.waiting) + int(self.ready) - int(consume)
        if self.emitting:
            self.emitting -= 1

        handled = None
        code_word = None
        if consume:
            handled, word = self.waiting.popleft()
            code_word = self.handle(word, code_busy)

        loads = self.code_loads if self.code_valid and not write_pending else 0
        if code_word is not None:
            self.code_valid = True
            self.code_address, self.code_loads = code_word
        elif not write_pending:
            self.code_valid = False

        transferred = offered is not None and self.ready
        if transferred:
            self.waiting.append(offered)
        self.ready = backlog <= 1
        return transferred, handled, loads


@dataclass
class MapStart:
    cycle: int
    run: bool
    code: int
    loaded: bool
    held: int                                   # code of the word held in the write buffer, -1 if none
    nco_settings: list
    chips: np.ndarray = None

    @property
    def late(self):
        return self.held == self.code


class Timeline:
    # Intervals, packet words and map starts from an origin at which the decoder, the code writes and the
    # generator are idle. Cycles count from that origin.
    def __init__(self, decoder, intervals, size):
        self.size = size
        self.decoder = decoder
        self.generator = Generator(size)
        self.port = PacketPort(decoder)
        self.loaded = decoder.loaded_bits()
        self.cycle = 0
        self.intervals = intervals
        self.map_starts = {}
        previous_end = 0
        for index, (first, pairs) in enumerate(intervals):
            if first < previous_end or pairs < 1 or pairs > size.repetitions * PAIRS:
                raise ValueError(f"interval {index} overlaps the one before it or has {pairs} pairs")
            previous_end = first + pairs + (0 if pairs == size.repetitions * PAIRS else 1)
            if pairs > start_pair(size):
                self.map_starts[first + start_pair(size) + 2] = index
        self.words = []                         # (earliest cycle, word)
        self.transfers = []
        self.handled = []
        self.starts = {}                        # interval -> MapStart
        self.taken = []                         # (address, cycle entered, cycle taken) of every code word

    def s_last(self, index):
        first, pairs = self.intervals[index]
        return first + self.size.repetitions * PAIRS - 1

    def offer(self, earliest, word):
        if self.words and earliest < self.words[-1][0]:
            raise ValueError("packet words must be offered in order")
        self.words.append((earliest, word & MASK32))

    def run_until(self, end):
        decoder = self.decoder
        while self.cycle < end:
            cycle = self.cycle
            generator = self.generator
            code_sel = decoder.shadow[ADDR_CODE_SEL]
            settings = decoder.nco_settings()
            if cycle in self.map_starts:
                held = generator.write_address >> 6 if generator.write_pending and generator.reading() else -1
                start = MapStart(cycle, bool(decoder.shadow[ADDR_CTRL] & 1), code_sel,
                                 bool((self.loaded >> code_sel) & 1), held, settings)
                if start.run and start.loaded and not start.late:
                    start.chips = code_chips(decoder.code_ram, code_sel)
                self.starts[self.map_starts[cycle]] = start

            offered = None
            sent = len(self.transfers)
            if sent < len(self.words):
                earliest = max(self.words[sent][0], self.transfers[-1] + 1 if self.transfers else 0)
                if cycle >= earliest:
                    offered = (sent, self.words[sent][1])
            code_valid, code_address = self.port.code_valid, self.port.code_address
            transferred, handled, loads = self.port.step(offered, generator.write_pending, generator.code_busy())
            if transferred:
                self.transfers.append(cycle)
                self.handled.append(None)
            if handled is not None:
                self.handled[handled] = cycle
            taken = generator.step(cycle, cycle in self.map_starts, code_sel, settings, code_valid, code_address)
            if taken is not None:
                self.taken.append(taken)
            self.loaded |= loads
            self.cycle += 1
        return self

    def taken_after(self, cycle):
        # cycle in which the port takes the word that waits in the write buffer in a given cycle
        return next((event[2] for event in self.taken if event[1] <= cycle < event[2]), None)


@dataclass
class TimedMap:
    interval: int
    outcome: str                                # ran, late, unloaded, idle, aborted or none
    start: MapStart = None
    sequence: int = 0
    beats: list = field(default_factory=list)


def run_timed(seed, mode, pattern, setup_packets, intervals, words, lags_per_pass=4):
    # Map admission and results of intervals and packet words timed from an origin (Timeline). The setup packets
    # are all handled before the origin.
    size = sizes(lags_per_pass)
    decoder = PacketDecoder().feed(setup_packets)
    timeline = Timeline(decoder, intervals, size)
    for earliest, word in words:
        timeline.offer(earliest, word)
    end = max(first + pairs for first, pairs in intervals) + 64
    timeline.run_until(max(end, words[-1][0] + 64 if words else 0))
    while len(timeline.transfers) < len(words) or timeline.generator.write_pending or timeline.port.waiting:
        if timeline.cycle > end + 100000:
            raise ValueError("the packet words do not drain")
        timeline.run_until(timeline.cycle + 64)

    # A late code word refuses the map as an unloaded code does.
    source = SampleSource(seed, mode, pattern)
    full = size.repetitions * PAIRS
    maps = []
    for index, (first, pairs) in enumerate(intervals):
        start = timeline.starts.get(index)
        if pairs < full:
            for _ in range(pairs):
                source.next_word()
            decoder.abort_count += 1
            maps.append(TimedMap(index, "aborted", start))
            continue
        words_of_interval = source.interval(size.repetitions)
        if not start.run:
            maps.append(TimedMap(index, "idle", start))
            continue
        if not start.loaded or start.late:
            decoder.map_refuse_count += 1
            maps.append(TimedMap(index, "late" if start.loaded else "unloaded", start))
            continue
        in_phase, quadrature = unpack_samples(words_of_interval)
        table = weights(start.nco_settings, start.chips)
        acc_i, acc_q = correlate(presum(in_phase), presum(quadrature), table)
        sequence = decoder.map_sequence
        maps.append(TimedMap(index, "ran", start, sequence, map_beats(acc_i, acc_q, sequence, size)))
        decoder.map_sequence = (sequence + 1) & 7
    return maps, timeline


# CASES
@dataclass
class MapResult:
    interval: int
    ran: bool
    code: int
    nco_settings: list
    sequence: int = 0
    beats: list = field(default_factory=list)
    acc_i: np.ndarray = None
    acc_q: np.ndarray = None


def run_case(seed, intervals, mode, pattern, first_packets, second_packets, lags_per_pass=4):
    # The second packet list arrives while map 0 runs, so it applies from map 1 on.
    # A generator map start marks its code in use whether or not the map then runs.
    # Both lists are handled far from any map start, so no code word can still wait at one (run_timed).
    size = sizes(lags_per_pass)
    if intervals < 2 and second_packets:
        raise ValueError("packets of the second list need a second interval")
    source = SampleSource(seed, mode, pattern)
    decoder = PacketDecoder().feed(first_packets)
    maps = []

    for interval in range(intervals):
        if interval == 1:
            first = maps[0]
            decoder.code_busy = 1 << first.code
            decoder.map_running = first.ran
            decoder.feed(second_packets)

        code = decoder.shadow[ADDR_CODE_SEL]
        run = decoder.shadow[ADDR_CTRL] & 1
        result = MapResult(interval=interval, ran=bool(run and decoder.code_loaded[code]),
                           code=code, nco_settings=decoder.nco_settings())
        words = source.interval(size.repetitions)
        if run and not result.ran:
            decoder.map_refuse_count += 1
        if result.ran:
            in_phase, quadrature = unpack_samples(words)
            table = weights(result.nco_settings, code_chips(decoder.code_ram, code))
            result.acc_i, result.acc_q = correlate(presum(in_phase), presum(quadrature), table)
            result.sequence = decoder.map_sequence
            result.beats = map_beats(result.acc_i, result.acc_q, result.sequence, size)
            decoder.map_sequence = (decoder.map_sequence + 1) & 7
        maps.append(result)
    return maps, decoder


# HEX FILES
def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_counted(path):
    values = read_hex(path)
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: the count on the first line does not match the lines that follow")
    return values[1:]


def timed_files(directory):
    # intervals and (earliest cycle, word, transfer, handled) of a timed case
    plan = read_counted(directory / "plan.hex")
    timed = read_counted(directory / "timed.hex")
    if len(plan) % 2 or len(timed) % 4:
        raise ValueError(f"{directory}: plan.hex or timed.hex is not whole entries")
    return list(zip(plan[0::2], plan[1::2])), [tuple(timed[index:index + 4]) for index in range(0, len(timed), 4)]


def case_results(directory, lags_per_pass=4):
    directory = Path(directory)
    run = read_hex(directory / "run.hex")
    if len(run) != 4:
        raise ValueError(f"{directory / 'run.hex'}: expected 4 values, found {len(run)}")
    seed, intervals, mode, pattern = run
    if (directory / "plan.hex").exists():
        plan, timed = timed_files(directory)
        maps, _ = run_timed(seed, mode, pattern, read_counted(directory / "pkt0.hex"), plan,
                            [(earliest, word) for earliest, word, _, _ in timed], lags_per_pass)
        return [beat for result in maps for beat in result.beats]
    maps, _ = run_case(seed, intervals, mode, pattern,
                       read_counted(directory / "pkt0.hex"),
                       read_counted(directory / "pkt1.hex"), lags_per_pass)
    return [beat for result in maps for beat in result.beats]


def describe_beat(beat):
    header = beat >> 48
    kind = header >> 14
    if kind == KIND_RESULT:
        tag = (beat >> 40) & 0xFF
        return (f"result ch{(header >> 12) & 3} v{(header >> 10) & 3} lag {(header >> 3) & 0x7F} "
                f"tag {tag:02x} I {signed(beat >> 20, 20)} Q {signed(beat, 20)}")
    if kind == KIND_READBACK:
        return f"read-back address {(beat >> 40) & 0xFF:02x} value {beat & MASK32:08x}"
    return f"status {beat & ((1 << 48) - 1):012x}"


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(description="Dipladenia-COR reference model")
    parser.add_argument("--lags-per-pass", type=int, choices=(2, 4), default=4)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="recompute a case's res.hex and compare")
    check.add_argument("case", nargs="+")
    decode = commands.add_parser("decode", help="decode a packet file and print the state it leaves")
    decode.add_argument("packets")
    decode.add_argument("--busy", type=lambda text: int(text, 0), default=0, help="code_busy bits")
    arguments = parser.parse_args(argv)

    if arguments.command == "check":
        failed = 0
        for case in arguments.case:
            expected = read_counted(Path(case) / "res.hex")
            beats = case_results(case, arguments.lags_per_pass)
            mismatch = next((index for index, (a, b) in enumerate(zip(beats, expected)) if a != b), None)
            if len(beats) != len(expected) or mismatch is not None:
                failed += 1
                print(f"{case}: FAIL, {len(beats)} beats computed, {len(expected)} stored, "
                      f"first difference at beat {mismatch}")
            else:
                print(f"{case}: ok, {len(beats)} beats")
        return 1 if failed else 0

    decoder = PacketDecoder()
    decoder.code_busy = arguments.busy
    decoder.feed(read_counted(arguments.packets))
    for address, value in sorted(decoder.shadow.items()):
        print(f"register {address:02x} = {value:08x}")
    print(f"code loaded {decoder.loaded_bits():04b}")
    print(f"WORD_DROP_COUNT {decoder.word_drop_count} TRUNC_COUNT {decoder.trunc_count} "
          f"CODE_REFUSE_COUNT {decoder.code_refuse_count}")
    if decoder.packet is not None:
        print(f"packet open: opcode {decoder.packet.opcode}, {decoder.packet.received} of {decoder.packet.count} words")
    for beat in decoder.replies:
        print(f"{beat:016x} {describe_beat(beat)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
