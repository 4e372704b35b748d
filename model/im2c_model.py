"""Cycle-exact reference model of the im2c data path.

Cycle numbers count rising edges of clk_core. A strobe at cycle t is the one
that the block's input register takes at edge t, and an output at cycle t is
the one that the block registers at edge t. The model takes the accepted and
dropped strobes of both streams, runs the front end with the latencies that its
units state, and decides from them which aligned reference sample each RX frame
shifts in at its E7 edge and which fractional delay the Farrow takes for each
decimated sample.

Run ``python3 -m model.im2c_model --selftest`` for the convergence check.
"""

import heapq
import math
import random
import sys

from model import canceller
from model import front_end

DECIMATOR_OUTPUT_LATENCY = (front_end.COARSE_DELAY_LATENCY + front_end.ENVELOPE_LATENCY
                            + front_end.NCO_MIXER_LATENCY + front_end.DECIMATOR_LATENCY)
REFERENCE_LATENCY = DECIMATOR_OUTPUT_LATENCY + front_end.FARROW_LATENCY

# order of work that falls on one edge: every step reads the state left by
# earlier edges before any step of this edge writes what it reads
ORDER_FARROW = 0
ORDER_IMAG_UPDATE = 1
ORDER_ERROR = 2
ORDER_OUTPUT = 3
ORDER_SHIFT = 4
ORDER_REFERENCE = 5
ORDER_ESTIMATE = 6
ORDER_TIMING_LOOP = 7
ORDER_TX = 8

# a dropped strobe taken at edge t is counted in OVERRUN at edge t + these
TX_DROP_COUNT_EDGES = 2
RX_DROP_COUNT_EDGES = 1
OVERRUN_MAX = 0xFFFF

DEFAULT_CONFIG = {
    "cancel_en": True,
    "adapt_en": True,
    "tll_hold": True,
    "side_hold": False,
    "coarse_delay": 0,
    "env_shift": 0,
    "nco_freq": 0,
    "mu": 0,
    "eps": 0x100,
    "kp_shift": 8,
    "ki_shift": 20,
    "main_tap": None,
    "delay_init": 0x18000,
    "coefficients": [0] * 16,
}


class Result:
    def __init__(self):
        self.rx_out = []
        self.pairs = []
        self.delays = []
        self.delay_updates = []
        self.tx_overruns = 0
        self.rx_overruns = 0
        self.tx_drop_edges = []
        self.rx_drop_edges = []
        self.tx_overrun_count = 0
        self.rx_overrun_count = 0
        self.references = []
        self.frame_references = []
        self.nlms = None


def overrun_counts(tx_edges, rx_edges, clears=(), until=None):
    """OVERRUN as the core holds it after edge until (after the last event if None).

    tx_edges and rx_edges are the edges at which drops are counted. clears is
    a list of (edge, clear_tx, clear_rx), the clk_core edges at which clears
    land. A drop counted at the landing edge counts after the clear, and each
    count saturates at 0xFFFF. Returns (tx count, rx count).
    """
    counts = []
    for drops, field in ((tx_edges, 1), (rx_edges, 2)):
        cleared = {clear[0] for clear in clears if clear[field]}
        count = 0
        for edge in sorted(set(drops) | cleared):
            if until is not None and edge > until:
                break
            dropped = edge in drops
            if edge in cleared:
                count = 1 if dropped else 0
            elif dropped:
                count = min(count + 1, OVERRUN_MAX)
        counts.append(count)
    return counts[0], counts[1]


def overrun_register(tx_count, rx_count):
    """The OVERRUN word for two counts."""
    return (rx_count << 16) | tx_count


