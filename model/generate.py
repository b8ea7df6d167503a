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
from system_e import (CHIPS_PER_SYMBOL, DELAY_MAX, DELAY_MIN, PN_PERIOD,
                      PN_POLY_I, PN_POLY_Q, PN_SEED_I, PN_SEED_Q, encode,
                      pn_values, walsh_signs)

SAMPLE_RATE = 32.768e6
ADC_PERIOD_NS = 1e3 / 32.768
FINGERS = 5
CHANNEL_CODES = (3, 21, 42, 60)
OTHER_CODES = (7, 12, 26, 35, 49, 55)
SYNC_BYTE = 0x47
DI_BASE = 0x00100000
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
        "seed": 11, "samples": 43264, "paths": WORKLOAD_PATHS[:5],
        "fingers": [0, 1, 2, 3, 4], "carrier_hz": 250.0, "ppm": 0.0,
        "snr_db": 10.0, "rms": 28.0,
        "notes": "All five fingers on five paths of a satellite and "
                 "gap-filler signal, four channels, ADC locked to the chip "
                 "clock.",
    },
    "rate98": {
        "seed": 12, "samples": 37376, "paths": WORKLOAD_PATHS[:5],
        "fingers": [2, 1, 0, 3, 4], "carrier_hz": -180.0, "ppm": 0.0,
        "snr_db": 10.0, "rms": 28.0, "clk_core_mhz": 98.304, "branches": 2,
        "timing": 0xF02,
        "notes": "Core clock at exactly six cycles per chip, ADC locked. "
                 "Finger 2 holds the strongest path and is the reference "
                 "finger.",
    },
    "dr1_slow": {
        "seed": 13, "samples": 39936, "paths": [WORKLOAD_PATHS[k] for k in (0, 2, 3, 4)],
        "fingers": [0, 1, 2, 3], "carrier_hz": 120.0, "ppm": -20.0,
        "snr_db": 15.0, "rms": 28.0, "branches": 2,
        "notes": "ADC 20 ppm slow against the chip clock, so the timebase "
                 "slips back one sample at a time.",
    },
    "dr1_slow_s2": {
        "seed": 30, "samples": 83968, "paths": [WORKLOAD_PATHS[k] for k in (0, 2, 3, 4)],
        "fingers": [0, 1, 2, 3], "carrier_hz": 120.0, "ppm": -20.0,
        "snr_db": 15.0, "rms": 28.0, "branches": 4, "frame_bytes": 16,
        "notes": "dr1_slow at seed 30, with the length, B = 4 and 16-byte "
                 "frames that the offset cases had before they were "
                 "shortened. Over the checked bytes the model's release "
                 "position crosses a rounding boundary of clk_core, so its "
                 "delay spread is 2 cycles at about a third of the phases "
                 "of clk_adc against clk_core.",
    },
    "dr1_fast": {
        "seed": 14, "samples": 38912, "paths": [WORKLOAD_PATHS[k] for k in (0, 2, 3, 4)],
        "fingers": [0, 1, 2, 3], "carrier_hz": -120.0, "ppm": 20.0,
        "snr_db": 15.0, "rms": 28.0, "branches": 2,
        "notes": "ADC 20 ppm fast against the chip clock, so the timebase "
                 "slips forward one sample at a time.",
    },
    "dr2_fullscale": {
        "seed": 15, "samples": 37376, "paths": [path(0.0, 1.0, 0.6)],
        "fingers": [0] * 5, "carrier_hz": 90.0, "ppm": 0.0,
        "snr_db": 20.0, "rms": 72.0, "combine": (19, 5), "branches": 2,
        "notes": "Every finger on the same single path at full-scale input.",
    },
    "dr3_short_span": {
        "seed": 16, "samples": 45056, "paths": WORKLOAD_PATHS[:3],
        "fingers": [0, 1, 2], "carrier_hz": 60.0, "ppm": 0.0,
        "snr_db": -7.5, "rms": 28.0, "branches": 1, "unit_delay": 0,
        "axi_latency": "longest", "combine": (10, 7),
        "exact": True,
        "writes": [
            (8, "delay", 0, 0),
            (10, "delay", 1, 1),
            (12, "delay", 2, 2),
        ],
        "notes": "Shortest deinterleaver span with the longest AXI latency "
                 "that the specification hides. The input is noisy and the "
                 "soft values small, so the decoder makes errors and many "
                 "path metrics differ by a unit or two. The expected bytes "
                 "are the model's, errors included, and 4-byte frames give "
                 "the bench more of them to align on. Each finger is "
                 "restarted once its whole window holds samples.",
    },
    "dr4_enable": {
        "seed": 17, "samples": 37376, "paths": WORKLOAD_PATHS,
        "fingers": [0, None, 1, None, 2],
        "carrier_hz": 200.0, "ppm": 0.0, "snr_db": 8.0, "rms": 28.0,
        "branches": 2,
        "writes": [
            (68, "enable", 3, 3),
            (84, "disable", 4, None),
            (100, "delay", 2, 4),
            (116, "enable", 1, 5),
        ],
        "notes": "Gapped enable pattern, then enable, disable and delay "
                 "rewrites during traffic.",
    },
    "dr7_moves": {
        "seed": 18, "samples": 37376, "branches": 2,
        "paths": [path(0.0, 1.0, 0.3),
                  path(57.0, 1.0, 2.1, drift=2.7e-4),
                  path(131.0, 0.9, -1.2, drift=-1.7e-4)],
        "fingers": [0, 1, 2, 1, 2], "carrier_hz": 150.0,
        "ppm": 0.0, "snr_db": 25.0, "rms": 28.0, "power": (0.50, 0.10),
        "notes": "Two paths drift in opposite directions, by 10 and 6 "
                 "samples, so the code loops of two fingers move their "
                 "delays through every sample phase of a line and two more "
                 "move the other way.",
    },
    "dr1_dither": {
        "seed": 20, "samples": 38400, "branches": 2,
        "paths": [path(0.48, 1.0, 0.3, drift=1.0e-6)] + [WORKLOAD_PATHS[k] for k in (2, 3, 4)],
        "fingers": [0, 1, 2, 3], "carrier_hz": 80.0, "ppm": 0.0,
        "snr_db": 15.0, "rms": 28.0,
        "notes": "ADC locked, with the reference path half a sample off the "
                 "on-time sample and drifting across that point, so the "
                 "reference finger may move the timebase either way. It "
                 "moves it once, among the symbols that release the checked "
                 "bytes.",
    },
    "dr1_back_forth": {
        "seed": 21, "samples": 38400, "branches": 2,
        "paths": [path(-0.08, 1.0, 0.3)] + [WORKLOAD_PATHS[k] for k in (2, 3, 4)],
        "fingers": [0, 1, 2, 3], "carrier_hz": 80.0, "ppm": 20.0,
        "snr_db": 25.0, "rms": 28.0, "power": (0.50, 0.10), "timing": 0xA00,
        "notes": "ADC 20 ppm fast, so the reference path drifts through "
                 "the half-sample point of its first move late in the "
                 "case, and a timing gain shift of 10 makes each move "
                 "change the chip step by 64 units. After the move at "
                 "symbol 256 the step offset slips chip_position by one "
                 "more sample within two decisions, and the reference "
                 "finger moves the timebase back at symbol 280. Both moves "
                 "fall among the symbols that release the checked bytes.",
    },
    "align": {
        "seed": 19, "samples": 58112, "paths": WORKLOAD_PATHS[:4],
        "fingers": [0, 1, 2, 3], "carrier_hz": 100.0, "ppm": 0.0,
        "snr_db": 8.0, "rms": 28.0, "branches": 8, "unit_delay": 1,
        "pn_wraps": 1, "start_symbol_offset": 5,
        "notes": "Stimulus starts mid-frame at interleaver branch 5, and "
                 "ALIGN_SYMBOLS restores the symbol phase.",
    },
    "long_span": {
        "seed": 20, "samples": 49152, "paths": WORKLOAD_PATHS[:4],
        "fingers": [0, 1, 2, 3], "carrier_hz": 80.0, "ppm": 0.0,
        "snr_db": 10.0, "rms": 28.0, "branches": 16, "unit_delay": 8191,
        "axi_latency": "longest", "store_check": True,
        "notes": "Longest deinterleaver span (7.68 s). Only the first 1.5 "
                 "ms run, so the store traffic and the erasures of words "
                 "older than the first input are checked, not decoded "
                 "frames.",
    },
    "frame_wrap_188": {
        "seed": 21, "samples": 58368, "paths": WORKLOAD_PATHS[:3],
        "fingers": [0, 1, 2], "carrier_hz": 140.0, "ppm": 0.0,
        "snr_db": 15.0, "rms": 28.0, "branches": 2, "frame_bytes": 188,
        "align_symbols": 32736, "writes": [(136, "align", 32576, None)],
        "window": (4, 8),
        "notes": "Transport packets of 188 bytes. ALIGN_SYMBOLS starts the "
                 "index at 0x7FE0, so the first block anchors below 0x8000, "
                 "and a write of +32,576 in traffic moves it to 224 symbols "
                 "before the wrap of bits 15:0. The position follows the "
                 "jump and the wrap, so no checked byte has out_frame set, "
                 "where release 1.1 marks the first byte after the wrap.",
    },
    "frame_wrap_204": {
        "seed": 22, "samples": 66048, "paths": WORKLOAD_PATHS[:3],
        "fingers": [0, 1, 2], "carrier_hz": -140.0, "ppm": 0.0,
        "snr_db": 15.0, "rms": 28.0, "branches": 2, "frame_bytes": 204,
        "align_symbols": -336, "window": (34, 2),
        "notes": "204-byte frames with the index started 336 symbols before "
                 "the wrap of bits 15:0 and of the 24-bit index. The first "
                 "block anchors at a negative index, so frames start at "
                 "index 0 and not 32 bytes before it, where release 1.1 "
                 "marks a byte since 8,192 mod 204 is 32.",
    },
    "frame_change": {
        "seed": 23, "samples": 64000, "paths": WORKLOAD_PATHS[:3],
        "fingers": [0, 1, 2], "carrier_hz": 120.0, "ppm": 0.0,
        "snr_db": 15.0, "rms": 28.0, "branches": 2, "frame_bytes": 188,
        "align_symbols": 0x7F40,
        "frame_changes": [(0x7F80, "between", 204), (0x7FA0, "between", 188),
                          (0x8000, "inside", 204)],
        "window": (16, 18), "window_origin": 0x8000,
        "notes": "FRAME_BYTES written in traffic. 188 to 204 between two "
                 "soft words anchors every channel at index 0x7F80, a "
                 "frame start. 204 to 188 follows, and 188 to 204 is "
                 "written 165 cycles after channel 0's block at 0x7FE0, "
                 "between the blocks of channels 1 and 2. The value is "
                 "taken at channel 0's block, so all four channels anchor "
                 "at 0x8000 and mark index 0x8080. If each channel took "
                 "the value at its own block, channels 1 to 3 would anchor "
                 "at 0x7FE0, on the other side of the sign change of bits "
                 "15:0, and place that frame start 32 bytes (8,192 mod "
                 "204) away.",
    },
    "run_stop": {
        "seed": 24, "samples": 60416, "paths": WORKLOAD_PATHS[:3],
        "fingers": [0, 1, 2], "carrier_hz": -100.0, "ppm": 0.0,
        "snr_db": 15.0, "rms": 28.0, "branches": 2, "frame_bytes": 188,
        "align_symbols": -0x7FE0, "run_stop": (119, 151),
        "window": (4, 2), "window_origin": 0x8140,
        "notes": "CONTROL.run is cleared at symbol 119 (index bits 15:0 "
                 "at 0x8097) and set again 32 symbols later. The first "
                 "block anchors at 0x7FE0, below the sign change of bits "
                 "15:0, and is the only one before the stop. The first "
                 "block after the restart, at 0x8080, follows by d = 128 "
                 "symbols. The frame start at 0x8140 is checked, which an "
                 "anchor at the restart would place 108 bytes (8,192 mod "
                 "188) away.",
    },
    "align_back": {
        "seed": 25, "samples": 99328, "paths": WORKLOAD_PATHS[:3],
        "fingers": [0, 1, 2], "carrier_hz": 110.0, "ppm": 0.0,
        "snr_db": 15.0, "rms": 28.0, "branches": 2, "frame_bytes": 188,
        "align_symbols": 5984,
        "writes": [(291, "align", -4800, None), (547, "align", 2752, None)],
        "moves_checked": True,
        "notes": "ALIGN_SYMBOLS moves the index back by 4,800 symbols once "
                 "the bytes are checked, and then forward by 2,752. The "
                 "first block after the move back starts 4,704 symbols "
                 "before its channel expected it, with a frame position of "
                 "12 before it, so the follow wraps below zero. The forward "
                 "move gives a sum of 364 bytes, which wraps above 188. Each "
                 "move places a frame start among the checked bytes that "
                 "follow it, and the bytes sent between a move and the "
                 "first checked byte after it are counted. Both moves are "
                 "multiples of 64 symbols, so the symbols that the combiner "
                 "holds at a write keep their data under the new index.",
    },
}

