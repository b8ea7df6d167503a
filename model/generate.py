#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate.py    System E test signals and expected bytes
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import demod_model
from system_e import (CHIPS_PER_SYMBOL, PN_PERIOD, PN_POLY_I, PN_POLY_Q,
                      PN_SEED_I, PN_SEED_Q, encode, pn_values, walsh_signs)

SAMPLE_RATE = 32.768e6
FINGERS = 5
CHANNEL_CODES = (3, 21, 42, 60)
OTHER_CODES = (7, 12, 26, 35, 49, 55)
SYNC_BYTE = 0x47
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

def path(delay, gain, phase, drift=0.0):
    return {"delay": delay, "gain": gain, "phase": phase, "drift": drift}


WORKLOAD_PATHS = [
    path(0.0, 1.00, 0.3),
    path(3.4, 0.55, 1.9),
    path(26.6, 0.45, -2.2),
    path(158.0, 0.40, 0.8),
    path(702.0, 0.35, 2.7),
    path(71.2, 0.30, -0.9),
]

CASES = {
    "workload": {
        "seed": 11, "samples": 76800, "paths": WORKLOAD_PATHS[:5],
        "fingers": [0, 1, 2, 3, 4], "carrier_hz": 250.0, "ppm": 0.0,
        "snr_db": 10.0, "rms": 28.0,
        "notes": "All five fingers on five paths of a satellite and "
                 "gap-filler signal, four channels, ADC locked to the chip "
                 "clock.",
    },
    "rate98": {
        "seed": 12, "samples": 76800, "paths": WORKLOAD_PATHS[:5],
        "fingers": [0, 1, 2, 3, 4], "carrier_hz": -180.0, "ppm": 0.0,
        "snr_db": 10.0, "rms": 28.0, "clk_core_mhz": 98.304,
        "notes": "Core clock at exactly six cycles per chip, ADC locked.",
    },
    "dr1_slow": {
        "seed": 13, "samples": 83968, "paths": [WORKLOAD_PATHS[k] for k in (0, 2, 3, 4)],
        "fingers": [0, 1, 2, 3], "carrier_hz": 120.0, "ppm": -20.0,
        "snr_db": 15.0, "rms": 28.0,
        "notes": "ADC 20 ppm slow against the chip clock, so the timebase "
                 "slips back one sample at a time.",
    },
    "dr1_fast": {
        "seed": 14, "samples": 77824, "paths": [WORKLOAD_PATHS[k] for k in (0, 2, 3, 4)],
        "fingers": [0, 1, 2, 3], "carrier_hz": -120.0, "ppm": 20.0,
        "snr_db": 15.0, "rms": 28.0,
        "notes": "ADC 20 ppm fast against the chip clock, so the timebase "
                 "slips forward one sample at a time.",
    },
    "dr2_fullscale": {
        "seed": 15, "samples": 76800, "paths": [path(0.0, 1.0, 0.6)],
        "fingers": [0] * 5, "carrier_hz": 90.0, "ppm": 0.0,
        "snr_db": 20.0, "rms": 72.0, "combine": (19, 5),
        "notes": "Every finger on the same single path at full-scale input.",
    },
    "dr3_short_span": {
        "seed": 16, "samples": 67584, "paths": WORKLOAD_PATHS[:3],
        "fingers": [0, 1, 2], "carrier_hz": 60.0, "ppm": 0.0,
        "snr_db": 8.0, "rms": 28.0, "branches": 1, "unit_delay": 0,
        "axi_latency": "longest",
        "notes": "Shortest deinterleaver span with the longest AXI latency "
                 "that the specification hides.",
    },
    "dr4_enable": {
        "seed": 17, "samples": 76800, "paths": WORKLOAD_PATHS,
        "fingers": [0, None, 1, None, 2],
        "carrier_hz": 200.0, "ppm": 0.0, "snr_db": 8.0, "rms": 28.0,
        "writes": [
            (220, "enable", 3, 3),
            (300, "disable", 4, None),
            (380, "delay", 2, 4),
            (460, "enable", 1, 5),
        ],
        "notes": "Gapped enable pattern, then enable, disable and delay "
                 "rewrites during traffic.",
    },
    "dr7_moves": {
        "seed": 18, "samples": 86016,
        "paths": [path(0.0, 1.0, 0.3),
                  path(57.0, 1.0, 2.1, drift=1.3e-4),
                  path(131.0, 0.9, -1.2, drift=-1.7e-4)],
        "fingers": [0, 1, 2, 1, 2], "carrier_hz": 150.0,
        "ppm": 0.0, "snr_db": 25.0, "rms": 28.0, "power": (0.50, 0.10),
        "notes": "Two paths drift by more than 12 samples each, so the code "
                 "loops of four fingers move their delays through every "
                 "sample phase of a line.",
    },
    "align": {
        "seed": 19, "samples": 94208, "paths": WORKLOAD_PATHS[:4],
        "fingers": [0, 1, 2, 3], "carrier_hz": 100.0, "ppm": 0.0,
        "snr_db": 8.0, "rms": 28.0, "branches": 8, "unit_delay": 1,
        "pn_wraps": 1, "start_symbol_offset": 5,
        "notes": "Stimulus starts mid-frame at interleaver branch 5, and "
                 "ALIGN_SYMBOLS restores the symbol phase.",
    },
}

