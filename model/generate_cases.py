#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate_cases.py
# Stimulus and expected outputs for tests/cases
# ----------------------------------------------------------------------------

import argparse
import re
import pathlib
import sys

import numpy as np

import boxelder_model as model


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

# Data levels and normalisation, ETSI EN 300 744 "Digital Video Broadcasting
# (DVB); Framing structure, channel coding and modulation for digital
# terrestrial television", section 4.3.5 (non-hierarchical mapping).
LEVELS = {
    model.QPSK:  np.array([-1, 1]),
    model.QAM16: np.array([-3, -1, 1, 3]),
    model.QAM64: np.array([-7, -5, -3, -1, 1, 3, 5, 7]),
}
NORMALISATION = {model.QPSK: np.sqrt(2), model.QAM16: np.sqrt(10), model.QAM64: np.sqrt(42)}
PILOT_BOOST = 4 / 3

FFT_SIZE = 8192
CENTRE_CARRIER = 3408


def mapped_constellation(constellation):
    return model.QAM64 if constellation == 3 else constellation


def schedule(symbols, writes, taps):
    # Phase and active constellation of each symbol, as the block will see them
    block = model.BoxelderModel(taps)
    phases = []
    constellations = []
    for symbol in range(symbols):
        for write_symbol, address, data in writes:
            if write_symbol == symbol:
                block.write(address, data)
        phases.append(block.start_symbol())
        constellations.append(mapped_constellation(block.active.constellation))
    return phases, constellations


def transmit(rng, phases, constellations):
    """Carriers of a symbol before the case and of every symbol of the case."""
    phases = [(phases[0] - 1) % 4] + list(phases)
    constellations = [constellations[0]] + list(constellations)
    carriers = np.zeros((len(phases), model.CARRIERS), dtype=complex)
    levels = np.zeros((len(phases), model.CARRIERS, 2), dtype=np.int64)
    tps_value = model.PILOT_SIGNS[list(model.TPS_CARRIERS)].astype(float)

    for symbol, (phase, constellation) in enumerate(zip(phases, constellations)):
        classes = model.CLASS_TABLE[phase]

        # Data points
        data = classes == model.DATA
        choice = rng.integers(0, len(LEVELS[constellation]), size=(model.CARRIERS, 2))
        levels[symbol] = LEVELS[constellation][choice]
        carriers[symbol, data] = (levels[symbol, data, 0] + 1j * levels[symbol, data, 1]) \
            / NORMALISATION[constellation]

        # TPS, differential from the reference sequence
        if symbol > 0:
            tps_value = tps_value * (1 - 2 * rng.integers(0, 2))
        carriers[symbol, list(model.TPS_CARRIERS)] = tps_value

        # Pilots
        pilot = (classes == model.SCATTERED) | (classes == model.CONTINUAL)
        carriers[symbol, pilot] = PILOT_BOOST * model.PILOT_SIGNS[pilot]

    return carriers, levels[1:]


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

# Echoes as (gain, delay in samples); the last lies beyond a 1/32 guard
# interval of 256 samples.
ECHOES = (
    (1.00,                     0),
    (0.30 * np.exp(1.1j),     25),
    (0.20 * np.exp(-2.0j),    90),
    (0.30 * np.exp(0.5j),    330),
)

# Interference kernel that the late echo leaves from the previous symbol
KERNEL = np.array([0.035 - 0.022j, 0.105 + 0.040j, -0.026 + 0.038j])

SNR_DB = 35.0
INPUT_PEAK = 0.92 * 2047
CSI_PEAK = 0.7 * 4095

# Input level of a case against the others, for a weak channel whose low
# bits of P reach dm_csi at a CSI shift of 0 to 2
INPUT_LEVEL = {"weak": 1 / 32}


def channel_response(echoes=ECHOES):
    k = np.arange(model.CARRIERS) - CENTRE_CARRIER
    response = sum(gain * np.exp(-2j * np.pi * k * delay / FFT_SIZE) for gain, delay in echoes)
    return response / np.sqrt(np.mean(np.abs(response) ** 2))


