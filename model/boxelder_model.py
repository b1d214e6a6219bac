# ----------------------------------------------------------------------------
# boxelder_model.py
# Bit-accurate reference model of the channel estimator
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np


# ----------------------------------------------------------------------------
# Symbol geometry and constants
# ----------------------------------------------------------------------------

CARRIERS        = 6817
LAST_CARRIER    = 6816
POSITIONS       = 2273
LAST_POSITION   = 2272
DECISION_WORDS  = 1364
POINTS_PER_WORD = 5

SCATTERED = 0
CONTINUAL = 1
TPS       = 2
DATA      = 3

QPSK   = 0
QAM16  = 1
QAM64  = 2

NULL_CODE  = 0b100_100
CORNER_FIX = 0b100_101
TPS_PLUS   = 0b000_000
TPS_MINUS  = 0b111_000
NULL_WORD  = 0x2492_4924

GAINS           = (724, 324, 158, 158)
PILOT_AMPLITUDE = 1365
TPS_AMPLITUDE   = 1024

ADDRESS_CONTROL   = 0x00
ADDRESS_COMMAND   = 0x01
ADDRESS_THRESHOLD = 0x04
ADDRESS_TAPS      = 0x08
ADDRESS_COEFFS    = (0x20, 0x30, 0x40)

CONTROL_RESET = 0x51D4

# Null threshold t of the ECO revision. P below 2^(30 - t) is weak.
POWER_BITS      = 30
THRESHOLD_RESET = 15

COMMAND_COMMIT     = 0x0001
COMMAND_CLEAR      = 0x0002
COMMAND_LOAD_PHASE = 0x0004

ESTIMATE_BITS = 14
ESTIMATE_MIN  = -(1 << (ESTIMATE_BITS - 1))
ESTIMATE_MAX  = (1 << (ESTIMATE_BITS - 1)) - 1


# ----------------------------------------------------------------------------
# Carrier tables
# ----------------------------------------------------------------------------

# Continual pilot carriers of the 8K mode, from ETSI EN 300 744 "Digital Video
# Broadcasting (DVB); Framing structure, channel coding and modulation for
# digital terrestrial television", section 4.5.3, table 7.
CONTINUAL_PILOTS = (
       0,   48,   54,   87,  141,  156,  192,  201,  255,  279,  282,  333,
     432,  450,  483,  525,  531,  618,  636,  714,  759,  765,  780,  804,
     873,  888,  918,  939,  942,  969,  984, 1050, 1101, 1107, 1110, 1137,
    1140, 1146, 1206, 1269, 1323, 1377, 1491, 1683, 1704, 1752, 1758, 1791,
    1845, 1860, 1896, 1905, 1959, 1983, 1986, 2037, 2136, 2154, 2187, 2229,
    2235, 2322, 2340, 2418, 2463, 2469, 2484, 2508, 2577, 2592, 2622, 2643,
    2646, 2673, 2688, 2754, 2805, 2811, 2814, 2841, 2844, 2850, 2910, 2973,
    3027, 3081, 3195, 3387, 3408, 3456, 3462, 3495, 3549, 3564, 3600, 3609,
    3663, 3687, 3690, 3741, 3840, 3858, 3891, 3933, 3939, 4026, 4044, 4122,
    4167, 4173, 4188, 4212, 4281, 4296, 4326, 4347, 4350, 4377, 4392, 4458,
    4509, 4515, 4518, 4545, 4548, 4554, 4614, 4677, 4731, 4785, 4899, 5091,
    5112, 5160, 5166, 5199, 5253, 5268, 5304, 5313, 5367, 5391, 5394, 5445,
    5544, 5562, 5595, 5637, 5643, 5730, 5748, 5826, 5871, 5877, 5892, 5916,
    5985, 6000, 6030, 6051, 6054, 6081, 6096, 6162, 6213, 6219, 6222, 6249,
    6252, 6258, 6318, 6381, 6435, 6489, 6603, 6795, 6816,
)

# TPS carriers of the 8K mode, from the same standard, section 4.6, table 8.
TPS_CARRIERS = (
      34,   50,  209,  346,  413,  569,  595,  688,  790,  901, 1073, 1219,
    1262, 1286, 1469, 1594, 1687, 1738, 1754, 1913, 2050, 2117, 2273, 2299,
    2392, 2494, 2605, 2777, 2923, 2966, 2990, 3173, 3298, 3391, 3442, 3458,
    3617, 3754, 3821, 3977, 4003, 4096, 4198, 4309, 4481, 4627, 4670, 4694,
    4877, 5002, 5095, 5146, 5162, 5321, 5458, 5525, 5681, 5707, 5800, 5902,
    6013, 6185, 6331, 6374, 6398, 6581, 6706, 6799,
)


