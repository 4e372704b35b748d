"""Bit-exact reference model of the canceller units of im2c.

The NLMS engine, its step unit, the timing loop and the RX path are modelled
with Python integers. Methods are named after the frame edge at which the
hardware performs the step (E0 is the edge that registers rx_in).
"""

SAMPLE_BITS = 16
WEIGHT_BITS = 20
SCALED_ERROR_BITS = 20
SLOPE_BITS = 20
STEP_BITS = 32
STEP_MAX = (1 << STEP_BITS) - 1
STEP_FRACTION = 12
UPDATE_SHIFT = 15
ESTIMATE_SHIFT = 18
SLOPE_SHIFT = 17
RECIPROCAL_INDEX_BITS = 8
POWER_BITS = 36
DELAY_BITS = 18
DELAY_MAX = 0x2FFFF
DELAY_RESET = 0x18000
INTEGRATOR_FRACTION = 16
INTEGRATOR_MAX = (DELAY_MAX << INTEGRATOR_FRACTION) | ((1 << INTEGRATOR_FRACTION) - 1)
DETECTOR_GAIN_SHIFT = 16

RX_SPACING = 8
FRAME_ESTIMATE_EDGE = 8
FRAME_UPDATE_REAL_EDGE = 7
FRAME_UPDATE_IMAG_EDGE = 9
FRAME_SHIFT_EDGE = 7
FRAME_ERROR_EDGE = 1
FRAME_OUTPUT_EDGE = 2
FRAME_PAIR_EDGE = 2
TIMING_LOOP_EDGE = 14


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def reciprocal_table():
    """Entry i is 2^24 / (256 + i + 0.5), rounded half up."""
    size = 1 << RECIPROCAL_INDEX_BITS
    return [((1 << 26) // (2 * size + 1 + 2 * index) + 1) >> 1 for index in range(size)]


RECIPROCAL_TABLE = reciprocal_table()


def magnitude_squared(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


# step unit

def step_value(power, mu, eps):
    """MU * 2^29 / (EPS + P), unsigned with 12 fraction bits, saturated to 32 bits."""
    denominator = eps + power
    assert 0 <= denominator < (1 << POWER_BITS)
    lead = max(denominator.bit_length() - 1, 0)
    index = ((denominator << (POWER_BITS - 1 - lead)) >> (POWER_BITS - 1 - RECIPROCAL_INDEX_BITS)) & 0xFF
    product = mu * RECIPROCAL_TABLE[index]
    return min((product << 13) >> lead, STEP_MAX)


def scale_error(error, step):
    """Scaled error e_s = e * STEP / 2^12, rounded and saturated to 20 bits."""
    return saturate((error * step + (1 << (STEP_FRACTION - 1))) >> STEP_FRACTION, SCALED_ERROR_BITS)


# tap arithmetic

def update_real(scaled, sample):
    total = scaled[0] * sample[0] + scaled[1] * sample[1] + (1 << (UPDATE_SHIFT - 1))
    return total >> UPDATE_SHIFT


def update_imag(scaled, sample):
    total = scaled[1] * sample[0] - scaled[0] * sample[1] + (1 << (UPDATE_SHIFT - 1))
    return total >> UPDATE_SHIFT


def estimate(weights_i, weights_q, samples):
    sum_i = 0
    sum_q = 0
    for weight_i, weight_q, sample in zip(weights_i, weights_q, samples):
        sum_i += weight_i * sample[0] - weight_q * sample[1]
        sum_q += weight_i * sample[1] + weight_q * sample[0]
    rounding = 1 << (ESTIMATE_SHIFT - 1)
    return (saturate((sum_i + rounding) >> ESTIMATE_SHIFT, SAMPLE_BITS),
            saturate((sum_q + rounding) >> ESTIMATE_SHIFT, SAMPLE_BITS))


def main_tap_index(main_tap, taps):
    return min(max(main_tap, 1), taps - 2)


# timing loop

def detector(error, weight, newer, older):
    """Re{e conj(w_c (x[c] - x[c+2]))}, with the slope rounded to 4.16."""
    slope_i = newer[0] - older[0]
    slope_q = newer[1] - older[1]
    rounding = 1 << (SLOPE_SHIFT - 1)
    product_i = saturate((weight[0] * slope_i - weight[1] * slope_q + rounding) >> SLOPE_SHIFT, SLOPE_BITS)
    product_q = saturate((weight[0] * slope_q + weight[1] * slope_i + rounding) >> SLOPE_SHIFT, SLOPE_BITS)
    return error[0] * product_i + error[1] * product_q


class TimingLoop:
    def __init__(self):
        self.integrator = DELAY_RESET << INTEGRATOR_FRACTION
        self.delay = DELAY_RESET

    def load(self, delay_init):
        """DELAY_INIT load at a configuration update with TLL_HOLD set."""
        delay_init &= (1 << DELAY_BITS) - 1
        self.integrator = min(delay_init << INTEGRATOR_FRACTION, INTEGRATOR_MAX)
        self.delay = min(delay_init, DELAY_MAX)

    def update(self, value, kp_shift, ki_shift):
        """One proportional-integral step for a detector value."""
        scaled = value << DETECTOR_GAIN_SHIFT
        self.integrator = max(0, min(INTEGRATOR_MAX, self.integrator - (scaled >> ki_shift)))
        output = (self.integrator - (scaled >> kp_shift)) >> INTEGRATOR_FRACTION
        self.delay = max(0, min(DELAY_MAX, output))


# rx path

def residual(rx, estimate_value, cancel_en):
    if not cancel_en:
        return rx
    return (saturate(rx[0] - estimate_value[0], SAMPLE_BITS), saturate(rx[1] - estimate_value[1], SAMPLE_BITS))


class RxStrobeFilter:
    def __init__(self):
        self.last_accepted = None

    def strobe(self, cycle):
        """Return True if an rx_in_valid strobe registered at this edge is accepted."""
        if self.last_accepted is not None and cycle - self.last_accepted < RX_SPACING:
            return False
        self.last_accepted = cycle
        return True


# nlms engine

class Nlms:
    def __init__(self, taps=8):
        assert 8 <= taps <= 16
        self.taps = taps
        self.weights_i = [0] * taps
        self.weights_q = [0] * taps
        self.copies_i = [0] * taps
        self.copies_q = [0] * taps
        self.regressor = [(0, 0)] * (taps + 1)
        self.new_flags = [False, False]
        self.hold = (0, 0)
        self.hold_new = False
        self.power = 0
        self.step = 0
        self.step_next = 0
        self.estimate = (0, 0)
        self.estimate_next = (0, 0)
        self.scaled = (0, 0)
        self.imag_deltas = [0] * taps
        self.update_taps = [False] * taps
        self.saturations = 0

    def set_weights(self, weights_i, weights_q):
        """Tap writes before traffic; the first copy at E7 picks them up."""
        self.weights_i = [wrap(value, WEIGHT_BITS) for value in weights_i]
        self.weights_q = [wrap(value, WEIGHT_BITS) for value in weights_q]

    def reference(self, sample):
        """An aligned reference registered at this edge."""
        self.hold = sample
        self.hold_new = True

    def frame_referenced(self):
        """True when position 1 (the sample paired with this frame's error) is a real sample."""
        return self.new_flags[1]

    def edge_error(self, error, config):
        """E1 and E2: the step multiply and the frame's update enables."""
        adapt = config["adapt_en"] and self.frame_referenced()
        main = main_tap_index(config["main_tap"], self.taps)
        for tap in range(self.taps):
            self.update_taps[tap] = adapt and (not config["side_hold"] or tap == main)
        self.scaled = (scale_error(error[0], self.step), scale_error(error[1], self.step))

    def detector_inputs(self, error, config):
        main = main_tap_index(config["main_tap"], self.taps)
        weight = (self.copies_i[main], self.copies_q[main])
        return error, weight, self.regressor[main], self.regressor[main + 2]

    def edge_shift(self, config):
        """E7: estimate, next step, weight copy, real update, regressor shift."""
        taps = self.taps
        self.estimate_next = estimate(self.copies_i, self.copies_q, self.regressor[:taps])
        power_next = (self.power + magnitude_squared(self.regressor[0])
                      - magnitude_squared(self.regressor[taps]))
        self.step_next = step_value(power_next, config["mu"], config["eps"])
        self.copies_i = list(self.weights_i)
        self.copies_q = list(self.weights_q)
        for tap in range(taps):
            if not self.update_taps[tap]:
                continue
            sample = self.regressor[tap + 1]
            self.weights_i[tap] = self._accumulate(self.weights_i[tap], update_real(self.scaled, sample))
            self.imag_deltas[tap] = update_imag(self.scaled, sample)
        self.power = power_next
        shifted = self.hold if self.hold_new else (0, 0)
        self.regressor = [shifted] + self.regressor[:taps]
        self.new_flags = [self.hold_new, self.new_flags[0]]
        self.hold_new = False

    def edge_estimate(self):
        """E8: estimate register and step for the next frame."""
        self.estimate = self.estimate_next
        self.step = self.step_next

    def edge_update_imag(self):
        """E9: imaginary update."""
        for tap in range(self.taps):
            if self.update_taps[tap]:
                self.weights_q[tap] = self._accumulate(self.weights_q[tap], self.imag_deltas[tap])

    def _accumulate(self, weight, delta):
        total = weight + delta
        limited = saturate(total, WEIGHT_BITS)
        if limited != total:
            self.saturations += 1
        return limited
