# ----------------------------------------------------------------------------
# test_model.py
# Self-checks of the reference model and the case generator
# ----------------------------------------------------------------------------

import copy
import pathlib
import sys
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import boxelder_model as model
import generate_cases as cases


def expect_failure(check, *arguments):
    # Each check is also run once on a deliberately wrong input, which it must reject
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} accepted a deliberately wrong input")


# ----------------------------------------------------------------------------
# Reference sequence
# ----------------------------------------------------------------------------

FIRST_REFERENCE_BITS = "11111111111000000000110000000111"


def check_reference_bits(bits):
    text = "".join(str(int(bit)) for bit in bits[:len(FIRST_REFERENCE_BITS)])
    assert text == FIRST_REFERENCE_BITS, f"first bits {text}"
    assert np.array_equal(bits[2047:], bits[:-2047]), "period is not 2047"
    assert int(bits[:2047].sum()) == 1024, "a maximal-length period holds 1024 ones"


def test_reference_bits():
    check_reference_bits(model.REFERENCE_BITS)

    wrong = model.REFERENCE_BITS.copy()
    wrong[20] ^= 1
    expect_failure(check_reference_bits, wrong)


# ----------------------------------------------------------------------------
# Carrier tables
# ----------------------------------------------------------------------------

def check_carrier_tables(continual, tps):
    assert len(continual) == 177, f"{len(continual)} continual pilots"
    assert len(tps) == 68, f"{len(tps)} TPS carriers"
    for table in (continual, tps):
        assert list(table) == sorted(set(table)), "table not sorted or not unique"
        assert 0 <= min(table) and max(table) <= model.LAST_CARRIER

    # The 8K tables repeat the 2K tables every 1704 carriers
    assert set(continual) == {k + 1704 * n for k in continual[:45] for n in range(4)}
    assert set(tps) == {k + 1704 * n for k in tps[:17] for n in range(4)}

    # 6048 data carriers in every phase
    for phase in range(4):
        classes = np.full(model.CARRIERS, model.DATA)
        classes[list(tps)] = model.TPS
        classes[list(continual)] = model.CONTINUAL
        classes[np.arange(3 * phase, model.CARRIERS, 12)] = model.SCATTERED
        assert np.count_nonzero(classes == model.DATA) == 6048, f"phase {phase}"


def test_carrier_tables():
    check_carrier_tables(model.CONTINUAL_PILOTS, model.TPS_CARRIERS)
    for phase in range(4):
        assert np.count_nonzero(model.CLASS_TABLE[phase] == model.DATA) == 6048

    wrong = list(model.CONTINUAL_PILOTS)
    wrong[wrong.index(1758)] = 1759
    expect_failure(check_carrier_tables, tuple(wrong), model.TPS_CARRIERS)


# ----------------------------------------------------------------------------
# Decision words
# ----------------------------------------------------------------------------

def check_decision_words(words, codes):
    assert len(words) == model.DECISION_WORDS
    assert np.all((words >> 30) == 0), "bits 31:30 must be zero"
    assert np.array_equal(model.unpack_words(words), codes)
    assert (words[-1] >> 12) == (model.NULL_WORD >> 12), "points 2 to 4 of the last word"


def test_decision_words():
    assert int(model.pack_codes(np.full(model.CARRIERS, model.NULL_CODE))[0]) == model.NULL_WORD

    codes = np.random.default_rng(7).integers(0, 64, model.CARRIERS)
    words = model.pack_codes(codes)
    check_decision_words(words, codes)
    assert int(words[1363] & 0xFFF) == int(codes[6815] | codes[6816] << 6)

    wrong = words.copy()
    wrong[100] |= 1 << 30
    expect_failure(check_decision_words, wrong, codes)


# ----------------------------------------------------------------------------
# Slicer
# ----------------------------------------------------------------------------