def run(tx, rx, config, taps=8, initial_weights=None, references=None, clears=()):
    """Run the data path.

    tx and rx are lists of (cycle, i, q) strobes. config holds the shadowed
    registers (see DEFAULT_CONFIG) as committed by one CONFIG_UPDATE before
    the first strobe; the delay starts at DELAY_INIT when TLL_HOLD is set in
    it, otherwise at the reset value. initial_weights is an optional pair of
    lists (real, imaginary) written through the tap port before traffic.
    references, if given, is a list of (cycle, i, q) aligned reference
    samples at the canceller's input (the edge that registers x_valid); the
    front end and tx are then not used, for vectors of the canceller alone.
    clears lists the overrun clears as (edge, clear_tx, clear_rx), the edge
    at which each lands; they change only the OVERRUN counts.
    """
    settings = dict(DEFAULT_CONFIG)
    settings.update(config)
    if settings["main_tap"] is None:
        settings["main_tap"] = taps // 2
    coefficients = settings["coefficients"]

    result = Result()
    nlms = canceller.Nlms(taps)
    if initial_weights is not None:
        nlms.set_weights(*initial_weights)
    loop = canceller.TimingLoop()
    if settings["tll_hold"]:
        loop.load(settings["delay_init"])
    result.nlms = nlms

    tx_filter = front_end.TxStrobeFilter()
    rx_filter = canceller.RxStrobeFilter()
    coarse = front_end.CoarseDelay()
    nco = front_end.NcoMixer()
    decimator = front_end.PolyphaseDecimator()
    farrow = front_end.Farrow()

    events = []
    sequence = [0]

    def schedule(cycle, order, action):
        heapq.heappush(events, (cycle, order, sequence[0], action))
        sequence[0] += 1

    def reference_arrives(sample, cycle):
        nlms.reference(sample)
        result.references.append((cycle, sample[0], sample[1]))

    def farrow_step(cycle, decimated):
        sample = farrow.step(decimated[0], decimated[1], loop.delay)
        result.delays.append((cycle, loop.delay))
        arrival = cycle + front_end.FARROW_LATENCY
        schedule(arrival, ORDER_REFERENCE, lambda: reference_arrives(sample, arrival))

    def tx_strobe(cycle, value_i, value_q):
        if not tx_filter.strobe(cycle):
            result.tx_overruns += 1
            result.tx_drop_edges.append(cycle + TX_DROP_COUNT_EDGES)
            return
        ref = coarse.step(value_i, value_q, settings["coarse_delay"])
        env = front_end.envelope(ref[0], ref[1], settings["env_shift"])
        mix = nco.step(env, settings["nco_freq"])
        decimated = decimator.step(mix[0], mix[1], coefficients)
        if decimated is not None:
            when = cycle + DECIMATOR_OUTPUT_LATENCY
            schedule(when, ORDER_FARROW, lambda: farrow_step(when, decimated))

    def frame(cycle, value_i, value_q):
        if not rx_filter.strobe(cycle):
            result.rx_overruns += 1
            result.rx_drop_edges.append(cycle + RX_DROP_COUNT_EDGES)
            return
        sample = (canceller.wrap(value_i, 16), canceller.wrap(value_q, 16))
        state = {}

        def error_edge():
            state["error"] = canceller.residual(sample, nlms.estimate, settings["cancel_en"])
            state["referenced"] = nlms.frame_referenced()
            state["detector"] = nlms.detector_inputs(state["error"], settings)
            nlms.edge_error(state["error"], settings)

        def output_edge():
            error = state["error"]
            ref = nlms.regressor[1]
            result.rx_out.append((cycle + canceller.FRAME_OUTPUT_EDGE, error[0], error[1]))
            result.frame_references.append(ref)
            if state["referenced"]:
                result.pairs.append((cycle + canceller.FRAME_PAIR_EDGE, ref[0], ref[1], error[0], error[1]))
                if not settings["tll_hold"]:
                    value = canceller.detector(*state["detector"])
                    when = cycle + canceller.TIMING_LOOP_EDGE
                    schedule(when, ORDER_TIMING_LOOP, lambda: loop_update(when, value))

        schedule(cycle + canceller.FRAME_ERROR_EDGE, ORDER_ERROR, error_edge)
        schedule(cycle + canceller.FRAME_OUTPUT_EDGE, ORDER_OUTPUT, output_edge)
        schedule(cycle + canceller.FRAME_SHIFT_EDGE, ORDER_SHIFT, lambda: nlms.edge_shift(settings))
        schedule(cycle + canceller.FRAME_ESTIMATE_EDGE, ORDER_ESTIMATE, nlms.edge_estimate)
        schedule(cycle + canceller.FRAME_UPDATE_IMAG_EDGE, ORDER_IMAG_UPDATE, nlms.edge_update_imag)

    def loop_update(cycle, value):
        loop.update(value, settings["kp_shift"], settings["ki_shift"])
        result.delay_updates.append((cycle, loop.delay))

    if references is not None:
        tx = []
        for cycle, value_i, value_q in references:
            sample = (canceller.wrap(value_i, 16), canceller.wrap(value_q, 16))
            schedule(cycle, ORDER_REFERENCE, lambda s=sample, c=cycle: reference_arrives(s, c))

    for cycle, value_i, value_q in tx:
        schedule(cycle, ORDER_TX, lambda c=cycle, i=value_i, q=value_q: tx_strobe(c, i, q))
    for cycle, value_i, value_q in rx:
        schedule(cycle, ORDER_ERROR, lambda c=cycle, i=value_i, q=value_q: frame(c, i, q))

    while events:
        _, _, _, action = heapq.heappop(events)
        action()
    result.tx_overrun_count, result.rx_overrun_count = overrun_counts(
        result.tx_drop_edges, result.rx_drop_edges, clears)
    return result