DEFAULTS = {
    "branches": 4, "unit_delay": 1, "frame_bytes": 4, "combine": (10, 8),
    "gains": 0x3395, "timing": 0xF00, "lock_threshold": 0x0040,
    "pn_wraps": 0, "start_symbol_offset": 6, "axi_latency": "typical",
    "power": (0.20, 0.40),
    "clk_core_mhz": 104.0, "exact": False,
}


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------

def payload(channel, frames, frame_bytes, rng, lead=0):
    data = [int(value) for value in rng.integers(0, 256, lead)] if lead else []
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

def index_shift(case):
    """Aligned index less transmitted symbol once every ALIGN_SYMBOLS write
    of the case has been added."""
    offsets = [offset for _, action, offset, _ in case.get("writes", [])
               if action == "align"]
    return case.get("align_symbols", 0) + sum(offsets)


def finger_delay(case, start_chip, path_number, pn_wraps):
    delay = 2 * start_chip - 4096 * pn_wraps - case["paths"][path_number]["delay"]
    return int(round(delay))


def reference_sample(case, start_chip, chip):
    """Sample position of the chip's peak on the reference path."""
    rate = 1.0 + case["ppm"] * 1e-6
    entry = case["paths"][case["fingers"][case["timing"] & 0xF]]
    return ((chip - start_chip + entry["delay"] / 2.0)
            / (1.0 / (2.0 * rate) - entry["drift"] / 2.0))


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
        (0x018, DI_BASE),
        (0x019, shape),
        (0x020, case["frame_bytes"]),
        (0x005, (32 * case["pn_wraps"] + case.get("align_symbols", 0)) & 0xFFFF),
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
        elif action == "align":
            # The third field of an align write is its offset
            writes.append((sample, 0x005, finger & 0xFFFF))
    for start, place, value in case.get("frame_changes", []):
        writes.append((frame_write_sample(case, start_chip, start, place), 0x020, value))
    if "run_stop" in case:
        stop, restart = case["run_stop"]
        writes.append((stop * 128 + 64, 0x001, 0))
        writes.append((restart * 128 + 64, 0x001, 1))
    return sorted(writes)