def check_slicer(slicer):
    # P = 1024 gives T = 1024 G, so |x| = 2 G lies exactly on the first threshold
    power = np.array([1024])
    gain = model.GAINS[model.QAM64]
    for value, level in ((2 * gain, 3), (2 * gain - 1, 1), (4 * gain, 5), (6 * gain, 7),
                         (-2 * gain, -3), (-6 * gain, -7), (0, 1), (-1, -1)):
        code = int(slicer(np.array([value]), np.array([0]), power, model.QAM64)[0])
        assert code >> 3 == int(model.level_code(level)), f"x = {value} gives code {code:06b}"

    gain = model.GAINS[model.QAM16]
    code = int(slicer(np.array([2 * gain]), np.array([-2 * gain]), power, model.QAM16)[0])
    assert code == 0b001_110, f"16-QAM tie gives {code:06b}"
    code = int(slicer(np.array([-9000]), np.array([5]), power, model.QPSK)[0])
    assert code == 0b111_000, f"QPSK gives {code:06b}"

    corner = int(slicer(np.array([-10 ** 7]), np.array([-10 ** 7]), power, model.QAM64)[0])
    assert corner == model.CORNER_FIX, f"corner gives {corner:06b}"


def test_slicer():
    check_slicer(model.slice_points)

    def strict_slicer(z_re, z_im, power, constellation):
        return model.slice_points(z_re - np.sign(z_re), z_im - np.sign(z_im), power, constellation)

    expect_failure(check_slicer, strict_slicer)


# ----------------------------------------------------------------------------
# Flat channel
# ----------------------------------------------------------------------------

FLAT_GAIN = 1000 + 500j


def flat_symbols(count):
    rng = np.random.default_rng(3)
    fft_re = rng.integers(-1500, 1500, (count, model.CARRIERS))
    fft_im = rng.integers(-1500, 1500, (count, model.CARRIERS))
    pilots = model.CLASS_TABLE[:count] <= model.CONTINUAL
    signs = np.broadcast_to(model.PILOT_SIGNS, fft_re.shape)
    fft_re[pilots] = signs[pilots] * int(FLAT_GAIN.real)
    fft_im[pilots] = signs[pilots] * int(FLAT_GAIN.imag)
    return fft_re, fft_im


def check_flat_channel(results):
    # From the fourth symbol every position holds 3 s(k) Y = 3 FLAT_GAIN
    for result in results[3:]:
        assert np.all(result.h_re == 3 * FLAT_GAIN.real), f"phase {result.phase} real part"
        assert np.all(result.h_im == 3 * FLAT_GAIN.imag), f"phase {result.phase} imaginary part"


def test_flat_channel():
    fft_re, fft_im = flat_symbols(4)
    check_flat_channel(model.run_case(fft_re, fft_im, []))

    wrong = [(0, model.ADDRESS_COEFFS[1] + 4, 340), (0, model.ADDRESS_COMMAND, model.COMMAND_COMMIT)]
    expect_failure(check_flat_channel, model.run_case(fft_re, fft_im, wrong))


# ----------------------------------------------------------------------------
# Canceller
# ----------------------------------------------------------------------------

def check_decisions(case, first_symbol, minimum=0.99):
    agreement = cases.decision_agreement(case, first_symbol)
    print(f"{case['name']}: {100 * agreement:.2f} % of data decisions match from symbol {first_symbol}")
    assert agreement >= minimum, f"only {100 * agreement:.2f} % of the decisions match"


def test_canceller():
    _, seed, writes = cases.case_writes(8)["main"]
    case = cases.build_case("canceller on", 14, writes, seed, 8)
    check_decisions(case, 5)

    control = [data for _, address, data in writes if address == model.ADDRESS_CONTROL][0]
    plain = [(symbol, address, data & ~1 if address == model.ADDRESS_CONTROL else data)
             for symbol, address, data in writes]
    assert control & 1 and not plain[0][2] & 1
    off = dict(case, name="canceller off",
               results=model.run_case(case["fft_re"], case["fft_im"], plain))
    expect_failure(check_decisions, off, 5)


# ----------------------------------------------------------------------------
# Carrier-by-carrier reference
# ----------------------------------------------------------------------------

