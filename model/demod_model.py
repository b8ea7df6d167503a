# ----------------------------------------------------------------------------
# demod_model.py    Bit-accurate reference model of the demodulator
# ----------------------------------------------------------------------------

import numpy as np

from system_e import (CHIPS_PER_SYMBOL, DELAY_MAX, DELAY_MIN, COS_TABLE,
                      SIN_TABLE, pn_values, walsh_signs)

MASK32 = 0xFFFFFFFF
SYMBOL_MASK = 0xFFFFFF
RELEASE_SYMBOLS = 34
VITERBI_LAG = 95
RELEASE_LEAD = 8
RELEASE_FRACTION = 24
RELEASE_COUNT_MAX = 1023
DISCRIMINATOR_BITS = 10
DISCRIMINATOR_GAIN = 5
DISCRIMINATOR_GAIN_SHIFT = 2
CLAMP_ORDER = 4
CLAMP_BOUND = 1 << (RELEASE_FRACTION - 2)


def sat(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def sat16(value):
    return sat(value, -32768, 32767)


def magnitude(real, imag):
    a = abs(int(real))
    b = abs(int(imag))
    return max(a, b) + (min(a, b) >> 1)


def deinterleaver_extra(branches):
    return 18 * branches


# ----------------------------------------------------------------------------
# Register settings
# ----------------------------------------------------------------------------

class Settings:

    def __init__(self, fingers=5):
        self.fingers = fingers
        self.align = 0
        self.reference_finger = 0
        self.timing_gain_shift = 15
        self.pn_poly_i = 0x0003
        self.pn_poly_q = 0x0011
        self.pn_seed_i = 0x0001
        self.pn_seed_q = 0x7FFF
        self.pn_period = 2048
        self.combiner_shift = 10
        self.soft_shift = 8
        self.lock_threshold = 0x40
        self.branches = 4
        self.unit_delay = 1
        self.frame_bytes = 188
        self.enable = [0] * fingers
        self.delay = [0x800] * fingers
        self.codes = [0x04030201] * fingers
        self.gains = [0x3395] * fingers

    def write(self, address, data):
        if address == 0x005:
            offset = data & 0xFFFF
            self.align = offset - 0x10000 if offset & 0x8000 else offset
        elif address == 0x006:
            self.reference_finger = data & 0xF
            self.timing_gain_shift = (data >> 8) & 0xF
        elif address == 0x008:
            self.pn_poly_i = data & 0x7FFF
        elif address == 0x009:
            self.pn_poly_q = data & 0x7FFF
        elif address == 0x00A:
            self.pn_seed_i = data & 0x7FFF
        elif address == 0x00B:
            self.pn_seed_q = data & 0x7FFF
        elif address == 0x00C:
            period = data & 0xFFF
            self.pn_period = (period & ~63) or 2048
        elif address == 0x010:
            self.combiner_shift = data & 0x1F
            self.soft_shift = (data >> 8) & 0x1F
        elif address == 0x011:
            self.lock_threshold = data & 0xFFFF
        elif address == 0x019:
            self.branches = data & 0x1F
            self.unit_delay = (data >> 8) & 0x1FFF
        elif address == 0x020:
            self.frame_bytes = data & 0xFFFF
        elif 0x100 <= address < 0x100 + 16 * self.fingers:
            finger = (address - 0x100) >> 4
            offset = address & 0xF
            if offset == 0:
                self.enable[finger] = data & 1
            elif offset == 1:
                self.delay[finger] = data & 0xFFF
            elif offset == 2:
                self.codes[finger] = data
            elif offset == 3:
                self.gains[finger] = data & 0xFFFF


# ----------------------------------------------------------------------------
# Finger
# ----------------------------------------------------------------------------

class Finger:

    def __init__(self, number):
        self.number = number
        self.enabled = False
        self.delay = 0x800
        self.codes = [1, 2, 3, 4]
        self.gains = 0x3395
        self.pending_restart = False
        self.pending_delay = None
        self.pending_move = 0
        self.moves = 0
        self.restart()

    def restart(self):
        self.phase = 0
        self.frequency = 0
        self.integral = 0
        self.estimate_i = 0
        self.estimate_q = 0
        self.early_sum = 0
        self.late_sum = 0
        self.early_total = (0, 0)
        self.late_total = (0, 0)
        self.count = 0
        self.at_limit = False
        self.symbols = 0
        self.pending_move = 0

    def configure(self, enable, delay, codes, gains):
        if enable and not self.enabled:
            self.pending_restart = True
            self.pending_delay = delay
        self.enabled = bool(enable)
        self.codes = [(codes >> (8 * c)) & 0x3F for c in range(4)]
        self.gains = gains

    def write_delay(self, delay):
        self.pending_restart = True
        self.pending_delay = delay


class Receiver:

    def __init__(self, samples, settings, writes=()):
        self.samples_i = samples.real.astype(np.int64)
        self.samples_q = samples.imag.astype(np.int64)
        self.count = len(samples)
        self.settings = settings
        self.writes = sorted(writes)
        self.fingers = [Finger(f) for f in range(settings.fingers)]
        for f, finger in enumerate(self.fingers):
            finger.delay = min(max(settings.delay[f], DELAY_MIN), DELAY_MAX)
            finger.configure(settings.enable[f], finger.delay,
                             settings.codes[f], settings.gains[f])
        self.pn_i = pn_values(settings.pn_poly_i, settings.pn_seed_i,
                              settings.pn_period)
        self.pn_q = pn_values(settings.pn_poly_q, settings.pn_seed_q,
                              settings.pn_period)
        self.walsh = {code: walsh_signs(code) for code in range(64)}
        self.position = 0
        self.step = 2 << 16
        self.timebase_move = 0
        self.soft_words = {}
        self.moves_applied = 0
        self.release_position = 0
        self.release_rate = 128 << RELEASE_FRACTION
        self.release_count = 0
        self.release_adjust = 0
        self.release_rate_adjust = 0
        self.release_positions = []
        self.strobe_positions = []

    # ------------------------------------------------------------------------
    # Ring writes during traffic
    # ------------------------------------------------------------------------

    def apply_writes(self, boundary_sample):
        # ALIGN_SYMBOLS adds its offset at the boundary, the last written one
        # once
        align_offset = 0
        while self.writes and self.writes[0][0] + 32 < boundary_sample:
            _, address, data = self.writes.pop(0)
            if address == 0x005:
                align_offset = (data & 0xFFFF) - (0x10000 if data & 0x8000 else 0)
                continue
            self.settings.write(address, data)
            if 0x100 <= address < 0x100 + 16 * self.settings.fingers:
                finger = self.fingers[(address - 0x100) >> 4]
                offset = address & 0xF
                f = finger.number
                if offset == 1:
                    finger.write_delay(self.settings.delay[f])
                else:
                    finger.configure(self.settings.enable[f],
                                     self.settings.delay[f],
                                     self.settings.codes[f],
                                     self.settings.gains[f])
        self.settings.align += align_offset

    # ------------------------------------------------------------------------
    # Timebase positions of one symbol
    # ------------------------------------------------------------------------

    def chip_positions(self):
        positions = np.zeros(CHIPS_PER_SYMBOL, dtype=np.int64)
        position = self.position

        # Release instant of the symbol, taken at chip 0
        if not self.release_count:
            self.release_position = position << (RELEASE_FRACTION - 16)
        self.release_positions.append(
            (self.release_position >> (RELEASE_FRACTION - 16)) + (RELEASE_LEAD << 16))
        self.strobe_positions.append(position >> 16)
        self.release_rate += self.release_rate_adjust
        self.release_position += self.release_adjust + self.release_rate
        self.release_adjust = 0
        self.release_rate_adjust = 0

        for chip in range(CHIPS_PER_SYMBOL):
            if chip == 2 and self.timebase_move:
                position += self.timebase_move << 16
                nudge = 1 << (16 - self.settings.timing_gain_shift)
                offset = self.step - (2 << 16) + self.timebase_move * nudge
                self.step = (2 << 16) + int(sat(offset, -4096, 4096))
                self.timebase_move = 0
                self.moves_applied += 1
            positions[chip] = position
            position += self.step
        self.position = position
        return positions >> 16

    # ------------------------------------------------------------------------
    # One finger over one symbol
    # ------------------------------------------------------------------------

    def run_finger(self, finger, symbol, cpi, chip_base):
        settings = self.settings

        if finger.pending_restart:
            finger.restart()
            finger.delay = min(max(finger.pending_delay, DELAY_MIN), DELAY_MAX)
            finger.pending_restart = False

        delays = np.full(CHIPS_PER_SYMBOL, finger.delay, dtype=np.int64)
        if finger.pending_move:
            delays[2:] += finger.pending_move
            finger.delay += finger.pending_move
            finger.pending_move = 0
        on_time = cpi - delays

        # Missing samples
        if on_time[0] - 1 < 0 or on_time[-1] + 1 >= self.count:
            finger.symbols = min(finger.symbols, 1)
            self.advance_phase(finger, CHIPS_PER_SYMBOL)
            return None

        kp = finger.gains & 0xF
        ki = (finger.gains >> 4) & 0xF
        loop_log2 = (finger.gains >> 8) & 0xF
        filter_shift = (finger.gains >> 12) & 0xF

        # NCO
        steps = np.full(CHIPS_PER_SYMBOL, finger.frequency, dtype=np.int64)
        steps[0] = 0
        phases = (finger.phase + np.cumsum(steps)) & MASK32
        index = phases >> 26
        cos_value = COS_TABLE[index]
        sin_value = SIN_TABLE[index]

        # Derotate and despread
        chips = (chip_base + np.arange(CHIPS_PER_SYMBOL)) % settings.pn_period
        pn_i = self.pn_i[chips]
        pn_q = self.pn_q[chips]
        sample_i = self.samples_i[on_time]
        sample_q = self.samples_q[on_time]
        rotated_i = (sample_i * cos_value + sample_q * sin_value) >> 7
        rotated_q = (sample_q * cos_value - sample_i * sin_value) >> 7
        despread_i = pn_i * rotated_i + pn_q * rotated_q
        despread_q = pn_i * rotated_q - pn_q * rotated_i

        early_i = self.samples_i[on_time - 1]
        early_q = self.samples_q[on_time - 1]
        late_i = self.samples_i[on_time + 1]
        late_q = self.samples_q[on_time + 1]
        early = (int(np.sum(pn_i * early_i + pn_q * early_q)),
                 int(np.sum(pn_i * early_q - pn_q * early_i)))
        late = (int(np.sum(pn_i * late_i + pn_q * late_q)),
                int(np.sum(pn_i * late_q - pn_q * late_i)))
        pilot_i = int(np.sum(despread_i))
        pilot_q = int(np.sum(despread_q))
        data = []
        for code in finger.codes:
            signs = self.walsh[code]
            data.append((int(np.sum(signs * despread_i)),
                         int(np.sum(signs * despread_q))))

        # Phase of the next symbol's first chip uses the old word
        finger.phase = int((phases[-1] + finger.frequency) & MASK32)

        finger.symbols += 1
        if finger.symbols == 1:
            return None

        # Carrier loop
        clamped = int(sat(pilot_q, -32767, 32767))
        error = -clamped if pilot_i < 0 else clamped
        scaled = error << 16
        finger.integral = (finger.integral + (scaled >> ki)) & MASK32
        finger.frequency = (finger.integral + (scaled >> kp)) & MASK32

        # Pilot filter
        if finger.symbols == 2:
            finger.estimate_i = int(sat16(pilot_i))
            finger.estimate_q = int(sat16(pilot_q))
        else:
            finger.estimate_i = int(sat16(
                finger.estimate_i + ((pilot_i - finger.estimate_i) >> filter_shift)))
            finger.estimate_q = int(sat16(
                finger.estimate_q + ((pilot_q - finger.estimate_q) >> filter_shift)))

        # Code loop
        finger.early_sum += magnitude(*early) >> loop_log2
        finger.late_sum += magnitude(*late) >> loop_log2
        finger.early_total = (finger.early_total[0] + (early[0] >> loop_log2),
                              finger.early_total[1] + (early[1] >> loop_log2))
        finger.late_total = (finger.late_total[0] + (late[0] >> loop_log2),
                             finger.late_total[1] + (late[1] >> loop_log2))
        finger.count += 1
        if finger.count >= (1 << loop_log2):
            move = 0
            if finger.early_sum > 3 * finger.late_sum:
                move = 1
            elif finger.late_sum > 3 * finger.early_sum:
                move = -1
            if finger.number == settings.reference_finger:
                self.track_release(magnitude(*finger.early_total),
                                   magnitude(*finger.late_total),
                                   loop_log2)
            finger.early_total = (0, 0)
            finger.late_total = (0, 0)
            finger.early_sum = 0
            finger.late_sum = 0
            finger.count = 0
            if move and not finger.pending_restart:
                finger.moves += 1
                if finger.number == settings.reference_finger:
                    self.timebase_move = -move
                elif DELAY_MIN <= finger.delay + move <= DELAY_MAX:
                    finger.pending_move = move
                else:
                    finger.at_limit = True

        if finger.symbols - 1 < 1 + (1 << filter_shift):
            return None
        return (symbol & 63,
                [(int(sat16(i)), int(sat16(q))) for i, q in data],
                (finger.estimate_i, finger.estimate_q))

    # ------------------------------------------------------------------------
    # Release position from the reference finger's discriminator
    # ------------------------------------------------------------------------

    def track_release(self, early_sum, late_sum, period_log2):
        total = early_sum + late_sum
        quotient = 0
        if total:
            quotient = (abs(early_sum - late_sum) << DISCRIMINATOR_BITS) // total
        discriminator = quotient if early_sum >= late_sum else -quotient

        # Neighbouring chips of the PN sequences correlate, which flattens
        # d to about 0.8 of the offset, so the offset is taken as 5/4 of d.
        fraction_bits = DISCRIMINATOR_BITS + DISCRIMINATOR_GAIN_SHIFT
        measured = (((self.position >> 16) << fraction_bits)
                    - DISCRIMINATOR_GAIN * discriminator) \
            << (RELEASE_FRACTION - fraction_bits)
        if not self.release_count:
            self.release_position = self.position << (RELEASE_FRACTION - 16)
        error = measured - self.release_position
        if self.release_count < RELEASE_COUNT_MAX:
            self.release_count += 1
        order = self.release_count.bit_length() - 1
        if order == 0:
            self.release_adjust = error
            return
        if order >= CLAMP_ORDER:
            error = max(-CLAMP_BOUND, min(CLAMP_BOUND - 1, error))
        self.release_adjust = error >> (order - 1)
        self.release_rate_adjust = error >> (2 * order - 1 + period_log2)

    def advance_phase(self, finger, chips):
        finger.phase = (finger.phase + chips * finger.frequency) & MASK32

    # ------------------------------------------------------------------------
    # Whole run, symbol by symbol
    # ------------------------------------------------------------------------

    def run(self):
        settings = self.settings
        accumulator = {}
        raw_symbol = 0
        while True:
            cpi = self.chip_positions()
            if cpi[-1] + 1 >= self.count:
                break
            self.apply_writes(int(cpi[0]))
            symbol = (raw_symbol + settings.align) & SYMBOL_MASK
            chip_base = raw_symbol * CHIPS_PER_SYMBOL

            results = []
            for finger in self.fingers:
                if not finger.enabled:
                    continue
                result = self.run_finger(finger, symbol, cpi, chip_base)
                if result is not None:
                    results.append(result)

            entry = accumulator.setdefault(symbol & 63,
                                           np.zeros((4, 2), dtype=np.int64))
            for tag, data, pilot in results:
                for channel, (data_i, data_q) in enumerate(data):
                    product_i = data_i * pilot[0] + data_q * pilot[1]
                    product_q = data_q * pilot[0] - data_i * pilot[1]
                    entry[channel, 0] = sat16(
                        entry[channel, 0] + sat16(product_i >> settings.combiner_shift))
                    entry[channel, 1] = sat16(
                        entry[channel, 1] + sat16(product_q >> settings.combiner_shift))
            self.soft_words[symbol] = sat(entry >> settings.soft_shift, -7, 7)
            accumulator[symbol & 63] = np.zeros((4, 2), dtype=np.int64)
            raw_symbol += 1
        self.symbols = raw_symbol
        return self


# ----------------------------------------------------------------------------
# Deinterleaver permutation
# ----------------------------------------------------------------------------

def deinterleave(soft_words, first, last, branches, unit_delay):
    """Words in decoder order, keyed by the decoder's symbol index."""
    # Each source word serves one index, so the loop runs over the words
    # and not over the span, which an index moved back makes 2^24 long
    length = (last - first) & SYMBOL_MASK
    placed = {}
    for source, word in soft_words.items():
        branch = source % branches
        index = (source - branch * unit_delay * branches) & SYMBOL_MASK
        if (index - first) & SYMBOL_MASK <= length:
            placed[index] = word
    return {index: placed[index]
            for index in sorted(placed, key=lambda index: (index - first) & SYMBOL_MASK)}


def deinterleaver_branches(branches):
    return min(max(branches, 1), 16)


def deinterleaver_span(branches, unit_delay):
    branches = deinterleaver_branches(branches)
    return branches * ((branches - 1) * unit_delay + 18)


# ----------------------------------------------------------------------------
# Deinterleaver store traffic
# ----------------------------------------------------------------------------

RING_ROWS = 1 << 17
BRANCH_BYTES = 4 * RING_ROWS
LEAD_ROWS = 2


def store_address(base, branch, row):
    burst = branch * (RING_ROWS // 16) + (row % RING_ROWS) // 16
    return ((base & ~63) + 64 * burst) & MASK32


def store_traffic(inputs, branches, unit_delay, base):
    """Write and read bursts queued for a run of consecutive input symbols
    that starts with a restart, each as (input symbol, byte address)."""
    branches = deinterleaver_branches(branches)
    writes = []
    reads = []
    for age, symbol in enumerate(inputs):
        branch = symbol % branches
        row = symbol // branches
        if row % 16 == 15:
            writes.append((symbol, store_address(base, branch, row)))
        delay_rows = (branches - 1 - branch) * unit_delay + 18
        ahead_row = (row - delay_rows + LEAD_ROWS) & SYMBOL_MASK
        stored = symbol - delay_rows * branches
        ahead_last = stored + (16 + LEAD_ROWS - 1) * branches
        if ahead_row % 16 == 0 and (symbol - ahead_last) & SYMBOL_MASK <= age:
            reads.append((symbol, store_address(base, branch, ahead_row)))
    return writes, reads


def store_output(soft_words, inputs, branches, unit_delay):
    """Words that leave the deinterleaver, keyed by the decoder's index. A
    word stored before the first input leaves as an erasure."""
    branches = deinterleaver_branches(branches)
    span = deinterleaver_span(branches, unit_delay)
    erasure = np.zeros((4, 2), dtype=np.int64)
    output = {}
    for age, symbol in enumerate(inputs):
        branch = symbol % branches
        stored = (symbol - ((branches - 1 - branch) * unit_delay + 18) * branches) & SYMBOL_MASK
        index = (symbol - span) & SYMBOL_MASK
        if (symbol - stored) & SYMBOL_MASK > age:
            output[index] = erasure
        else:
            output[index] = soft_words.get(stored, erasure)
    return output


# ----------------------------------------------------------------------------
# Viterbi decoder
# ----------------------------------------------------------------------------

def transition_bits():
    """Code bits of the transition from predecessor p with input u."""
    table = np.zeros((2, 64, 2), dtype=np.int64)
    for bit in range(2):
        for previous in range(64):
            register = (bit << 6) | previous
            table[bit, previous, 0] = bin(register & 0b1111001).count("1") & 1
            table[bit, previous, 1] = bin(register & 0b1011011).count("1") & 1
    return table


TRANSITIONS = transition_bits()


def cost(soft, bit):
    return np.where(bit == 0, np.maximum(0, -soft), np.maximum(0, soft))


def smaller(a, b):
    return ((a - b) & 0xFF) >= 128


def viterbi(words, channel, origin=0):
    """Decoded blocks of one channel: list of (T, 32 bits), taking the words
    in index order counted from origin."""
    states = np.arange(64)
    low = states % 32
    bit = states // 32
    even = 2 * low
    odd = 2 * low + 1
    code_even = TRANSITIONS[bit, even]
    code_odd = TRANSITIONS[bit, odd]

    metrics = np.full(64, 16, dtype=np.int64)
    metrics[0] = 0
    decisions = {}
    blocks = []
    run_length = 0
    previous = None
    for index in sorted(words, key=lambda index: (index - origin) & SYMBOL_MASK):
        soft = words[index][channel]
        s0 = int(soft[0])
        s1 = int(soft[1])
        branch_even = cost(s0, code_even[:, 0]) + cost(s1, code_even[:, 1])
        branch_odd = cost(s0, code_odd[:, 0]) + cost(s1, code_odd[:, 1])
        candidate_even = (metrics[even] + branch_even) & 0xFF
        candidate_odd = (metrics[odd] + branch_odd) & 0xFF
        choose_odd = smaller(candidate_odd, candidate_even)
        metrics = np.where(choose_odd, candidate_odd, candidate_even)
        decisions[index] = choose_odd.astype(np.int64)

        if previous is not None and index == ((previous + 1) & SYMBOL_MASK):
            run_length += 1
        else:
            run_length = 0
        previous = index

        if index % 32 == 31 and run_length >= 95:
            best = 0
            for state in range(1, 64):
                if smaller(metrics[state], metrics[best]):
                    best = state
            state = best
            bits = {}
            for step in range(96):
                symbol = (index - step) & SYMBOL_MASK
                bits[symbol] = state >> 5
                state = ((state & 31) << 1) | int(decisions[symbol][state])
            block = [bits[(index - 95 + k) & SYMBOL_MASK] for k in range(32)]
            blocks.append((index, block))
    return blocks


# ----------------------------------------------------------------------------
# Frame position of the output
# ----------------------------------------------------------------------------

INDEX_MASK = 0xFFFF


def block_start(index):
    """Index of the first bit of the block decoded at word index."""
    return (index - VITERBI_LAG) & SYMBOL_MASK


def first_block_start(first, branches, unit_delay):
    """First bit of the first block after a core reset, for a stream whose
    first symbol has index first. The combiner releases index first - 34 at
    its first strobe, the deinterleaver tags it D symbols earlier, and the
    decoder needs 95 more words before the first word with T mod 32 = 31."""
    span = deinterleaver_span(branches, unit_delay)
    first_word = first - RELEASE_SYMBOLS - span
    last = first_word + VITERBI_LAG
    last += (31 - last) % 32
    return block_start(last)


class FramePositions:
    """Per-channel frame position P and expected block start E. A channel
    anchors at its first block after a core reset and after a change of
    FRAME_BYTES, as if P and E were 0, and otherwise follows the index
    difference d from E, read as a signed 16-bit number. FRAME_BYTES is
    taken once for the four blocks of a soft word."""

    def __init__(self, channels=4):
        self.anchored = [False] * channels
        self.position = [0] * channels
        self.expected = [0] * channels
        self.frame_bytes = None
        self.follows = []

    def block(self, channel, start, frame_bytes):
        """out_frame of the four bytes of a block whose first bit is start."""
        if frame_bytes != self.frame_bytes:
            self.anchored = [False] * len(self.anchored)
            self.frame_bytes = frame_bytes
        if frame_bytes == 0:
            return [0, 0, 0, 0]

        start &= INDEX_MASK
        if self.anchored[channel]:
            position = self.position[channel]
            expected = self.expected[channel]
        else:
            position = 0
            expected = 0
        d = (start - expected) & INDEX_MASK
        if d & 0x8000:
            d -= 0x10000
        first = (position + d // 8) % frame_bytes
        if d != 0 and self.anchored[channel]:
            self.follows.append({"channel": channel, "start": start, "position": position,
                                 "d": d, "frame_bytes": frame_bytes, "first": first})
        self.anchored[channel] = True
        self.position[channel] = (first + 4) % frame_bytes
        self.expected[channel] = (start + 32) & INDEX_MASK & ~31
        return [int((first + number) % frame_bytes == 0) for number in range(4)]


def frame_value(frame_bytes, index):
    return frame_bytes(index) if callable(frame_bytes) else frame_bytes


def block_bytes(index, block, channel, frame_bytes, positions):
    first = block_start(index)
    frames = positions.block(channel, first, frame_bytes)
    output = []
    for number in range(4):
        value = 0
        for bit in block[8 * number: 8 * number + 8]:
            value = (value << 1) | bit
        start = (first + 8 * number) & SYMBOL_MASK
        output.append((index, number, channel, value, frames[number], start))
    return output


def pack_bytes(blocks, channel, frame_bytes, positions=None):
    """Bytes of one channel's blocks. frame_bytes is a number, or a function
    of the block's word index where FRAME_BYTES changes during the run."""
    if positions is None:
        positions = FramePositions()
    output = []
    for index, block in blocks:
        output.extend(block_bytes(index, block, channel,
                                  frame_value(frame_bytes, index), positions))
    return output


def decode(soft_words, first, last, settings, frame_bytes=None, positions=None):
    """Decoded bytes of every channel from the words at indices first to
    last, which may cross the wrap of the 24-bit index. The frame positions
    are anchored at the first block after a core reset, as the decoder does
    on the erasures ahead of the first real words."""
    if frame_bytes is None:
        frame_bytes = settings.frame_bytes
    words = deinterleave(soft_words, first, last, settings.branches,
                         settings.unit_delay)
    blocks = []
    for channel in range(4):
        for index, block in viterbi(words, channel, first):
            blocks.append((index, channel, block))

    # Blocks in decoder order, channel 0 to 3 of each word
    blocks.sort(key=lambda item: ((item[0] - first) & SYMBOL_MASK, item[1]))
    if positions is None:
        positions = FramePositions()
    start = first_block_start(first, settings.branches, settings.unit_delay)
    for channel in range(4):
        positions.block(channel, start, frame_value(frame_bytes, start + VITERBI_LAG))
    output = []
    for index, channel, block in blocks:
        output.extend(block_bytes(index, block, channel,
                                  frame_value(frame_bytes, index), positions))
    return output