def stop_blocks(case):
    """Blocks that each channel sends ahead of the window of a case with a
    CONTROL.run stop. The decoder takes words up to the last input before
    the stop less D, and after the restart erasures from the first input
    less D on. A block needs the word with T mod 32 = 31 that follows 95
    consecutive words."""
    stop, restart = case["run_stop"]
    align = case.get("align_symbols", 0) & demod_model.SYMBOL_MASK
    branches, unit_delay = case["branches"], case["unit_delay"]
    span = demod_model.deinterleaver_span(branches, unit_delay)
    first = demod_model.first_block_start(align, branches, unit_delay) + demod_model.VITERBI_LAG
    last = align + stop - demod_model.RELEASE_SYMBOLS - span
    before = (last - first) // 32 + 1
    resumed = align + restart + 1 - demod_model.RELEASE_SYMBOLS - span + demod_model.VITERBI_LAG
    resumed += (31 - resumed) % 32
    origin = align + ((case["window_origin"] - align) & 0xFFFF) - 8 * case["window"][0]
    after = (origin + demod_model.VITERBI_LAG - resumed - 1) // 32 + 1
    return before + after


def stop_words(case, receiver):
    """Drop the soft words of a CONTROL.run stop, with margins for the
    symbols that the combiner holds and for the deinterleaver span, whose
    words leave as erasures after the restart."""
    settings = receiver.settings
    stop, restart = case["run_stop"]
    span = demod_model.deinterleaver_span(settings.branches, settings.unit_delay)
    first = stop - demod_model.RELEASE_SYMBOLS - 8
    last = restart + span + 8
    for symbol in range(first, last):
        receiver.soft_words.pop((settings.align + symbol) & demod_model.SYMBOL_MASK, None)