def scaling(response):
    # Input scale and shifts, with the scale backed off so that the strongest
    # carrier's CSI lands near CSI_PEAK rather than just under a power of two
    peak_gain = np.abs(response).max() ** 2
    scale = INPUT_PEAK / (PILOT_BOOST * np.sqrt(peak_gain))
    csi_shift = int(np.floor(np.log2(16 * scale ** 2 * peak_gain / CSI_PEAK)))
    scale = np.sqrt(CSI_PEAK * 2 ** csi_shift / (16 * peak_gain))
    peak_output = 1.1 * PILOT_BOOST * 16 * scale ** 2 * peak_gain
    output_shift = int(np.ceil(np.log2(peak_output / 32767)))
    return scale, output_shift, csi_shift


def receive(rng, carriers, response, kernel, scale):
    symbols = len(carriers) - 1
    received = np.zeros((symbols, model.CARRIERS), dtype=complex)
    noise_sigma = np.sqrt(10 ** (-SNR_DB / 10) / 2)
    for symbol in range(symbols):
        previous = response * carriers[symbol]
        received[symbol] = response * carriers[symbol + 1]
        received[symbol, 1:] += kernel[0] * previous[:-1]
        received[symbol] += kernel[1] * previous
        received[symbol, :-1] += kernel[2] * previous[1:]
        received[symbol] += noise_sigma * (rng.standard_normal(model.CARRIERS)
                                           + 1j * rng.standard_normal(model.CARRIERS))
    fft_re = np.clip(np.rint(scale * received.real), -2048, 2047).astype(np.int64)
    fft_im = np.clip(np.rint(scale * received.imag), -2048, 2047).astype(np.int64)
    return fft_re, fft_im


def quantised_taps(kernel):
    values = np.clip(np.rint(np.stack([kernel.real, kernel.imag], axis=1) * 2048), -2048, 2047)
    return [int(value) & 0xFFF for value in values.reshape(-1).astype(np.int64)]


# ----------------------------------------------------------------------------
# Register writes
# ----------------------------------------------------------------------------

def control_word(cancel, constellation, filter_shift, output_shift, csi_shift):
    return cancel | constellation << 1 | filter_shift << 3 | output_shift << 6 | csi_shift << 11


def tap_writes(symbol, taps):
    return [(symbol, model.ADDRESS_TAPS + index, value) for index, value in enumerate(taps)]


def offset_taps(taps, step):
    # Kernel taps moved by -1 to +2 LSB, so that over four steps every tap
    # takes all four values of its two low bits
    return [(value + (step + index) % 4 - 1) & 0xFFF for index, value in enumerate(taps)]


def coefficient_writes(symbol, phase, coefficients):
    base = model.ADDRESS_COEFFS[phase]
    return [(symbol, base + t, int(value) & 0xFFF) for t, value in enumerate(coefficients[phase])]


