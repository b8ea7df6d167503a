#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# delay_study.py    Timebase moves and byte delay spread
# ----------------------------------------------------------------------------

import argparse
import contextlib
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import demod_model
import generate
from system_e import CHIPS_PER_SYMBOL

BENCH_ADC_PERIOD_NS = 30.517
BENCH_CORE_PERIOD_NS = 9.615
BYTE_SYMBOLS = 8
PHASES = 256


# ----------------------------------------------------------------------------
# Receiver that records the timebase moves
# ----------------------------------------------------------------------------

class TracedReceiver(demod_model.Receiver):

    last = None
    hold_timebase = False

    def __init__(self, *arguments, **keywords):
        super().__init__(*arguments, **keywords)
        TracedReceiver.last = self
        self.move_log = []
        self.mean_positions = []
        self.periods = []

    def chip_positions(self):
        if self.hold_timebase:
            self.timebase_move = 0
        move = self.timebase_move
        applied = self.moves_applied
        positions = super().chip_positions()
        if self.moves_applied > applied:
            self.move_log.append((len(self.strobe_positions) - 1, move))
        self.mean_positions.append(float(np.mean(positions)))
        return positions

    # The finger clears its magnitude sums only after this call
    def track_release(self, early_sum, late_sum, period_log2):
        finger = self.fingers[self.settings.reference_finger]
        self.periods.append((len(self.strobe_positions) - 1, early_sum, late_sum,
                             finger.early_sum, finger.late_sum, period_log2,
                             self.position >> 16, self.release_count))
        super().track_release(early_sum, late_sum, period_log2)


@contextlib.contextmanager
def traced_receiver():
    original = demod_model.Receiver
    demod_model.Receiver = TracedReceiver
    try:
        yield
    finally:
        demod_model.Receiver = original


def build_case(name, **changes):
    """The generator's build of a case, with the timebase moves logged."""
    case = dict(generate.CASES[name])
    case.update(changes)
    label = name if not changes else name + "_study"
    generate.CASES[label] = case
    try:
        with traced_receiver():
            result = generate.build(label)
    finally:
        if label != name:
            del generate.CASES[label]
    (case, samples, start_chip, writes, lines, references, receiver,
     figures, traffic) = result
    return case, start_chip, receiver, lines, references, figures


# ----------------------------------------------------------------------------
# Release timing against the reference instants
# ----------------------------------------------------------------------------

def symbol_samples(case, start_chip, receiver):
    settings = receiver.settings
    symbols = np.arange(len(receiver.release_positions)) + settings.align
    return generate.reference_sample(case, start_chip,
                                     symbols * CHIPS_PER_SYMBOL)


def anchor_symbols(branches, channel):
    return 129 + 18 * branches + (1 if channel >= 2 else 0)


def checked_symbols(case, start_chip, receiver, references):
    """First and last symbol whose release takes a checked byte."""
    settings = receiver.settings
    samples = symbol_samples(case, start_chip, receiver)
    released = samples - 128 * anchor_symbols(settings.branches, 0)
    first = min(whole for whole, _ in references)
    last = max(whole for whole, _ in references)
    chosen = np.nonzero((released >= first) & (released <= last))[0]
    return int(chosen[0]), int(chosen[-1])


def release_errors(case, start_chip, receiver, symbols):
    """Release position less the reference path's on-time point, in samples."""
    settings = receiver.settings
    reference_delay = settings.delay[settings.reference_finger]
    samples = symbol_samples(case, start_chip, receiver)[symbols]
    release = np.array(receiver.release_positions)[symbols] / 65536.0
    return release - samples - reference_delay - demod_model.RELEASE_LEAD


def cycles_per_sample(case, clocks):
    """ADC period in core cycles, for the nominal ratio of the model's case
    figures, the ideal clocks with the case's offset, or the bench's."""
    if case["clk_core_mhz"] != 104.0:
        return case["clk_core_mhz"] / 32.768
    rate = 1.0 + case["ppm"] * 1e-6
    if clocks == "nominal":
        return 104.0 / 32.768
    if clocks == "ideal":
        return 104.0 / 32.768 / rate
    return BENCH_ADC_PERIOD_NS / rate / BENCH_CORE_PERIOD_NS