def move_words(receiver):
    """Soft words around each ALIGN_SYMBOLS write in traffic as the decoder
    takes them, and the old and new index at each write's boundary.

    The words that the deinterleaver holds at the write are lost. The 34
    symbols that the combiner holds leave with the new index, and the
    restarted deinterleaver sends D erasures ahead of them, so the first
    block after the write falls where the first block after a core reset
    would. The held symbols keep their data in the RTL only for a move that
    is a multiple of 64 symbols. Other moves gave wrong bytes just after
    D + 130 symbols, so move_bytes refuses them."""
    settings = receiver.settings
    span = demod_model.deinterleaver_span(settings.branches, settings.unit_delay)
    hold = demod_model.RELEASE_SYMBOLS
    mask = demod_model.SYMBOL_MASK
    erasure = np.zeros((4, 2), dtype=np.int64)
    words = {}
    moves = []
    previous = None
    for tag, word in receiver.soft_words.items():
        if previous is not None and tag != (previous + 1) & mask:
            boundary = (previous + 1) & mask
            moves.append((boundary, tag))
            held = [words.pop((boundary - hold + k) & mask) for k in range(hold)]
            for k in range(span):
                words.pop((boundary - hold - span + k) & mask)
            for k in range(span):
                words[(tag - hold - span + k) & mask] = erasure
            for k in range(hold):
                words[(tag - hold + k) & mask] = held[k]
        words[tag] = word
        previous = tag
    receiver.soft_words = words
    return moves


# A FRAME_BYTES write issued this many samples before byte 0 of channel 0's
# block reaches the port meets that block. Measured on the release 1.2 RTL
# by moving the last write of frame_change one sample at a time: issued at
# sample 41,916 it still serves the word of the block at 0x7FE0, at 41,917
# the next word.
FRAME_WRITE_LEAD = 35.9

# Channel c's block follows channel 0's by 110 c cycles. A write inside a
# word lands 165 cycles after channel 0's block, midway to channel 3's.
BLOCK_SPACING_CYCLES = 110


def transfer_sample(case, start_chip, start):
    """Sample instant at which byte 0 of channel 0's block that starts at
    aligned index start leaves at the port's own pace, from the constant
    delay of section 4.1."""
    settings = receiver_settings(case, start_chip)
    branches = settings.branches
    span = (branches - 1) * settings.unit_delay * branches
    bit = (start - index_shift(case)) & demod_model.SYMBOL_MASK
    reference = reference_sample(case, start_chip, (bit + span) * CHIPS_PER_SYMBOL)
    cycles_per_sample = case["clk_core_mhz"] * ADC_PERIOD_NS / 1e3
    return (reference + 128 * (129 + 18 * branches)
            + settings.delay[settings.reference_finger] + 8 + 280.5 / cycles_per_sample)


def frame_write_sample(case, start_chip, start, place):
    """Sample after which a FRAME_BYTES write is issued so that block start
    is the first to take it: half a block period before channel 0's block
    of that word ("between"), or inside the word before, after channel 0's
    block and ahead of channel 3's ("inside")."""
    cycles_per_sample = case["clk_core_mhz"] * ADC_PERIOD_NS / 1e3
    if place == "between":
        moment = transfer_sample(case, start_chip, start) - 16 * 128
    elif place == "inside":
        moment = (transfer_sample(case, start_chip, start - 32)
                  + 1.5 * BLOCK_SPACING_CYCLES / cycles_per_sample)
    else:
        raise ValueError(f"unknown place {place}")
    return int(round(moment - FRAME_WRITE_LEAD))


def frame_schedule(case):
    """FRAME_BYTES of each soft word as a function of its word index, or the
    constant value of a case that does not write it in traffic."""
    changes = case.get("frame_changes", [])
    if not changes:
        return case["frame_bytes"]
    origin = case.get("align_symbols", 0) - 0x8000

    def value(index):
        start = demod_model.block_start(index)
        taken = case["frame_bytes"]
        for first, _, written in changes:
            if (start - origin) & demod_model.SYMBOL_MASK >= (first - origin) & demod_model.SYMBOL_MASK:
                taken = written
        return taken
    return value


def last_frame_bytes(case):
    changes = case.get("frame_changes", [])
    return changes[-1][2] if changes else case["frame_bytes"]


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

    # Five constraint lengths (K = 7) let the decoder's survivors forget the
    # symbols of unsettled fingers. An exact case keeps the decoder's errors,
    # whose path metrics reach further back, so it waits 64 symbols.
    return settled + (64 if case["exact"] else 35)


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
            # An exact case keeps the decoder's errors and needs only the
            # two bytes that the bench aligns on to be right.
            if case["exact"]:
                clean = good[position:position + 2]
            else:
                clean = good[position:]
            if all(entry[1] for entry in clean):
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

    lines = []
    references = []
    chosen.sort(key=lambda item: (item[5], item[2]))
    for item in chosen:
        number = item[5] // 8
        transmit_symbol = item[5] + span
        sample = reference_sample(case, start_chip,
                                  transmit_symbol * CHIPS_PER_SYMBOL)
        whole = int(np.floor(sample))
        lines.append((item[2], item[3], item[4], number))
        references.append((whole, int((sample - whole) * 65536)))
    return lines, references


