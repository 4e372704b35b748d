"""Bit-exact reference model of the front-end units of im2c.

Each unit works on one sample per call. Latencies are in clk_core cycles from
the cycle in which a unit's input strobe is high to the cycle in which its
output strobe is high.
"""

import math

COARSE_DELAY_LATENCY = 5
ENVELOPE_LATENCY = 4
NCO_MIXER_LATENCY = 6
DECIMATOR_LATENCY = 14
FARROW_LATENCY = 13
CAPTURE_READ_LATENCY = 3

TX_SLOT_CYCLES = 4
DELAY_DEPTH = 2048
DELAY_BANKS = 8
ENV_SHIFT_MAX = 17
NCO_PHASE_BITS = 24
SINE_INDEX_BITS = 8
SINE_ENTRIES = 1 << SINE_INDEX_BITS
SINE_AMPLITUDE = 32767
DECIMATOR_TAPS = 32
FARROW_HISTORY = 6
FARROW_RECIPROCAL = 43691
FARROW_RECIPROCAL_SHIFT = 20
CAPTURE_PAIRS = 2048
CAPTURE_BANKS = 8


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# tx strobe acceptance

class TxStrobeFilter:
    def __init__(self):
        self.last_accepted = None

    def strobe(self, cycle):
        """Return True if a tx_valid strobe in this cycle is accepted."""
        if self.last_accepted is not None and cycle - self.last_accepted < TX_SLOT_CYCLES:
            return False
        self.last_accepted = cycle
        return True


# coarse delay

class CoarseDelay:
    def __init__(self):
        self.memory = [(0, 0)] * DELAY_DEPTH
        self.written = 0

    @staticmethod
    def location(index):
        return index % DELAY_BANKS, (index % DELAY_DEPTH) // DELAY_BANKS

    def step(self, tx_i, tx_q, delay):
        """Write one accepted sample and return the sample `delay` older."""
        delay &= DELAY_DEPTH - 1
        index = self.written
        self.memory[index % DELAY_DEPTH] = (wrap(tx_i, 16), wrap(tx_q, 16))
        if self.written < delay:
            result = (0, 0)
        else:
            result = self.memory[(index - delay) % DELAY_DEPTH]
        self.written += 1
        return result


# envelope

def envelope(ref_i, ref_q, shift):
    shift = min(shift & 31, ENV_SHIFT_MAX)
    power = ref_i * ref_i + ref_q * ref_q
    return min(round_shift(power, shift), (1 << 18) - 1)


# nco mixer

def sine_table():
    """Quarter-wave table: sine at the centre of each of the 1,024 phase bins."""
    table = []
    for index in range(SINE_ENTRIES):
        angle = 2.0 * math.pi * (index + 0.5) / (4 * SINE_ENTRIES)
        table.append(int(math.floor(SINE_AMPLITUDE * math.sin(angle) + 0.5)))
    return table


SINE_TABLE = sine_table()


def table_sine(phase_index):
    """Signed 1.15 sine for a 10-bit phase index."""
    quadrant = (phase_index >> SINE_INDEX_BITS) & 3
    index = phase_index & (SINE_ENTRIES - 1)
    if quadrant & 1:
        index = SINE_ENTRIES - 1 - index
    magnitude = SINE_TABLE[index]
    return -magnitude if quadrant & 2 else magnitude


def table_cosine(phase_index):
    return table_sine((phase_index + SINE_ENTRIES) & (4 * SINE_ENTRIES - 1))


class NcoMixer:
    def __init__(self):
        self.phase = 0

    def step(self, env, frequency):
        """Mix one envelope sample; the phase steps by `frequency` after it."""
        phase_index = self.phase >> (NCO_PHASE_BITS - SINE_INDEX_BITS - 2)
        self.phase = (self.phase + (frequency & 0xFFFFFF)) & 0xFFFFFF
        cosine = table_cosine(phase_index)
        sine = table_sine(phase_index)
        mix_i = (env * cosine + (1 << 15)) >> 16
        mix_q = (env * sine + (1 << 15)) >> 16
        return mix_i, mix_q


# polyphase decimator

def coefficients_from_bus(bus):
    """cfg_coef as an integer (coefficient j at bits 16j+15..16j) to 16 signed values."""
    return [wrap((bus >> (16 * j)) & 0xFFFF, 16) for j in range(16)]


def coefficients_to_bus(coefficients):
    bus = 0
    for j, value in enumerate(coefficients):
        bus |= (value & 0xFFFF) << (16 * j)
    return bus


