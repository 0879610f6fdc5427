# Akebia-CHNL reference model self-test

import glob
import math
import os
import subprocess
import sys
import tempfile

# Keep OpenBLAS to one thread, the model does no linear algebra
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import chnl_model as cm  # noqa: E402
import gen_cases  # noqa: E402

CASES = os.path.join(HERE, "..", "tests", "cases")


def stream(packets, start=-1000):
    """Accepted words, back to back from start; a packet is a word list or (words, cycle)."""
    words = []
    cycle = start
    for packet in packets:
        if isinstance(packet, tuple):
            packet, cycle = packet[0], packet[1] - len(packet[0]) + 1
        for index, word in enumerate(packet):
            words.append((cycle, int(index == len(packet) - 1), word))
            cycle += 1
    return words


def samples(re, im):
    re = np.clip(np.floor(np.asarray(re) + 0.5), -2048, 2047).astype(int)
    im = np.clip(np.floor(np.asarray(im) + 0.5), -2048, 2047).astype(int)
    return [(1, cm.pack_sample(int(i), int(q))) for i, q in zip(re, im)]


def test_rounding():
    assert [cm.rshr(v, 1) for v in (3, 2, 1, 0, -1, -2, -3)] == [2, 1, 1, 0, 0, -1, -1]
    assert cm.rshr(-6, 2) == -1 and cm.rshr(-7, 2) == -2 and cm.rshr(6, 2) == 2
    assert cm.sat16(40000) == 32767 and cm.sat16(-40000) == -32768 and cm.sat16(-32768) == -32768
    assert cm.to_signed(0x800, 12) == -2048 and cm.to_signed(0x7FF, 12) == 2047


def test_twiddles():
    for nbins, expected in ((32, 20), (64, 38)):
        table = cm.twiddle_table(nbins)
        print("    %d bins: %d twiddles" % (nbins, len(table)))
        assert len(table) == expected
    assert cm.twiddle(0, 32) == (16384, 0) and cm.twiddle(8, 32) == (0, -16384)
    assert cm.twiddle(4, 32) == (11585, -11585) and cm.twiddle(3, 8) == (-11585, -11585)

    # Stay clear of a half in the float values
    for points in (8, 16, 32, 64):
        for m in range(points):
            angle = 2 * math.pi * m / points
            for value in (16384 * math.cos(angle), -16384 * math.sin(angle)):
                assert abs(value - math.floor(value) - 0.5) > 1e-6


def test_fft_against_numpy():
    rng = np.random.default_rng(11)
    for nbins in (4, 8, 16, 32, 64):
        worst = 0.0
        for _ in range(300):
            re = rng.integers(-16384, 16384, nbins)
            im = rng.integers(-16384, 16384, nbins)
            out_re, out_im = cm.natural_order(*cm.fft([int(v) for v in re], [int(v) for v in im]))
            expected = np.fft.fft(re + 1j * im) / nbins
            error = np.abs(np.array(out_re) - expected.real).max(), np.abs(np.array(out_im) - expected.imag).max()
            worst = max(worst, *error)
        print("    %2d points: worst error %.2f LSB against numpy.fft.fft / N" % (nbins, worst))
        assert worst <= 4.0


