# Akebia-CHNL reference model

import collections
import math

NUM_TONES = 8
FIR_TAPS = 8
TAP_BRANCHES = 64
SINE_ENTRIES = 256
MASK32 = 0xFFFFFFFF

# Packet types
TYPE_NULL = 0
TYPE_TAPS = 1
TYPE_TONE = 2
TYPE_SINE = 3
TYPE_COEFS = 4
TYPE_SWAP = 5


class ModelError(Exception):
    pass


def rshr(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def limit(value, stats, key):
    limited = sat16(value)
    if stats is not None and limited != value:
        stats[key] += 1
    return limited


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def log2_exact(value):
    bits = value.bit_length() - 1
    if value != 1 << bits:
        raise ValueError("%d is not a power of two" % value)
    return bits


# Tables

_twiddles = {}


def twiddle(m, points):
    key = (m, points)
    if key not in _twiddles:
        angle = 2.0 * math.pi * m / points
        _twiddles[key] = (math.floor(16384.0 * math.cos(angle) + 0.5),
                          math.floor(-16384.0 * math.sin(angle) + 0.5))
    return _twiddles[key]


def twiddle_table(nbins):
    """Every twiddle (m, points, I, Q) that the FFT of nbins points uses."""
    stages = log2_exact(nbins)
    table = []
    for stage in range(0, stages - 2, 2):
        points = nbins >> stage
        quarter = points // 4
        used = sorted({r * kq for kq in (2, 1, 3) for r in range(quarter)})
        table.extend((m, points) + twiddle(m, points) for m in used)
    return table


def sine_values(amplitude=32767):
    values = [math.floor(amplitude * math.sin(2.0 * math.pi * i / 1024) + 0.5)
              for i in range(SINE_ENTRIES)]
    return values + [amplitude]


def sine_table(amplitude=32767):
    values = sine_values(amplitude)
    return [sine_word(values[i], values[i + 1] - values[i])
            for i in range(SINE_ENTRIES)]


def sine_word(value, slope):
    return ((slope & 0xFFFF) << 16) | (value & 0xFFFF)


# Arithmetic

def fft(re, im, stats=None):
    """Radix-2^2 in-place FFT; the result is in output position order."""
    count = len(re)
    stages = log2_exact(count)
    if stages < 2:
        raise ValueError("the FFT needs at least 4 points")
    re = list(re)
    im = list(im)

    def butterflies(base, span):
        for i in range(base, base + span):
            j = i + span
            p_re, p_im, q_re, q_im = re[i], im[i], re[j], im[j]
            re[i] = limit(rshr(p_re + q_re, 1), stats, "fft_butterfly")
            im[i] = limit(rshr(p_im + q_im, 1), stats, "fft_butterfly")
            re[j] = limit(rshr(p_re - q_re, 1), stats, "fft_butterfly")
            im[j] = limit(rshr(p_im - q_im, 1), stats, "fft_butterfly")

    for stage in range(0, stages, 2):
        span = count >> (stage + 1)
        for base in range(0, count, 2 * span):
            butterflies(base, span)
            if stage + 1 >= stages:
                continue

            # Rotate the last quarter by -j, exactly
            quarter = span // 2
            for i in range(base + span + quarter, base + 2 * span):
                re[i], im[i] = im[i], -re[i]
            butterflies(base, quarter)
            butterflies(base + span, quarter)
            if stage + 2 >= stages:
                continue

            # Apply the twiddles of this stage pair
            for position, kq in enumerate((0, 2, 1, 3)):
                for r in range(quarter):
                    i = base + position * quarter + r
                    w_re, w_im = twiddle(r * kq, 2 * span)
                    x_re, x_im = re[i], im[i]
                    re[i] = limit(rshr(x_re * w_re - x_im * w_im, 14), stats, "fft_twiddle")
                    im[i] = limit(rshr(x_re * w_im + x_im * w_re, 14), stats, "fft_twiddle")
    return re, im


def natural_order(re, im):
    bits = log2_exact(len(re))
    out_re = [0] * len(re)
    out_im = [0] * len(im)
    for position in range(len(re)):
        k = bit_reverse(position, bits)
        out_re[k] = re[position]
        out_im[k] = im[position]
    return out_re, out_im


def filter_branch(taps, history_re, history_im, stats=None):
    """One branch: taps[k] multiplies history[k], history[0] being the newest sample."""
    acc_re = sum(t * x for t, x in zip(taps, history_re))
    acc_im = sum(t * x for t, x in zip(taps, history_im))
    return (limit(rshr(acc_re, 12), stats, "pfb"),
            limit(rshr(acc_im, 12), stats, "pfb"))


def sine(angle, table, stats=None):
    quadrant = (angle >> 30) & 3
    x = (angle >> 14) & 0xFFFF
    if quadrant & 1:
        x ^= 0xFFFF
    index = x >> 8
    word = table[index]
    if word is None:
        raise ModelError("sine table entry %d is read before it is written" % index)
    value = to_signed(word, 16)
    slope = to_signed(word >> 16, 16)
    magnitude = limit(value + rshr(slope * (x & 0xFF), 8), stats, "nco")
    if quadrant & 2:
        return limit(-magnitude, stats, "nco")
    return magnitude


def mix(x_re, x_im, angle, table, stats=None):
    s = sine(angle, table, stats)
    c = sine((angle + (1 << 30)) & MASK32, table, stats)
    return (limit(rshr(x_re * c + x_im * s, 15), stats, "mix"),
            limit(rshr(x_im * c - x_re * s, 15), stats, "mix"))


def fir(coefs, history, stats=None):
    """history[k] is z(f-k); missing entries count as zero."""
    acc_re = sum(c * z[0] for c, z in zip(coefs, history))
    acc_im = sum(c * z[1] for c, z in zip(coefs, history))
    return (limit(rshr(acc_re, 15), stats, "fir"),
            limit(rshr(acc_im, 15), stats, "fir"))


def unpack_sample(data):
    return to_signed(data, 12), to_signed(data >> 12, 12)


def pack_sample(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


# Configuration packets

def null_packet():
    return [TYPE_NULL << 28]


def tap_packet(first, taps):
    """taps: one (tap 0, tap 1, tap 2, tap 3) tuple per branch, from first on."""
    words = [(TYPE_TAPS << 28) | ((len(taps) - 1) << 8) | (first & 63)]
    for branch in taps:
        words.append(((branch[1] & 0xFFFF) << 16) | (branch[0] & 0xFFFF))
        words.append(((branch[3] & 0xFFFF) << 16) | (branch[2] & 0xFFFF))
    return words


def tone_packet(tone, enable, bin_number, increment, offset):
    header = (TYPE_TONE << 28) | ((bin_number & 63) << 16) | (int(bool(enable)) << 8) | (tone & 7)
    return [header, increment & MASK32, offset & MASK32]


def sine_packet(first, words):
    return [(TYPE_SINE << 28) | ((len(words) - 1) << 8) | (first & 255)] + [w & MASK32 for w in words]


def coef_packet(coefs):
    words = [TYPE_COEFS << 28]
    for k in range(0, FIR_TAPS, 2):
        words.append(((coefs[k + 1] & 0xFFFF) << 16) | (coefs[k] & 0xFFFF))
    return words


def swap_packet():
    return [TYPE_SWAP << 28]


class ConfigParser:
    """Packet parser; feed() returns the writes that a word completes."""

    def __init__(self):
        self.state = "drop"
        self.header = 0
        self.kind = 0
        self.expected = 0
        self.payload = []
        self.errors = 0

    def feed(self, data, last, cycle):
        if self.state == "drop":
            if last:
                self.state = "header"
            return []
        if self.state == "header":
            return self._header(data, last, cycle)
        return self._payload(data, last, cycle)

    def _header(self, data, last, cycle):
        self.header = data
        self.kind = data >> 28
        self.payload = []
        events = []
        if self.kind == TYPE_NULL:
            self.expected = 0
        elif self.kind == TYPE_TAPS:
            self.expected = 2 * (((data >> 8) & 63) + 1)
        elif self.kind == TYPE_TONE:
            self.expected = 2
        elif self.kind == TYPE_SINE:
            self.expected = ((data >> 8) & 255) + 1
        elif self.kind == TYPE_COEFS:
            self.expected = 4
        elif self.kind == TYPE_SWAP:
            self.expected = 0
            events.append(("swap", cycle))
        else:
            # Drop an unknown type up to its TLAST
            self.errors += 1
            self.state = "header" if last else "drop"
            return events

        if self.expected == 0:
            self._close(last)
        elif last:
            self.errors += 1
            self.state = "header"
        else:
            self.state = "payload"
        return events

    def _payload(self, data, last, cycle):
        self.payload.append(data)
        count = len(self.payload)
        events = []

        # Emit the item that this word completes
        if self.kind == TYPE_TAPS and count % 2 == 0:
            low, high = self.payload[-2], self.payload[-1]
            branch = ((self.header & 63) + count // 2 - 1) & 63
            taps = (to_signed(low, 16), to_signed(low >> 16, 16),
                    to_signed(high, 16), to_signed(high >> 16, 16))
            events.append(("tap", cycle, branch, taps))
        elif self.kind == TYPE_TONE and count == 2:
            events.append(("tone", cycle, self.header & 7, (self.header >> 8) & 1,
                           (self.header >> 16) & 63, self.payload[0], self.payload[1]))
        elif self.kind == TYPE_SINE:
            entry = ((self.header & 255) + count - 1) & 255
            events.append(("sine", cycle, entry, data))
        elif self.kind == TYPE_COEFS and count == 4:
            coefs = []
            for word in self.payload:
                coefs += [to_signed(word, 16), to_signed(word >> 16, 16)]
            events.append(("coef", cycle, tuple(coefs)))

        if count == self.expected:
            self._close(last)
        elif last:
            self.errors += 1
            self.state = "header"
        return events

    def _close(self, last):
        if last:
            self.state = "header"
        else:
            # A long packet: drop what follows up to the next TLAST
            self.errors += 1
            self.state = "drop"


# Configuration timing

def swap_frame(cycle, nbins, d_swap):
    if cycle < 0:
        return 0
    return max(0, -(-(cycle + d_swap) // nbins))


def tone_frame(cycle, nbins, k_tone):
    if cycle < 0:
        return 0
    return max(0, (cycle - k_tone) // nbins + 1)


# Block

class ToneSlot:
    def __init__(self, enable, bin_number, increment, offset, start):
        self.enable = enable
        self.bin = bin_number
        self.increment = increment
        self.offset = offset
        self.start = start
        self.history = collections.deque(maxlen=FIR_TAPS)


class Result:
    def __init__(self):
        self.words = []
        self.errors = 0
        self.frames = 0
        self.stats = collections.Counter()
        self.tap_frames = []
        self.engine_frames = []
        self.bins = []


class Model:
    def __init__(self, nbins=32, d_swap=6, k_tone=40):
        self.nbins = nbins
        self.bits = log2_exact(nbins)
        if not 2 <= self.bits <= 6:
            raise ValueError("NUM_BINS must be 4 to 64")
        self.d_swap = d_swap
        self.k_tone = k_tone

    def run(self, adc, cfg, keep_bins=False):
        """adc: (valid, data) per cycle from sample 0; cfg: (cycle, last, data) as accepted."""
        nbins = self.nbins
        result = Result()
        stats = result.stats
        tap_sets, engine_events = self._configure(cfg, result)

        # Enter the samples, zero in a gap
        frames = len(adc) // nbins
        result.frames = frames
        samples = [unpack_sample(data) if valid else (0, 0) for valid, data in adc[:frames * nbins]]

        slots = [None] * NUM_TONES
        table = [None] * SINE_ENTRIES
        coefs = None
        tap_index = -1
        event_index = 0

        for frame in range(frames):
            # Select the tap set active in this frame
            while tap_index + 1 < len(tap_sets) and tap_sets[tap_index + 1][0] <= frame:
                tap_index += 1
            taps = tap_sets[tap_index][1] if tap_index >= 0 else None
            bins = self._bins(samples, frame, taps, stats)
            if keep_bins:
                result.bins.append(bins)

            # Apply the tone-engine writes due at this frame
            while event_index < len(engine_events) and engine_events[event_index][0] <= frame:
                event = engine_events[event_index][1]
                event_index += 1
                if event[0] == "tone":
                    _, _, tone, enable, bin_number, increment, offset = event
                    slots[tone] = ToneSlot(enable, bin_number & (nbins - 1), increment, offset, frame)
                elif event[0] == "sine":
                    table[event[2]] = event[3]
                else:
                    coefs = event[2]

            # Mix every tone that is on
            active = [t for t in range(NUM_TONES) if slots[t] is not None and slots[t].enable]
            for tone in active:
                slot = slots[tone]
                if bins is None:
                    raise ModelError("frame %d uses a tap branch that was never written" % frame)
                phase = ((frame - slot.start) * slot.increment) & MASK32
                angle = (phase + slot.offset) & MASK32
                x_re, x_im = bins[0][slot.bin], bins[1][slot.bin]
                slot.history.appendleft(mix(x_re, x_im, angle, table, stats))

            # Filter and send in odd frames
            if frame % 2 == 0 or not active:
                continue
            if coefs is None:
                raise ModelError("frame %d uses FIR coefficients that were never written" % frame)
            for tone in active:
                y_re, y_im = fir(coefs, slots[tone].history, stats)
                result.words.append((frame, tone, int(tone == active[-1]), y_re, y_im))
        return result

    def _configure(self, cfg, result):
        nbins = self.nbins
        parser = ConfigParser()
        banks = [[None] * TAP_BRANCHES, [None] * TAP_BRANCHES]
        active = 0
        tap_sets = []
        engine_events = []
        previous = None
        for cycle, last, data in cfg:
            if previous is not None and cycle <= previous:
                raise ModelError("configuration word accepted at cycle %d after cycle %d" % (cycle, previous))
            previous = cycle
            for event in parser.feed(data, last, cycle):
                if event[0] == "tap":
                    banks[1 - active][event[2]] = event[3]
                elif event[0] == "swap":
                    # Writes after the swap go to the other bank, so a copy is taken
                    active ^= 1
                    frame = swap_frame(cycle, nbins, self.d_swap)
                    taps = banks[active][:nbins]
                    tap_sets.append((frame, None if None in taps else list(taps)))
                else:
                    engine_events.append((tone_frame(cycle, nbins, self.k_tone), event))
        result.errors = parser.errors
        result.tap_frames = [frame for frame, _ in tap_sets]
        result.engine_frames = [frame for frame, _ in engine_events]
        return tap_sets, engine_events

    def _bins(self, samples, frame, taps, stats):
        nbins = self.nbins
        if taps is None:
            return None
        out_re = []
        out_im = []
        for branch in range(nbins):
            history_re = []
            history_im = []
            for k in range(4):
                if frame - k >= 0:
                    i, q = samples[(frame - k) * nbins + branch]
                else:
                    i, q = 0, 0
                history_re.append(i)
                history_im.append(q)
            v_re, v_im = filter_branch(taps[branch], history_re, history_im, stats)
            out_re.append(v_re)
            out_im.append(v_im)
        return natural_order(*fft(out_re, out_im, stats))