def scalar_reference(fft_re, fft_im, writes, taps=8):
    # Written out carrier by carrier and apart from the vectorised model
    def rshift(x, s):
        return x if s == 0 else (x + (1 << (s - 1))) >> s

    def saturate(x, bits):
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, x))

    def signed(value, bits):
        value &= (1 << bits) - 1
        return value - (1 << bits) if value >> (bits - 1) else value

    def level(x, threshold, constellation):
        magnitude = 1024 * abs(x)
        if constellation == 0:
            size = 1
        elif constellation == 1:
            size = 3 if magnitude >= 2 * threshold else 1
        else:
            size = 1
            for candidate in (3, 5, 7):
                if magnitude >= (candidate - 1) * threshold:
                    size = candidate
        return -size if x < 0 else size

    bits = []
    register = 0x7FF
    for k in range(6817):
        bits.append(register & 1)
        register = (register >> 1) | ((((register >> 2) ^ register) & 1) << 10)
    continual = set(model.CONTINUAL_PILOTS)
    tps = set(model.TPS_CARRIERS)

    def kind(k, phase):
        if k % 12 == 3 * phase:
            return "pilot"
        if k in continual:
            return "pilot"
        if k in tps:
            return "tps"
        return "data"

    coefficients = [[0] * taps for _ in range(3)]
    coefficients[0][taps // 2 - 1] = 1024
    coefficients[1][taps // 2 - 1:taps // 2 + 1] = [683, 341]
    coefficients[2][taps // 2 - 1:taps // 2 + 1] = [341, 683]
    shadow = {"control": 0x51D4, "taps": [0] * 6, "coefficients": coefficients}
    active = copy.deepcopy(shadow)
    estimate = [[0, 0] for _ in range(2273)]
    words = [0x24924924] * 1364
    since_clear = 0
    phase = None
    previous_gain = 158
    outputs = []

    for symbol in range(len(fft_re)):
        commit = clear = False
        load = None
        for write_symbol, address, data in writes:
            if write_symbol != symbol:
                continue
            if address == 0x00:
                shadow["control"] = data
            elif address == 0x01:
                commit |= bool(data & 1)
                clear |= bool(data & 2)
                load = (data >> 4) & 3 if data & 4 else load
            elif 0x08 <= address <= 0x0D:
                shadow["taps"][address - 0x08] = data & 0xFFF
            elif (address >> 4) in (2, 3, 4) and (address & 0xF) < taps:
                shadow["coefficients"][(address >> 4) - 2][address & 0xF] = data & 0xFFF
        if clear:
            estimate = [[0, 0] for _ in range(2273)]
            words = [0x24924924] * 1364
            since_clear = 0
        if commit:
            active = copy.deepcopy(shadow)
        phase = load if load is not None else (0 if phase is None else (phase + 1) % 4)

        control = active["control"]
        constellation = (control >> 1) & 3
        gain = (724, 324, 158, 158)[constellation]
        shift = 0 if since_clear < 4 else (control >> 3) & 7
        y = [(int(fft_re[symbol][k]), int(fft_im[symbol][k])) for k in range(6817)]

        for p in range(phase, 2273, 4):
            sign = 1 - 2 * bits[3 * p]
            for part in (0, 1):
                delta = 3 * sign * y[3 * p][part] - estimate[p][part]
                estimate[p][part] += delta >> shift

        channel = []
        for k in range(6817):
            m, f = divmod(k, 3)
            sums = [0, 0]
            for t in range(taps):
                position = min(max(m - taps // 2 + 1 + t, 0), 2272)
                for part in (0, 1):
                    sums[part] += signed(active["coefficients"][f][t], 12) * estimate[position][part]
            channel.append((saturate(rshift(sums[0], 10), 15), saturate(rshift(sums[1], 10), 15)))

        tail = []
        for k in range(6817):
            code = (words[k // 5] >> (6 * (k % 5))) & 0x3F
            previous_kind = kind(k, (phase - 1) % 4)
            point = (0, 0)
            if previous_kind == "pilot" and since_clear > 0:
                point = (1365 * (1 - 2 * bits[k]), 0)
            elif previous_kind == "tps" and code != 0b100100:
                point = (-1024 if code & 0x20 else 1024, 0)
            elif previous_kind == "data" and code != 0b100100:
                point = ((2 * signed(code >> 3, 3) + 1) * previous_gain,
                         (2 * signed(code, 3) + 1) * previous_gain)
            h_re, h_im = channel[k]
            tail.append((rshift(h_re * point[0] - h_im * point[1], 10),
                         rshift(h_re * point[1] + h_im * point[0], 10)))

        symbol_out = []
        codes = []
        for k in range(6817):
            r_re = r_im = 0
            if control & 1:
                for index, j in enumerate((-1, 0, 1)):
                    if 0 <= k + j <= 6816:
                        c_re = signed(active["taps"][2 * index], 12)
                        c_im = signed(active["taps"][2 * index + 1], 12)
                        r_re += c_re * tail[k + j][0] - c_im * tail[k + j][1]
                        r_im += c_re * tail[k + j][1] + c_im * tail[k + j][0]
                r_re, r_im = rshift(r_re, 11), rshift(r_im, 11)
            y_re = saturate(4 * y[k][0] - r_re, 16)
            y_im = saturate(4 * y[k][1] - r_im, 16)
            h_re, h_im = channel[k]
            z_re = y_re * h_re + y_im * h_im
            z_im = y_im * h_re - y_re * h_im
            power = h_re * h_re + h_im * h_im
            current_kind = kind(k, phase)
            symbol_out.append((saturate(rshift(z_re, (control >> 6) & 31), 16),
                               saturate(rshift(z_im, (control >> 6) & 31), 16),
                               min(rshift(power, (control >> 11) & 31), 4095),
                               int(current_kind != "data")))
            if current_kind == "data":
                level_re = level(z_re, gain * power, constellation)
                level_im = level(z_im, gain * power, constellation)
                code = (((level_re - 1) // 2 & 7) << 3) | ((level_im - 1) // 2 & 7)
                codes.append(0b100101 if code == 0b100100 else code)
            elif current_kind == "tps":
                codes.append(0 if z_re >= 0 else 0b111000)
            else:
                codes.append(0b100100)

        codes += [0b100100] * 3
        words = [sum(codes[5 * w + i] << (6 * i) for i in range(5)) for w in range(1364)]
        previous_gain = gain
        since_clear += 1
        outputs.append((symbol_out, words))
    return outputs


def check_against_reference(results, reference):
    assert len(results) == len(reference)
    for symbol, (result, (expected, words)) in enumerate(zip(results, reference)):
        actual = np.stack([result.dm_re, result.dm_im, result.dm_csi, result.dm_pilot], axis=1)
        mismatch = np.nonzero(np.any(actual != np.array(expected), axis=1))[0]
        assert len(mismatch) == 0, f"symbol {symbol}: {len(mismatch)} carriers differ, first {mismatch[0]}"
        assert np.array_equal(result.words, words), f"symbol {symbol}: decision words differ"


def test_scalar_reference():
    for name, (symbols, seed, writes) in cases.case_writes(8).items():
        case = cases.build_case(name, symbols, writes, seed, 8)
        reference = scalar_reference(case["fft_re"], case["fft_im"], writes)
        check_against_reference(case["results"], reference)
        print(f"{name}: {symbols} symbols match the carrier-by-carrier reference")

    wrong = copy.deepcopy(case["results"])
    wrong[-1].dm_re[4000] += 1
    expect_failure(check_against_reference, wrong, reference)


# ----------------------------------------------------------------------------
# Null rule of the ECO revision
# ----------------------------------------------------------------------------

def check_null_rule(weak):
    # The threshold of code t is 2^(30 - t), so t = 0 takes every 30-bit P
    for t in range(16):
        bound = 1 << (30 - t)
        assert weak(np.array([bound - 1]), t)[0], f"t = {t}: P = 2^(30 - t) - 1 kept"
        if t > 0:
            assert not weak(np.array([bound]), t)[0], f"t = {t}: P = 2^(30 - t) nulled"
    assert weak(np.array([0]), 15)[0], "P = 0 kept at t = 15"


def test_null_rule():
    check_null_rule(model.weak_carriers)
    expect_failure(check_null_rule, lambda power, t: model.weak_carriers(power + 1, t))

    # Off by default, so the base revision's results are unchanged
    symbols, seed, writes = cases.case_writes(8)["weak"]
    case = cases.build_case("weak", symbols, writes, seed, 8)
    base = model.run_case(case["fft_re"], case["fft_im"], writes + [(0, model.ADDRESS_THRESHOLD, 0)], 8)
    assert not cases.outputs_differ(case["results"], base), "THRESHOLD write changed the base revision"

    # The weak case stays below 2^15, so the reset threshold nulls every data and TPS carrier
    eco = model.run_case(case["fft_re"], case["fft_im"], writes, 8, True)
    assert np.all(eco[1].codes == model.NULL_CODE)
    assert cases.outputs_differ(case["results"], eco), "null rule changed nothing in the weak case"


# ----------------------------------------------------------------------------
# Runner without pytest
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    failures = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception:
                failures += 1
                print(f"FAIL {name}")
                traceback.print_exc()
    sys.exit(1 if failures else 0)