DEFAULTS = {
    "branches": 4, "unit_delay": 1, "frame_bytes": 16, "combine": (10, 8),
    "gains": 0x3395, "timing": 0xF00, "lock_threshold": 0x0040,
    "pn_wraps": 0, "start_symbol_offset": 6, "axi_latency": "typical",
    "power": (0.20, 0.40),
    "clk_core_mhz": 104.0,
}


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

def payload(channel, frames, frame_bytes, rng):
    data = []
    for frame in range(frames):
        data.append(SYNC_BYTE)
        data.append(frame & 0xFF)
        data.append(channel)
        data.extend(int(value) for value in rng.integers(0, 256, frame_bytes - 3))
    return data


def to_bits(data):
    bits = []
    for value in data:
        bits.extend((value >> (7 - k)) & 1 for k in range(8))
    return np.array(bits, dtype=np.int8)


def interleave(pairs, symbols, branches, unit_delay):
    words = np.zeros((symbols, 2), dtype=np.int8)
    for symbol in range(symbols):
        source = symbol - (symbol % branches) * unit_delay * branches
        if 0 <= source < len(pairs):
            words[symbol] = pairs[source]
    return words


def chip_stream(case, channel_words, symbols, rng):
    pn_i = pn_values(PN_POLY_I, PN_SEED_I, PN_PERIOD)
    pn_q = pn_values(PN_POLY_Q, PN_SEED_Q, PN_PERIOD)
    chips = symbols * CHIPS_PER_SYMBOL
    index = np.arange(chips)
    symbol = index // CHIPS_PER_SYMBOL
    scramble = pn_i[index % PN_PERIOD] + 1j * pn_q[index % PN_PERIOD]

    pilot_power, other_power = case["power"]
    pilot_amplitude = np.sqrt(pilot_power / 2)
    data_amplitude = np.sqrt(0.10 / 2)
    other_amplitude = np.sqrt(other_power / len(OTHER_CODES) / 2)

    spread = np.full(chips, pilot_amplitude, dtype=complex)
    for channel, code in enumerate(CHANNEL_CODES):
        words = channel_words[channel]
        value = (1 - 2 * words[symbol, 0]) + 1j * (1 - 2 * words[symbol, 1])
        spread += data_amplitude * walsh_signs(code)[index % 64] * value
    for code in OTHER_CODES:
        bits = rng.integers(0, 2, (symbols, 2))
        value = (1 - 2 * bits[symbol, 0]) + 1j * (1 - 2 * bits[symbol, 1])
        spread += other_amplitude * walsh_signs(code)[index % 64] * value
    return spread * scramble


def receive(case, stream, start_chip):
    count = case["samples"]
    rate = 1.0 + case["ppm"] * 1e-6
    sample = np.arange(count)
    total = np.zeros(count, dtype=complex)
    for entry in case["paths"]:
        delay = entry["delay"] + entry["drift"] * sample
        time = start_chip + sample / (2.0 * rate) - delay / 2.0
        whole = np.floor(time).astype(np.int64)
        fraction = time - whole
        waveform = stream[whole] * (1.0 - fraction) + stream[whole + 1] * fraction
        total += entry["gain"] * np.exp(1j * entry["phase"]) * waveform
    carrier = np.exp(2j * np.pi * case["carrier_hz"] * sample / SAMPLE_RATE)
    return total * carrier


def quantize(signal, case, rng):
    power = np.mean(np.abs(signal) ** 2) / 2
    noise_power = power / (10 ** (case["snr_db"] / 10))
    noise = rng.normal(0, np.sqrt(noise_power), (len(signal), 2))
    noisy = signal + noise[:, 0] + 1j * noise[:, 1]
    scale = case["rms"] / np.sqrt(np.mean(np.abs(noisy) ** 2) / 2)
    real = np.clip(np.round(noisy.real * scale), -128, 127).astype(np.int64)
    imag = np.clip(np.round(noisy.imag * scale), -128, 127).astype(np.int64)
    return real + 1j * imag


