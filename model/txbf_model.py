# ============================================================================
# txbf_model.py
# Bit-accurate model of the hull-txbf code streams
# ============================================================================

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------
ELEMENTS          = 32
LINES             = 256
WAVE_SAMPLES      = 1024
MAX_LENGTH        = 1024
DELAY_WIDTH       = 16
FINE_WIDTH        = 4
WEIGHT_WIDTH      = 8
CODE_MIN          = -2
CODE_MAX          = 2


def signed(value, width):
    """Two's complement value of the low `width` bits."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def coarse_delay(delay):
    return (delay >> FINE_WIDTH) & 0xFFF


def fine_delay(delay):
    return delay & ((1 << FINE_WIDTH) - 1)


# ----------------------------------------------------------------------------
# Loop arithmetic
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class LoopArithmetic:
    input_shift:  int = 8
    step_shift:   int = 15
    state_width:  int = 20
    a_shifts:     tuple = ((0,), (2, 0), (1, 0), (1,))
    c_shifts:     tuple = (0, 2, 1)
    overflow:     str = "saturate"
    clamp_codes:  bool = True

    @property
    def step(self):
        return 1 << self.step_shift

    @property
    def state_max(self):
        return (1 << (self.state_width - 1)) - 1

    @property
    def state_min(self):
        return -(1 << (self.state_width - 1))

    @property
    def a(self):
        return tuple(sum(1 << s for s in shifts) for shifts in self.a_shifts)

    def limit(self, value):
        if self.overflow == "saturate":
            return min(max(value, self.state_min), self.state_max)
        if self.overflow == "wrap":
            return signed(value, self.state_width)
        raise ValueError(f"unknown overflow mode {self.overflow!r}")

    def quantize(self, q):
        v = (q + (self.step >> 1)) >> self.step_shift
        if self.clamp_codes:
            v = min(max(v, CODE_MIN), CODE_MAX)
        return v


LOOP    = LoopArithmetic()
CLEARED = (0, 0, 0, 0)


def loop_input(product, arithmetic=LOOP):
    return product >> arithmetic.input_shift


def run_loop(u, arithmetic=LOOP, state=CLEARED, trace=None):
    """Codes v[k] for the loop inputs u[k], starting from `state`.

    When `trace` is a list, one record (x, sums, v) per code is appended,
    where x is the state the code was computed from and sums are the
    unsaturated integrator sums that produce the next state.
    """
    a1, a2, a3, a4 = arithmetic.a
    c1, c2, c3 = arithmetic.c_shifts
    x1, x2, x3, x4 = state
    codes = []

    for uk in u:
        v = arithmetic.quantize(x4 + uk)
        e = uk - v * arithmetic.step

        s1 = x1 + a1 * e
        s2 = x2 + (x1 >> c1) + a2 * e
        s3 = x3 + (x2 >> c2) + a3 * e
        s4 = x4 + (x3 >> c3) + a4 * e

        if trace is not None:
            trace.append(((x1, x2, x3, x4), (s1, s2, s3, s4), v))

        x1 = arithmetic.limit(s1)
        x2 = arithmetic.limit(s2)
        x3 = arithmetic.limit(s3)
        x4 = arithmetic.limit(s4)
        codes.append(v)

    return codes


# ----------------------------------------------------------------------------
# Interpolation and weight
# ----------------------------------------------------------------------------
def wave_sample(wave, index, length):
    if index < 0 or index >= length:
        return 0
    return wave[index]


def interpolate(wave, fine, length):
    """y[k] for k = 0..length: the waveform delayed by fine/16 sample."""
    y = []
    for k in range(length + 1):
        current = wave_sample(wave, k, length)
        previous = wave_sample(wave, k - 1, length)
        y.append(current - ((fine * (current - previous)) >> FINE_WIDTH))
    return y


def interpolate_advancing(wave, fine, length):
    """Rejected form that advances the waveform by fine/16 (test use only)."""
    y = []
    for k in range(length + 1):
        current = wave_sample(wave, k, length)
        following = wave_sample(wave, k + 1, length)
        y.append(current + ((fine * (following - current)) >> FINE_WIDTH))
    return y


# ----------------------------------------------------------------------------
# Element and array views
# ----------------------------------------------------------------------------
def element_codes(wave, delay, weight, length, arithmetic=LOOP, interpolator=interpolate,
                  state=CLEARED):
    """Codes k = 0..length of one element, from cleared loop state."""
    if not 1 <= length <= MAX_LENGTH:
        raise ValueError(f"burst length {length} outside 1..{MAX_LENGTH}")
    if not 0 <= weight < (1 << WEIGHT_WIDTH):
        raise ValueError(f"weight {weight} outside 0..255")
    y = interpolator(wave, fine_delay(delay), length)
    u = [loop_input(sample * weight, arithmetic) for sample in y]
    return run_loop(u, arithmetic, state)


def emitted_stream(codes, delay, total):
    """Codes placed on the sample grid: code k leaves at sample D + k."""
    stream = [0] * total
    start = coarse_delay(delay)
    for k, code in enumerate(codes):
        if start + k < total:
            stream[start + k] = code
    return stream


def array_codes(wave, table, shots, arithmetic=LOOP):
    """Code streams of all 32 elements for every shot.

    table[line][element] is (delay, weight); shots is a list of
    (line, length). The result holds, per shot, 32 lists of length + 1 codes.
    """
    result = []
    for line, length in shots:
        result.append([element_codes(wave, delay, weight, length, arithmetic)
                       for delay, weight in table[line]])
    return result
