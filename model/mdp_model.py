from collections import deque
from typing import NamedTuple


# GALOIS FIELD

FIELD_POLYNOMIAL = 0x11D


def build_field_tables():
    exp = [0] * 512
    log = [0] * 256

    # Powers of alpha = x, so each step is a shift
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLYNOMIAL

    # Doubled so that a sum of two logarithms needs no reduction
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = build_field_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def alpha_power(n):
    return EXP[n % 255]


# SYMBOL CODE

DEVICES = 10
DATA_DEVICES = 8
CODEWORDS = 8

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"
ECC_OFF = "off"

CHECK_DIVISOR = alpha_power(8) ^ alpha_power(9)


def rs_syndromes(symbols):
    s0 = 0
    s1 = 0
    for device, symbol in enumerate(symbols):
        s0 ^= symbol
        s1 ^= gf_mul(symbol, alpha_power(device))
    return s0, s1


def rs_check_symbols(data_symbols):
    if len(data_symbols) != DATA_DEVICES:
        raise ValueError("a codeword has eight data symbols")
    s0, s1 = rs_syndromes(data_symbols)
    c9 = gf_div(s1 ^ gf_mul(s0, alpha_power(8)), CHECK_DIVISOR)
    c8 = s0 ^ c9
    return c8, c9


def rs_encode(data_symbols):
    return list(data_symbols) + list(rs_check_symbols(data_symbols))


def rs_classify(symbols):
    s0, s1 = rs_syndromes(symbols)
    if s0 == 0 and s1 == 0:
        return CLEAN, None, 0
    if s0 != 0 and s1 != 0:
        location = (LOG[s1] - LOG[s0]) % 255
        if location < DEVICES:
            return CORRECTED, location, s0
    return UNCORRECTABLE, None, 0


def rs_decode(symbols):
    status, device, value = rs_classify(symbols)
    corrected = list(symbols)
    if status == CORRECTED:
        corrected[device] ^= value
    return status, device, corrected


# LINE LAYOUT

LINE_BYTES = 64
DATA_BEATS = 16
CRC_BEATS = 2
BEAT_MASK = (1 << 40) - 1
DATA_BEAT_MASK = (1 << 32) - 1
CONTROLLER_BEAT_MASK = (1 << 256) - 1


def line_to_int(line):
    if len(line) != LINE_BYTES:
        raise ValueError("a line is 64 bytes")
    return int.from_bytes(bytes(line), "little")


def int_to_line(value):
    return value.to_bytes(LINE_BYTES, "little")


def controller_beats(line):
    value = line_to_int(line)
    return value & CONTROLLER_BEAT_MASK, value >> 256


def line_from_controller_beats(beat0, beat1):
    return int_to_line(beat0 | (beat1 << 256))


def nibble(beat, device):
    return (beat >> (4 * device)) & 0xF


def with_nibble(beat, device, value):
    shift = 4 * device
    return (beat & ~(0xF << shift)) | ((value & 0xF) << shift)


def codeword_symbols(beats, codeword):
    low = beats[2 * codeword]
    high = beats[2 * codeword + 1]
    return [nibble(low, device) | (nibble(high, device) << 4) for device in range(DEVICES)]


def put_codeword_symbols(beats, codeword, symbols):
    for device, symbol in enumerate(symbols):
        beats[2 * codeword] = with_nibble(beats[2 * codeword], device, symbol)
        beats[2 * codeword + 1] = with_nibble(beats[2 * codeword + 1], device, symbol >> 4)


def encode_beats(line, ecc_en=True):
    value = line_to_int(line)
    beats = [(value >> (32 * beat)) & DATA_BEAT_MASK for beat in range(DATA_BEATS)]
    if ecc_en:
        for codeword in range(CODEWORDS):
            data = codeword_symbols(beats, codeword)[:DATA_DEVICES]
            put_codeword_symbols(beats, codeword, rs_encode(data))
    return beats


def line_from_beats(beats):
    value = 0
    for beat in range(DATA_BEATS):
        value |= (beats[beat] & DATA_BEAT_MASK) << (32 * beat)
    return int_to_line(value)


def inject_symbol_error(beats, device, codeword, error):
    symbols = codeword_symbols(beats, codeword)
    symbols[device] ^= error
    put_codeword_symbols(beats, codeword, symbols)


# WRITE CRC

CRC_POLYNOMIAL = 0x07


def crc8_step(crc, bit):
    feedback = (crc >> 7) ^ bit
    crc = (crc << 1) & 0xFF
    if feedback:
        crc ^= CRC_POLYNOMIAL
    return crc