def frame_lead(case, start_chip):
    """Bytes ahead of the first frame of the payload, so that frames start
    where the block marks them, given the frame position that the decoder
    reaches at transmitted symbol 0."""
    settings = receiver_settings(case, start_chip)
    positions = demod_model.FramePositions()
    zero = index_shift(case) & demod_model.SYMBOL_MASK
    first = demod_model.first_block_start(settings.align, settings.branches,
                                          settings.unit_delay)

    # Where FRAME_BYTES changes in traffic, the last anchor sets the frames
    changes = case.get("frame_changes", [])
    if changes:
        first = changes[-1][0]
    frame_bytes = last_frame_bytes(case)
    for start in (first, zero):
        positions.block(0, start, frame_bytes)
    return (4 - positions.position[0]) % frame_bytes


def wrap_bytes(case, decoded, channel_data, receiver, start_chip):
    """Expected bytes of every channel from window[0] bytes before the wrap
    of index bits 15:0 (or before window_origin) to window[1] bytes after
    it, all decoded correctly. The bench aligns these cases on their first
    four bytes, out_frame aside, because a whole frame of 188 bytes would
    not fit the run."""
    settings = receiver.settings
    shift = index_shift(case)
    origin = case.get("window_origin", 0)
    wrap_byte = ((origin - shift) % 0x10000) // 8
    before, after = case["window"]
    numbers = range(wrap_byte - before, wrap_byte + after)
    span = (settings.branches - 1) * settings.unit_delay * settings.branches
    extra = demod_model.deinterleaver_extra(settings.branches)
    lag = demod_model.VITERBI_LAG + span + extra + demod_model.RELEASE_SYMBOLS
    last_symbol = receiver.symbols - 3 + settings.align - shift
    # The decoder restarts at an ALIGN_SYMBOLS write and needs five
    # constraint lengths of words after it, as after the reset
    restarts = [symbol + 35 for symbol, action, _, _ in case.get("writes", [])
                if action == "align"]
    if "run_stop" in case:
        span = demod_model.deinterleaver_span(settings.branches, settings.unit_delay)
        restarts.append(case["run_stop"][1] + span + 8 + 35 - shift + settings.align)
    if 8 * numbers[0] < max([first_clean_bit(case, start_chip)] + restarts):
        raise RuntimeError("the window starts before the fingers settle")
    if 8 * numbers[-1] + lag + 2 > last_symbol:
        raise RuntimeError("the window ends after the stimulus")

    chosen = []
    for channel in range(4):
        data = channel_data[channel]
        stream = {(item[5] - shift) & demod_model.SYMBOL_MASK: item
                  for item in decoded if item[2] == channel}
        for number in numbers:
            item = stream.get(8 * number)
            if item is None or item[3] != data[number]:
                raise RuntimeError(f"channel {channel}: byte {number} not decoded cleanly")
            chosen.append((number, item))
        sync = [data[number] for number in numbers[:4]]
        found = sum(1 for k in range(len(data) - 3) if data[k:k + 4] == sync)
        if found != 1 or not any(sync):
            raise RuntimeError(f"channel {channel}: the first four bytes are not unique")

    # The four channels share one frame phase
    marks = {}
    for number, item in chosen:
        marks.setdefault(number, set()).add(item[4])
    split = [number for number, values in marks.items() if len(values) > 1]
    if split:
        raise RuntimeError(f"channels differ in out_frame at byte {split[0]}")

    lines = []
    references = []
    chosen.sort(key=lambda entry: (entry[0], entry[1][2]))
    for number, item in chosen:
        sample = reference_sample(case, start_chip,
                                  (8 * number + span) * CHIPS_PER_SYMBOL)
        whole = int(np.floor(sample))
        lines.append((item[2], item[3], item[4], number))
        references.append((whole, int((sample - whole) * 65536)))
    return lines, references


