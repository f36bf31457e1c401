import random
import unittest

import gen_vectors
import mdp_model as model


# INDEPENDENT REFERENCES

def shift_and_add_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


def power_of_two(n):
    value = 1
    for _ in range(n):
        value = shift_and_add_multiply(value, 2)
    return value


def byte_crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    return table


CRC_TABLE = byte_crc_table()


def table_crc(data):
    crc = 0
    for byte in data:
        crc = CRC_TABLE[crc ^ byte]
    return crc


def device_message_bytes(beats, device):
    # D[63] (lane 3 of beat 15) goes into the top bit of the first byte
    bits = []
    for beat in range(15, -1, -1):
        for lane in range(3, -1, -1):
            bits.append((beats[beat] >> (4 * device + lane)) & 1)
    message = bytearray()
    for start in range(0, 64, 8):
        byte = 0
        for bit in bits[start:start + 8]:
            byte = (byte << 1) | bit
        message.append(byte)
    return bytes(message)


def random_line(rng):
    return rng.randbytes(64)


def lane_bit(beats, beat, device, lane):
    return (beats[beat] >> (4 * device + lane)) & 1


# GALOIS FIELD

class FieldTest(unittest.TestCase):
    def test_multiply_matches_shift_and_add(self):
        for a in range(256):
            for b in range(256):
                self.assertEqual(model.gf_mul(a, b), shift_and_add_multiply(a, b))

    def test_alpha_is_primitive(self):
        powers = [model.alpha_power(n) for n in range(255)]
        self.assertEqual(len(set(powers)), 255)
        self.assertEqual(model.alpha_power(255), 1)
        self.assertEqual(powers[:10], [power_of_two(n) for n in range(10)])

    def test_hand_powers(self):
        self.assertEqual(model.alpha_power(7), 0x80)
        self.assertEqual(model.alpha_power(8), 0x1D)
        self.assertEqual(model.alpha_power(9), 0x3A)

    def test_division_inverts_multiplication(self):
        for a in range(256):
            for b in range(1, 256):
                self.assertEqual(model.gf_div(model.gf_mul(a, b), b), a)


# SYMBOL CODE

class SymbolCodeTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(1)

    def random_data(self):
        return [self.rng.randrange(256) for _ in range(8)]

    def test_encoded_words_have_zero_syndromes(self):
        for _ in range(500):
            word = model.rs_encode(self.random_data())
            self.assertEqual(model.rs_syndromes(word), (0, 0))
            self.assertEqual(model.rs_classify(word)[0], model.CLEAN)

    def test_check_symbols_by_exhaustive_search(self):
        alpha = [power_of_two(n) for n in range(10)]
        times_alpha8 = [shift_and_add_multiply(value, alpha[8]) for value in range(256)]
        times_alpha9 = [shift_and_add_multiply(value, alpha[9]) for value in range(256)]
        words = [[0] * 8, [1, 0, 0, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 0, 0, 0xFF]]
        words += [self.random_data() for _ in range(3)]
        for data in words:
            s0 = 0
            s1 = 0
            for device, symbol in enumerate(data):
                s0 ^= symbol
                s1 ^= shift_and_add_multiply(symbol, alpha[device])
            found = [(c8, c9) for c8 in range(256) for c9 in range(256)
                     if s0 ^ c8 ^ c9 == 0 and s1 ^ times_alpha8[c8] ^ times_alpha9[c9] == 0]
            self.assertEqual(found, [model.rs_check_symbols(data)])

    def test_known_check_symbols(self):
        self.assertEqual(model.rs_check_symbols([0] * 8), (0, 0))
        self.assertEqual(model.rs_check_symbols([1, 0, 0, 0, 0, 0, 0, 0]), (0x7F, 0x7E))

    def test_every_single_error_is_corrected(self):
        for _ in range(4):
            word = model.rs_encode(self.random_data())
            for device in range(10):
                for error in range(1, 256):
                    received = list(word)
                    received[device] ^= error
                    status, blamed, corrected = model.rs_decode(received)
                    self.assertEqual((status, blamed), (model.CORRECTED, device))
                    self.assertEqual(corrected, word)

    def test_double_errors_are_never_clean(self):
        for _ in range(2000):
            word = model.rs_encode(self.random_data())
            first, second = self.rng.sample(range(10), 2)
            word[first] ^= self.rng.randrange(1, 256)
            word[second] ^= self.rng.randrange(1, 256)
            self.assertNotEqual(model.rs_classify(word)[0], model.CLEAN)

    def test_pointer_outside_is_uncorrectable(self):
        for _ in range(200):
            word = model.rs_encode(self.random_data())
            first, second = sorted(self.rng.sample(range(10), 2))
            first_error, second_error = gen_vectors.outside_errors(self.rng, first, second)
            self.assertNotEqual(first_error, 0)
            self.assertNotEqual(second_error, 0)
            word[first] ^= first_error
            word[second] ^= second_error
            s0, s1 = model.rs_syndromes(word)
            self.assertTrue(all(s1 != model.gf_mul(s0, model.alpha_power(j)) for j in range(10)))
            self.assertEqual(model.rs_classify(word)[0], model.UNCORRECTABLE)

    def test_zero_s0_is_uncorrectable(self):
        word = model.rs_encode(self.random_data())
        word[2] ^= 0x55
        word[6] ^= 0x55
        s0, s1 = model.rs_syndromes(word)
        self.assertEqual(s0, 0)
        self.assertNotEqual(s1, 0)
        self.assertEqual(model.rs_classify(word)[0], model.UNCORRECTABLE)


# LINE LAYOUT