def byte_delays(release, reference, cycles, phase):
    """Delays in whole cycles less a constant. The release instant is rounded
    up to a rising clk_core edge and the reference instant down to a falling
    one, half a cycle away (specification section 4.1)."""
    return (np.ceil(release * cycles + phase - 0.5)
            - np.floor(reference * cycles + phase))


def spread_histogram(groups, cycles, phases=PHASES):
    """Count of phases of clk_adc against clk_core for each spread, where
    groups holds (release, reference) sample arrays of the channels."""
    histogram = {}
    for phase in np.arange(phases) / phases:
        spread = max(int(np.ptp(byte_delays(release, reference, cycles, phase)))
                     for release, reference in groups)
        histogram[spread] = histogram.get(spread, 0) + 1
    return dict(sorted(histogram.items()))


def case_byte_groups(case, start_chip, receiver, lines, references):
    """Release and reference positions of each channel's expected bytes."""
    settings = receiver.settings
    samples = symbol_samples(case, start_chip, receiver)
    release = np.array(receiver.release_positions) / 65536.0
    groups = []
    for channel in range(4):
        anchor = 128 * anchor_symbols(settings.branches, channel)
        chosen_release = []
        chosen_reference = []
        for (line_channel, _, _, _), (whole, fraction) in zip(lines, references):
            if line_channel != channel:
                continue
            reference = whole + fraction / 65536.0
            symbol = int(np.argmin(np.abs(samples - anchor - reference)))
            chosen_release.append(release[symbol])
            chosen_reference.append(reference)
        groups.append((np.array(chosen_release), np.array(chosen_reference)))
    return groups


def formula_check(case, receiver, groups, phases=PHASES):
    """Delays of each channel's bytes with the bench's clock periods, in core
    cycles, and the number of phases at which one lies outside the range
    that the bench allows around the formula of specification section 4.1."""
    settings = receiver.settings
    branches = settings.branches
    reference_delay = settings.delay[settings.reference_finger]
    adc_period = BENCH_ADC_PERIOD_NS / (1.0 + case["ppm"] * 1e-6)
    core_period = BENCH_CORE_PERIOD_NS
    if case["clk_core_mhz"] != 104.0:
        core_period = adc_period * 32.768 / case["clk_core_mhz"]
    cycles = adc_period / core_period
    tolerance = 0.125 * adc_period / core_period
    channels = []
    for channel, (release, reference) in enumerate(groups):
        slot = 272 + 110 * channel if channel < 2 else 52 + 110 * (channel - 2)
        constant = 280.5 + 110 * channel if channel < 2 else 60.5 + 110 * (channel - 2)
        formula = ((128.0 * anchor_symbols(branches, channel) * BENCH_ADC_PERIOD_NS
                    + (reference_delay + 8) * adc_period) / core_period + constant)
        lowest = int(np.floor(formula - tolerance))
        highest = int(np.floor(formula + tolerance)) + 1
        values = set()
        outside = 0
        for phase in np.arange(phases) / phases:
            delays = byte_delays(release, reference, cycles, phase) + 8 + slot
            values.update(int(value) for value in delays)
            outside += int(delays.min() < lowest or delays.max() > highest)
        channels.append({"formula": round(formula, 2), "allowed": (lowest, highest),
                         "predicted": (min(values), max(values)),
                         "phases_outside": outside})
    return channels


def describe_case(name, **changes):
    case, start_chip, receiver, lines, references, figures = build_case(name, **changes)
    first, last = checked_symbols(case, start_chip, receiver, references)
    errors = release_errors(case, start_chip, receiver, np.arange(first, last + 1))
    groups = case_byte_groups(case, start_chip, receiver, lines, references)
    cycles = cycles_per_sample(case, "nominal")
    return {
        "case": name,
        "seed": case["seed"],
        "moves": receiver.move_log,
        "checked_symbols": (first, last),
        "moves_checked": [move for move in receiver.move_log
                          if first <= move[0] <= last],
        "model_delay": figures,
        "release_error_samples": (round(float(errors.min()), 3),
                                  round(float(errors.max()), 3)),
        "release_cycles": (round(float((errors.min() + 8) * cycles), 2),
                           round(float((errors.max() + 8) * cycles), 2)),
        "byte_spread_phases": {
            clocks: spread_histogram(groups, cycles_per_sample(case, clocks))
            for clocks in ("nominal", "ideal", "bench")},
        "formula_check": formula_check(case, receiver, groups),
    }