def move_bytes(case, decoded, channel_data, receiver, start_chip, moves):
    """Expected bytes of a case that moves the index in traffic. Each channel
    is checked from its first clean byte to the end of the stimulus, except
    for the bytes that the decoder sends between a move and D + 130 symbols
    after it. The first byte checked after a move carries the number of
    bytes of its channel sent ahead of it since the move."""
    settings = receiver.settings
    mask = demod_model.SYMBOL_MASK
    span = demod_model.deinterleaver_span(settings.branches, settings.unit_delay)
    hold = demod_model.RELEASE_SYMBOLS
    first = next(iter(receiver.soft_words))

    def order(index):
        return (index - first) & mask

    # Index shift and first checked bit of each run of blocks
    shifts = [case.get("align_symbols", 0)]
    for _, action, offset, _ in case["writes"]:
        if action == "align":
            if offset % 64:
                raise RuntimeError(f"a checked move of {offset} symbols is not a multiple of 64")
            shifts.append(shifts[-1] + offset)
    if len(shifts) != len(moves) + 1:
        raise RuntimeError("an ALIGN_SYMBOLS write did not move the model's index")
    clean = 8 * -(-first_clean_bit(case, start_chip) // 8)
    starts = [(shifts[0] + clean) & mask]
    runs = [order(first)]
    for boundary, start in moves:
        # A byte leaves with the word 129 + D symbols after its first bit
        starts.append((start + 8) & mask & ~7)
        runs.append(order(start - hold - span))

        # The last block before the move must leave whole, with margin on
        # either side against the word that would add or remove a block
        last_word = boundary - hold - 1 - span
        last_block = max((item[0] for item in decoded
                          if order(item[0]) <= order(last_word)), key=order)
        margin = (last_word - last_block) & mask
        if not 24 + 2 * settings.unit_delay * settings.branches <= margin < 32:
            raise RuntimeError(f"move at index {boundary:#x}: last block {margin} words before the write")

    def run_of(item):
        return max(k for k, offset in enumerate(runs) if order(item[0]) >= offset)

    interleaving = (settings.branches - 1) * settings.unit_delay * settings.branches
    extra = demod_model.deinterleaver_extra(settings.branches)
    lag = demod_model.VITERBI_LAG + interleaving + extra + demod_model.RELEASE_SYMBOLS
    last_symbol = receiver.symbols - 3 + settings.align - shifts[-1]

    chosen = []
    gaps = {}
    for channel in range(4):
        data = channel_data[channel]
        stream = [item for item in decoded if item[2] == channel]
        segments = [[] for _ in runs]
        ahead = [0] * len(runs)
        for item in stream:
            k = run_of(item)
            if order(item[5]) < order(starts[k]):
                ahead[k] += 1
                continue
            number = ((item[5] - shifts[k]) & mask) // 8
            if 8 * number + lag + 2 > last_symbol:
                continue
            if number >= len(data) or item[3] != data[number]:
                raise RuntimeError(f"channel {channel}: byte {number} not decoded cleanly")
            segments[k].append((number, item))
        for k, segment in enumerate(segments):
            sync = [data[number] for number, _ in segment[:4]]
            found = sum(1 for n in range(len(data) - 3) if data[n:n + 4] == sync)
            if len(segment) < 4 or found != 1 or not any(sync):
                raise RuntimeError(f"channel {channel}: bytes after move {k} are not unique")
            if k > 0 and not any(item[4] for _, item in segment):
                raise RuntimeError(f"channel {channel}: no frame start after move {k}")
            if k > 0:
                gaps[(channel, segment[0][0])] = ahead[k]
            chosen.extend(segment)

    marks = {}
    for number, item in chosen:
        marks.setdefault(number, set()).add(item[4])
    split = [number for number, values in marks.items() if len(values) > 1]
    if split:
        raise RuntimeError(f"channels differ in out_frame at byte {split[0]}")

    lines = []
    references = []
    chosen.sort(key=lambda entry: (entry[0], entry[1][2]))
    for number, item in chosen:
        sample = reference_sample(case, start_chip,
                                  (8 * number + interleaving) * CHIPS_PER_SYMBOL)
        whole = int(np.floor(sample))
        lines.append((item[2], item[3], item[4], number, gaps.get((item[2], number))))
        references.append((whole, int((sample - whole) * 65536)))
    return lines, references


# Inputs that reach the deinterleaver: the combiner releases index n - 34 at
# strobe n, from the first strobe, whose index is the ALIGN_SYMBOLS offset.
# The last few strobes are left out, so that every listed burst has been
# issued before the stimulus ends.
def store_inputs(receiver):
    first = receiver.settings.align - demod_model.RELEASE_SYMBOLS
    return [(first + k) & demod_model.SYMBOL_MASK
            for k in range(receiver.symbols - 16)]


def store_bytes(case, receiver, inputs, start_chip):
    """Decoded bytes of the words that leave the store, erasures included,
    from the first frame of each channel that does not depend on the words
    of unsettled fingers, to the last byte that leaves before the stimulus
    ends."""
    settings = receiver.settings
    words = demod_model.store_output(receiver.soft_words, inputs,
                                     settings.branches, settings.unit_delay)

    # The model is not bit-exact before the fingers settle, so a second
    # decode takes noise for those words, and bytes count only from the
    # first frame after which both decodes agree.
    clean = first_clean_bit(case, start_chip)
    rng = np.random.default_rng(case["seed"])
    noisy = {symbol: (rng.integers(-7, 8, (4, 2)) if symbol < clean else word)
             for symbol, word in receiver.soft_words.items()}
    other = demod_model.store_output(noisy, inputs, settings.branches,
                                     settings.unit_delay)

    span = demod_model.deinterleaver_span(settings.branches, settings.unit_delay)
    lag = demod_model.VITERBI_LAG + span + demod_model.RELEASE_SYMBOLS
    last_input = inputs[-1]
    chosen = []
    for channel in range(4):
        streams = []
        for source in (words, other):
            blocks = demod_model.viterbi(source, channel)
            stream = demod_model.pack_bytes(blocks, channel, case["frame_bytes"])
            streams.append([item for item in stream
                            if (last_input - item[5] - lag - 2) & demod_model.SYMBOL_MASK
                            < 1 << 23])
        stream, alternative = streams
        if len(stream) != len(alternative):
            raise RuntimeError(f"channel {channel}: decodes differ in length")
        agree = len(stream)
        while agree > 0 and stream[agree - 1][3:5] == alternative[agree - 1][3:5]:
            agree -= 1
        starts = [n for n, item in enumerate(stream) if item[4] and n >= agree]
        if not starts:
            raise RuntimeError(f"channel {channel}: no settled frame marker decoded")
        kept = stream[starts[0]:]
        complete = (len(kept) // case["frame_bytes"]) * case["frame_bytes"]
        if complete < 2 * case["frame_bytes"]:
            raise RuntimeError(f"channel {channel}: fewer than two frames")
        chosen.extend(kept[:complete])

    # Indices before the first input are negative, wrapped to 24 bits
    def signed(index):
        return index - (1 << 24) if index >= 1 << 23 else index

    interleaving = (settings.branches - 1) * settings.unit_delay * settings.branches
    lines = []
    references = []
    chosen.sort(key=lambda item: (signed(item[5]), item[2]))
    for item in chosen:
        chip = (signed(item[5]) + interleaving) * CHIPS_PER_SYMBOL
        sample = reference_sample(case, start_chip, chip)
        whole = int(np.floor(sample))
        lines.append((item[2], item[3], item[4], signed(item[5]) // 8))
        references.append((whole, int((sample - whole) * 65536)))
    return lines, references


# ----------------------------------------------------------------------------
# Model delay figures
# ----------------------------------------------------------------------------

def delay_figures(case, start_chip, receiver, lines, references):
    """Delay spread in core cycles of the strobe and release timings."""
    settings = receiver.settings
    cycles_per_sample = case["clk_core_mhz"] * ADC_PERIOD_NS / 1e3
    reference_finger = settings.reference_finger
    reference_delay = settings.delay[reference_finger]
    anchor = 129 + 18 * settings.branches

    # Symbols whose timing releases an expected byte
    first = min(whole for whole, _ in references)
    last = max(whole for whole, _ in references)
    symbols = range(len(receiver.release_positions))
    chosen = []
    for symbol in symbols:
        transmit = symbol + settings.align - index_shift(case)
        sample = reference_sample(case, start_chip, transmit * CHIPS_PER_SYMBOL)
        released = sample - 128 * anchor
        if first <= released <= last:
            chosen.append((symbol, sample))

    strobe = []
    release = []
    for symbol, sample in chosen:
        position = sample + reference_delay
        strobe.append(receiver.strobe_positions[symbol] + 1 - position)
        release.append(receiver.release_positions[symbol] / 65536.0 - position)
    strobe = np.array(strobe) * cycles_per_sample
    release = np.array(release) * cycles_per_sample

    # Whole cycles at 16 phases of clk_core against clk_adc, worst case
    positions = np.array([sample + reference_delay for _, sample in chosen])
    whole = 0
    for phase in np.arange(16) / 16.0:
        start = positions * cycles_per_sample + phase
        cycles = np.ceil(start + release) - np.floor(start)
        whole = max(whole, int(np.ptp(cycles)))
    return {
        "symbols": len(chosen),
        "strobe_spread_cycles": round(float(np.ptp(strobe)), 2),
        "release_spread_cycles": round(float(np.ptp(release)), 2),
        "release_spread_whole_cycles": whole,
    }


# ----------------------------------------------------------------------------
# Finger state after the stimulus
# ----------------------------------------------------------------------------

def receiver_settings(case, start_chip):
    settings = demod_model.Settings(FINGERS)
    for address, data in register_writes(case, start_chip):
        settings.write(address, data)
    return settings


def trailing_samples(case, start_chip):
    """Zero samples after the stimulus that leave every finger at rest."""
    delays = [finger_delay(case, start_chip, p, case["pn_wraps"])
              for p in case["fingers"] if p is not None]
    loop_symbols = 1 << ((case["gains"] >> 8) & 0xF)
    samples = max(delays) + CHIPS_PER_SYMBOL * 2 * (loop_symbols + 4)
    return -(-samples // 512) * 512


def final_state(case, samples, start_chip, writes):
    """Enable, delay, frequency word, status and whether the frequency word
    is predicted, for each finger at rest.

    Zero input gives a zero pilot dump, so the loop integral, the frequency
    word and the delay stop changing once every finger sees only zeros.
    """
    padded = np.concatenate([samples,
                             np.zeros(trailing_samples(case, start_chip),
                                      dtype=samples.dtype)])
    receiver = demod_model.Receiver(padded, receiver_settings(case, start_chip),
                                    writes)

    # The model counts symbols after a run of missing samples from 0, where
    # the RTL counts from 1 as the specification gives, and its dump of the
    # symbol in which a finger or the timebase moves differs by a few units.
    # So only a finger that missed at most its restart symbol, in a case
    # where nothing moved, has a predicted delay and frequency word.
    missing = [0] * FINGERS
    run_finger = receiver.run_finger

    def observed(finger, symbol, positions, chip_base):
        if finger.pending_restart:
            missing[finger.number] = 0
            delay = min(max(finger.pending_delay, DELAY_MIN), DELAY_MAX)
        else:
            delay = finger.delay
        if positions[0] - delay - 1 < 0:
            missing[finger.number] += 1
        return run_finger(finger, symbol, positions, chip_base)

    receiver.run_finger = observed
    receiver.run()

    state = []
    for finger in receiver.fingers:
        filter_symbols = 1 << ((finger.gains >> 12) & 0xF)
        settled = finger.symbols - 1 >= 1 + filter_symbols
        status = (int(settled) << 2) | (int(finger.at_limit) << 1)
        predicted = (finger.moves == 0 and receiver.moves_applied == 0
                     and missing[finger.number] <= 1)
        state.append((finger.number, int(finger.enabled), finger.delay,
                      finger.frequency, status, int(predicted)))
    return state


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
    frame_bytes = last_frame_bytes(case)
    frames = symbols // (8 * frame_bytes) + 2
    lead = (frame_lead(case, start_chip)
            if "window" in case or case.get("moves_checked") else 0)
    channel_data = []
    channel_words = []
    for channel in range(4):
        data = payload(channel, frames, frame_bytes, rng, lead)
        pairs = encode(to_bits(data))
        channel_data.append(data)
        channel_words.append(interleave(pairs, symbols, case["branches"],
                                        case["unit_delay"]))
    stream = chip_stream(case, channel_words, symbols, rng)
    samples = quantize(receive(case, stream, start_chip), case, rng)

    # Receiver model
    settings = receiver_settings(case, start_chip)
    writes = traffic_writes(case, start_chip)
    receiver = demod_model.Receiver(samples, settings, writes).run()
    if case.get("store_check"):
        inputs = store_inputs(receiver)
        lines, references = store_bytes(case, receiver, inputs, start_chip)
        traffic = demod_model.store_traffic(inputs, settings.branches,
                                            settings.unit_delay, DI_BASE)
        return case, samples, start_chip, writes, lines, references, receiver, None, traffic
    if "run_stop" in case:
        stop_words(case, receiver)
    moves = move_words(receiver) if case.get("moves_checked") else None

    # Words in the order the receiver made them, which may cross the wrap of
    # the 24-bit index
    indices = list(receiver.soft_words)
    positions = demod_model.FramePositions()
    decoded = demod_model.decode(receiver.soft_words, indices[0], indices[-1],
                                 settings, frame_schedule(case), positions)
    # Channel 0's follow at the first block after each move
    firsts = [demod_model.first_block_start(start, settings.branches, settings.unit_delay)
              & demod_model.INDEX_MASK for _, start in moves or []]
    receiver.follows = [entry for entry in positions.follows
                        if entry["channel"] == 0 and entry["start"] in firsts]
    if moves is not None:
        lines, references = move_bytes(case, decoded, channel_data, receiver,
                                       start_chip, moves)
    elif "window" in case:
        lines, references = wrap_bytes(case, decoded, channel_data, receiver,
                                       start_chip)
    else:
        lines, references = expected_bytes(case, decoded, channel_data,
                                           receiver, start_chip)
    figures = delay_figures(case, start_chip, receiver, lines, references)
    return case, samples, start_chip, writes, lines, references, receiver, figures, None


def header(kind):
    return (f"{kind} generated by model/generate.py, "
            "do not edit by hand")


def write_case(name, folder):
    (case, samples, start_chip, writes, lines, references, receiver,
     figures, traffic) = build(name)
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
        for line in lines:
            channel, value, frame = line[:3]
            gap = line[4] if len(line) > 4 else None
            handle.write(f"{channel:X} {value:02X} {frame}"
                         + (f" {gap}" if gap is not None else "") + "\n")

    with open(os.path.join(folder, "delay.txt"), "w") as handle:
        handle.write(f"// {header('Reference sample of each expected byte, whole and fraction in 2^-16,')}\n")
        for whole, fraction in references:
            handle.write(f"{whole} {fraction}\n")

    if traffic is not None:
        with open(os.path.join(folder, "axi.txt"), "w") as handle:
            handle.write(f"// {header('Store bursts in issue order, W or R, input symbol, address,')}\n")
            for kind, bursts in (("W", traffic[0]), ("R", traffic[1])):
                for symbol, address in bursts:
                    handle.write(f"{kind} {symbol} {address:08X}\n")

    with open(os.path.join(folder, "fingers.txt"), "w") as handle:
        handle.write(f"// {header('Finger state at rest, FINGER ENABLE F_DELAY F_FREQUENCY F_STATUS PREDICTED,')}\n")
        for number, enabled, delay, frequency, status, predicted in final_state(
                case, samples, start_chip, writes):
            handle.write(f"{number} {enabled} {delay:03X} {frequency:08X} {status:X} {predicted}\n")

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
        "model_delay": figures,
        "exact": case["exact"],
        "trailing_samples": trailing_samples(case, start_chip),
        "notes": case["notes"],
    }
    if "window" in case:
        description["sync"] = "data"
        description["index_shift"] = index_shift(case)
        description["window_bytes"] = list(case["window"])
    if case.get("moves_checked"):
        description["sync"] = "data"
        description["index_shift"] = index_shift(case)
        aligns = [write for write in writes if write[1] == 0x005]
        description["index_moves"] = [
            {"sample": sample, "offset": data - (0x10000 if data & 0x8000 else 0),
             "block": entry["start"], "position": entry["position"], "d": entry["d"],
             "sum": entry["position"] + entry["d"] // 8,
             "frame_bytes": entry["frame_bytes"], "first": entry["first"]}
            for (sample, _, data), entry in zip(aligns, receiver.follows)]
        if len(receiver.follows) != len(aligns):
            raise RuntimeError("the model follows a jump that no write made")
    if "window_origin" in case:
        description["window_origin"] = case["window_origin"]
    if "run_stop" in case:
        description["skipped_bytes"] = 16 * stop_blocks(case)
    if "frame_changes" in case:
        description["frame_bytes_written"] = [
            {"sample": sample, "value": data, "first_block": start, "place": place}
            for (start, place, _), (sample, _, data) in zip(
                case["frame_changes"],
                [write for write in writes if write[1] == 0x020])]
    if traffic is not None:
        description["span_symbols"] = demod_model.deinterleaver_span(
            case["branches"], case["unit_delay"])
        description["store_bursts"] = [len(traffic[0]), len(traffic[1])]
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
              f"timebase {description['model_timebase_moves']}, "
              f"delay {description['model_delay']}")


if __name__ == "__main__":
    main()