def reference_bits(count=CARRIERS):
    # Generator x^11 + x^2 + 1, section 4.5.2 of the standard
    bits = np.zeros(count, dtype=np.int64)
    register = 0x7FF
    for k in range(count):
        bits[k] = register & 1
        feedback = ((register >> 2) ^ register) & 1
        register = (register >> 1) | (feedback << 10)
    return bits


def carrier_classes(phase):
    classes = np.full(CARRIERS, DATA, dtype=np.int64)
    classes[list(TPS_CARRIERS)] = TPS
    classes[list(CONTINUAL_PILOTS)] = CONTINUAL
    classes[np.arange(3 * (phase % 4), CARRIERS, 12)] = SCATTERED
    return classes


REFERENCE_BITS = reference_bits()
PILOT_SIGNS = 1 - 2 * REFERENCE_BITS
CLASS_TABLE = np.stack([carrier_classes(phase) for phase in range(4)])


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def rshift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def saturate_unsigned(value, bits):
    return np.clip(value, 0, (1 << bits) - 1)


def sign_extend(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


# ----------------------------------------------------------------------------
# Point codes and decision words
# ----------------------------------------------------------------------------

def pack_codes(codes):
    padded = np.full(DECISION_WORDS * POINTS_PER_WORD, NULL_CODE, dtype=np.int64)
    padded[:CARRIERS] = codes
    points = padded.reshape(DECISION_WORDS, POINTS_PER_WORD)
    shifts = 6 * np.arange(POINTS_PER_WORD, dtype=np.int64)
    return np.bitwise_or.reduce(points << shifts, axis=1)


def unpack_words(words):
    shifts = 6 * np.arange(POINTS_PER_WORD, dtype=np.int64)
    points = (np.asarray(words, dtype=np.int64)[:, None] >> shifts) & 0x3F
    return points.reshape(-1)[:CARRIERS]


def level_code(level):
    return (np.asarray(level, dtype=np.int64) - 1) // 2 & 0x7


def slice_axis(value, threshold, constellation):
    magnitude = 1024 * np.abs(value)
    level = np.ones_like(magnitude)
    if constellation == QAM16:
        level = np.where(magnitude >= 2 * threshold, 3, 1)
    elif constellation != QPSK:
        level = np.where(magnitude >= 2 * threshold, 3, level)
        level = np.where(magnitude >= 4 * threshold, 5, level)
        level = np.where(magnitude >= 6 * threshold, 7, level)
    return np.where(value < 0, -level, level)


def slice_points(z_re, z_im, power, constellation):
    threshold = GAINS[constellation] * power
    level_re = slice_axis(z_re, threshold, constellation)
    level_im = slice_axis(z_im, threshold, constellation)
    codes = (level_code(level_re) << 3) | level_code(level_im)

    # Corner (-7, -7) would read as the null point, so it is stored as (-7, -5)
    return np.where(codes == NULL_CODE, CORNER_FIX, codes)


def weak_carriers(power, thresholds):
    # Full scale of P is 2^30, so P < 2^(30 - t) when its top t bits are zero
    return (np.asarray(power, dtype=np.int64) >> (POWER_BITS - np.asarray(thresholds))) == 0


def carrier_thresholds(threshold, changes):
    thresholds = np.full(CARRIERS, threshold, dtype=np.int64)
    for carrier, value in sorted(changes):
        thresholds[carrier:] = value & 0xF
    return thresholds


def rebuild_points(codes, classes, gain, previous_exists):
    v_re = sign_extend(codes >> 3, 3)
    v_im = sign_extend(codes, 3)
    null = codes == NULL_CODE
    d_re = np.zeros(CARRIERS, dtype=np.int64)
    d_im = np.zeros(CARRIERS, dtype=np.int64)

    # Pilots from the reference sequence
    pilot = (classes == SCATTERED) | (classes == CONTINUAL)
    if previous_exists:
        d_re[pilot] = PILOT_AMPLITUDE * PILOT_SIGNS[pilot]

    # TPS from the stored sign
    tps = (classes == TPS) & ~null
    d_re[tps] = np.where(codes[tps] & 0x20, -TPS_AMPLITUDE, TPS_AMPLITUDE)

    # Data points
    data = (classes == DATA) & ~null
    d_re[data] = (2 * v_re[data] + 1) * gain
    d_im[data] = (2 * v_im[data] + 1) * gain
    return d_re, d_im


# ----------------------------------------------------------------------------
# Register set
# ----------------------------------------------------------------------------

def default_coefficients(taps):
    coefficients = np.zeros((3, taps), dtype=np.int64)
    centre = taps // 2 - 1
    coefficients[0, centre] = 1024
    coefficients[1, centre] = 683
    coefficients[1, centre + 1] = 341
    coefficients[2, centre] = 341
    coefficients[2, centre + 1] = 683
    return coefficients


@dataclass
class Settings:
    control: int
    taps: np.ndarray
    coefficients: np.ndarray

    @classmethod
    def reset(cls, taps):
        return cls(CONTROL_RESET, np.zeros(6, dtype=np.int64), default_coefficients(taps))

    def copy(self):
        return Settings(self.control, self.taps.copy(), self.coefficients.copy())

    @property
    def cancel_enable(self):
        return self.control & 1

    @property
    def constellation(self):
        return (self.control >> 1) & 0x3

    @property
    def filter_shift(self):
        return (self.control >> 3) & 0x7

    @property
    def output_shift(self):
        return (self.control >> 6) & 0x1F

    @property
    def csi_shift(self):
        return (self.control >> 11) & 0x1F

    def canceller_taps(self):
        values = sign_extend(self.taps, 12)
        return values[0::2], values[1::2]

    def interpolator_coefficients(self):
        return sign_extend(self.coefficients, 12)


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

@dataclass
class SymbolResult:
    phase: int
    dm_re: np.ndarray
    dm_im: np.ndarray
    dm_csi: np.ndarray
    dm_pilot: np.ndarray
    h_re: np.ndarray
    h_im: np.ndarray
    r_re: np.ndarray
    r_im: np.ndarray
    codes: np.ndarray
    words: np.ndarray


class BoxelderModel:
    """Channel estimator state after reset, fed one symbol at a time."""

    def __init__(self, taps=8, null_rule=False):
        if taps not in (6, 8, 10):
            raise ValueError(f"TAPS must be 6, 8 or 10, not {taps}")
        self.tap_count = taps
        self.null_rule = null_rule
        self.threshold = THRESHOLD_RESET
        self.shadow = Settings.reset(taps)
        self.active = self.shadow.copy()
        self.commit_pending = False
        self.clear_pending = False
        self.load_phase_pending = False
        self.loaded_phase = 0
        self.phase = None
        self.previous_gain = GAINS[self.active.constellation]
        self.clear()

    def clear(self):
        self.est_re = np.zeros(POSITIONS, dtype=np.int64)
        self.est_im = np.zeros(POSITIONS, dtype=np.int64)
        self.decision_words = np.full(DECISION_WORDS, NULL_WORD, dtype=np.int64)
        self.symbols_since_clear = 0

    def write(self, address, data):
        data &= 0xFFFF
        if address == ADDRESS_CONTROL:
            self.shadow.control = data
        elif address == ADDRESS_COMMAND:
            if data & COMMAND_COMMIT:
                self.commit_pending = True
            if data & COMMAND_CLEAR:
                self.clear_pending = True
            if data & COMMAND_LOAD_PHASE:
                self.load_phase_pending = True
                self.loaded_phase = (data >> 4) & 0x3
        elif address == ADDRESS_THRESHOLD and self.null_rule:
            self.threshold = data & 0xF
        elif ADDRESS_TAPS <= address < ADDRESS_TAPS + 6:
            self.shadow.taps[address - ADDRESS_TAPS] = data & 0xFFF
        else:
            for phase, base in enumerate(ADDRESS_COEFFS):
                if base <= address < base + self.tap_count:
                    self.shadow.coefficients[phase, address - base] = data & 0xFFF

    def start_symbol(self):
        if self.clear_pending:
            self.clear()
            self.clear_pending = False
        if self.commit_pending:
            self.active = self.shadow.copy()
            self.commit_pending = False
        if self.load_phase_pending:
            self.phase = self.loaded_phase
            self.load_phase_pending = False
        elif self.phase is None:
            self.phase = 0
        else:
            self.phase = (self.phase + 1) % 4
        return self.phase

    def run_symbol(self, fft_re, fft_im, threshold_changes=()):
        """threshold_changes: (carrier, t) pairs, each t deciding from that carrier on."""
        if threshold_changes and not self.null_rule:
            raise ValueError("threshold writes need the ECO revision's null rule")
        fft_re = np.asarray(fft_re, dtype=np.int64)
        fft_im = np.asarray(fft_im, dtype=np.int64)
        if fft_re.shape != (CARRIERS,) or fft_im.shape != (CARRIERS,):
            raise ValueError("a symbol has 6817 carriers")
        for part in (fft_re, fft_im):
            if part.min() < -2048 or part.max() > 2047:
                raise ValueError("carriers are 12-bit two's complement")

        phase = self.start_symbol()
        settings = self.active
        classes = CLASS_TABLE[phase]

        # Pilot estimate and time filter
        positions = np.arange(POSITIONS)
        updated = positions[positions % 4 == phase]
        pilot_carriers = 3 * updated
        e_re = 3 * PILOT_SIGNS[pilot_carriers] * fft_re[pilot_carriers]
        e_im = 3 * PILOT_SIGNS[pilot_carriers] * fft_im[pilot_carriers]
        shift = 0 if self.symbols_since_clear < 4 else settings.filter_shift
        self.est_re[updated] += (e_re - self.est_re[updated]) >> shift
        self.est_im[updated] += (e_im - self.est_im[updated]) >> shift
        for estimate in (self.est_re, self.est_im):
            assert estimate.min() >= ESTIMATE_MIN and estimate.max() <= ESTIMATE_MAX

        # Frequency interpolation
        carriers = np.arange(CARRIERS)
        grid = carriers // 3
        offsets = np.arange(self.tap_count) - self.tap_count // 2 + 1
        window = np.clip(grid[:, None] + offsets[None, :], 0, LAST_POSITION)
        weights = settings.interpolator_coefficients()[carriers % 3]
        h_re = saturate(rshift((weights * self.est_re[window]).sum(axis=1), 10), 15)
        h_im = saturate(rshift((weights * self.est_im[window]).sum(axis=1), 10), 15)

        # Rebuild of the previous symbol
        previous_codes = unpack_words(self.decision_words)
        previous_classes = CLASS_TABLE[(phase - 1) % 4]
        d_re, d_im = rebuild_points(previous_codes, previous_classes,
                                    self.previous_gain, self.symbols_since_clear > 0)
        b_re = rshift(h_re * d_re - h_im * d_im, 10)
        b_im = rshift(h_re * d_im + h_im * d_re, 10)

        # Canceller
        c_re, c_im = settings.canceller_taps()
        sum_re = np.zeros(CARRIERS, dtype=np.int64)
        sum_im = np.zeros(CARRIERS, dtype=np.int64)
        for index, offset in enumerate((-1, 0, 1)):
            shifted_re = np.zeros(CARRIERS, dtype=np.int64)
            shifted_im = np.zeros(CARRIERS, dtype=np.int64)
            source = slice(max(offset, 0), CARRIERS + min(offset, 0))
            target = slice(max(-offset, 0), CARRIERS + min(-offset, 0))
            shifted_re[target] = b_re[source]
            shifted_im[target] = b_im[source]
            sum_re += c_re[index] * shifted_re - c_im[index] * shifted_im
            sum_im += c_re[index] * shifted_im + c_im[index] * shifted_re
        if settings.cancel_enable:
            r_re = rshift(sum_re, 11)
            r_im = rshift(sum_im, 11)
        else:
            r_re = np.zeros(CARRIERS, dtype=np.int64)
            r_im = np.zeros(CARRIERS, dtype=np.int64)
        y_re = saturate(4 * fft_re - r_re, 16)
        y_im = saturate(4 * fft_im - r_im, 16)

        # Equalizer and outputs
        z_re = y_re * h_re + y_im * h_im
        z_im = y_im * h_re - y_re * h_im
        power = h_re * h_re + h_im * h_im
        dm_re = saturate(rshift(z_re, settings.output_shift), 16)
        dm_im = saturate(rshift(z_im, settings.output_shift), 16)
        dm_csi = saturate_unsigned(rshift(power, settings.csi_shift), 12)

        # Slicer
        codes = np.full(CARRIERS, NULL_CODE, dtype=np.int64)
        data = classes == DATA
        codes[data] = slice_points(z_re[data], z_im[data], power[data], settings.constellation)
        tps = classes == TPS
        codes[tps] = np.where(z_re[tps] >= 0, TPS_PLUS, TPS_MINUS)
        if self.null_rule:
            thresholds = carrier_thresholds(self.threshold, threshold_changes)
            codes[weak_carriers(power, thresholds)] = NULL_CODE
            self.threshold = int(thresholds[-1])
        words = pack_codes(codes)

        self.decision_words = words
        self.previous_gain = GAINS[settings.constellation]
        self.symbols_since_clear += 1

        return SymbolResult(phase, dm_re, dm_im, dm_csi, (classes != DATA).astype(np.int64),
                            h_re, h_im, r_re, r_im, codes, words)


def run_case(fft_re, fft_im, writes, taps=8, null_rule=False, threshold_writes=()):
    """Run symbols (arrays of shape symbols x 6817) with (symbol, address, data) writes.

    With null_rule, threshold_writes are (symbol, carrier, t): t decides that
    symbol's carriers from that carrier on.
    """
    model = BoxelderModel(taps, null_rule)
    results = []
    for symbol in range(len(fft_re)):
        for write_symbol, address, data in writes:
            if write_symbol == symbol:
                model.write(address, data)
        changes = [(carrier, value) for write_symbol, carrier, value in threshold_writes
                   if write_symbol == symbol]
        results.append(model.run_symbol(fft_re[symbol], fft_im[symbol], changes))
    return results