def discriminator(early, late):
    total = early + late
    if not total:
        return 0.0
    quotient = (abs(early - late) << demod_model.DISCRIMINATOR_BITS) // total
    value = quotient if early >= late else -quotient
    return value / (1 << demod_model.DISCRIMINATOR_BITS)


def trace_case(name, **changes):
    """Per code-loop period of the reference finger: decision symbol, mean
    on-time offset from the path's peak, the estimate's error against the
    path, whether the fit clamps it, the move, and the release error."""
    case, start_chip, receiver, lines, references, figures = build_case(name, **changes)
    settings = receiver.settings
    delay = receiver.fingers[settings.reference_finger].delay
    symbols = np.arange(len(receiver.mean_positions)) + settings.align
    offsets = (np.array(receiver.mean_positions) - delay
               - peak_samples(case, start_chip, symbols))
    errors = release_errors(case, start_chip, receiver, np.arange(len(symbols)))
    moves = dict(receiver.move_log)
    clamp = demod_model.CLAMP_BOUND / (1 << demod_model.RELEASE_FRACTION)
    rows = []
    for symbol, early, late, _, _, log2, position, count in receiver.periods:
        first = symbol - (1 << log2) + 1
        measured = position - demod_model.DISCRIMINATOR_GAIN / 4 * discriminator(early, late)
        truth = generate.reference_sample(case, start_chip,
                                          (symbol + 1 + settings.align) * CHIPS_PER_SYMBOL) + delay
        estimate = measured - truth
        order = (min(count + 1, demod_model.RELEASE_COUNT_MAX)).bit_length() - 1
        rows.append({
            "symbol": symbol,
            "offset": round(float(np.mean(offsets[first:symbol + 1])), 3),
            "estimate_error": round(float(estimate), 3),
            "clamped": bool(order >= demod_model.CLAMP_ORDER
                            and abs(estimate - errors[symbol + 1]) > clamp),
            "move": moves.get(symbol + 1, 0),
            "release_error": round(float(errors[min(symbol + 1, len(errors) - 1)]), 3),
        })
    first, last = checked_symbols(case, start_chip, receiver, references)
    return rows, (first, last)


# ----------------------------------------------------------------------------
# Reduced run of the timebase and the release fit
# ----------------------------------------------------------------------------

def start_chip_of(case):
    return (case["pn_wraps"] * 2048
            + case["start_symbol_offset"] * CHIPS_PER_SYMBOL + 13)


def full_case(name, **changes):
    case = dict(generate.DEFAULTS)
    case.update(generate.CASES[name])
    case.update(changes)
    return case


def peak_samples(case, start_chip, symbols):
    """The reference path's peak at the middle chip of each symbol."""
    chips = symbols * CHIPS_PER_SYMBOL + (CHIPS_PER_SYMBOL - 1) / 2.0
    return generate.reference_sample(case, start_chip, chips)


