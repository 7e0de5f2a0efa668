#!/usr/bin/env python3
import argparse
import sys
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
ACC_BITS = 20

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


def case_results(directory, lags_per_pass=4):
    directory = Path(directory)
    run = read_hex(directory / "run.hex")
    if len(run) != 4:
        raise ValueError(f"{directory / 'run.hex'}: expected 4 values, found {len(run)}")
    seed, intervals, mode, pattern = run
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
