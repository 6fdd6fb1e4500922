#!/usr/bin/env python3
import argparse
import math
import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bzura_model as model  # noqa: E402

# core period of the testbench as Verilator runs it
SIMULATED_PERIOD_PS = 694

GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(12))
failures = []


def expect(condition, text):
    if not condition:
        failures.append(text)


# ARITHMETIC

def check_divide(rng):
    for _ in range(2000):
        numerator = int(rng.integers(-(1 << 40), 1 << 40))
        denominator = int(rng.integers(0, 1 << 18))
        exact = 0 if denominator == 0 else int(Fraction(numerator, denominator))
        expect(model.trunc_div(numerator, denominator) == exact, f"divide {numerator} / {denominator}")


def check_vectoring(rng):
    # The double angle must match atan2 within a few codes of 2 pi / 4096.
    worst = 0.0
    for _ in range(4000):
        radius = 2.0 ** rng.uniform(10, 24)
        angle = rng.uniform(-math.pi, math.pi)
        x0 = int(radius * math.cos(angle))
        y0 = int(radius * math.sin(angle))
        code = model.vectoring(x0, y0)
        exact = math.atan2(y0, x0) * 4096 / (2 * math.pi)
        error = (code - exact + 2048) % 4096 - 2048
        worst = max(worst, abs(error))
    expect(worst <= 4.0, f"vectoring angle off by {worst:.2f} codes")
    return worst


def check_rotation(rng):
    # Rotated offsets must match a float rotation times the gain within
    # 1/16 of a pixel (8 rotated units) inside the grid. Far off the grid
    # the rounded angle table adds up to about 0.0035 rad.
    worst = 0.0
    for _ in range(4000):
        reach = 400 if rng.random() < 0.5 else 4095
        dx = int(rng.integers(-reach, reach + 1))
        dy = int(rng.integers(-reach, reach + 1))
        code = int(rng.integers(-2048, 2048))
        x, y = model.rotate(dx, dy, code)
        theta = code * math.pi / 4096
        fx = GAIN * (dx * math.cos(theta) + dy * math.sin(theta))
        fy = GAIN * (-dx * math.sin(theta) + dy * math.cos(theta))
        error = max(abs(x - fx), abs(y - fy))
        limit = 8.0 if reach == 400 else 8.0 + 0.0035 * GAIN * math.hypot(dx, dy)
        expect(error <= limit, f"rotation of ({dx}, {dy}) by {code} off by {error:.2f} units")
        if reach == 400:
            worst = max(worst, error)
    return worst


def check_pixels():
    expect(model.pixel_of(63, -64) == (4, 4), "pixel of (63, -64)")
    expect(model.pixel_of(64, -65) == (5, 3), "pixel of (64, -65)")
    image = model.image8([0, 31, 32, 95, 96, 16383] + [0] * 58, [16351, 16352] + [0] * 62)
    expect(list(image[0, 0, :6]) == [0, 0, 1, 1, 2, 255], "8-bit conversion of EM pixels")
    expect(list(image[1, 0, :2]) == [255, 255], "8-bit conversion of hadronic pixels")
    constituents = [{"em": 4095, "had": 1, "eta": 5, "phi": 5}] * 5
    em, had = model.bin_jet(constituents, {"cx": 5, "cy": 5, "phi_code": 0})
    expect(max(em) == 16383 and max(had) == 5, "saturating pixel sums")


def check_post(rng):
    for _ in range(2000):
        shift = int(rng.integers(0, 16))
        value = int(rng.integers(-(600 << shift), 600 << shift))
        exact = math.floor(Fraction(value, 1 << shift) + Fraction(1, 2)) if shift else value
        expect(int(model.post(value, shift, -512, 511)) == min(max(exact, -512), 511), f"post {value} >> {shift}")


# CNN AGAINST DIRECT LOOPS

def direct_conv(fmap, weights, bias, shift):
    channels, height, width = fmap.shape
    out = np.zeros((weights.shape[0], height, width), dtype=np.int64)
    for o in range(weights.shape[0]):
        for y in range(height):
            for x in range(width):
                total = int(bias[o])
                for i in range(channels):
                    for ky in range(3):
                        for kx in range(3):
                            sy, sx = y + ky - 1, x + kx - 1
                            if 0 <= sy < height and 0 <= sx < width:
                                total += int(weights[o, i, ky, kx]) * int(fmap[i, sy, sx])
                out[o, y, x] = min(max(math.floor(Fraction(total, 1 << shift) + Fraction(1, 2)) if shift else total, 0), 255)
    return out