def device_message(beats, device):
    """The device's data bits D[4 * beat + lane], D[0] first in the list."""
    return [(beats[index // 4] >> (4 * device + index % 4)) & 1 for index in range(4 * DATA_BEATS)]


def device_crc(beats, device):
    """DDR5 write CRC of one device: D[63] enters the register first."""
    crc = 0
    for bit in reversed(device_message(beats, device)):
        crc = crc8_step(crc, bit)
    return crc


def crc_beats(beats):
    low = 0
    high = 0
    for device in range(DEVICES):
        crc = device_crc(beats, device)
        low |= (crc & 0xF) << (4 * device)
        high |= (crc >> 4) << (4 * device)
    return [low, high]


def dram_beats(line, ecc_en=True, crc_en=True):
    beats = encode_beats(line, ecc_en)
    if crc_en:
        beats += crc_beats(beats)
    return beats


def check_field(beats):
    value = 0
    for beat in range(DATA_BEATS):
        value |= ((beats[beat] >> 32) & 0xFF) << (8 * beat)
    return value


def crc_field(beats):
    value = 0
    for device in range(DEVICES):
        value |= device_crc(beats, device) << (8 * device)
    return value


# WRITE BURST

WRITE_LATENCY = 6
PHASES = 4
RANK_CS = (0b10, 0b01)


class BurstPhase(NamedTuple):
    cycle: int      # offset from beat 0's handshake
    phase: int
    data: int       # 80 bits, even beat in [39:0]
    cs: int


class DfiCycle(NamedTuple):
    data: int
    enable: int
    cs: int


IDLE_DFI_CYCLE = DfiCycle(0, 0, 0xFF)   # no rank on every phase


class ProtocolError(Exception):
    pass


def phase_word(even_beat, odd_beat):
    return (even_beat & BEAT_MASK) | ((odd_beat & BEAT_MASK) << 40)


def split_phase_word(word):
    return word & BEAT_MASK, (word >> 40) & BEAT_MASK


def write_burst(line, rank, phase, ecc_en=True, crc_en=True):
    if rank not in (0, 1) or phase not in range(PHASES):
        raise ValueError("rank is 0 or 1 and phase is 0 to 3")
    beats = dram_beats(line, ecc_en, crc_en)
    burst = []
    for index in range(len(beats) // 2):
        position = phase + index
        burst.append(BurstPhase(
            cycle=WRITE_LATENCY + position // PHASES,
            phase=position % PHASES,
            data=phase_word(beats[2 * index], beats[2 * index + 1]),
            cs=RANK_CS[rank],
        ))
    return burst


def dfi_write_bus(bursts):
    used = {}
    for handshake_cycle, burst in bursts:
        for item in burst:
            key = (handshake_cycle + item.cycle, item.phase)
            if key in used:
                raise ProtocolError(f"phase {item.phase} of cycle {key[0]} is used by two bursts")
            used[key] = item

    # Phases of one cycle merged into the 320-bit bus
    bus = {}
    for (cycle, phase), item in sorted(used.items()):
        data, enable, cs = bus.get(cycle, IDLE_DFI_CYCLE)
        data |= item.data << (80 * phase)
        enable |= 1 << phase
        cs = (cs & ~(0b11 << (2 * phase))) | (item.cs << (2 * phase))
        bus[cycle] = DfiCycle(data, enable, cs)
    return bus


# READ PATH

READ_LATENCY = 7
ALIGN_DEPTH = 4
RANKS_IN_FLIGHT = 32

ERR_UNCORRECTABLE = 0x20
ERR_CORRECTED = 0x10


class ReadLine(NamedTuple):
    data: bytes
    err: int
    status: str
    device: object   # blamed device or None


class ReadBurst(NamedTuple):
    cycle: int       # C, the cycle of the first valid phase
    phase: int
    beats: tuple


class ReadOffer(NamedTuple):
    cycle: int
    last: bool
    data: int        # 256-bit controller beat
    err: int


def error_code(status, device):
    if status == UNCORRECTABLE:
        return ERR_UNCORRECTABLE
    if status == CORRECTED:
        return ERR_CORRECTED | device
    return 0


def decode_line(beats, ecc_en=True):
    beats = list(beats[:DATA_BEATS])
    if not ecc_en:
        return ReadLine(line_from_beats(beats), 0, ECC_OFF, None)

    corrected = list(beats)
    blamed = set()
    failed = False
    for codeword in range(CODEWORDS):
        status, device, symbols = rs_decode(codeword_symbols(beats, codeword))
        if status == UNCORRECTABLE:
            failed = True
        elif status == CORRECTED:
            blamed.add(device)
            put_codeword_symbols(corrected, codeword, symbols)

    # An uncorrectable line goes out as received
    if failed or len(blamed) > 1:
        return ReadLine(line_from_beats(beats), ERR_UNCORRECTABLE, UNCORRECTABLE, None)
    if blamed:
        device = blamed.pop()
        return ReadLine(line_from_beats(corrected), error_code(CORRECTED, device), CORRECTED, device)
    return ReadLine(line_from_beats(beats), 0, CLEAN, None)


def split_read_bursts(cycles, first_cycle=0):
    bursts = []
    words = []
    start = None
    for offset, (data, valid) in enumerate(cycles):
        cycle = first_cycle + offset
        for phase in range(PHASES):
            if not (valid >> phase) & 1:
                if words:
                    raise ProtocolError(f"read burst from cycle {start[0]} broken after {len(words)} phases")
                continue
            if not words:
                start = (cycle, phase)
            words.append((data >> (80 * phase)) & ((1 << 80) - 1))
            if len(words) == 8:
                beats = []
                for word in words:
                    beats.extend(split_phase_word(word))
                bursts.append(ReadBurst(start[0], start[1], tuple(beats)))
                words = []
    if words:
        raise ProtocolError(f"read burst from cycle {start[0]} not finished")
    return bursts


def cs_rank(cs):
    if cs == RANK_CS[0]:
        return 0
    if cs == RANK_CS[1]:
        return 1
    raise ValueError(f"chip select {cs:02b} selects no single rank")


def stored_skew(value, align_depth=ALIGN_DEPTH):
    return min(value & 0x7, align_depth - 1)


class ReadPath:
    def __init__(self, skew=(0, 0), ecc_en=True, align_depth=ALIGN_DEPTH):
        self.skew = tuple(stored_skew(value, align_depth) for value in skew)
        self.ecc_en = ecc_en
        self.ranks = deque()
        self.enabled_phases = 0
        self.offers = []
        self.lines = []            # (C, rank, ReadLine) of every line offered
        self.protocol_errors = []  # cycle C of each offending burst
        self.busy = set()

    def command(self, cycle, enable, cs):
        # ctl_rd_en and ctl_rd_cs reach the DFI one cycle later
        for phase in range(PHASES):
            if not (enable >> phase) & 1:
                if self.enabled_phases:
                    raise ProtocolError(f"read command in cycle {cycle} shorter than eight phases")
                continue
            if self.enabled_phases == 0:
                if len(self.ranks) == RANKS_IN_FLIGHT:
                    raise ProtocolError("more than 32 read bursts in flight")
                self.ranks.append(cs_rank((cs >> (2 * phase)) & 0b11))
            self.enabled_phases = (self.enabled_phases + 1) % 8

    def burst(self, burst):
        if self.ranks:
            rank = self.ranks.popleft()
        else:
            rank = 0
            self.protocol_errors.append(burst.cycle)

        # Bursts that would be offered in a shared cycle keep the earlier one
        first = burst.cycle + READ_LATENCY + self.skew[rank]
        if first in self.busy or first + 1 in self.busy:
            self.protocol_errors.append(burst.cycle)
            return None
        self.busy.update((first, first + 1))

        line = decode_line(burst.beats, self.ecc_en)
        beat0, beat1 = controller_beats(line.data)
        self.offers.append(ReadOffer(first, False, beat0, line.err))
        self.offers.append(ReadOffer(first + 1, True, beat1, line.err))
        self.lines.append((burst.cycle, rank, line))
        return line


def run_read_path(commands, returns, skew=(0, 0), ecc_en=True, align_depth=ALIGN_DEPTH):
    path = ReadPath(skew, ecc_en, align_depth)
    bursts = []
    if returns:
        first = min(returns)
        last = max(returns)
        cycles = [returns.get(cycle, (0, 0)) for cycle in range(first, last + 1)]
        bursts = split_read_bursts(cycles, first)

    # A command is in flight from the cycle it reaches the DFI
    command_cycles = sorted(commands)
    index = 0
    for burst in bursts:
        while index < len(command_cycles) and command_cycles[index] + 1 <= burst.cycle:
            path.command(command_cycles[index], *commands[command_cycles[index]])
            index += 1
        path.burst(burst)
    for cycle in command_cycles[index:]:
        path.command(cycle, *commands[cycle])
    return path


# WRITE RETRY

SLOTS = 64
COUNTER_MAX = 0xFFFF

# The interface gives only the earliest first offer, so a testbench must also accept a later one
FIRST_OFFER_DELAY = 3   # acknowledge to first offer of a walk
RESTART_DELAY = 8       # detection to first offer of a restarted walk

IDLE = "idle"
REQUEST = "request"
WALK = "walk"
FATAL = "fatal"


def stored_alert_window(value):
    return max(value & 0x3F, 8)


def stored_alert_filter(value):
    return max(value & 0xF, 1)


def stored_retry_limit(value):
    return value & 0xF


def stored_replay_latency(value):
    return max(value & 0x1F, 7)


def stored_skew_pair(value, align_depth=ALIGN_DEPTH):
    return stored_skew(value, align_depth) | (stored_skew(value >> 4, align_depth) << 4)


# REGISTERS

ID_VALUE = 0x4D445001
ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_ALERT_WINDOW = 0x008
ADDR_ALERT_FILTER = 0x00C
ADDR_RETRY_LIMIT = 0x010
ADDR_COMMIT = 0x014
ADDR_REPLAY_LATENCY = 0x01C
ADDR_SKEW = 0x020       # SKEW_N at ADDR_SKEW + 4N


class ConfigRegisters:
    RESETS = {
        ADDR_CONFIG: 0x3,
        ADDR_ALERT_WINDOW: 48,
        ADDR_ALERT_FILTER: 2,
        ADDR_RETRY_LIMIT: 3,
        ADDR_REPLAY_LATENCY: 16,
        ADDR_SKEW + 0x0: 0,
        ADDR_SKEW + 0x4: 0,
        ADDR_SKEW + 0x8: 0,
        ADDR_SKEW + 0xC: 0,
    }

    def __init__(self, align_depth=ALIGN_DEPTH):
        self.align_depth = align_depth
        self.values = dict(self.RESETS)
        self.pending = False
        self.shadow = dict(self.values)

    def stored(self, offset, data):
        if offset == ADDR_CONFIG:
            return data & 0x3
        if offset == ADDR_ALERT_WINDOW:
            return stored_alert_window(data)
        if offset == ADDR_ALERT_FILTER:
            return stored_alert_filter(data)
        if offset == ADDR_RETRY_LIMIT:
            return stored_retry_limit(data)
        if offset == ADDR_REPLAY_LATENCY:
            return stored_replay_latency(data)
        return stored_skew_pair(data, self.align_depth)

    def write(self, offset, data, strobe=0xF):
        # Every field lies in byte 0
        if not strobe & 1:
            return
        if offset == ADDR_COMMIT:
            self.pending = self.pending or bool(data & 1)
        elif offset in self.values:
            self.values[offset] = self.stored(offset, data)

    def read(self, offset):
        if offset == ADDR_ID:
            return ID_VALUE
        if offset == ADDR_COMMIT:
            return int(self.pending)
        return self.values.get(offset, 0)

    def land_commit(self, path_idle):
        if not (self.pending and path_idle):
            return False
        self.shadow = dict(self.values)
        self.pending = False
        return True

    def core_reset(self):
        self.shadow = dict(self.values)

    def axi_reset(self):
        self.values = dict(self.RESETS)
        self.pending = False


class LogEntry:
    def __init__(self, subch, slot, tag, rank, logged, due):
        self.subch = subch
        self.slot = slot
        self.tag = tag
        self.rank = rank
        self.logged = logged
        self.due = due      # credit cycle, None while retirement is held

    def __repr__(self):
        return f"LogEntry(subch={self.subch}, slot={self.slot}, tag={self.tag}, due={self.due})"


class Launch(NamedTuple):
    cycle: int          # handshake cycle H
    burst: int          # H + REPLAY_LATENCY
    subch: int
    slot: int
    tag: int
    rank: int
    phase: int
    line: object


class ReplayOutputs(NamedTuple):
    cycle: int
    credit: tuple       # one pulse per subchannel of the channel
    request: bool
    valid: bool
    offer: object       # LogEntry on offer, or None
    write_ready: bool
    fatal: bool


class AlertFilter:
    def __init__(self, filter_cycles=2):
        self.length = stored_alert_filter(filter_cycles)
        self.sample = 1
        self.run_count = 0
        self.detected = False

    def step(self, alert_n):
        # The pin is registered and the run of low samples is counted in a
        # register, so a pulse from cycle n is detected in n + length + 1
        detected = self.detected
        self.detected = not self.sample and self.run_count + 1 == self.length
        self.run_count = 0 if self.sample else self.run_count + 1
        self.sample = alert_n & 1
        return detected


class ReplayChannel:
    def __init__(self, alert_window=48, retry_limit=3, replay_latency=16):
        self.window = stored_alert_window(alert_window)
        self.retry_limit = stored_retry_limit(retry_limit)
        self.latency = stored_replay_latency(replay_latency)
        self.cycle = 0
        self.state = IDLE
        self.log = []
        self.next_slot = [0, 0]
        self.held = [[None] * SLOTS for _ in range(2)]
        self.retry_count = 0
        self.alerts = 0
        self.replays = 0
        self.blocked_from = None
        self.blocked_until = None
        self.decide_at = None
        self.walk = []
        self.walk_index = 0
        self.offer_from = None
        self.walks = []         # entries of every walk that started
        self.launches = []

    @property
    def fatal(self):
        return self.state == FATAL

    def unretired(self, subch):
        return sum(1 for entry in self.log if entry.subch == subch)

    def write_ready(self, cycle):
        if self.state == FATAL:
            return False
        if self.blocked_from is None or cycle < self.blocked_from:
            return True
        return self.blocked_until is not None and cycle >= self.blocked_until

    def step(self, lines=(), alert=False, ack=False, ready=False, phase=0):
        cycle = self.cycle

        # Retirement
        credit = [False, False]
        for entry in self.log:
            if entry.due == cycle:
                if credit[entry.subch]:
                    raise RuntimeError("two credits of one subchannel in one cycle")
                credit[entry.subch] = True
        if any(credit):
            self.log = [entry for entry in self.log if entry.due != cycle]
            self.retry_count = 0

        # Walk decision
        if self.decide_at == cycle:
            self.decide_walk(cycle)

        # Outputs
        offer = None
        if self.state == WALK and self.decide_at is None and self.walk_index < len(self.walk):
            if cycle >= self.offer_from:
                offer = self.walk[self.walk_index]
        request = self.state in (REQUEST, WALK)
        outputs = ReplayOutputs(cycle, tuple(credit), request, offer is not None, offer,
                                self.write_ready(cycle), self.fatal)

        # Walk handshake
        # A replayed line counts as taken five cycles before its burst, as a
        # new line's beat 1 does. An alert before then still clears its credit.
        handshake = offer is not None and ready
        if handshake:
            burst = cycle + self.latency
            offer.due = self.replay_taken(cycle) + self.window + 2
            line = self.held[offer.subch][offer.slot]
            self.launches.append(Launch(cycle, burst, offer.subch, offer.slot, offer.tag, offer.rank, phase, line))
            self.walk_index += 1
            self.offer_from = cycle + 2

        # New lines, subchannel 0 first
        for subch, tag, rank, line in sorted(lines, key=lambda item: item[0]):
            if not outputs.write_ready:
                raise ProtocolError(f"line taken on subchannel {subch} in cycle {cycle} while ready is low")
            slot = self.next_slot[subch]
            self.next_slot[subch] = (slot + 1) % SLOTS
            self.held[subch][slot] = line
            due = cycle + self.window + 2 if self.state == IDLE else None
            self.log.append(LogEntry(subch, slot, tag, rank, cycle, due))

        # Alert
        if alert:
            self.alerts = min(self.alerts + 1, COUNTER_MAX)
            for entry in self.log:
                entry.due = None
            if self.state == IDLE:
                self.state = REQUEST
            elif self.state == WALK:
                self.walk = []
                self.walk_index = 0
                self.decide_at = cycle + 1
                self.offer_from = cycle + RESTART_DELAY

        # Acknowledge
        if ack and self.state == REQUEST and request:
            self.state = WALK
            self.blocked_from = cycle + 1
            self.blocked_until = None
            self.decide_at = cycle + 1
            self.offer_from = cycle + FIRST_OFFER_DELAY

        # Walk end
        if handshake and self.state == WALK and self.decide_at is None and self.walk_index == len(self.walk):
            self.end_walk(self.replay_taken(cycle) + 1)

        self.cycle += 1
        return outputs

    def replay_taken(self, handshake_cycle):
        return handshake_cycle + self.latency - (WRITE_LATENCY - 1)

    def decide_walk(self, cycle):
        self.decide_at = None

        # An empty walk ends at once and leaves the retry count alone
        if not self.log:
            self.replays = min(self.replays + 1, COUNTER_MAX)
            self.walks.append([])
            self.end_walk(cycle + 1)
            return

        if self.retry_count + 1 > self.retry_limit:
            self.state = FATAL
            return

        # A walk counts from its decision, so one interrupted before its first offer still counts
        self.retry_count += 1
        self.replays = min(self.replays + 1, COUNTER_MAX)
        self.walk = list(self.log)
        self.walk_index = 0
        self.walks.append(list(self.walk))

    def end_walk(self, ready_from):
        self.state = IDLE
        self.walk = []
        self.walk_index = 0
        self.blocked_until = ready_from