def period_place(first_symbol, loop_log2, pn_period):
    return (first_symbol % (pn_period // CHIPS_PER_SYMBOL)) >> loop_log2


def calibration_rows(name, seed):
    """Per code-loop period of the reference finger in a full-model run: mean
    on-time offset from the path's peak (samples, positive when late), place
    in the PN period, the magnitudes of the two complex sums and the two
    magnitude sums.

    The timebase is held, every path is moved by the same random fraction
    of a sample, and the ADC is offset by 20 to 40 ppm either way, so the
    paths keep their relative delays and the periods cover offsets of up to
    about 2 samples.
    """
    rng = np.random.default_rng(seed)
    shift = float(rng.uniform(-0.5, 0.5))
    ppm = float(rng.choice((-1, 1)) * rng.uniform(20.0, 40.0))
    paths = [dict(entry, delay=entry["delay"] + shift)
             for entry in generate.CASES[name]["paths"]]
    changes = {"seed": seed, "ppm": ppm, "paths": paths}
    case = full_case(name, **changes)
    TracedReceiver.hold_timebase = True
    try:
        build_case(name, **changes)
    except RuntimeError:
        pass
    finally:
        TracedReceiver.hold_timebase = False
    receiver = TracedReceiver.last
    settings = receiver.settings
    delay = receiver.fingers[settings.reference_finger].delay
    symbols = np.arange(len(receiver.mean_positions)) + settings.align
    offsets = (np.array(receiver.mean_positions) - delay
               - peak_samples(case, start_chip_of(case), symbols))
    rows = []
    for symbol, early, late, early_sum, late_sum, log2, _, _ in receiver.periods:
        first = symbol - (1 << log2) + 1
        rows.append((float(np.mean(offsets[first:symbol + 1])),
                     period_place(first, log2, settings.pn_period),
                     early, late, early_sum, late_sum))
    return rows


class ReferenceLoop:
    """Code-loop sums of the reference finger, drawn at random from the
    full model's periods whose mean on-time offset falls in the same bin of
    1/20 sample, at the same place in the PN period. An offset outside every
    bin takes the nearest one."""

    BIN = 0.05

    def __init__(self, table, seed):
        self.rng = np.random.default_rng(seed)
        self.bins = {}
        for offset, place, early, late, early_sum, late_sum in table:
            key = (int(np.floor(offset / self.BIN)), int(place))
            self.bins.setdefault(key, []).append(
                (int(early), int(late), int(early_sum), int(late_sum)))
        self.indices = {}
        for index, place in self.bins:
            self.indices.setdefault(place, []).append(index)
        self.indices = {place: np.array(sorted(values))
                        for place, values in self.indices.items()}
        self.outside = 0

    def draw(self, offset, place):
        index = int(np.floor(offset / self.BIN))
        indices = self.indices[place]
        nearest = int(indices[np.argmin(np.abs(indices - index))])
        if nearest != index:
            self.outside += 1
        entries = self.bins[(nearest, place)]
        return entries[self.rng.integers(len(entries))]


def reduced_run(case, loop, symbols):
    """The model's timebase and release fit over many symbols, with the
    reference finger's code-loop sums drawn from the loop table. Returns the
    release positions and the reference path's chip-0 samples per symbol."""
    start_chip = start_chip_of(case)
    settings = generate.receiver_settings(case, start_chip)
    receiver = demod_model.Receiver(np.zeros(1, dtype=complex), settings)
    finger = receiver.fingers[settings.reference_finger]
    delay = finger.delay
    log2 = (finger.gains >> 8) & 0xF
    period = 1 << log2
    offsets = np.zeros(period)
    counted = 0
    count = 0
    moves = [0, 0]

    for symbol in range(symbols):
        positions = receiver.chip_positions()

        # Restart symbol and symbols before the window fills
        if positions[0] - delay - 1 < 0:
            counted = min(counted, 1)
            continue
        counted += 1
        if counted == 1:
            continue

        offsets[count] = (np.mean(positions) - delay
                          - peak_samples(case, start_chip, symbol + settings.align))
        count += 1
        if count < period:
            continue
        count = 0
        place = period_place(symbol - period + 1, log2, settings.pn_period)
        early, late, early_sum, late_sum = loop.draw(float(np.mean(offsets)), place)
        receiver.track_release(early, late, log2)
        move = 0
        if early_sum > 3 * late_sum:
            move = 1
        elif late_sum > 3 * early_sum:
            move = -1
        if move:
            receiver.timebase_move = -move
            moves[(1 - move) // 2] += 1

    release = np.array(receiver.release_positions, dtype=np.float64) / 65536.0
    references = generate.reference_sample(
        case, start_chip, (np.arange(len(release)) + settings.align) * CHIPS_PER_SYMBOL)
    return release, references, delay, moves


def byte_pairs(case, release, references, first_symbol):
    """Release and reference positions of the bytes of channels 0 and 2,
    one byte every 8 symbols from first_symbol on."""
    pairs = []
    for channel in (0, 2):
        anchor = anchor_symbols(case["branches"], channel)
        first = first_symbol + (-first_symbol) % BYTE_SYMBOLS
        symbols = np.arange(first, len(release) - anchor, BYTE_SYMBOLS)
        pairs.append((release[symbols + anchor], references[symbols]))
    return pairs


def window_spreads(pairs, cycles, phase, boundary, window_bytes):
    """Spread of every window of window_bytes consecutive bytes per channel,
    the larger of channels 0 and 2. boundary moves the release by a part of
    a cycle, which stands for another reference delay or lead."""
    spreads = []
    for release, reference in pairs:
        delays = byte_delays(release + boundary / cycles, reference, cycles, phase)
        whole = (len(delays) // window_bytes) * window_bytes
        spreads.append(np.ptp(delays[:whole].reshape(-1, window_bytes), axis=1))
    count = min(len(spread) for spread in spreads)
    return np.maximum(spreads[0][:count], spreads[1][:count])


def window_rates(case, pairs, window_sizes, phases, boundaries):
    """Share of windows with a spread of 2 cycles or more, for the case's own
    timing and averaged and worst over other positions of the rounding
    boundary, each over phases of clk_adc against clk_core. Over the whole
    stretch, the share of bytes outside the two most common adjacent delays
    of their channel."""
    results = {}
    for clocks in ("ideal", "bench"):
        cycles = cycles_per_sample(case, clocks)
        shares = np.zeros((len(window_sizes), boundaries, phases))
        outside = np.zeros((boundaries, phases))
        for row, boundary in enumerate(np.arange(boundaries) / boundaries):
            for column, phase in enumerate(np.arange(phases) / phases):
                for size, window_bytes in enumerate(window_sizes):
                    spreads = window_spreads(pairs, cycles, phase, boundary, window_bytes)
                    if len(spreads):
                        shares[size, row, column] = np.mean(spreads >= 2)
                outside[row, column] = np.mean([
                    outside_share(byte_delays(release + boundary / cycles, reference,
                                              cycles, phase))
                    for release, reference in pairs])
        results[clocks] = {
            f"{window_bytes} bytes": {
                "windows": len(pairs[0][0]) // window_bytes,
                "own_timing": round(float(shares[size, 0].mean()), 5),
                "mean_over_boundaries": round(float(shares[size].mean()), 5),
                "worst_boundary": round(float(shares[size].mean(axis=1).max()), 5),
            }
            for size, window_bytes in enumerate(window_sizes)
            if len(pairs[0][0]) >= window_bytes}
        results[clocks]["bytes_outside_pair"] = {
            "own_timing": round(float(outside[0].mean()), 6),
            "mean_over_boundaries": round(float(outside.mean()), 6),
            "worst_boundary": round(float(outside.mean(axis=1).max()), 6),
            "boundaries_with_any": int(np.sum(outside.max(axis=1) > 0)),
        }
    return results


def outside_share(delays):
    values, counts = np.unique(delays, return_counts=True)
    best = 0
    for index in range(len(values)):
        pair = counts[index]
        if index + 1 < len(values) and values[index + 1] == values[index] + 1:
            pair += counts[index + 1]
        best = max(best, pair)
    return 1.0 - best / len(delays)


def release_summary(errors):
    return {
        "mean": round(float(errors.mean()), 4),
        "sd": round(float(errors.std()), 4),
        "p0.1": round(float(np.percentile(errors, 0.1)), 4),
        "p99.9": round(float(np.percentile(errors, 99.9)), 4),
        "min": round(float(errors.min()), 4),
        "max": round(float(errors.max()), 4),
    }


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def parse_changes(items):
    changes = {}
    for item in items or ():
        key, value = item.split("=", 1)
        changes[key] = eval(value, {"path": generate.path})
    return changes


def main():
    parser = argparse.ArgumentParser(description="Study the timebase moves and the byte delay spread.")
    commands = parser.add_subparsers(dest="command", required=True)

    describe = commands.add_parser("case", help="moves and delay spread of cases")
    describe.add_argument("names", nargs="+")
    describe.add_argument("--set", action="append", metavar="KEY=VALUE")

    periods = commands.add_parser("trace", help="reference finger's periods of a case")
    periods.add_argument("name")
    periods.add_argument("--set", action="append", metavar="KEY=VALUE")

    seeds = commands.add_parser("seeds", help="delay spread of a case over seeds")
    seeds.add_argument("name")
    seeds.add_argument("first", type=int)
    seeds.add_argument("last", type=int)
    seeds.add_argument("--set", action="append", metavar="KEY=VALUE")
    seeds.add_argument("--jobs", type=int, default=4)

    rate = commands.add_parser("rate", help="reduced long run at a clock offset")
    rate.add_argument("--ppm", type=float, nargs="+", default=[20.0, -20.0])
    rate.add_argument("--seconds", type=float, default=10.0)
    rate.add_argument("--window-bytes", type=int, nargs="+", default=[8, 128, 4096])
    rate.add_argument("--phases", type=int, default=16)
    rate.add_argument("--skip-symbols", type=int, default=8192)
    rate.add_argument("--boundaries", type=int, default=16)
    rate.add_argument("--validate-seeds", type=int, default=0)
    rate.add_argument("--calibration-seeds", type=int, default=300)
    rate.add_argument("--seed", type=int, default=1)
    rate.add_argument("--jobs", type=int, default=4)
    rate.add_argument("--cache", default=os.path.join(generate.REPOSITORY, "build", "delay_study"))
    arguments = parser.parse_args()

    if arguments.command == "case":
        for name in arguments.names:
            print(describe_case(name, **parse_changes(arguments.set)), flush=True)
    elif arguments.command == "trace":
        rows, (first, last) = trace_case(arguments.name, **parse_changes(arguments.set))
        print(f"symbols {first} to {last} release the checked bytes")
        print("symbol  offset  estimate  clamped  move  release")
        for row in rows:
            print(f"{row['symbol']:6d}  {row['offset']:+6.3f}  {row['estimate_error']:+8.3f}  "
                  f"{'yes' if row['clamped'] else 'no':>7s}  {row['move']:+4d}  "
                  f"{row['release_error']:+7.3f}")
    elif arguments.command == "seeds":
        run_seeds(arguments)
    else:
        run_rate(arguments)


def seed_summary(job):
    name, seed, changes = job
    try:
        summary = describe_case(name, seed=seed, **changes)
    except RuntimeError as error:
        return {"case": name, "seed": seed, "error": str(error)}
    return summary


def run_seeds(arguments):
    from multiprocessing import Pool
    changes = parse_changes(arguments.set)
    jobs = [(arguments.name, seed, changes)
            for seed in range(arguments.first, arguments.last + 1)]
    with Pool(arguments.jobs) as pool:
        for summary in pool.imap(seed_summary, jobs):
            print(summary, flush=True)


def calibration_job(job):
    return calibration_rows(*job)


def rate_job(job):
    ppm, table, arguments = job
    name = "dr1_slow" if ppm < 0 else "dr1_fast"
    case = full_case(name, ppm=ppm)
    symbols = int(arguments.seconds * generate.SAMPLE_RATE / 128)
    loop = ReferenceLoop(table, arguments.seed)
    started = time.time()
    release, references, delay, moves = reduced_run(case, loop, symbols)
    errors = release - references - delay - demod_model.RELEASE_LEAD
    settled = arguments.skip_symbols
    early_pairs = byte_pairs(case, release[:settled], references[:settled], 0)
    late_pairs = byte_pairs(case, release, references, settled)
    return {
        "ppm": ppm,
        "case_settings": name,
        "symbols": symbols,
        "seconds": round(symbols * 128 / generate.SAMPLE_RATE, 3),
        "moves_newer_older": moves,
        "draws_outside_bins": loop.outside,
        "release_error_before": release_summary(errors[64:settled]),
        "release_error_after": release_summary(errors[settled:]),
        "rates_before": window_rates(case, early_pairs, arguments.window_bytes,
                                     arguments.phases, arguments.boundaries),
        "rates_after": window_rates(case, late_pairs, arguments.window_bytes,
                                    arguments.phases, arguments.boundaries),
        "run_seconds": round(time.time() - started, 1),
    }


def validate_job(job):
    """Release error over the checked symbols and the share of phases with a
    byte spread of 2, in the full model and in the reduced run of one seed."""
    name, seed, table = job
    try:
        case, start_chip, receiver, lines, references, figures = build_case(name, seed=seed)
    except RuntimeError:
        return None
    case = full_case(name, seed=seed)
    first, last = checked_symbols(case, start_chip, receiver, references)
    full_errors = release_errors(case, start_chip, receiver, np.arange(first, last + 1))
    full_groups = case_byte_groups(case, start_chip, receiver, lines, references)

    # Same bytes in the reduced run
    samples = symbol_samples(case, start_chip, receiver)
    loop = ReferenceLoop(table, seed)
    release, reduced_samples, delay, moves = reduced_run(case, loop, len(samples))
    reduced_errors = (release - reduced_samples - delay
                      - demod_model.RELEASE_LEAD)[first:last + 1]
    reduced_groups = []
    for channel, (_, byte_references) in enumerate(full_groups):
        anchor = 128 * anchor_symbols(receiver.settings.branches, channel)
        symbols = [int(np.argmin(np.abs(samples - anchor - reference)))
                   for reference in byte_references]
        reduced_groups.append((release[symbols], byte_references))

    result = []
    for errors, groups in ((full_errors, full_groups), (reduced_errors, reduced_groups)):
        shares = [spread_histogram(groups, cycles_per_sample(case, clocks)).get(2, 0) / PHASES
                  for clocks in ("ideal", "bench")]
        result.append((float(errors.min()), float(errors.max()), *shares))
    return result


def run_validation(arguments, table):
    """Release error over the checked symbols of the full model's offset
    cases and of the reduced run with the same settings, over seeds."""
    from multiprocessing import Pool
    for name in ("dr1_slow", "dr1_fast"):
        jobs = [(name, 2000 + seed, table) for seed in range(arguments.validate_seeds)]
        with Pool(arguments.jobs) as pool:
            results = [result for result in pool.map(validate_job, jobs) if result]
        full = np.array([result[0] for result in results])
        reduced = np.array([result[1] for result in results])
        for label, values in (("full model", full), ("reduced run", reduced)):
            middle = (values[:, 0] + values[:, 1]) / 2
            width = values[:, 1] - values[:, 0]
            print(f"{name} {label}: {len(values)} seeds, mean error {middle.mean():+.3f} "
                  f"(sd {middle.std():.3f}), wander {width.mean():.3f} sample "
                  f"(sd {width.std():.3f}, largest {width.max():.3f}), "
                  f"byte spread 2 at {values[:, 2].mean():.4f} of seeds and phases "
                  f"with ideal clocks, {values[:, 3].mean():.4f} with the bench's", flush=True)


def run_rate(arguments):
    from multiprocessing import Pool
    os.makedirs(arguments.cache, exist_ok=True)
    started = time.time()
    cache = os.path.join(arguments.cache,
                         f"calibration_{arguments.calibration_seeds}.npy")
    if os.path.exists(cache):
        table = np.load(cache)
    else:
        jobs = [("dr1_slow", 1000 + seed) for seed in range(arguments.calibration_seeds)]
        with Pool(arguments.jobs) as pool:
            table = np.array([row for rows in pool.map(calibration_job, jobs)
                              for row in rows])
        np.save(cache, table)
    print(f"calibration: {len(table)} periods, {time.time() - started:.0f} s", flush=True)
    if arguments.validate_seeds:
        run_validation(arguments, table)
    jobs = [(ppm, table, arguments) for ppm in arguments.ppm]
    with Pool(min(arguments.jobs, len(jobs))) as pool:
        for result in pool.imap(rate_job, jobs):
            print(result, flush=True)
    print(f"total {time.time() - started:.0f} s", flush=True)


if __name__ == "__main__":
    main()