def direct_cnn(image, ws):
    a1 = direct_conv(image, ws["w1"], ws["b1"], ws["shift"][0])
    pooled = np.zeros((8, 4, 4), dtype=np.int64)
    for o in range(8):
        for y in range(4):
            for x in range(4):
                pooled[o, y, x] = max(a1[o, 2 * y + dy, 2 * x + dx] for dy in (0, 1) for dx in (0, 1))
    a2 = direct_conv(pooled, ws["w2"], ws["b2"], ws["shift"][1])
    x = [int(a2[c, y, xx]) for c in range(8) for y in range(4) for xx in range(4)]
    hidden = []
    for o in range(16):
        total = int(ws["b3"][o]) + sum(int(ws["wd1"][o, j]) * x[j] for j in range(128))
        hidden.append(min(max(math.floor(Fraction(total, 1 << ws["shift"][2]) + Fraction(1, 2)), 0), 255))
    scores = []
    for k in range(5):
        total = int(ws["b4"][k]) + sum(int(ws["wd2"][k, o]) * hidden[o] for o in range(16))
        scores.append(min(max(math.floor(Fraction(total, 1 << ws["shift"][3]) + Fraction(1, 2)), -512), 511))
    return scores


def random_set(rng):
    return {
        "w1": rng.integers(-8, 8, size=(8, 2, 3, 3)), "b1": rng.integers(-3000, 3000, size=8),
        "w2": rng.integers(-8, 8, size=(8, 8, 3, 3)), "b2": rng.integers(-3000, 3000, size=8),
        "wd1": rng.integers(-8, 8, size=(16, 128)), "b3": rng.integers(-3000, 3000, size=16),
        "wd2": rng.integers(-8, 8, size=(5, 16)), "b4": rng.integers(-3000, 3000, size=5),
        "shift": [int(s) for s in rng.integers(1, 8, size=4)],
    }


def check_cnn(rng):
    for _ in range(6):
        ws = random_set(rng)
        image = rng.integers(0, 256, size=(2, 8, 8)) * (rng.random((2, 8, 8)) < 0.5)
        expect(list(model.cnn(image, ws)) == direct_cnn(image, ws), "CNN against direct loops")


# WEIGHT LAYOUT