# self-check

def lowpass_coefficients():
    """Half of a 32-tap windowed-sinc lowpass at a quarter of the input rate, 1.15."""
    taps = front_end.DECIMATOR_TAPS
    values = []
    for index in range(taps // 2):
        offset = index - (taps - 1) / 2.0
        ideal = 0.5 * math.sin(math.pi * 0.5 * offset) / (math.pi * 0.5 * offset)
        window = 0.54 - 0.46 * math.cos(2.0 * math.pi * index / (taps - 1))
        values.append(int(round(ideal * window * 32768)))
    return values


def power_db(values):
    total = sum(value[0] * value[0] + value[1] * value[1] for value in values)
    return 10.0 * math.log10(max(total, 1) / max(len(values), 1))


def overrun_selftest():
    """Clears against drops in and around their landing edge, and at saturation."""
    failures = []
    cases = [
        ("drop one edge before the clear", [10, 20], [], [(21, True, False)], (0, 0)),
        ("drop in the landing edge", [10, 21], [], [(21, True, False)], (1, 0)),
        ("drop one edge after the clear", [10, 22], [], [(21, True, False)], (1, 0)),
        ("rx clear leaves tx", [10, 20], [11, 30], [(25, False, True)], (2, 1)),
        ("both in one edge", [5, 9], [6, 9], [(9, True, True)], (1, 1)),
        ("no clear", [1, 2, 3], [4], [], (3, 1)),
    ]
    for name, tx_edges, rx_edges, clears, expected in cases:
        found = overrun_counts(tx_edges, rx_edges, clears)
        if found != expected:
            failures.append(f"overrun counts, {name}: {found}, expected {expected}")
    many = list(range(1, OVERRUN_MAX + 11))
    if overrun_counts(many, [], []) != (OVERRUN_MAX, 0):
        failures.append("overrun count does not saturate at 0xFFFF")
    if overrun_counts(many, [], [(OVERRUN_MAX + 5, True, False)]) != (6, 0):
        failures.append("a clear of a saturated count does not count again from the landing edge")
    if overrun_counts(many, [], [(100, True, False)], until=100) != (1, 0):
        failures.append("the count after the landing edge is not 1")

    # strobes every 2 cycles: every second one is dropped, and the clear lands
    # with the fifth drop, so that one and the five after it count
    tx = [(16 + 2 * index, 0, 0) for index in range(20)]
    result = run(tx, [], {}, clears=[(16 + 2 * 9 + TX_DROP_COUNT_EDGES, True, False)])
    if result.tx_overruns != 10 or result.tx_overrun_count != 6:
        failures.append(f"model run: {result.tx_overruns} drops and a count of {result.tx_overrun_count}, "
                        f"expected 10 and 6")
    print(f"overrun counts: {len(cases) + 4} cases")
    return failures


def selftest(frames=3000, taps=8, seed=1, mu=0x8000):
    """Synthetic IM2 coupling at MU = 0.5: the residual must fall by 20 dB without saturation."""
    generator = random.Random(seed)
    tx_start = 16
    rx_start = 140
    tx = []
    for index in range(2 * frames + 64):
        tx.append((tx_start + 4 * index,
                   int(generator.gauss(0.0, 5800.0)), int(generator.gauss(0.0, 5800.0))))
    tx = [(cycle, canceller.saturate(i, 16), canceller.saturate(q, 16)) for cycle, i, q in tx]

    config = {
        "coarse_delay": 3,
        "env_shift": 11,
        "nco_freq": 0x0A0000,
        "mu": mu,
        "eps": 0x100,
        "tll_hold": True,
        "delay_init": 0x18000,
        "coefficients": lowpass_coefficients(),
    }

    # aligned reference alone, from a first run with the RX stream silent
    rx_times = [rx_start + 8 * index for index in range(frames)]
    silent = run(tx, [(cycle, 0, 0) for cycle in rx_times], dict(config, adapt_en=False), taps)
    history = silent.frame_references

    # rx[n] couples the sample that frame n pairs with its error, through a short channel
    channel = [(0.45, -0.30), (-0.20, 0.15), (0.08, 0.05)]
    lag = 4
    noise = 30.0
    rx = []
    for index, cycle in enumerate(rx_times):
        acc_i = generator.gauss(0.0, noise)
        acc_q = generator.gauss(0.0, noise)
        for delay, (gain_i, gain_q) in enumerate(channel):
            position = index - lag - delay
            if position < 0:
                continue
            sample = history[position]
            acc_i += gain_i * sample[0] - gain_q * sample[1]
            acc_q += gain_i * sample[1] + gain_q * sample[0]
        rx.append((cycle, canceller.saturate(int(round(acc_i)), 16), canceller.saturate(int(round(acc_q)), 16)))

    result = run(tx, rx, dict(config, adapt_en=True), taps)
    nlms = result.nlms
    outputs = [(value[1], value[2]) for value in result.rx_out]
    window = frames // 6
    coupled = power_db([(value[1], value[2]) for value in rx[frames - window:]])
    first = power_db(outputs[20:20 + window])
    last = power_db(outputs[-window:])
    noise_db = 10.0 * math.log10(2.0 * noise * noise)
    largest = max(max(abs(value) for value in nlms.weights_i), max(abs(value) for value in nlms.weights_q))
    drop = coupled - last

    print(f"frames {frames}, taps {taps}, MU 0x{config['mu']:04X}, EPS 0x{config['eps']:X}")
    print(f"reference samples {len(silent.references)}, pairs {len(result.pairs)}, "
          f"overruns tx {result.tx_overruns} rx {result.rx_overruns}")
    print(f"rx power {coupled:.1f} dB, residual first {window} frames {first:.1f} dB, "
          f"last {window} frames {last:.1f} dB, noise {noise_db:.1f} dB")
    print(f"residual drop {drop:.1f} dB, largest weight {largest} of {(1 << 19) - 1}, "
          f"saturated accumulates {nlms.saturations}")
    print("weights near the coupling (real, imaginary, 2.18): "
          + ", ".join(f"[{tap}] {nlms.weights_i[tap]} {nlms.weights_q[tap]}" for tap in range(lag - 1, lag + 4)))
    failures = []
    if drop < 20.0:
        failures.append(f"residual drop {drop:.1f} dB is under 20 dB")
    if nlms.saturations:
        failures.append(f"{nlms.saturations} saturated weight accumulates")
    if result.tx_overruns or result.rx_overruns:
        failures.append("overruns in a paced workload")
    failures += overrun_selftest()
    for failure in failures:
        print("FAIL: " + failure)
    print("selftest " + ("failed" if failures else "passed"))
    return not failures


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(0 if selftest() else 1)
    print(__doc__)