class LayoutTest(unittest.TestCase):
    def test_controller_bit_mapping(self):
        for half in range(2):
            for k in range(8):
                for device in range(8):
                    for lane in range(4):
                        bit = 256 * half + 32 * k + 4 * device + lane
                        beats = model.encode_beats(model.int_to_line(1 << bit), ecc_en=False)
                        expected = [0] * 16
                        expected[8 * half + k] = 1 << (4 * device + lane)
                        self.assertEqual(beats, expected)

    def test_controller_beats_hold_byte_halves(self):
        line = bytes(range(64))
        beat0, beat1 = model.controller_beats(line)
        self.assertEqual(beat0 & 0xFF, 0)
        self.assertEqual(beat0 >> 248, 31)
        self.assertEqual(beat1 & 0xFF, 32)
        self.assertEqual(model.line_from_controller_beats(beat0, beat1), line)

    def test_codeword_symbols(self):
        beats = [0] * 16
        beats[6] = 0x3 << (4 * 9)
        beats[7] = 0xA << (4 * 9)
        beats[0] = 0x5
        symbols = model.codeword_symbols(beats, 3)
        self.assertEqual(symbols[9], 0xA3)
        self.assertEqual(sum(symbols), 0xA3)
        self.assertEqual(model.codeword_symbols(beats, 0)[0], 0x05)

    def test_check_devices(self):
        rng = random.Random(2)
        line = random_line(rng)
        beats = model.encode_beats(line)
        for codeword in range(8):
            symbols = model.codeword_symbols(beats, codeword)
            self.assertEqual(model.rs_syndromes(symbols), (0, 0))
        self.assertTrue(all(beat >> 32 == 0 for beat in model.encode_beats(line, ecc_en=False)))
        self.assertEqual(model.line_from_beats(beats), line)

    def test_check_field_packing(self):
        beats = [0] * 16
        beats[3] = (0x6 << 32) | (0x9 << 36)
        self.assertEqual(model.check_field(beats), 0x96 << 24)


# WRITE CRC