def full_taps(coefficients):
    return list(coefficients) + list(reversed(coefficients))


class PolyphaseDecimator:
    def __init__(self):
        self.history = [(0, 0)] * DECIMATOR_TAPS
        self.count = 0

    def step(self, mix_i, mix_q, coefficients):
        """Take one input; return (dec_i, dec_q) after every odd-numbered input, else None."""
        self.history = [(mix_i, mix_q)] + self.history[:-1]
        odd = self.count & 1
        self.count += 1
        if not odd:
            return None
        taps = full_taps(coefficients)
        sum_i = sum(h * x[0] for h, x in zip(taps, self.history))
        sum_q = sum(h * x[1] for h, x in zip(taps, self.history))
        return (saturate(round_shift(sum_i, 15), 18), saturate(round_shift(sum_q, 15), 18))


# farrow interpolator

def farrow_point(samples, offset, mu):
    """Cubic Lagrange value between samples[offset+1] and samples[offset+2]; samples[0] is newest."""
    y0, y1, y2, y3 = samples[offset:offset + 4]
    c3 = -y0 + 3 * y1 - 3 * y2 + y3
    c2 = 3 * y0 - 6 * y1 + 3 * y2
    c1 = -2 * y0 - 3 * y1 + 6 * y2 - y3
    c0 = 6 * y1
    value = c3
    for addend in (c2, c1, c0):
        value = ((value * mu + (1 << 15)) >> 16) + addend
        assert -(1 << 21) <= value < (1 << 21)
    value = (value * FARROW_RECIPROCAL + (1 << (FARROW_RECIPROCAL_SHIFT - 1))) >> FARROW_RECIPROCAL_SHIFT
    return saturate(value, 16)


def split_delay(delay):
    offset = min((delay >> 16) & 3, 2)
    return offset, delay & 0xFFFF


class Farrow:
    def __init__(self):
        self.history = [(0, 0)] * FARROW_HISTORY

    def step(self, dec_i, dec_q, delay):
        """Take one decimated sample and the 2.16 delay; return (x_i, x_q)."""
        self.history = [(dec_i, dec_q)] + self.history[:-1]
        offset, mu = split_delay(delay)
        x_i = farrow_point([s[0] for s in self.history], offset, mu)
        x_q = farrow_point([s[1] for s in self.history], offset, mu)
        return x_i, x_q


# capture buffer

class Capture:
    def __init__(self):
        self.memory = [None] * CAPTURE_PAIRS
        self.busy = False
        self.done = False
        self.pointer = 0

    def start(self):
        if not self.busy:
            self.busy = True
            self.done = False
            self.pointer = 0

    def pair(self, ref_i, ref_q, res_i, res_q):
        if not self.busy:
            return
        self.memory[self.pointer] = (ref_i & 0xFFFF, ref_q & 0xFFFF, res_i & 0xFFFF, res_q & 0xFFFF)
        self.pointer += 1
        if self.pointer == CAPTURE_PAIRS:
            self.busy = False
            self.done = True

    @staticmethod
    def location(index):
        return index % CAPTURE_BANKS, index // CAPTURE_BANKS

    def read(self, index, word):
        """cap_rdata for a pair index and word (0 reference, 1 residual); None if never written."""
        entry = self.memory[index % CAPTURE_PAIRS]
        if entry is None:
            return None
        if word:
            return (entry[2] << 16) | entry[3]
        return (entry[0] << 16) | entry[1]


# front end chain, for unit-level vectors

class FrontEnd:
    def __init__(self):
        self.coarse = CoarseDelay()
        self.nco = NcoMixer()
        self.decimator = PolyphaseDecimator()
        self.farrow = Farrow()

    def step(self, tx_i, tx_q, config, delay):
        """One accepted TX sample; returns x (x_i, x_q) on decimator outputs, else None."""
        ref = self.coarse.step(tx_i, tx_q, config["coarse_delay"])
        env = envelope(ref[0], ref[1], config["env_shift"])
        mix = self.nco.step(env, config["nco_freq"])
        dec = self.decimator.step(mix[0], mix[1], config["coefficients"])
        if dec is None:
            return None
        return self.farrow.step(dec[0], dec[1], delay)


FRONT_END_LATENCY = (COARSE_DELAY_LATENCY + ENVELOPE_LATENCY + NCO_MIXER_LATENCY
                     + DECIMATOR_LATENCY + FARROW_LATENCY)