def check_layout(rng):
    ws = random_set(rng)
    ws["b1"][0] = -32768
    cw, dw0, dw1 = model.pack_weights(ws)
    back = model.unpack_weights(cw, dw0, dw1)
    for key in ws:
        expect(np.array_equal(np.asarray(ws[key]), np.asarray(back[key])), f"layout round trip of {key}")
    for o, i, ky, kx in [(0, 0, 0, 0), (7, 1, 2, 2), (3, 1, 0, 1)]:
        step = 9 * i + 3 * ky + kx
        nibble = (cw[step // 2] >> (32 * (step % 2) + 4 * o)) & 0xF
        expect(nibble == ws["w1"][o, i, ky, kx] & 0xF, f"conv1 weight {o} {i} {ky} {kx}")
    for o, i, ky, kx in [(5, 7, 2, 0), (0, 4, 1, 1)]:
        step = 9 * i + 3 * ky + kx
        nibble = (cw[9 + step // 2] >> (32 * (step % 2) + 4 * o)) & 0xF
        expect(nibble == ws["w2"][o, i, ky, kx] & 0xF, f"conv2 weight {o} {i} {ky} {kx}")
    expect(cw[45] & 0xFFFF == 0x8000, "b1[0] in CW 45 bits 15:0")
    expect(cw[52] >> 48 == int(ws["b3"][15]) & 0xFFFF, "b3[15] in CW 52 bits 63:48")
    expect(cw[54] & 0xFFFF == int(ws["b4"][4]) & 0xFFFF, "b4[4] in CW 54")
    expect((cw[59] >> 60) & 0xF == int(ws["wd2"][4, 15]) & 0xF, "wd2[4][15] in CW 59")
    expect((cw[60] >> 24) & 0xF == ws["shift"][3], "s4 in CW 60 bits 27:24")
    for g, o, t in [(0, 0, 0), (3, 15, 7), (4, 0, 15), (7, 9, 2)]:
        word = dw0[t] | dw1[t] << 256
        nibble = (word >> (4 * (16 * g + o))) & 0xF
        expect(nibble == ws["wd1"][o, 16 * g + t] & 0xF, f"dense1 weight lane {g} {o} step {t}")
    for frame in model.set_frames(ws, 1):
        expect(bin(frame[0]).count("1") % 2 == 0, "header parity")
        expect(model.parse_header(frame[0]) is not None, "header well formed")
    expect(model.parse_header(model.header(0, 5) ^ 1) is None, "odd parity refused")
    expect(model.parse_header(model.header(1, 64)) is None, "DW address 64 refused")
    expect(model.parse_header(model.header(3, 2)) is None, "commit address 2 refused")


# FRAMING AND RING

def stream(length, words, resets=()):
    reset_n = np.ones(length, dtype=np.int64)
    reset_n[:3] = 0
    for first, last in resets:
        reset_n[first:last + 1] = 0
    valid = np.zeros(length, dtype=np.int64)
    data = [0] * length
    for cycle, word in words:
        valid[cycle] = 1
        data[cycle] = word
    return reset_n, valid, data


def full_jets(start, crossing, count=32, indices=(0, 1, 2, 3), first=0):
    return [(start + 216 * j + n, model.encode_word(40, 40, n, -n, j, crossing))
            for j in indices for n in range(first, count)]


def check_framing():
    # two events on the grid, then a stray word 20 cycles early
    words = full_jets(10, 5) + full_jets(874, 6) + [(1718, model.encode_word(1, 1, 0, 0, 0, 7))]
    words += full_jets(1738, 7) + full_jets(2602, 8)
    jets, _ = model.core_framing(*stream(4000, words))
    status = [(j["slot"], j["status"], len(j["words"])) for j in jets]
    expect(status[:7] == [(10 + 216 * k, "sent", 32) for k in range(7)], "grid events")
    expect(status[7] == (658 + 864, "abandoned", 32), "stray word abandons jet 3")
    expect(status[8] == (1718, "sent", 13), "stray word opens the event")
    expect(status[11] == (1718 + 648, "abandoned", 12), "next re-lock abandons the partial jet 3")
    expect(status[12] == (2602, "sent", 32), "back on the grid")

    # crossing 0 first, 33rd word, word outside its window, wrap closes the event
    words = full_jets(10, 0, count=33, indices=(1,)) + [(10 + 216 + 40, model.encode_word(1, 1, 0, 0, 2, 0))]
    words += full_jets(874, 0, indices=(0,))
    jets, _ = model.core_framing(*stream(2000, words))
    expect([len(j["words"]) for j in jets] == [32, 32], "33rd word dropped")
    expect([j["slot"] for j in jets] == [226, 874], "same crossing reopens at the frame wrap")

    # reset ending at window offset 10, word in the first cycle after it
    words = full_jets(10, 3) + full_jets(874, 4)
    jets, _ = model.core_framing(*stream(2200, words, resets=[(228, 234)]))
    status = [(j["slot"], j["status"], len(j["words"])) for j in jets]
    expect(status[0][1] == "reset" and status[1][1] == "reset", "reset drops jets in flight")
    expect(status[2] == (236, "sent", 22), "first word after the reset opens the event")
    expect(status[4] == (236 + 432, "abandoned", 22), "re-lock abandons the late jet 3")


def check_ring():
    frame = model.cw_frame(9, 0x1122334455667788)
    reset_n = np.ones(60, dtype=np.int64)
    reset_n[:2] = 0
    reset_n[30:32] = 0
    valid = np.zeros(60, dtype=np.int64)
    data = [0] * 60
    for start, words in [(5, frame), (12, frame + [7]), (20, frame[:2]), (32, frame), (40, frame)]:
        for n, word in enumerate(words):
            valid[start + n] = 1
            data[start + n] = word
    taken = model.ring_frames(reset_n, valid, data)
    expect([entry["last"] for entry in taken] == [7, 42], "ring frames taken")
    expect(taken and taken[0]["value"] == 0x1122334455667788, "CW frame value")
    out_valid, out_data = model.ring_forward(reset_n, valid, data)
    expect(out_valid[6] == 1 and out_data[6] == frame[0], "ring forwards one cycle later")
    expect(not any(out_valid[32:36]), "ring_out idles until an idle input after reset")
    expect(out_valid[41] == 1, "forwarding resumes after the idle")


def check_ring_reset_frames():
    # reset low at 20 and 21, so r = 22: idle at r + 1, DW header at r + 2
    frame = model.dw_frame(0, 1, (1 << 256) - 3)
    for header, taken in [(24, False), (25, True)]:
        reset_n = np.ones(60, dtype=np.int64)
        reset_n[:2] = 0
        reset_n[20:22] = 0
        valid = np.zeros(60, dtype=np.int64)
        data = [0] * 60
        valid[header:header + 9] = 1
        data[header:header + 9] = frame
        entries = model.ring_frames(reset_n, valid, data)
        out_valid, _ = model.ring_forward(reset_n, valid, data)
        expect(bool(entries) == taken, f"DW header at r + {header - 22} taken: {bool(entries)}")
        expect(bool(out_valid.any()) == taken, f"DW header at r + {header - 22} forwarded: {bool(out_valid.any())}")


def check_reset_sets():
    # Set 1 committed long before. A ring reset makes set 0 active, with a
    # span around its switch where either set may be used, and no core reset
    # enters the choice.
    period = 25000
    cw, dw0, dw1 = model.pack_weights(random_set(np.random.default_rng(5)))
    entries = []
    for s in (0, 1):
        entries += [{"target": 0, "address": 64 * s + w, "value": v, "last": 0, "applied": 0} for w, v in enumerate(cw)]
        entries += [{"target": 1, "address": 32 * s + t, "value": v, "last": 0, "applied": 0} for t, v in enumerate(dw0)]
        entries += [{"target": 2, "address": 32 * s + t, "value": v, "last": 0, "applied": 0} for t, v in enumerate(dw1)]
    entries.append({"target": 3, "address": 0, "value": 1, "last": 1, "applied": model.ring_time(7, period)})
    first = 400
    switch = -(-(model.ring_time(first + 2, period) - model.CORE_PERIOD_PS) // (2 * model.CORE_PERIOD_PS))
    slip = -(-(SIMULATED_PERIOD_PS - model.CORE_PERIOD_PS) * switch // model.CORE_PERIOD_PS)
    for offset, sets in [(-model.SWITCH_MARGIN - slip - 1, (1, 1)), (-2, (0, 1)), (0, (0, 1)),
                         (model.CONFIG_RESET_CYCLES, (0, 1)), (model.CONFIG_RESET_CYCLES + model.SWITCH_MARGIN, (0, 0))]:
        jet = {"slot": switch + offset - 2 - model.CNN_OFFSET, "cnn_start": switch + offset - 2}
        chosen = model.weight_choices(jet, entries, [(first, first + 2)], period)[2:]
        expect(chosen == sets, f"jet sampling {offset} cycles from a ring reset's switch uses sets {chosen}")
        chosen = model.weight_choices(jet, entries, [], period)[2:]
        expect(chosen == (1, 1), f"jet sampling {offset} cycles from the switch without a ring reset uses {chosen}")

    # A ring reset discards an entry not yet applied, a core reset does not.
    entry = {"target": 0, "address": 3, "value": 0, "last": first - 1}
    entry["applied"] = model.core_time(switch)
    try:
        model.check_reset_clearance([entry], [(first, first + 2)], period)
        expect(False, "entry pending at a ring reset raised nothing")
    except model.Ambiguous:
        pass
    model.check_reset_clearance([entry], [], period)


def check_commit_window():
    period = 25000
    cw, dw0, dw1 = model.pack_weights(random_set(np.random.default_rng(3)))
    entries = []
    for s in (0, 1):
        entries += [{"target": 0, "address": 64 * s + w, "value": v, "last": 0, "applied": 0} for w, v in enumerate(cw)]
        entries += [{"target": 1, "address": 32 * s + t, "value": v, "last": 0, "applied": 0} for t, v in enumerate(dw0)]
        entries += [{"target": 2, "address": 32 * s + t, "value": v, "last": 0, "applied": 0} for t, v in enumerate(dw1)]
    last = 400
    entries.append({"target": 3, "address": 0, "value": 1, "last": last,
                    "applied": model.ring_time(last + 5, period)})
    edge = -(-(model.ring_time(last, period) - model.CORE_PERIOD_PS) // (2 * model.CORE_PERIOD_PS))
    after = 5 * period // model.CORE_PERIOD_PS + 216 + 2
    slip = -(-(SIMULATED_PERIOD_PS - model.CORE_PERIOD_PS) * edge // model.CORE_PERIOD_PS)
    for offset, sets in [(-slip - 1, (0, 0)), (-slip, (1, 0)), (0, (1, 0)), (after - 3, (1, 0)), (after, (1, 1))]:
        jet = {"slot": edge + offset - model.CNN_OFFSET, "cnn_start": edge + offset}
        chosen = model.weight_choices(jet, entries, [], period)[2:]
        expect(chosen == sets, f"jet starting {offset} cycles after a commit uses sets {chosen}")


def check_late_clock():
    # clk starts 300 ns after ring_clk, and the ring reset is sampled low at
    # ring edges 0 to 2
    period = 25000
    start = 300000
    expect(model.core_time(0, start) == 2 * start + model.CORE_PERIOD_PS, "core edge 0 half a period after clk starts")

    # Clk starts after the reset ends, so the handshake window runs from the
    # start (ring edge 22 is the first at least ten ring cycles after it).
    for last, relied in [(22, False), (23, True)]:
        ring_reset_n = np.ones(60, dtype=np.int64)
        ring_reset_n[:3] = 0
        valid = np.zeros(60, dtype=np.int64)
        data = [0] * 60
        valid[last - 2:last + 1] = 1
        data[last - 2:last + 1] = model.cw_frame(9, 0x1122334455667788)
        core_reset_n = np.ones(1200, dtype=np.int64)
        core_reset_n[:8] = 0
        try:
            result = model.simulate(core_reset_n, np.zeros(1200, dtype=np.int64), [0] * 1200, ring_reset_n, valid, data,
                                    period, start)
        except model.Ambiguous:
            result = None
        expect((result is not None) == relied, f"frame ending at ring cycle {last} relied on: {result is not None}")
        if result is not None:
            visible = model.ring_time(last + 5, period)
            applied = result["entries"][0]["applied"]
            expect(visible <= applied < visible + 2 * model.CORE_PERIOD_PS,
                   f"entry visible at {visible} applied at {applied} (half ps)")

    # Set 0 becomes active within the first two core edges after the start.
    earliest, latest = model.switch_span(0, period, start)
    expect(earliest <= model.core_time(0, start) and model.core_time(1, start) < latest <= model.core_time(5, start),
           f"set 0 switch span {earliest} to {latest} against clk starting at {2 * start} (half ps)")


# PLANTED ERRORS

def plant(name):
    if name == "post":
        def post(values, shift, low, high):
            return np.clip((np.asarray(values, dtype=np.int64) + (1 << shift >> 1) + 1) >> shift, low, high)
        model.post = post
    elif name == "rotation":
        original = model.rotate
        model.rotate = lambda dx, dy, phi_code: original(dx, dy, -phi_code)
    elif name == "layout":
        original = model.pack_weights

        def pack(ws):
            cw, dw0, dw1 = original(ws)
            return cw, dw1, dw0
        model.pack_weights = pack
    elif name == "framing":
        model.event_closed = lambda event, edge: edge > event["close"]
    elif name == "parser":
        model.parser_open = lambda reset_n, e: e >= 1 and reset_n[e - 1]
    elif name == "slip":
        model.CLOCK_SLIP_PS = 0
    elif name == "switch":
        model.switch_span = lambda first, ring_period_ps, core_start_ps=0: (1 << 62, 1 << 62)
    elif name == "ringedge":
        original = model.switch_span
        model.switch_span = lambda first, ring_period_ps, core_start_ps=0: original(first - 1, ring_period_ps,
                                                                                    core_start_ps)
    elif name == "start":
        model.core_time = lambda edge, core_start_ps=0: (2 * edge + 1) * model.CORE_PERIOD_PS
    elif name == "handshake":
        original = model.check_reset_clearance
        model.check_reset_clearance = lambda entries, resets, ring_period_ps, core_start_ps=0: original(
            entries, resets, ring_period_ps)
    else:
        raise SystemExit(f"unknown error {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", help="plant an error: post, rotation, layout, framing, parser, switch, slip, "
                        "ringedge, start or handshake")
    args = parser.parse_args()
    if args.plant:
        plant(args.plant)
    rng = np.random.default_rng(7)
    check_divide(rng)
    angle = check_vectoring(rng)
    offset = check_rotation(rng)
    check_pixels()
    check_post(rng)
    check_cnn(rng)
    check_layout(rng)
    check_framing()
    check_ring()
    check_ring_reset_frames()
    check_reset_sets()
    check_commit_window()
    check_late_clock()
    print(f"vectoring worst {angle:.2f} codes, rotation worst {offset:.2f} units inside the grid")
    for text in failures[:20]:
        print("FAIL", text)
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