# ----------------------------------------------------------------------------
# Register settings of a case
# ----------------------------------------------------------------------------

def finger_delay(case, start_chip, path_number, pn_wraps):
    delay = 2 * start_chip - 4096 * pn_wraps - case["paths"][path_number]["delay"]
    return int(round(delay))


def register_writes(case, start_chip):
    combiner_shift, soft_shift = case["combine"]
    shape = (case["unit_delay"] << 8) | case["branches"]
    writes = [
        (0x006, case["timing"]),
        (0x008, PN_POLY_I), (0x009, PN_POLY_Q),
        (0x00A, PN_SEED_I), (0x00B, PN_SEED_Q),
        (0x00C, PN_PERIOD),
        (0x010, (soft_shift << 8) | combiner_shift),
        (0x011, case["lock_threshold"]),
        (0x018, 0x00100000),
        (0x019, shape),
        (0x020, case["frame_bytes"]),
        (0x005, (32 * case["pn_wraps"]) & 0xFFFF),
    ]
    codes = sum(code << (8 * c) for c, code in enumerate(CHANNEL_CODES))
    for finger, path_number in enumerate(case["fingers"]):
        base = 0x100 + 16 * finger
        writes.append((base + 2, codes))
        writes.append((base + 3, case["gains"]))
        if path_number is None:
            continue
        delay = finger_delay(case, start_chip, path_number, case["pn_wraps"])
        writes.append((base + 1, delay))
        writes.append((base + 0, 1))
    writes.append((0x001, 1))
    return writes


def traffic_writes(case, start_chip):
    writes = []
    for symbol, action, finger, path_number in case.get("writes", []):
        # Mid-symbol, so the write lands well before the next boundary
        sample = symbol * 128 + 64
        base = 0x100 + 16 * finger
        if action == "enable":
            delay = finger_delay(case, start_chip, path_number, case["pn_wraps"])
            writes.append((sample, base + 1, delay))
            writes.append((sample + 16, base + 0, 1))
        elif action == "disable":
            writes.append((sample, base + 0, 0))
        elif action == "delay":
            delay = finger_delay(case, start_chip, path_number, case["pn_wraps"])
            writes.append((sample, base + 1, delay))
    return writes


# ----------------------------------------------------------------------------
# Expected output
# ----------------------------------------------------------------------------