def test_fft_output_order():
    for nbins in (32, 64):
        bits = cm.log2_exact(nbins)
        for k in (1, 3, nbins // 2 + 1, nbins - 2):
            angle = 2 * np.pi * k * np.arange(nbins) / nbins
            re = [int(v) for v in np.floor(8000 * np.cos(angle) + 0.5)]
            im = [int(v) for v in np.floor(8000 * np.sin(angle) + 0.5)]
            out_re, out_im = cm.fft(re, im)
            peak = max(range(nbins), key=lambda i: out_re[i] ** 2 + out_im[i] ** 2)
            assert peak == cm.bit_reverse(k, bits), (nbins, k, peak)
            assert abs(out_re[peak] - 8000) <= 4 and abs(out_im[peak]) <= 4


def test_sine():
    table = cm.sine_table()
    assert table[0] == (201 << 16) and table[255] & 0xFFFF == 32766
    angles = list(range(0, 1 << 32, 200003)) + [0, 1 << 30, 1 << 31, 3 << 30, (1 << 32) - 1]
    worst = 0.0
    for angle in angles:
        value = cm.sine(angle, table)
        worst = max(worst, abs(value - 32767 * math.sin(2 * math.pi * angle / 2 ** 32)))
    print("    worst sine error %.2f LSB over %d angles" % (worst, len(angles)))
    assert worst <= 2.0
    assert cm.sine(1 << 30, table) == 32767 and cm.sine(3 << 30, table) == -32767

    # Saturate the interpolation and the negation
    odd = [cm.sine_word(-32768, 0)] + [cm.sine_word(32767, 32767)] * 255
    assert cm.sine(2 << 30, odd) == 32767
    assert cm.sine(0x00FF_0000, odd) == 32767


def run_single_tone(nbins, bin_number, offset, amplitude, frames=40):
    taps = gen_cases.prototype_taps(nbins, "hann")
    coefs = gen_cases.lowpass_coefs()
    tones = [(0, 1, bin_number, gen_cases.increment(offset), 0x1234_5678),
             (1, 1, (bin_number + nbins // 2) % nbins, gen_cases.increment(offset), 0)]
    packets = [cm.null_packet(), cm.tap_packet(0, taps), cm.swap_packet(), cm.sine_packet(0, cm.sine_table()),
               cm.coef_packet(coefs)] + [cm.tone_packet(*t) for t in tones]
    count = frames * nbins
    angle = 2 * np.pi * (bin_number + offset) / nbins * np.arange(count)
    adc = samples(amplitude * np.cos(angle), amplitude * np.sin(angle))
    result = cm.Model(nbins, 6, 40).run(adc, stream(packets))

    # Predict the bin from the taps in floating point
    delta = offset
    gain = sum(np.exp(2j * np.pi * delta * n / nbins) *
               sum(taps[n][k] * np.exp(-2j * np.pi * delta * k) for k in range(4)) for n in range(nbins))
    expected = abs(gain) * amplitude / (4096 * nbins) * (32767 / 32768) * (sum(coefs) / 32768)
    return result, expected


def test_tone_to_dc():
    for nbins, bin_number, offset, amplitude in ((32, 5, 0.1, 1500), (32, 0, -0.23, 2000), (64, 40, -0.2, 1200)):
        result, expected = run_single_tone(nbins, bin_number, offset, amplitude)
        main = [(w[3], w[4]) for w in result.words if w[1] == 0 and w[0] >= 13]
        other = [math.hypot(w[3], w[4]) for w in result.words if w[1] == 1 and w[0] >= 13]
        magnitude = [math.hypot(*y) for y in main]
        spread = max(max(abs(a - b) for a, b in zip(y, main[0])) for y in main)
        print("    %d bins, bin %d%+.2f: |y| %.1f to %.1f, expected %.1f, spread %d LSB, far bin %.1f"
              % (nbins, bin_number, offset, min(magnitude), max(magnitude), expected, spread, max(other)))
        assert all(abs(m - expected) <= 0.005 * expected + 8 for m in magnitude)
        assert spread <= 8
        assert max(other) <= 0.01 * expected


def test_filter_bank_power():
    rng = np.random.default_rng(5)
    nbins = 32
    taps = gen_cases.prototype_taps(nbins, "hamming")
    worst = 0.0
    for _ in range(200):
        v_re = [int(v) for v in rng.integers(-20000, 20000, nbins)]
        v_im = [int(v) for v in rng.integers(-20000, 20000, nbins)]
        out_re, out_im = cm.fft(v_re, v_im)
        bins_power = sum(a * a + b * b for a, b in zip(out_re, out_im))
        input_power = sum(a * a + b * b for a, b in zip(v_re, v_im)) / nbins
        worst = max(worst, abs(bins_power / input_power - 1))
    print("    FFT: sum |X|^2 against sum |v|^2 / N, worst %.4f relative" % worst)
    assert worst < 0.002

    # Compare the bank's noise power with the taps' energy
    frames = 300
    adc = samples(*gen_cases.noise(rng, frames * nbins))
    packets = [cm.null_packet(), cm.tap_packet(0, taps), cm.swap_packet()]
    result = cm.Model(nbins).run(adc, stream(packets), keep_bins=True)
    measured = np.mean([sum(a * a + b * b for a, b in zip(*bins)) for bins in result.bins[3:]])
    sample_power = np.mean([cm.unpack_sample(d)[0] ** 2 + cm.unpack_sample(d)[1] ** 2 for _, d in adc])
    predicted = sample_power * sum(t * t for branch in taps for t in branch) / 4096 ** 2 / nbins
    print("    filter bank: bin power %.4g, predicted %.4g, ratio %.4f" % (measured, predicted, measured / predicted))
    assert abs(measured / predicted - 1) < 0.03


def test_packet_rules():
    parser = cm.ConfigParser()
    words = []
    words += [(0x2000_0001, 0), (5, 0), (6, 1)]
    words += [(0x0000_0000, 1)]
    words += [(0x1000_033E, 0), (0x0002_0001, 0), (0x0004_0003, 0), (0x0006_0005, 0), (0x0008_0007, 0),
              (0x000A_0009, 1)]
    words += [(0x3000_01FF, 0), (0x1111, 0), (0x2222, 0), (0x9999, 1)]
    words += [(0x7000_0000, 0), (0x5000_0000, 0), (1, 1)]
    words += [(0x2001_0102, 0), (7, 1)]
    words += [(0x4000_0000, 0), (1, 0), (2, 0), (3, 0), (4, 0), (0x5000_0000, 1)]
    words += [(0x5000_0000, 1)]
    events = []
    for cycle, (data, last) in enumerate(words):
        events += parser.feed(data, last, cycle)
    kinds = [(e[0],) + e[2:] for e in events]
    print("    %d words, %d writes, %d errors" % (len(words), len(events), parser.errors))
    assert kinds == [("tap", 62, (1, 2, 3, 4)), ("tap", 63, (5, 6, 7, 8)),
                     ("sine", 255, 0x1111), ("sine", 0, 0x2222),
                     ("coef", (1, 0, 2, 0, 3, 0, 4, 0)), ("swap",)]
    assert parser.errors == 5


def test_configuration_timing():
    nbins, d_swap, k_tone = 32, 6, 40
    assert cm.swap_frame(-5, nbins, d_swap) == 0 and cm.swap_frame(0, nbins, d_swap) == 1
    assert cm.swap_frame(64 - d_swap, nbins, d_swap) == 2 and cm.swap_frame(65 - d_swap, nbins, d_swap) == 3
    assert cm.tone_frame(-1, nbins, k_tone) == 0 and cm.tone_frame(k_tone - 1, nbins, k_tone) == 0
    assert cm.tone_frame(k_tone, nbins, k_tone) == 1 and cm.tone_frame(96 + k_tone - 1, nbins, k_tone) == 3
    assert cm.tone_frame(96 + k_tone, nbins, k_tone) == 4 and cm.tone_frame(5, nbins, -10) == 1

    # Move a tone write across its boundary
    taps = gen_cases.prototype_taps(nbins)
    base = [cm.null_packet(), cm.tap_packet(0, taps), cm.swap_packet(), cm.sine_packet(0, cm.sine_table()),
            cm.coef_packet(gen_cases.lowpass_coefs())]
    rng = np.random.default_rng(3)
    adc = samples(*gen_cases.noise(rng, 20 * nbins))
    model = cm.Model(nbins, d_swap, k_tone)
    for cycle, first in ((7 * nbins + k_tone - 1, 7), (7 * nbins + k_tone, 9)):
        result = model.run(adc, stream(base + [(cm.tone_packet(2, 1, 9, 77, 0), cycle)]))
        assert result.words[0][0] == first and {w[1] for w in result.words} == {2}

    # Writes after a swap go to the new shadow bank
    other = gen_cases.random_taps(rng, nbins)
    packets = base[:3] + [cm.tap_packet(0, other), (cm.swap_packet(), 5 * nbins - d_swap)]
    result = model.run(adc, stream(packets), keep_bins=True)
    assert result.tap_frames == [0, 5]
    check = cm.Model(nbins, d_swap, k_tone).run(adc, stream([cm.null_packet(), cm.tap_packet(0, other),
                                                             cm.swap_packet()]), keep_bins=True)
    first = cm.Model(nbins, d_swap, k_tone).run(adc, stream(base[:3]), keep_bins=True)
    assert result.bins[:5] == first.bins[:5] and result.bins[5:] == check.bins[5:]


def test_cases_current():
    lengths = sorted(glob.glob(os.path.join(CASES, "*.len.hex")))
    if not lengths:
        raise AssertionError("no cases in %s" % os.path.normpath(CASES))

    # Regenerate with the constants recorded in the cases
    options = []
    for name, suffix in (("workload", ""), ("workload64", "-64")):
        fields = [int(line, 16) for line in open(os.path.join(CASES, name + ".len.hex"))]
        options += ["--d-swap" + suffix, str(fields[4]), "--k-tone" + suffix, str(cm.to_signed(fields[5], 32))]
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", folder] + options,
                       check=True, stdout=subprocess.DEVNULL)
        fresh = sorted(os.path.basename(p) for p in glob.glob(os.path.join(folder, "*.hex")))
        present = sorted(os.path.basename(p) for p in glob.glob(os.path.join(CASES, "*.hex")))
        assert fresh == present, "case files differ: %s" % sorted(set(fresh) ^ set(present))
        for name in fresh:
            with open(os.path.join(folder, name)) as a, open(os.path.join(CASES, name)) as b:
                assert a.read() == b.read(), "%s is stale, run model/gen_cases.py" % name
        print("    %d files match the generator" % len(fresh))


def main():
    tests = [(name, func) for name, func in globals().items() if name.startswith("test_") and callable(func)]
    passed = failed = 0
    for name, func in tests:
        print("%s ..." % name, flush=True)
        try:
            func()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("  FAIL %s: %s: %s" % (name, type(error).__name__, error), flush=True)
        else:
            passed += 1
            print("  ok", flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