class CrcTest(unittest.TestCase):
    def test_catalogue_check_value(self):
        self.assertEqual(table_crc(b"123456789"), 0xF4)
        crc = 0
        for byte in b"123456789":
            for position in range(7, -1, -1):
                crc = model.crc8_step(crc, (byte >> position) & 1)
        self.assertEqual(crc, 0xF4)

    def test_bitwise_matches_table(self):
        rng = random.Random(3)
        for _ in range(100):
            beats = model.encode_beats(random_line(rng))
            for device in range(10):
                self.assertEqual(model.device_crc(beats, device), table_crc(device_message_bytes(beats, device)))

    def test_hand_values(self):
        # D[0] alone gives x^8 mod P, D[1] gives x^9, D[7] gives x^15 and
        # D[63] gives x^71
        cases = [(0, 0, 0x07), (0, 1, 0x0E), (1, 3, 0x89), (15, 3, 0xBF)]
        for beat, lane, expected in cases:
            for device in (0, 5, 9):
                beats = [0] * 16
                beats[beat] = 1 << (4 * device + lane)
                self.assertEqual(model.device_crc(beats, device), expected)
                self.assertEqual(model.device_crc(beats, (device + 1) % 10), 0)

    def test_crc0_equation(self):
        # CRC[0] of the DDR5 write CRC for x4 devices is the parity of these D[k]
        terms = [63, 60, 56, 54, 53, 52, 50, 49, 48, 45, 43, 40, 39, 35, 34, 31, 30,
                 28, 23, 21, 19, 18, 16, 14, 12, 8, 7, 6, 0]
        for k in range(64):
            beats = [0] * 16
            beats[k // 4] = 1 << (4 * 2 + k % 4)
            self.assertEqual(model.device_crc(beats, 2) & 1, int(k in terms), k)

    def test_linearity(self):
        rng = random.Random(4)
        for _ in range(50):
            first = model.encode_beats(random_line(rng))
            second = model.encode_beats(random_line(rng))
            combined = [a ^ b for a, b in zip(first, second)]
            for device in range(10):
                self.assertEqual(model.device_crc(combined, device),
                                 model.device_crc(first, device) ^ model.device_crc(second, device))

    def test_crc_beats(self):
        rng = random.Random(5)
        line = random_line(rng)
        beats = model.dram_beats(line)
        self.assertEqual(len(beats), 18)
        self.assertEqual(len(model.dram_beats(line, crc_en=False)), 16)
        for device in range(10):
            crc = model.device_crc(beats[:16], device)
            self.assertEqual(model.nibble(beats[16], device), crc & 0xF)
            self.assertEqual(model.nibble(beats[17], device), crc >> 4)
            self.assertEqual(lane_bit(beats, 16, device, 3), (crc >> 3) & 1)

    def test_check_devices_without_ecc(self):
        beats = model.dram_beats(bytes([0xFF] * 64), ecc_en=False)
        self.assertEqual(beats[16] >> 32, 0)
        self.assertEqual(beats[17] >> 32, 0)


# WRITE BURST

class WriteBurstTest(unittest.TestCase):
    def setUp(self):
        self.line = random_line(random.Random(6))

    def test_phase_three_with_crc(self):
        burst = model.write_burst(self.line, 0, 3)
        self.assertEqual([(item.cycle, item.phase) for item in burst],
                         [(6, 3), (7, 0), (7, 1), (7, 2), (7, 3), (8, 0), (8, 1), (8, 2), (8, 3)])

    def test_every_start_phase(self):
        for crc_en, length in ((True, 9), (False, 8)):
            for phase in range(4):
                burst = model.write_burst(self.line, 1, phase, crc_en=crc_en)
                self.assertEqual(len(burst), length)
                positions = [4 * item.cycle + item.phase for item in burst]
                self.assertEqual(positions, list(range(24 + phase, 24 + phase + length)))

    def test_words_carry_beats(self):
        for ecc_en in (True, False):
            burst = model.write_burst(self.line, 0, 2, ecc_en=ecc_en)
            beats = []
            for item in burst:
                beats.extend(model.split_phase_word(item.data))
            self.assertEqual(beats, model.dram_beats(self.line, ecc_en=ecc_en))
            self.assertEqual(model.line_from_beats(beats), self.line)

    def test_chip_select(self):
        self.assertTrue(all(item.cs == 0b10 for item in model.write_burst(self.line, 0, 0)))
        self.assertTrue(all(item.cs == 0b01 for item in model.write_burst(self.line, 1, 0)))

    def test_bus_of_two_bursts(self):
        first = model.write_burst(self.line, 0, 0)
        second = model.write_burst(bytes(64), 1, 1)
        bus = model.dfi_write_bus([(0, first), (2, second)])
        self.assertEqual(sorted(bus), [6, 7, 8, 9, 10])
        self.assertEqual(bus[6].enable, 0xF)
        self.assertEqual(bus[6].cs, 0b10101010)
        self.assertEqual(bus[8].enable, 0xF)
        self.assertEqual(bus[8].cs, 0b01010110)
        self.assertEqual(bus[8].data & ((1 << 80) - 1), first[8].data)
        self.assertEqual(bus[10].enable, 0b0011)
        self.assertEqual(bus[10].cs, 0b11110101)
        self.assertEqual(model.IDLE_DFI_CYCLE, model.DfiCycle(0, 0, 0xFF))

    def test_overlapping_bursts(self):
        first = model.write_burst(self.line, 0, 0)
        second = model.write_burst(self.line, 0, 0)
        with self.assertRaises(model.ProtocolError):
            model.dfi_write_bus([(0, first), (2, second)])


# READ PATH

def dfi_read_cycles(beats_of_bursts, start_cycle, start_phase, gap_phases=0):
    returns = {}
    position = 4 * start_cycle + start_phase
    for beats in beats_of_bursts:
        for index in range(8):
            cycle, phase = divmod(position, 4)
            data, valid = returns.get(cycle, (0, 0))
            word = model.phase_word(beats[2 * index], beats[2 * index + 1])
            returns[cycle] = (data | (word << (80 * phase)), valid | (1 << phase))
            position += 1
        position += gap_phases
    return returns


def read_commands(*bursts):
    commands = {}
    for cycle, phase, rank in bursts:
        add_read_command(commands, cycle, phase, rank)
    return commands


def add_read_command(commands, cycle, phase, rank):
    for index in range(8):
        line_cycle, line_phase = divmod(4 * cycle + phase + index, 4)
        enable, cs = commands.get(line_cycle, (0, 0xFF))
        enable |= 1 << line_phase
        cs = (cs & ~(0b11 << (2 * line_phase))) | (model.RANK_CS[rank] << (2 * line_phase))
        commands[line_cycle] = (enable, cs)


class ReadPathTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(7)

    def test_realign_from_every_phase(self):
        for phase in range(4):
            beats = model.encode_beats(random_line(self.rng))
            returns = dfi_read_cycles([beats], 10, phase)
            cycles = [returns.get(cycle, (0, 0)) for cycle in range(8, 16)]
            bursts = model.split_read_bursts(cycles, first_cycle=8)
            self.assertEqual(bursts, [model.ReadBurst(10, phase, tuple(beats))])

    def test_back_to_back_bursts(self):
        first = model.encode_beats(random_line(self.rng))
        second = model.encode_beats(random_line(self.rng))
        returns = dfi_read_cycles([first, second], 4, 2)
        cycles = [returns[cycle] for cycle in sorted(returns)]
        bursts = model.split_read_bursts(cycles, first_cycle=4)
        self.assertEqual([(burst.cycle, burst.phase) for burst in bursts], [(4, 2), (6, 2)])
        self.assertEqual(bursts[1].beats, tuple(second))

    def test_broken_burst(self):
        beats = model.encode_beats(random_line(self.rng))
        returns = dfi_read_cycles([beats], 0, 0)
        with self.assertRaises(model.ProtocolError):
            model.split_read_bursts([returns[0], (0, 0), returns[1]])

    def test_offer_timing_with_skew(self):
        line = random_line(self.rng)
        commands = read_commands((2, 3, 1))
        returns = dfi_read_cycles([model.encode_beats(line)], 30, 1)
        path = model.run_read_path(commands, returns, skew=(0, 2))
        beat0, beat1 = model.controller_beats(line)
        self.assertEqual(path.offers, [model.ReadOffer(30 + 7 + 2, False, beat0, 0),
                                       model.ReadOffer(30 + 8 + 2, True, beat1, 0)])
        self.assertEqual(path.lines[0][1], 1)
        self.assertEqual(path.protocol_errors, [])

    def test_skew_is_clamped(self):
        self.assertEqual(model.stored_skew(7), 3)
        self.assertEqual(model.stored_skew(6, align_depth=6), 5)
        self.assertEqual(model.ReadPath(skew=(5, 1)).skew, (3, 1))

    def test_no_rank_in_flight(self):
        returns = dfi_read_cycles([model.encode_beats(random_line(self.rng))], 5, 0)
        path = model.run_read_path({}, returns, skew=(1, 3))
        self.assertEqual(path.protocol_errors, [5])
        self.assertEqual(path.lines[0][1], 0)
        self.assertEqual(path.offers[0].cycle, 5 + 7 + 1)

    def test_colliding_bursts(self):
        commands = read_commands((0, 0, 0), (2, 0, 1))
        lines = [random_line(self.rng), random_line(self.rng)]
        returns = dfi_read_cycles([model.encode_beats(line) for line in lines], 20, 0)
        path = model.run_read_path(commands, returns, skew=(2, 0))
        self.assertEqual([offer.cycle for offer in path.offers], [29, 30])
        self.assertEqual(path.protocol_errors, [22])

    def test_bursts_meeting_on_one_beat(self):
        skew = (1, 0)
        commands = read_commands((0, 0, 0), (2, 0, 1), (4, 0, 0))
        lines = [random_line(self.rng) for _ in range(3)]
        returns = dfi_read_cycles([model.encode_beats(line) for line in lines], 20, 0)
        path = model.run_read_path(commands, returns, skew=skew)
        first = 20 + 7 + skew[0]
        third = 24 + 7 + skew[0]
        self.assertEqual([offer.cycle for offer in path.offers], [first, first + 1, third, third + 1])
        self.assertEqual(path.protocol_errors, [22])
        self.assertEqual([(cycle, rank, line.data) for cycle, rank, line in path.lines],
                         [(20, 0, lines[0]), (24, 0, lines[2])])

    def test_rank_switch_without_collision(self):
        commands = read_commands((0, 1, 0), (2, 3, 1))
        returns = dfi_read_cycles([model.encode_beats(random_line(self.rng)) for _ in range(2)], 20, 1, gap_phases=2)
        path = model.run_read_path(commands, returns, skew=(0, 1))
        self.assertEqual([offer.cycle for offer in path.offers], [27, 28, 30, 31])
        self.assertEqual([rank for _, rank, _ in path.lines], [0, 1])

    def test_error_codes(self):
        self.assertEqual(model.error_code(model.CLEAN, None), 0)
        self.assertEqual(model.error_code(model.CORRECTED, 5), 0x15)
        self.assertEqual(model.error_code(model.CORRECTED, 9), 0x19)
        self.assertEqual(model.error_code(model.UNCORRECTABLE, None), 0x20)

    def test_single_symbol_on_each_device(self):
        line = random_line(self.rng)
        for device in range(10):
            beats = model.encode_beats(line)
            model.inject_symbol_error(beats, device, 4, 0x81)
            result = model.decode_line(beats)
            self.assertEqual(result.err, 0x10 | device)
            self.assertEqual(result.data, line)

    def test_one_device_in_every_codeword(self):
        line = random_line(self.rng)
        beats = model.encode_beats(line)
        for codeword in range(8):
            model.inject_symbol_error(beats, 3, codeword, 0xF0 | codeword)
        result = model.decode_line(beats)
        self.assertEqual((result.status, result.err, result.data), (model.CORRECTED, 0x13, line))

    def test_two_devices(self):
        line = random_line(self.rng)
        beats = model.encode_beats(line)
        model.inject_symbol_error(beats, 1, 0, 0x11)
        model.inject_symbol_error(beats, 8, 5, 0x22)
        result = model.decode_line(beats)
        self.assertEqual(result.err, 0x20)
        self.assertEqual(result.data, model.line_from_beats(beats))
        self.assertNotEqual(result.data, line)

    def test_ecc_disabled(self):
        line = random_line(self.rng)
        beats = model.encode_beats(line)
        model.inject_symbol_error(beats, 2, 2, 0x40)
        result = model.decode_line(beats, ecc_en=False)
        self.assertEqual((result.err, result.status), (0, model.ECC_OFF))
        self.assertEqual(result.data, model.line_from_beats(beats))


# WRITE RETRY

LINE_A = bytes([0xA5] * 64)


def drive(channel, cycles, events):
    return [channel.step(**events.get(cycle, {})) for cycle in range(cycles)]


def add(events, cycle, **inputs):
    events.setdefault(cycle, {}).update(inputs)


def ready_during(events, first, last, phase=0):
    for cycle in range(first, last + 1):
        add(events, cycle, ready=True, phase=phase)


def cycles_where(outputs, name):
    return [item.cycle for item in outputs if getattr(item, name)]


def replayed_credit(handshake, window, latency=16):
    return handshake + latency - 5 + window + 2


def ready_rise(handshake, latency=16):
    return handshake + latency - 4


class ReplayTest(unittest.TestCase):
    def test_register_clamps(self):
        self.assertEqual(model.stored_alert_window(3), 8)
        self.assertEqual(model.stored_alert_window(0x47), 8)
        self.assertEqual(model.stored_alert_window(63), 63)
        self.assertEqual(model.stored_alert_filter(0), 1)
        self.assertEqual(model.stored_retry_limit(0x13), 3)

    def test_credits_and_log_order(self):
        window = 10
        channel = model.ReplayChannel(alert_window=window)
        events = {}
        add(events, 5, lines=[(1, 21, 0, LINE_A), (0, 20, 1, LINE_A)])
        add(events, 7, lines=[(0, 22, 0, LINE_A)])
        outputs = drive(channel, 10, events)
        self.assertEqual((channel.unretired(0), channel.unretired(1)), (2, 1))
        outputs += drive(channel, 20, {})
        self.assertEqual(channel.log, [])
        credits = [(item.cycle, item.credit) for item in outputs if any(item.credit)]
        self.assertEqual(credits, [(5 + window + 2, (True, True)), (7 + window + 2, (True, False))])
        self.assertFalse(any(item.request for item in outputs))

    def test_log_takes_subchannel_zero_first(self):
        channel = model.ReplayChannel()
        channel.step(lines=[(1, 9, 0, LINE_A), (0, 8, 0, LINE_A)])
        self.assertEqual([(entry.subch, entry.tag, entry.slot) for entry in channel.log], [(0, 8, 0), (1, 9, 0)])

    def test_walk_replays_unretired_lines(self):
        window = 10
        channel = model.ReplayChannel(alert_window=window)
        events = {}
        add(events, 2, lines=[(0, 1, 0, LINE_A)])
        add(events, 4, lines=[(1, 2, 1, LINE_A)])
        add(events, 6, lines=[(0, 3, 1, LINE_A)])
        detect = 4 + window + 2
        add(events, detect, alert=True)
        add(events, detect + 2, lines=[(1, 4, 0, LINE_A)])
        ack = detect + 4
        add(events, ack, ack=True)
        first_handshake = ack + 3
        second_handshake = first_handshake + 3
        ready_during(events, first_handshake, first_handshake, phase=2)
        ready_during(events, second_handshake, second_handshake, phase=3)
        outputs = drive(channel, 60, events)

        credits = [(item.cycle, item.credit) for item in outputs if any(item.credit)]
        self.assertEqual(credits, [(2 + window + 2, (True, False)),
                                   (detect, (False, True)),
                                   (replayed_credit(first_handshake, window), (True, False)),
                                   (replayed_credit(second_handshake, window), (False, True))])

        self.assertEqual(cycles_where(outputs, "request"), list(range(detect + 1, second_handshake + 1)))
        self.assertEqual(cycles_where(outputs, "valid"), [first_handshake, first_handshake + 2, second_handshake])
        self.assertEqual([item.cycle for item in outputs if not item.write_ready],
                         list(range(ack + 1, ready_rise(second_handshake))))
        self.assertEqual([entry.tag for entry in channel.walks[0]], [3, 4])
        self.assertEqual([(launch.cycle, launch.burst, launch.tag, launch.subch, launch.rank, launch.phase)
                          for launch in channel.launches],
                         [(first_handshake, first_handshake + 16, 3, 0, 1, 2),
                          (second_handshake, second_handshake + 16, 4, 1, 0, 3)])
        self.assertEqual((channel.alerts, channel.replays, channel.retry_count), (1, 1, 0))

    def test_offer_waits_for_ready(self):
        channel = model.ReplayChannel()
        events = {}
        add(events, 1, lines=[(0, 1, 0, LINE_A)])
        detect = 4
        ack = 6
        handshake = ack + 3 + 4
        add(events, detect, alert=True)
        add(events, ack, ack=True)
        ready_during(events, 0, ack + 2)
        ready_during(events, handshake, handshake)
        outputs = drive(channel, 20, events)
        self.assertEqual(cycles_where(outputs, "valid"), list(range(ack + 3, handshake + 1)))
        self.assertEqual([launch.cycle for launch in channel.launches], [handshake])

    def test_empty_walk(self):
        channel = model.ReplayChannel()
        events = {}
        detect = 5
        ack = 8
        add(events, detect, alert=True)
        add(events, ack, ack=True)
        outputs = drive(channel, 12, events)
        self.assertEqual(cycles_where(outputs, "request"), list(range(detect + 1, ack + 1)))
        self.assertEqual([item.cycle for item in outputs if not item.write_ready], [ack + 1])
        self.assertEqual(cycles_where(outputs, "valid"), [])
        self.assertEqual(channel.replays, 1)
        self.assertEqual(channel.walks, [[]])

    def test_empty_walk_is_not_counted(self):
        channel = model.ReplayChannel(retry_limit=0)
        events = {}
        empty_detect = 2
        empty_ack = 4
        add(events, empty_detect, alert=True)
        add(events, empty_ack, ack=True)
        add(events, 7, lines=[(0, 1, 0, LINE_A)])
        detect = 9
        ack = 12
        add(events, detect, alert=True)
        add(events, ack, ack=True)
        ready_during(events, 0, 30)
        outputs = drive(channel, 30, events)

        self.assertEqual(cycles_where(outputs, "fatal")[0], ack + 1)
        self.assertEqual(cycles_where(outputs, "request"),
                         list(range(empty_detect + 1, empty_ack + 1)) + list(range(detect + 1, ack + 1)))
        self.assertEqual(cycles_where(outputs, "valid"), [])
        self.assertEqual([item.cycle for item in outputs if not item.write_ready],
                         [empty_ack + 1] + list(range(ack + 1, 30)))
        self.assertEqual(channel.replays, 1)

    def test_alert_before_acknowledge_only_counts(self):
        window = 10
        channel = model.ReplayChannel(alert_window=window)
        events = {}
        add(events, 1, lines=[(0, 1, 0, LINE_A)])
        detect = 3
        ack = 9
        handshake = ack + 3
        add(events, detect, alert=True)
        add(events, 6, alert=True)
        add(events, ack, alert=True, ack=True)
        ready_during(events, handshake, handshake)
        outputs = drive(channel, 40, events)
        self.assertEqual((channel.alerts, channel.replays), (3, 1))
        self.assertEqual(cycles_where(outputs, "valid"), [handshake])
        self.assertEqual(cycles_where(outputs, "request"), list(range(detect + 1, handshake + 1)))
        self.assertEqual([item.cycle for item in outputs if any(item.credit)], [replayed_credit(handshake, window)])

    def test_alert_during_walk_restarts(self):
        window = 20
        channel = model.ReplayChannel(alert_window=window)
        events = {}
        for tag, cycle in ((1, 1), (2, 3), (3, 5)):
            add(events, cycle, lines=[(0, tag, 0, LINE_A)])
        first_detect = 10
        add(events, first_detect, alert=True)
        ack = 12
        add(events, ack, ack=True)
        first_walk = [ack + 3, ack + 5]
        ready_during(events, first_walk[0], first_walk[-1])
        detect = first_walk[-1]
        add(events, detect, alert=True)
        restart = [detect + 8, detect + 10, detect + 12]
        ready_during(events, restart[0], 40)
        outputs = drive(channel, 90, events)

        self.assertEqual([(launch.cycle, launch.tag) for launch in channel.launches],
                         list(zip(first_walk + restart, [1, 2, 1, 2, 3])))
        self.assertEqual(cycles_where(outputs, "valid"), first_walk + restart)
        self.assertEqual(cycles_where(outputs, "request"), list(range(first_detect + 1, restart[-1] + 1)))
        self.assertEqual([item.cycle for item in outputs if not item.write_ready], list(range(ack + 1, ready_rise(restart[-1]))))
        self.assertEqual([item.cycle for item in outputs if any(item.credit)], [replayed_credit(cycle, window) for cycle in restart])
        self.assertEqual((channel.alerts, channel.replays, channel.retry_count), (2, 2, 0))

    def test_alert_withdraws_offer(self):
        channel = model.ReplayChannel()
        events = {}
        add(events, 1, lines=[(0, 1, 0, LINE_A)])
        first_detect = 3
        add(events, first_detect, alert=True)
        ack = 5
        add(events, ack, ack=True)
        detect = ack + 4
        add(events, detect, alert=True)
        handshake = detect + 8
        ready_during(events, handshake, handshake)
        outputs = drive(channel, 30, events)
        self.assertEqual(cycles_where(outputs, "valid"), list(range(ack + 3, detect + 1)) + [handshake])
        self.assertEqual([launch.cycle for launch in channel.launches], [handshake])
        self.assertEqual(cycles_where(outputs, "request"), list(range(first_detect + 1, handshake + 1)))

    def test_alert_before_first_offer_restarts(self):
        channel = model.ReplayChannel(retry_limit=2)
        events = {}
        add(events, 1, lines=[(0, 1, 0, LINE_A)])
        add(events, 3, alert=True)
        ack = 5
        add(events, ack, ack=True)
        detect = ack + 1
        add(events, detect, alert=True)
        handshake = detect + 8
        ready_during(events, 0, 30)
        outputs = drive(channel, 30, events)
        self.assertEqual(cycles_where(outputs, "valid"), [handshake])
        self.assertEqual((channel.replays, channel.retry_count), (2, 2))
        self.assertFalse(channel.fatal)

    def test_retry_limit(self):
        channel = model.ReplayChannel(alert_window=20, retry_limit=1)
        events = {}
        add(events, 1, lines=[(0, 1, 0, LINE_A)])
        add(events, 3, lines=[(0, 2, 0, LINE_A)])
        first_detect = 5
        add(events, first_detect, alert=True)
        ack = 7
        add(events, ack, ack=True)
        handshake = ack + 3
        detect = handshake + 1
        add(events, detect, alert=True)
        ready_during(events, handshake, 30)
        outputs = drive(channel, 60, events)

        self.assertTrue(channel.fatal)
        self.assertEqual(cycles_where(outputs, "fatal")[0], detect + 1)
        self.assertEqual(cycles_where(outputs, "request"), list(range(first_detect + 1, detect + 1)))
        self.assertEqual(cycles_where(outputs, "valid"), [handshake])
        self.assertFalse(any(item.write_ready for item in outputs[ack + 1:]))
        self.assertFalse(any(any(item.credit) for item in outputs))
        self.assertEqual(channel.replays, 1)

    def test_retirement_clears_retry_count(self):
        window = 8
        channel = model.ReplayChannel(alert_window=window, retry_limit=1)
        events = {}
        add(events, 1, lines=[(0, 1, 0, LINE_A)])
        add(events, 3, alert=True)
        first_ack = 5
        add(events, first_ack, ack=True)
        first_handshake = first_ack + 3
        ready_during(events, first_handshake, first_handshake)
        add(events, 40, lines=[(1, 2, 0, LINE_A)])
        add(events, 42, alert=True)
        second_ack = 44
        add(events, second_ack, ack=True)
        second_handshake = second_ack + 3
        ready_during(events, second_handshake, second_handshake)
        outputs = drive(channel, 80, events)

        self.assertFalse(channel.fatal)
        self.assertEqual(channel.replays, 2)
        self.assertEqual([item.cycle for item in outputs if any(item.credit)],
                         [replayed_credit(first_handshake, window), replayed_credit(second_handshake, window)])
        self.assertEqual(channel.retry_count, 0)

    def test_repeated_walks_without_retirement(self):
        channel = model.ReplayChannel(alert_window=30, retry_limit=3)
        events = {}
        add(events, 1, lines=[(0, 1, 0, LINE_A)])
        acks = []
        for detect in (3, 10, 17, 24):
            add(events, detect, alert=True)
            add(events, detect + 2, ack=True)
            acks.append(detect + 2)
        for ack in acks:
            ready_during(events, ack + 3, ack + 3)
        outputs = drive(channel, 45, events)
        self.assertEqual(channel.replays, 3)
        self.assertEqual([launch.cycle for launch in channel.launches], [ack + 3 for ack in acks[:3]])
        self.assertEqual(cycles_where(outputs, "fatal")[0], acks[3] + 1)
        self.assertFalse(any(any(item.credit) for item in outputs))

    def test_replay_latency_register(self):
        for value, stored in ((0, 7), (3, 7), (6, 7), (7, 7), (16, 16), (31, 31), (0x3F, 31), (0x26, 7), (0x28, 8)):
            self.assertEqual(model.stored_replay_latency(value), stored)

        registers = model.ConfigRegisters()
        self.assertEqual(registers.read(model.ADDR_REPLAY_LATENCY), 16)
        registers.write(model.ADDR_REPLAY_LATENCY, 5)
        self.assertEqual(registers.read(model.ADDR_REPLAY_LATENCY), 7)
        registers.write(model.ADDR_REPLAY_LATENCY, 20, strobe=0xE)
        self.assertEqual(registers.read(model.ADDR_REPLAY_LATENCY), 7)
        registers.write(model.ADDR_REPLAY_LATENCY, 20)
        self.assertEqual(registers.shadow[model.ADDR_REPLAY_LATENCY], 16)

        # The shadow follows only a commit that lands, and a core reset
        registers.write(model.ADDR_COMMIT, 1)
        self.assertEqual(registers.read(model.ADDR_COMMIT), 1)
        self.assertFalse(registers.land_commit(path_idle=False))
        self.assertEqual(registers.shadow[model.ADDR_REPLAY_LATENCY], 16)
        self.assertTrue(registers.land_commit(path_idle=True))
        self.assertEqual(registers.read(model.ADDR_COMMIT), 0)
        self.assertEqual(registers.shadow[model.ADDR_REPLAY_LATENCY], 20)
        registers.axi_reset()
        self.assertEqual(registers.read(model.ADDR_REPLAY_LATENCY), 16)
        self.assertEqual(registers.shadow[model.ADDR_REPLAY_LATENCY], 20)
        registers.core_reset()
        self.assertEqual(registers.shadow[model.ADDR_REPLAY_LATENCY], 16)

        channel = model.ReplayChannel(replay_latency=2)
        self.assertEqual(channel.latency, 7)

    def two_line_walk(self, latency, window=8, detect=4, ack=6):
        channel = model.ReplayChannel(alert_window=window, replay_latency=latency)
        events = {}
        add(events, 1, lines=[(0, 1, 0, LINE_A)])
        add(events, 3, lines=[(1, 2, 1, LINE_A)])
        add(events, detect, alert=True)
        add(events, ack, ack=True)
        handshakes = [ack + 3, ack + 5]
        ready_during(events, handshakes[0], handshakes[-1], phase=1)
        outputs = drive(channel, handshakes[-1] + latency + window + 10, events)
        return channel, outputs, handshakes

    def test_replayed_burst_follows_latency(self):
        for latency in (7, 16, 31):
            channel, outputs, handshakes = self.two_line_walk(latency)
            self.assertEqual([(launch.cycle, launch.burst) for launch in channel.launches],
                             [(cycle, cycle + latency) for cycle in handshakes])

    def test_ready_rises_after_newest_launch(self):
        ack = 6
        for latency in (7, 16, 31):
            channel, outputs, handshakes = self.two_line_walk(latency, ack=ack)
            self.assertEqual(cycles_where(outputs, "request")[-1], handshakes[-1])
            self.assertEqual([item.cycle for item in outputs if not item.write_ready],
                             list(range(ack + 1, handshakes[-1] + latency - 4)))

    def test_replayed_credit_cycle(self):
        for latency, window in ((7, 8), (16, 20), (31, 63)):
            channel, outputs, handshakes = self.two_line_walk(latency, window)
            self.assertEqual([(item.cycle, item.credit) for item in outputs if any(item.credit)],
                             [(handshakes[0] + latency - 5 + window + 2, (True, False)),
                              (handshakes[1] + latency - 5 + window + 2, (False, True))])
            self.assertEqual(channel.log, [])

    def test_alert_clears_pending_marks(self):
        window = 10
        channel = model.ReplayChannel(alert_window=window)
        events = {}
        for tag, cycle in ((1, 1), (2, 3), (3, 5)):
            add(events, cycle, lines=[(0, tag, 0, LINE_A)])
        add(events, 8, alert=True)
        ack = 10
        add(events, ack, ack=True)
        first_walk = [ack + 3, ack + 5]
        ready_during(events, first_walk[0], first_walk[-1])

        # Both lines handed out are still waiting for their launch. The
        # controller takes the restart's offers late, after the credits that
        # the first walk's marks would have given.
        detect = first_walk[-1] + 1
        add(events, detect, alert=True)
        first_offer = detect + 8
        restart = [detect + 30, detect + 32, detect + 34]
        ready_during(events, restart[0], restart[-1])
        outputs = drive(channel, 100, events)

        self.assertLess(detect, first_walk[0] + 16 - 5)
        self.assertGreater(restart[0], replayed_credit(first_walk[-1], window))
        self.assertEqual(cycles_where(outputs, "valid"),
                         first_walk + list(range(first_offer, restart[0] + 1)) + restart[1:])
        self.assertEqual([(launch.cycle, launch.burst, launch.tag) for launch in channel.launches],
                         [(cycle, cycle + 16, tag) for cycle, tag in zip(first_walk + restart, [1, 2, 1, 2, 3])])
        self.assertEqual([item.cycle for item in outputs if any(item.credit)],
                         [replayed_credit(cycle, window) for cycle in restart])
        self.assertEqual([entry.tag for entry in channel.walks[1]], [1, 2, 3])

    def test_alert_after_request_fall_clears_pending_mark(self):
        window = 10
        latency = 16
        for offset in (2, latency - 5, latency - 5 + window + 1, latency - 5 + window + 2):
            channel = model.ReplayChannel(alert_window=window, replay_latency=latency)
            events = {}
            add(events, 1, lines=[(0, 1, 0, LINE_A)])
            add(events, 3, alert=True)
            ack = 5
            add(events, ack, ack=True)
            handshake = ack + 3
            ready_during(events, handshake, handshake)
            # A late acknowledge, after the credit that a kept mark would give
            detect = handshake + offset
            add(events, detect, alert=True)
            second_ack = max(detect + 2, replayed_credit(handshake, window, latency) + 2)
            add(events, second_ack, ack=True)
            second_handshake = second_ack + 3
            ready_during(events, second_handshake, second_handshake)
            outputs = drive(channel, 110, events)

            credits = [item.cycle for item in outputs if any(item.credit)]
            not_ready = [item.cycle for item in outputs if not item.write_ready]
            if offset <= latency - 5 + window + 1:
                self.assertEqual(credits, [replayed_credit(second_handshake, window, latency)], offset)
                self.assertEqual([launch.cycle for launch in channel.launches], [handshake, second_handshake])
                expected = list(range(ack + 1, ready_rise(handshake, latency)))
                expected += list(range(max(second_ack + 1, ready_rise(handshake, latency)), ready_rise(second_handshake, latency)))
                self.assertEqual(not_ready, expected, offset)
            else:
                self.assertEqual(credits, [replayed_credit(handshake, window, latency)], offset)
                self.assertEqual(channel.walks[-1], [])

    def test_slot_ring(self):
        channel = model.ReplayChannel(alert_window=63)
        lines = [bytes([index]) * 64 for index in range(66)]
        events = {}
        for index, line in enumerate(lines):
            add(events, 2 * index, lines=[(0, index, 0, line)])
        drive(channel, 140, events)
        self.assertEqual(channel.next_slot, [2, 0])
        self.assertEqual(channel.held[0][0], lines[64])
        self.assertEqual(channel.held[0][2], lines[2])

    def test_line_while_ready_low(self):
        channel = model.ReplayChannel()
        events = {}
        add(events, 1, alert=True)
        add(events, 3, ack=True)
        add(events, 4, lines=[(0, 1, 0, LINE_A)])
        with self.assertRaises(model.ProtocolError):
            drive(channel, 6, events)

    def test_alert_filter(self):
        pulses = {3: 5, 10: 1, 13: 2}
        levels = [1] * 20
        for first, length in pulses.items():
            levels[first:first + length] = [0] * length

        for setting, length in ((2, 2), (0, 1), (5, 5)):
            alert_filter = model.AlertFilter(setting)
            detected = [cycle for cycle, level in enumerate(levels) if alert_filter.step(level)]
            expected = [first + length + 1 for first, pulse in pulses.items() if pulse >= length]
            self.assertEqual(detected, expected)


# VECTOR FILES

class VectorTest(unittest.TestCase):
    def test_files_fit_and_parse(self):
        widths = {"ecc_crc_vectors.hex": [128, 32, 20], "read_error_vectors.hex": [1, 1, 160, 128, 2]}
        for name, text in gen_vectors.render_files().items():
            self.assertLess(len(text.encode()), 200 * 1024)
            rows = text.splitlines()
            self.assertTrue(rows[0].startswith("// Generated by model/gen_vectors.py"))
            vectors = [row for row in rows if not row.startswith("//")]
            self.assertGreater(len(vectors), 64)
            for row in vectors:
                self.assertEqual([len(field) for field in row.split("_")], widths[name])
                int(row.replace("_", ""), 16)

    def test_ecc_crc_vectors_match_burst(self):
        text = gen_vectors.render_files()["ecc_crc_vectors.hex"]
        rows = [row for row in text.splitlines() if not row.startswith("//")]
        for row in rows[:4] + rows[-4:]:
            line_field, check, crc = (int(field, 16) for field in row.split("_"))
            line = model.int_to_line(line_field)
            beats = []
            for item in model.write_burst(line, 0, 0):
                beats.extend(model.split_phase_word(item.data))
            for beat in range(16):
                self.assertEqual((beats[beat] >> 32) & 0xFF, (check >> (8 * beat)) & 0xFF)
            for device in range(10):
                device_crc = (crc >> (8 * device)) & 0xFF
                self.assertEqual(model.nibble(beats[16], device) | (model.nibble(beats[17], device) << 4), device_crc)
                self.assertEqual(device_crc, table_crc(device_message_bytes(beats, device)))

    def test_read_vectors_by_construction(self):
        vectors = gen_vectors.read_vectors(random.Random(8))
        kinds = {vector.kind for vector in vectors}
        self.assertEqual(kinds, set(range(9)))
        for vector in vectors:
            expected = vector.expected
            if vector.kind == gen_vectors.KIND_NONE:
                self.assertEqual((expected.err, expected.data), (0, vector.original))
            elif vector.kind in (gen_vectors.KIND_ONE_SYMBOL, gen_vectors.KIND_ONE_DEVICE, gen_vectors.KIND_CHECK_DEVICE):
                self.assertEqual(expected.err, 0x10 | vector.devices[0])
                self.assertEqual(expected.data, vector.original)
            elif vector.kind in (gen_vectors.KIND_TWO_DEVICES, gen_vectors.KIND_OUTSIDE, gen_vectors.KIND_ZERO_S0):
                self.assertEqual(expected.err, 0x20)
                self.assertEqual(expected.data, model.line_from_beats(vector.beats))
            elif vector.kind == gen_vectors.KIND_ECC_OFF:
                self.assertEqual(expected.err, 0)
                self.assertNotEqual(expected.data, vector.original)
            if vector.kind == gen_vectors.KIND_CHECK_DEVICE:
                self.assertIn(vector.devices[0], (8, 9))

    def test_committed_files_are_current(self):
        for name, text in gen_vectors.render_files().items():
            path = gen_vectors.CASES / name
            self.assertTrue(path.is_file(), f"{path} is missing")
            self.assertEqual(path.read_text(), text, f"{path} differs from the model, run make vectors")


if __name__ == "__main__":
    unittest.main()