def first_clean_bit(case, start_chip):
    """Earliest decoded bit that any correct receiver must deliver."""
    delays = [finger_delay(case, start_chip, p, case["pn_wraps"])
              for p in case["fingers"] if p is not None]
    filter_symbols = 1 << ((case["gains"] >> 12) & 0xF)
    window_symbols = -(-(max(delays) + 2) // 128)
    settled = start_chip // CHIPS_PER_SYMBOL + window_symbols + 2 + filter_symbols
    return settled + 64


def expected_bytes(case, decoded, channel_data, receiver, start_chip):
    settings = receiver.settings
    frame_bytes = case["frame_bytes"]
    earliest = first_clean_bit(case, start_chip)
    span = (settings.branches - 1) * settings.unit_delay * settings.branches
    extra = demod_model.deinterleaver_extra(settings.branches)
    lag = demod_model.VITERBI_LAG + span + extra + demod_model.RELEASE_SYMBOLS
    last_symbol = receiver.symbols - 3 + settings.align

    chosen = []
    for channel in range(4):
        data = channel_data[channel]
        stream = [item for item in decoded if item[2] == channel]
        good = []
        for item in stream:
            start = item[5]
            number = start // 8
            if number >= len(data):
                continue
            if start + lag + 2 > last_symbol:
                continue
            good.append((number, item[3] == data[number], item))
        first = None
        for position, (number, correct, item) in enumerate(good):
            if number % frame_bytes != 0 or 8 * number < earliest:
                continue
            if all(entry[1] for entry in good[position:]):
                first = position
                break
        if first is None:
            raise RuntimeError(f"channel {channel}: no frame decoded cleanly")
        kept = good[first:]
        complete = (len(kept) // frame_bytes) * frame_bytes
        kept = kept[:complete]
        if len(kept) < 2 * frame_bytes:
            raise RuntimeError(f"channel {channel}: fewer than two frames")
        chosen.extend(entry[2] for entry in kept)

    rate = 1.0 + case["ppm"] * 1e-6
    reference_delay = case["paths"][0]["delay"]
    lines = []
    references = []
    chosen.sort(key=lambda item: (item[5], item[2]))
    for item in chosen:
        number = item[5] // 8
        transmit_symbol = item[5] + span
        chip = transmit_symbol * CHIPS_PER_SYMBOL
        sample = 2.0 * (chip - start_chip) * rate + reference_delay
        lines.append((item[2], item[3], item[4], number))
        references.append(int(np.floor(sample)))
    return lines, references


# ----------------------------------------------------------------------------
# Case generation
# ----------------------------------------------------------------------------

def build(name):
    case = dict(DEFAULTS)
    case.update(CASES[name])
    rng = np.random.default_rng(case["seed"])

    # Transmitted symbols
    # Sample 0 falls 13 chips into a symbol, so that no boundary of the
    # receiver lines up with the start of the stimulus by chance.
    start_chip = (case["pn_wraps"] * 2048
                  + case["start_symbol_offset"] * CHIPS_PER_SYMBOL + 13)
    start_symbol = start_chip // CHIPS_PER_SYMBOL
    rate = 1.0 + case["ppm"] * 1e-6
    symbols = start_symbol + int(case["samples"] * rate / 128) + 16
    frame_bits = 8 * case["frame_bytes"]
    frames = symbols // frame_bits + 2
    channel_data = []
    channel_words = []
    for channel in range(4):
        data = payload(channel, frames, case["frame_bytes"], rng)
        pairs = encode(to_bits(data))
        channel_data.append(data)
        channel_words.append(interleave(pairs, symbols, case["branches"],
                                        case["unit_delay"]))
    stream = chip_stream(case, channel_words, symbols, rng)
    samples = quantize(receive(case, stream, start_chip), case, rng)

    # Receiver model
    settings = demod_model.Settings(FINGERS)
    for address, data in register_writes(case, start_chip):
        settings.write(address, data)
    writes = traffic_writes(case, start_chip)
    receiver = demod_model.Receiver(samples, settings, writes).run()
    decoded = demod_model.decode(receiver.soft_words,
                                 min(receiver.soft_words),
                                 max(receiver.soft_words), settings)
    lines, references = expected_bytes(case, decoded, channel_data, receiver,
                                       start_chip)
    return case, samples, start_chip, writes, lines, references, receiver


def header(kind):
    return (f"{kind} generated by model/generate.py, "
            "do not edit by hand")


def write_case(name, folder):
    case, samples, start_chip, writes, lines, references, receiver = build(name)
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "adc.hex"), "w") as handle:
        handle.write(f"// {header('ADC samples QQII,')}\n")
        for value in samples:
            i = int(value.real) & 0xFF
            q = int(value.imag) & 0xFF
            handle.write(f"{q:02X}{i:02X}\n")

    with open(os.path.join(folder, "registers.txt"), "w") as handle:
        handle.write(f"// {header('Ring writes before traffic,')}\n")
        for address, data in register_writes(case, start_chip):
            handle.write(f"{address:03X} {data:08X}\n")

    with open(os.path.join(folder, "writes.txt"), "w") as handle:
        handle.write(f"// {header('Ring writes during traffic,')}\n")
        for sample, address, data in writes:
            handle.write(f"{sample} {address:03X} {data:08X}\n")

    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        handle.write(f"// {header('Expected bytes,')}\n")
        for channel, value, frame, _ in lines:
            handle.write(f"{channel:X} {value:02X} {frame}\n")

    with open(os.path.join(folder, "delay.txt"), "w") as handle:
        handle.write(f"// {header('Reference ADC sample of each expected byte,')}\n")
        for reference in references:
            handle.write(f"{reference}\n")

    moves = [finger.moves for finger in receiver.fingers]
    description = {
        "generated_by": "model/generate.py",
        "case": name,
        "seed": case["seed"],
        "samples": int(case["samples"]),
        "ppm": case["ppm"],
        "clk_core_mhz": case["clk_core_mhz"],
        "fingers_used": [f for f, p in enumerate(case["fingers"]) if p is not None],
        "axi_latency": case["axi_latency"],
        "branches": case["branches"],
        "unit_delay": case["unit_delay"],
        "frame_bytes": case["frame_bytes"],
        "expected_bytes": len(lines),
        "frames_per_channel": [
            sum(1 for line in lines if line[0] == channel and line[2])
            for channel in range(4)],
        "model_code_loop_moves": moves,
        "model_timebase_moves": receiver.moves_applied,
        "notes": case["notes"],
    }
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    return description


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()
    names = list(CASES) if arguments.all else arguments.cases
    if not names:
        parser.error("name a case or give --all")
    for name in names:
        description = write_case(name, os.path.join(arguments.out, name))
        print(f"{name}: {description['expected_bytes']} bytes, "
              f"{description['frames_per_channel']} frames per channel, "
              f"moves {description['model_code_loop_moves']}, "
              f"timebase {description['model_timebase_moves']}")


if __name__ == "__main__":
    main()