def lowpass_coefficients(taps, cutoff=0.5):
    # Windowed sinc over the pilot position grid, each phase summing to 1.0
    coefficients = np.zeros((3, taps), dtype=np.int64)
    for phase in range(3):
        distance = np.arange(taps) - (taps // 2 - 1) - phase / 3
        window = np.cos(np.pi * distance / (taps + 1)) ** 2
        ideal = cutoff * np.sinc(cutoff * distance) * window
        values = np.rint(1024 * ideal / ideal.sum()).astype(np.int64)
        values[np.argmax(values)] += 1024 - values.sum()
        coefficients[phase] = values
    return coefficients


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def build_case(name, symbols, writes, seed, taps, echoes=ECHOES, threshold_writes=None):
    phases, constellations = schedule(symbols, writes, taps)
    rng = np.random.default_rng(seed)
    carriers, levels = transmit(rng, phases, constellations)
    response = channel_response(echoes)
    scale = scaling(response)[0] * INPUT_LEVEL.get(name, 1.0)
    fft_re, fft_im = receive(rng, carriers, response, KERNEL, scale)
    null_rule = threshold_writes is not None
    results = model.run_case(fft_re, fft_im, writes, taps, null_rule, threshold_writes or ())
    if [result.phase for result in results] != phases:
        raise RuntimeError(f"{name}: model phases differ from the schedule")
    return {
        "name": name,
        "fft_re": fft_re,
        "fft_im": fft_im,
        "writes": writes,
        "results": results,
        "levels": levels,
        "constellations": constellations,
        "threshold_writes": threshold_writes,
        "taps": taps,
    }


def case_writes(taps):
    _, output_shift, csi_shift = scaling(channel_response())
    kernel_taps = quantised_taps(KERNEL)
    commit = (model.ADDRESS_COMMAND, model.COMMAND_COMMIT)
    cases = {}

    # main
    cases["main"] = (42, 1, [
        (0, model.ADDRESS_CONTROL, control_word(1, model.QAM64, 2, output_shift, csi_shift)),
        *tap_writes(0, kernel_taps),
        (0, *commit),
    ])

    # settings
    lowpass = lowpass_coefficients(taps)
    half_taps = quantised_taps(KERNEL * 0.5)
    cases["settings"] = (6, 2, [
        (0, model.ADDRESS_CONTROL, control_word(1, model.QAM16, 1, output_shift, csi_shift)),
        *tap_writes(0, kernel_taps),
        (0, *commit),
        (2, model.ADDRESS_TAPS + 2, half_taps[2]),
        (2, model.ADDRESS_TAPS + 3, half_taps[3]),
        *coefficient_writes(2, 0, lowpass),
        *coefficient_writes(2, 1, lowpass),
        (2, model.ADDRESS_COEFFS[0] + taps, 0x155),
        *coefficient_writes(3, 2, lowpass),
        (3, model.ADDRESS_CONTROL, control_word(1, model.QAM16, 3, output_shift, csi_shift)),
        (3, *commit),
        (4, model.ADDRESS_COMMAND, model.COMMAND_LOAD_PHASE | 2 << 4),
        (4, model.ADDRESS_CONTROL, control_word(1, model.QAM16, 3, output_shift, csi_shift - 1)),
        (4, model.ADDRESS_COMMAND, model.COMMAND_COMMIT | 1 << 4),
    ])

    # saturate
    cases["saturate"] = (5, 3, [
        (0, model.ADDRESS_CONTROL,
         control_word(1, model.QAM64, 2, output_shift - 2, csi_shift - 1)),
        *tap_writes(0, kernel_taps),
        (0, *commit),
    ])

    # constellations
    sequence = [(0, model.QPSK), (4, model.QAM16), (6, model.QAM64), (8, model.QPSK), (9, 3)]
    writes = []
    for step, (symbol, constellation) in enumerate(sequence):
        writes += [
            *tap_writes(symbol, offset_taps(kernel_taps, step)),
            (symbol, model.ADDRESS_CONTROL,
             control_word(1, constellation, 2, output_shift, csi_shift)),
            (symbol, *commit),
        ]
    cases["constellations"] = (10, 4, writes)

    # clear
    cases["clear"] = (10, 5, [
        (0, model.ADDRESS_CONTROL, control_word(1, model.QAM64, 3, output_shift, csi_shift)),
        *tap_writes(0, kernel_taps),
        (0, *commit),
        (4, model.ADDRESS_COMMAND, model.COMMAND_CLEAR),
    ])

    # weak, then clears that race a start (RACED_CLEARS)
    weak_output_shift = max(output_shift - 10, 0)
    clear = (model.ADDRESS_COMMAND, model.COMMAND_CLEAR)
    cases["weak"] = (9, 6, [
        (0, model.ADDRESS_CONTROL, control_word(1, model.QAM16, 2, weak_output_shift, 0)),
        *tap_writes(0, offset_taps(kernel_taps, 2)),
        (0, *commit),
        (2, model.ADDRESS_CONTROL, control_word(1, model.QAM16, 2, weak_output_shift, 2)),
        (2, *commit),
        (3, model.ADDRESS_COMMAND, model.COMMAND_CLEAR | model.COMMAND_LOAD_PHASE),
        (4, *clear),
        (5, *clear),
        (6, *clear),
        (7, *clear),
        (8, *clear),
    ])

    # starts
    load_zero = (model.ADDRESS_COMMAND, model.COMMAND_LOAD_PHASE)
    cases["starts"] = (9, 7, [
        (0, model.ADDRESS_COMMAND, model.COMMAND_LOAD_PHASE | 1 << 4),
        (0, model.ADDRESS_CONTROL, control_word(1, model.QAM64, 3, output_shift, csi_shift)),
        *tap_writes(0, kernel_taps),
        (0, *commit),
        (2, model.ADDRESS_CONTROL, control_word(1, model.QAM64, 3, 2, csi_shift)),
        (2, *commit),
        (3, model.ADDRESS_CONTROL, control_word(1, model.QAM64, 3, output_shift + 1, csi_shift)),
        (3, *commit),
        *[(symbol, *load_zero) for symbol in range(4, 8)],
        (8, model.ADDRESS_COMMAND, model.COMMAND_LOAD_PHASE | 3 << 4),
    ])
    return cases


# Starts that the bench holds in the input buffer with an output stall while
# it makes the writes of the next symbol
HELD_STARTS = {"starts": (1, 2, 7)}


# The writes made while a start is held must change that symbol's outputs
# when they are made one symbol earlier, so that a block that applied them to
# the held symbol fails.
def held_start_faults(case):
    faults = []
    for symbol in HELD_STARTS.get(case["name"], ()):
        early = [(symbol if write_symbol == symbol + 1 else write_symbol, address, data)
                 for write_symbol, address, data in case["writes"]]
        results = model.run_case(case["fft_re"][:symbol + 1], case["fft_im"][:symbol + 1], early,
                                 case["taps"])
        if not outputs_differ(case["results"][symbol:symbol + 1], results[symbol:]):
            faults.append(f"the writes made while the start of symbol {symbol} is held "
                          "read the same one symbol earlier")
    return faults


# Clears that the bench writes while no burst is in progress, with the start
# of that symbol offered about when the write takes effect. A start taken
# before the clear begins runs with the estimates from before it, and the
# clear follows its burst. expected_race.hex holds those outputs of each
# raced symbol, from the same writes without that symbol's clear. The clear
# of the next symbol makes the rest of the case the same either way.
RACED_CLEARS = {"weak": (4, 6, 8)}


def raced_results(case):
    results = []
    for symbol in RACED_CLEARS.get(case["name"], ()):
        writes = [write for write in case["writes"]
                  if not (write[0] == symbol and write[1] == model.ADDRESS_COMMAND)]
        results += model.run_case(case["fft_re"][:symbol + 1], case["fft_im"][:symbol + 1], writes,
                                  case["taps"])[symbol:]
    return results


# ----------------------------------------------------------------------------
# ECO revision cases
# ----------------------------------------------------------------------------

# Base cases that the ECO revision's bench plays again, with the symbols it
# plays. Only their expected outputs change.
ECO_REPLAYS = {"main": 10, "settings": 6, "clear": 10}

# A second path of nearly the direct path's gain, 40 samples late, cancels
# it every 205 carriers. Its phase puts one notch on TPS carrier 2299.
NOTCH_CARRIER = 2299
NOTCH_DELAY   = 40
NOTCH_GAIN    = 0.99


def notch_echoes():
    phase = np.pi + 2 * np.pi * (NOTCH_CARRIER - CENTRE_CARRIER) * NOTCH_DELAY / FFT_SIZE
    return ((1.00, 0), (NOTCH_GAIN * np.exp(1j * phase), NOTCH_DELAY), ECHOES[-1])


def eco_case_writes(taps):
    _, output_shift, csi_shift = scaling(channel_response(notch_echoes()))

    def setup(constellation, step, csi=csi_shift):
        return [
            (0, model.ADDRESS_CONTROL, control_word(1, constellation, 2, output_shift, csi)),
            *tap_writes(0, offset_taps(quantised_taps(KERNEL), step)),
            (0, model.ADDRESS_COMMAND, model.COMMAND_COMMIT),
        ]

    # Thresholds are (symbol, carrier, data). Carrier 0 is written while the
    # pipeline is drained before the symbol, any other carrier while an
    # output stall holds it at the slicer.
    # The stall cases decide QPSK and 16-QAM with moved taps, so that the
    # rebuild of every constellation meets the null rule. CSI shift 0 in
    # threshold_start shows the low bits of P at the notch bottoms.
    # notch gives symbols 5 to 7 phase 0 and plays them back to back, so
    # that the ECO bench also takes write-backs one advance apart, and
    # symbols 7 and 8 read what they wrote.
    repeat_phase = [(symbol, model.ADDRESS_COMMAND, model.COMMAND_LOAD_PHASE) for symbol in (5, 6, 7)]
    return {
        "notch":           (9, 11, setup(model.QAM64, 1) + repeat_phase,
                            [(1, 0, 12), (2, 0, 0), (3, 0, 15), (4, 0, 0xFFF7), (5, 0, 10)]),
        "tps_null":        (3, 12, setup(model.QAM64, 1), [(1, 0, 8)]),
        "threshold_stall": (3, 13, setup(model.QPSK, 2), [(1, 0, 9), (1, 1526, 0), (1, 5017, 12)]),
        "threshold_start": (3, 14, setup(model.QAM16, 3, 0), [(1, 2, 0)]),
    }


def outputs_differ(first, second):
    return any(np.any(a.dm_re != b.dm_re) or np.any(a.dm_im != b.dm_im) or np.any(a.dm_csi != b.dm_csi)
               for a, b in zip(first, second))


def replay(case, threshold_writes, symbols):
    return model.run_case(case["fft_re"][:symbols], case["fft_im"][:symbols], case["writes"],
                          case["taps"], True, threshold_writes)


def tps_kept(case, symbol):
    # The same thresholds, with the TPS carriers of one symbol decided at 15
    changes = []
    current = model.THRESHOLD_RESET
    for write_symbol, carrier, data in case["threshold_writes"]:
        if write_symbol < symbol:
            current = data & 0xF
    tps = model.CLASS_TABLE[case["results"][symbol].phase] == model.TPS
    for carrier in np.flatnonzero(tps):
        changes += [(symbol, int(carrier), 15), (symbol, int(carrier) + 1, current)]
    return [write for write in case["threshold_writes"] if write[0] != symbol] + changes


# Each threshold write must change the outputs against leaving it out, and a
# write during a stall also against the carriers on either side of its own.
def eco_sensitivity(case):
    faults = []
    writes = case["threshold_writes"]
    for index, (symbol, carrier, data) in enumerate(writes):
        symbols = symbol + 2
        if symbols > len(case["results"]):
            faults.append(f"write {index} has no later symbol that shows it")
            continue
        actual = case["results"][:symbols]
        others = {"left out": writes[:index] + writes[index + 1:]}
        if carrier != 0:
            for other in (carrier - 1, carrier + 1):
                others[f"at carrier {other}"] = writes[:index] + [(symbol, other, data)] + writes[index + 1:]
        for label, changed in others.items():
            if not outputs_differ(actual, replay(case, changed, symbols)):
                faults.append(f"write {index} {(symbol, carrier, data)} reads the same {label}")
    return faults


def null_counts(case):
    counts = []
    for result in case["results"]:
        classes = model.CLASS_TABLE[result.phase]
        null = result.codes == model.NULL_CODE
        counts.append((int(np.count_nonzero(null & (classes == model.DATA))),
                       int(np.count_nonzero(null & (classes == model.TPS)))))
    return counts


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def transmitted_codes(levels):
    codes = (model.level_code(levels[..., 0]) << 3) | model.level_code(levels[..., 1])
    return np.where(codes == model.NULL_CODE, model.CORNER_FIX, codes)


def decision_agreement(case, first_symbol):
    matched = 0
    total = 0
    expected = transmitted_codes(case["levels"])
    for symbol in range(first_symbol, len(case["results"])):
        result = case["results"][symbol]
        data = model.CLASS_TABLE[result.phase] == model.DATA
        stored = model.unpack_words(result.words)
        matched += int(np.count_nonzero(stored[data] == expected[symbol, data]))
        total += int(np.count_nonzero(data))
    return matched / total


def saturation_counts(case):
    dm = np.concatenate([np.concatenate([r.dm_re, r.dm_im]) for r in case["results"]])
    csi = np.concatenate([r.dm_csi for r in case["results"]])
    clipped = np.concatenate([case["fft_re"].ravel(), case["fft_im"].ravel()])
    return {
        "input clipped": int(np.count_nonzero((clipped == -2048) | (clipped == 2047))),
        "dm saturated": int(np.count_nonzero(np.abs(dm) >= 32767)),
        "csi saturated": int(np.count_nonzero(csi == 4095)),
        "dm peak": int(np.abs(dm).max()),
        "csi peak": int(csi.max()),
    }


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

HEADER = "// generated by model/generate_cases.py\n"


def write_lines(path, lines):
    path.write_text(HEADER + "\n".join(lines) + "\n")


def write_expected(path, results):
    expected = []
    for result in results:
        words = (result.dm_pilot << 44) | (result.dm_csi << 32) \
            | ((result.dm_re & 0xFFFF) << 16) | (result.dm_im & 0xFFFF)
        expected += [f"{value:012x}" for value in words]
    write_lines(path, expected)


# An ECO case has a third length, its threshold writes, and only the ECO
# revision's expected outputs.
def write_case(folder, case):
    folder.mkdir(parents=True, exist_ok=True)
    symbols = len(case["results"])
    thresholds = case["threshold_writes"]

    lengths = [symbols, len(case["writes"])] + ([len(thresholds)] if thresholds is not None else [])
    write_lines(folder / "length.hex", [f"{length:08x}" for length in lengths])

    stimulus = ((case["fft_re"] & 0xFFF) << 12) | (case["fft_im"] & 0xFFF)
    write_lines(folder / "stimulus.hex", [f"{value:06x}" for value in stimulus.ravel()])

    if thresholds is None:
        write_expected(folder / "expected.hex", case["results"])
    else:
        write_expected(folder / "expected_eco.hex", case["results"])
        write_lines(folder / "thresholds.hex",
                    [f"{symbol:02x}{carrier:04x}{data:04x}" for symbol, carrier, data in thresholds])

    write_lines(folder / "writes.hex",
                [f"{symbol:02x}{address:02x}{data:04x}" for symbol, address, data in case["writes"]])


def rtl_taps():
    # The cases follow the tap count that the top's parameter gives.
    top = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "boxelder.sv"
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", top.read_text())
    if not match:
        raise SystemExit(f"error: no TAPS parameter in {top}")
    return int(match[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases")
    parser.add_argument("--taps", type=int, default=rtl_taps())
    arguments = parser.parse_args()

    status = 0
    total_bytes = 0
    for name, (symbols, seed, writes) in case_writes(arguments.taps).items():
        case = build_case(name, symbols, writes, seed, arguments.taps)
        write_case(arguments.out / name, case)

        # The same carriers and writes on the ECO revision
        if name in ECO_REPLAYS:
            played = ECO_REPLAYS[name]
            results = model.run_case(case["fft_re"][:played], case["fft_im"][:played], writes,
                                     arguments.taps, True)
            write_expected(arguments.out / name / "expected_eco.hex", results)

        # A raced start must read otherwise than one behind its clear
        raced = raced_results(case)
        if raced:
            write_expected(arguments.out / name / "expected_race.hex", raced)
            for symbol, result in zip(RACED_CLEARS[name], raced):
                if not outputs_differ([case["results"][symbol]], [result]):
                    print(f"error: {name}: symbol {symbol} reads the same before and after its clear",
                          file=sys.stderr)
                    status = 1

        size = sum(path.stat().st_size for path in (arguments.out / name).glob("*.hex"))
        total_bytes += size
        print(f"{name:15s} {symbols:3d} symbols {len(writes):3d} writes {size / 1e6:6.2f} MB "
              + " ".join(f"{key}={value}" for key, value in saturation_counts(case).items()))

        for fault in held_start_faults(case):
            print(f"error: {name}: {fault}", file=sys.stderr)
            status = 1


        # Decisions against the transmitted points
        if name == "main":
            agreement = decision_agreement(case, 5)
            print(f"main decisions matching the transmitted points, symbols 5 to 41: "
                  f"{100 * agreement:.3f} %")
            if agreement < 0.99:
                print("error: fewer than 99 % of the main decisions match", file=sys.stderr)
                status = 1

    for name, (symbols, seed, writes, thresholds) in eco_case_writes(arguments.taps).items():
        case = build_case(name, symbols, writes, seed, arguments.taps, notch_echoes(), thresholds)
        write_case(arguments.out / name, case)
        size = sum(path.stat().st_size for path in (arguments.out / name).glob("*.hex"))
        total_bytes += size
        print(f"{name:15s} {symbols:3d} symbols {len(thresholds):3d} thresholds {size / 1e6:6.2f} MB "
              "nulled data/TPS " + " ".join(f"{data}/{tps}" for data, tps in null_counts(case)))

        # Every threshold write, and the TPS nulls of tps_null, must show at the outputs
        faults = eco_sensitivity(case)
        if name == "tps_null" and not outputs_differ(case["results"], replay(case, tps_kept(case, 1), symbols)):
            faults.append("the TPS nulls of symbol 1 do not change the outputs")
        for fault in faults:
            print(f"error: {name}: {fault}", file=sys.stderr)
            status = 1

    print(f"total {total_bytes / 1e6:.2f} MB")
    if total_bytes > 18e6:
        print("error: the cases exceed 18 MB", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
