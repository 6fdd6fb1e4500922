import numpy as np

# SIZES AND TIMING

CORE_PERIOD_PS = 693
EVENT_CYCLES = 864
SLOT_CYCLES = 216
WINDOW_CYCLES = 32
MAX_WORDS = 32
CNN_OFFSET = 170
CNN_CYCLES = 216
SCORE_OFFSET = 390
APPLY_RING_CYCLES = 5
PIXEL_MAX = 16383
ACCUMULATOR_BITS = 20


# READINGS OF THE SPECIFICATION

# Expectations never rest on the exact edge at which a reset or a re-lock
# meets a score word, so the generator keeps this many cycles clear.
EDGE_MARGIN = 6

EVENT_CLOSE = 768

# Frames taken within this many ring cycles after a ring reset ends, or after
# the core clock starts where that is later, may still be dropped by the FIFO
# reset handshake, so no expectation rests on them.
HANDSHAKE_RING_CYCLES = 10

# The ring reset reaches the configuration path in the core three to four
# core edges after the second ring edge that follows its first low sample, or
# within the first two core edges where the core clock starts later. Set 0
# becomes active in that span, and this many more core cycles are kept clear
# on each side of it.
CONFIG_RESET_CYCLES = 3
SWITCH_MARGIN = 2


def event_closed(event, edge):
    # The event closes at frame cycle 768, 88 cycles after the last window
    # ends, so a frame locked up to 88 cycles early or late recovers at the
    # next event.
    return edge >= event["close"]


def commit_window(ring_period_ps):
    # A jet whose CNN starts before the last word of a commit frame uses
    # the old set, one that starts this long after it uses the new set,
    # and one in between may use either (in half picoseconds).
    return 2 * APPLY_RING_CYCLES * ring_period_ps + 2 * CNN_CYCLES * CORE_PERIOD_PS

# An event opened by a new crossing on a slot boundary of the held frame
# re-locks nothing, so it abandons no jet of the earlier event.


def atan_table(units):
    return [int(np.floor(np.arctan(2.0 ** -i) * units / (2 * np.pi) + 0.5)) for i in range(12)]


CORDIC_A = atan_table(4096)
CORDIC_B = atan_table(8192)
assert CORDIC_A == [512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1, 0]
assert CORDIC_B == [1024, 605, 319, 162, 81, 41, 20, 10, 5, 3, 1, 1]


# INTEGER HELPERS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def trunc_div(numerator, denominator):
    if denominator == 0:
        return 0
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def check_range(value, bits, signed, name):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} leaves its {bits}-bit range")
    return value


# CONSTITUENT AND SCORE WORDS

def encode_word(em, had, eta, phi, jet, crossing, spare=0):
    return ((em & 0xFFF) | (had & 0xFFF) << 12 | (eta & 0xFFF) << 24 | (phi & 0xFFF) << 36
            | (jet & 3) << 48 | (crossing & 0xFFF) << 50 | (spare & 3) << 62)


def decode_word(word):
    return {
        "em": word & 0xFFF,
        "had": (word >> 12) & 0xFFF,
        "eta": wrap(word >> 24, 12),
        "phi": wrap(word >> 36, 12),
        "jet": (word >> 48) & 3,
        "crossing": (word >> 50) & 0xFFF,
    }


def score_word(scores, jet, crossing):
    word = 0
    for k, score in enumerate(scores):
        word |= (int(score) & 0x3FF) << (10 * k)
    return word | (jet & 3) << 50 | (crossing & 0xFFF) << 52


# MOMENTS

def moments(constituents):
    s0 = sx = sy = sxx = syy = sxy = 0
    for c in constituents:
        et = c["em"] + c["had"]
        s0 += et
        sx += et * c["eta"]
        sy += et * c["phi"]
        sxx += et * c["eta"] * c["eta"]
        syy += et * c["phi"] * c["phi"]
        sxy += et * c["eta"] * c["phi"]
    check_range(s0, 18, False, "S0")
    check_range(sx, 30, True, "Sx")
    check_range(sy, 30, True, "Sy")
    check_range(sxx, 40, False, "Sxx")
    check_range(syy, 40, False, "Syy")
    check_range(sxy, 41, True, "Sxy")
    return s0, sx, sy, sxx, syy, sxy


# AXIS

def vectoring(x0, y0):
    if x0 < 0 and y0 >= 0:
        x, y, z = y0, -x0, 1024
    elif x0 < 0:
        x, y, z = -y0, x0, -1024
    else:
        x, y, z = x0, y0, 0
    for i in range(12):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_A[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_A[i]
        x = wrap(x, 28)
        y = wrap(y, 28)
        z = wrap(z, 12)
    return z


def divides(sums):
    s0, sx, sy, sxx, syy, sxy = sums
    return {
        "cx": check_range(trunc_div(sx, s0), 12, True, "cx"),
        "cy": check_range(trunc_div(sy, s0), 12, True, "cy"),
        "mxx": check_range(trunc_div(sxx, s0), 23, False, "Mxx"),
        "myy": check_range(trunc_div(syy, s0), 23, False, "Myy"),
        "mxy": check_range(trunc_div(sxy, s0), 24, True, "Mxy"),
    }


def central_moments(quotients):
    cx, cy = quotients["cx"], quotients["cy"]
    cxx = quotients["mxx"] - cx * cx
    cyy = quotients["myy"] - cy * cy
    cxy = quotients["mxy"] - cx * cy
    return check_range(cxx - cyy, 26, True, "X0"), check_range(2 * cxy, 26, True, "Y0")


def axis(sums):
    quotients = divides(sums)
    x0, y0 = central_moments(quotients)
    return {"cx": quotients["cx"], "cy": quotients["cy"], "x0": x0, "y0": y0, "phi_code": vectoring(x0, y0)}


# BINNING

def rotate(dx, dy, phi_code):
    x = wrap(dx, 15)
    y = wrap(dy, 15)
    z = wrap(-phi_code, 14)
    for i in range(12):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_B[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_B[i]
        x = wrap(x, 15)
        y = wrap(y, 15)
        z = wrap(z, 14)
    return x, y


def pixel_of(x, y):
    return ((x + 64) >> 7) + 4, ((y + 64) >> 7) + 4


def bin_jet(constituents, centre):
    em_pixels = [0] * 64
    had_pixels = [0] * 64
    for c in constituents:
        x, y = rotate(c["eta"] - centre["cx"], c["phi"] - centre["cy"], centre["phi_code"])
        ix, iy = pixel_of(x, y)
        if not (0 <= ix < 8 and 0 <= iy < 8):
            continue
        address = 8 * iy + ix
        em_pixels[address] = min(em_pixels[address] + c["em"], PIXEL_MAX)
        had_pixels[address] = min(had_pixels[address] + c["had"], PIXEL_MAX)
    return em_pixels, had_pixels


def image8(em_pixels, had_pixels):
    planes = np.array([em_pixels, had_pixels], dtype=np.int64).reshape(2, 8, 8)
    return np.minimum((planes + 32) >> 6, 255)


# CNN

def post(values, shift, low, high):
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return np.clip((np.asarray(values, dtype=np.int64) + rounding) >> shift, low, high)


def check_accumulators(values, name):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    if np.any(values < -limit) or np.any(values >= limit):
        raise ValueError(f"{name} accumulator leaves {ACCUMULATOR_BITS} bits")
    return values


def conv3x3(fmap, weights, bias):
    channels, height, width = fmap.shape
    padded = np.zeros((channels, height + 2, width + 2), dtype=np.int64)
    padded[:, 1:-1, 1:-1] = fmap
    acc = np.repeat(np.asarray(bias, dtype=np.int64)[:, None, None], height * width).reshape(-1, height, width)
    for ky in range(3):
        for kx in range(3):
            window = padded[:, ky:ky + height, kx:kx + width]
            acc = acc + np.einsum("oc,chw->ohw", weights[:, :, ky, kx].astype(np.int64), window)
    return acc


def conv1(image, ws):
    acc = check_accumulators(conv3x3(image, ws["w1"], ws["b1"]), "conv1")
    return post(acc, ws["shift"][0], 0, 255)


def pool(fmap):
    channels, height, width = fmap.shape
    return fmap.reshape(channels, height // 2, 2, width // 2, 2).max(axis=(2, 4))


def conv2(pooled, ws):
    acc = check_accumulators(conv3x3(pooled, ws["w2"], ws["b2"]), "conv2")
    return post(acc, ws["shift"][1], 0, 255)


def dense1(fmap, ws):
    x = fmap.reshape(128)
    acc = check_accumulators(ws["b3"].astype(np.int64) + ws["wd1"].astype(np.int64) @ x, "dense1")
    return post(acc, ws["shift"][2], 0, 255)


def dense2(hidden, ws):
    acc = check_accumulators(ws["b4"].astype(np.int64) + ws["wd2"].astype(np.int64) @ hidden, "dense2")
    return post(acc, ws["shift"][3], -512, 511)


def cnn(image, ws):
    return dense2(dense1(conv2(pool(conv1(image, ws)), ws), ws), ws)


def jet_image(constituents):
    centre = axis(moments(constituents))
    return image8(*bin_jet(constituents, centre))


def jet_scores(constituents, ws):
    return cnn(jet_image(constituents), ws)


# WEIGHT-SET LAYOUT

CW_READ_WORDS = 61
DW_READ_WORDS = 16


def conv_step(step):
    return step // 9, (step % 9) // 3, step % 3


def pack_weights(ws):
    cw = [0] * 64
    for w in range(45):
        layer, first = (ws["w1"], 2 * w) if w < 9 else (ws["w2"], 2 * (w - 9))
        word = 0
        for half, step in enumerate((first, first + 1)):
            i, ky, kx = conv_step(step)
            for o in range(8):
                word |= (int(layer[o, i, ky, kx]) & 0xF) << (32 * half + 4 * o)
        cw[w] = word
    biases = list(ws["b1"]) + list(ws["b2"]) + list(ws["b3"]) + list(ws["b4"])
    for n, bias in enumerate(biases):
        cw[45 + n // 4] |= (int(bias) & 0xFFFF) << (16 * (n % 4))
    for k in range(5):
        for o in range(16):
            cw[55 + k] |= (int(ws["wd2"][k, o]) & 0xF) << (4 * o)
    for n, shift in enumerate(ws["shift"]):
        cw[60] |= (int(shift) & 0xF) << (8 * n)
    dense = []
    for t in range(16):
        word = 0
        for g in range(8):
            for o in range(16):
                word |= (int(ws["wd1"][o, 16 * g + t]) & 0xF) << (4 * (16 * g + o))
        dense.append(word)
    dw0 = [word & ((1 << 256) - 1) for word in dense]
    dw1 = [word >> 256 for word in dense]
    return cw[:CW_READ_WORDS], dw0, dw1


def unpack_weights(cw, dw0, dw1):
    w1 = np.zeros((8, 2, 3, 3), dtype=np.int64)
    w2 = np.zeros((8, 8, 3, 3), dtype=np.int64)
    for w in range(45):
        layer, first = (w1, 2 * w) if w < 9 else (w2, 2 * (w - 9))
        for half, step in enumerate((first, first + 1)):
            i, ky, kx = conv_step(step)
            for o in range(8):
                layer[o, i, ky, kx] = wrap(cw[w] >> (32 * half + 4 * o), 4)
    biases = [wrap(cw[45 + n // 4] >> (16 * (n % 4)), 16) for n in range(37)]
    wd2 = np.array([[wrap(cw[55 + k] >> (4 * o), 4) for o in range(16)] for k in range(5)], dtype=np.int64)
    shift = [(cw[60] >> (8 * n)) & 0xF for n in range(4)]
    wd1 = np.zeros((16, 128), dtype=np.int64)
    for t in range(16):
        word = dw0[t] | dw1[t] << 256
        for g in range(8):
            for o in range(16):
                wd1[o, 16 * g + t] = wrap(word >> (4 * (16 * g + o)), 4)
    return {
        "w1": w1, "b1": np.array(biases[0:8]), "w2": w2, "b2": np.array(biases[8:16]),
        "wd1": wd1, "b3": np.array(biases[16:32]), "wd2": wd2, "b4": np.array(biases[32:37]),
        "shift": shift,
    }


# RING FRAMES

TARGET_CW = 0
TARGET_DW0 = 1
TARGET_DW1 = 2
TARGET_COMMIT = 3
FRAME_DATA_WORDS = {TARGET_CW: 2, TARGET_DW0: 8, TARGET_DW1: 8, TARGET_COMMIT: 1}
MARKER = 0xA5


def header(target, address, parity_error=False):
    word = MARKER << 24 | (target & 3) << 22 | (address & 0x7F) << 1
    parity = bin(word).count("1") & 1
    return word | (parity ^ int(parity_error))


def parse_header(word):
    if word >> 24 != MARKER or (word >> 8) & 0x3FFF or bin(word).count("1") & 1:
        return None
    target = (word >> 22) & 3
    address = (word >> 1) & 0x7F
    if target in (TARGET_DW0, TARGET_DW1) and address > 63:
        return None
    if target == TARGET_COMMIT and address != 0:
        return None
    return target, address


def cw_frame(address, value):
    return [header(TARGET_CW, address), value & 0xFFFFFFFF, value >> 32]


def dw_frame(half, address, value):
    return [header(TARGET_DW0 + half, address)] + [(value >> (32 * k)) & 0xFFFFFFFF for k in range(8)]


def commit_frame(set_index):
    return [header(TARGET_COMMIT, 0), set_index]


def set_frames(ws, set_index):
    cw, dw0, dw1 = pack_weights(ws)
    frames = [cw_frame(64 * set_index + w, cw[w]) for w in range(CW_READ_WORDS)]
    # Alternate the order of the two halves of a step, so that a write that
    # wrongly reaches the other half's SRAM is not hidden by its own frame.
    for t in range(DW_READ_WORDS):
        pair = [dw_frame(0, 32 * set_index + t, dw0[t]), dw_frame(1, 32 * set_index + t, dw1[t])]
        frames += pair if t % 2 == 0 else pair[::-1]
    return frames


def frame_entry(words):
    # header and data words of a complete frame, None when it is not taken
    parsed = parse_header(words[0])
    if parsed is None:
        return None
    target, address = parsed
    data = words[1:]
    if len(data) != FRAME_DATA_WORDS[target]:
        return None
    if target == TARGET_COMMIT and data[0] >> 1:
        return None
    value = 0
    for k, word in enumerate(data):
        value |= word << (32 * k)
    return {"target": target, "address": address, "value": value}


# RING DOMAIN

def ring_forward(reset_n, valid, data):
    count = len(valid)
    out_valid = np.zeros(count + 1, dtype=np.int64)
    out_data = np.zeros(count + 1, dtype=np.int64)
    waiting = True
    for e in range(count):
        # forwarding reads the synchronized reset one edge older than framing
        if e < 2 or not reset_n[e - 2]:
            waiting = True
            continue
        if waiting:
            if valid[e]:
                continue
            waiting = False
        out_valid[e + 1] = valid[e]
        out_data[e + 1] = data[e]
    return out_valid, out_data


def parser_open(reset_n, e):
    # The parser takes only the words that the port forwards, so the idle
    # cycle at the first edge out of a reset, which forwarding does not yet
    # see, opens no frame.
    return e >= 2 and reset_n[e - 1] and reset_n[e - 2]


def ring_frames(reset_n, valid, data):
    taken = []
    words = None
    previous_idle = False
    for e in range(len(valid)):
        if not parser_open(reset_n, e):
            words = None
            previous_idle = False
            continue
        if valid[e]:
            if words is not None:
                words.append(int(data[e]))
            elif previous_idle:
                words = [int(data[e])]
            previous_idle = False
            continue
        if words is not None:
            entry = frame_entry(words)
            if entry is not None:
                entry["last"] = e - 1
                taken.append(entry)
            words = None
        previous_idle = True
    return taken


def reset_intervals(reset_n):
    # (first, last) edges at which the reset pin is sampled low
    intervals = []
    start = None
    for e, level in enumerate(reset_n):
        if not level and start is None:
            start = e
        elif level and start is not None:
            intervals.append((start, e - 1))
            start = None
    if start is not None:
        intervals.append((start, len(reset_n) - 1))
    return intervals


# CORE FRAMING AND SCHEDULE

class Ambiguous(Exception):
    pass


def core_framing(reset_n, valid, data):
    jets = []
    notes = []
    locked = False
    base = 0
    event = None
    reset_start = None

    def cancel(edge, reason):
        for jet in jets:
            if jet["status"] != "live" or jet["score_edge"] < edge - EDGE_MARGIN:
                continue
            if abs(jet["score_edge"] - edge) <= EDGE_MARGIN:
                raise Ambiguous(f"{reason} at {edge} meets the score word of the jet at {jet['slot']}")
            jet["status"] = reason

    for e in range(len(valid)):
        if e == 0 or not reset_n[e - 1]:
            if reset_start is None:
                reset_start = max(e - 1, 0)
                cancel(reset_start, "reset")
            locked = False
            event = None
            continue
        reset_start = None
        if not valid[e]:
            continue
        word = int(data[e])
        fields = decode_word(word)
        index = fields["jet"]

        if event is not None and event_closed(event, e):
            event = None

        # EVENT OPENING
        if event is None or fields["crossing"] != event["crossing"]:
            relock = not locked or (e - base) % EVENT_CYCLES != SLOT_CYCLES * index
            if relock:
                cancel(e, "abandoned")
                locked = True
                base = e - SLOT_CYCLES * index
                notes.append((e, f"re-lock by jet {index} word, crossing {fields['crossing']}"))
            frame_start = e - SLOT_CYCLES * index
            event = {"crossing": fields["crossing"], "start": frame_start,
                     "close": frame_start + EVENT_CLOSE, "jets": {}}
            jet = new_jet(e, index, fields["crossing"])
            jet["words"].append(word)
            jets.append(jet)
            event["jets"][index] = jet
            continue

        # WINDOW AND WORD COUNT
        slot = event["start"] + SLOT_CYCLES * index
        jet = event["jets"].get(index)
        inside = slot <= e < slot + WINDOW_CYCLES
        if not inside or (jet is not None and len(jet["words"]) >= MAX_WORDS):
            notes.append((e, f"word of jet {index} dropped"))
            continue
        if jet is None:
            jet = new_jet(slot, index, fields["crossing"])
            jets.append(jet)
            event["jets"][index] = jet
        jet["words"].append(word)

    for jet in jets:
        if jet["status"] == "live":
            jet["status"] = "sent" if jet["score_edge"] < len(valid) else "late"
    return jets, notes


def new_jet(slot, index, crossing):
    return {"slot": slot, "index": index, "crossing": crossing, "words": [], "status": "live",
            "cnn_start": slot + CNN_OFFSET, "score_edge": slot + SCORE_OFFSET}


# WEIGHT STORE AND ACTIVE SET

def core_time(edge, core_start_ps=0):
    # edge times in half picoseconds, so that both clocks stay integral
    return 2 * core_start_ps + (2 * edge + 1) * CORE_PERIOD_PS


def ring_time(edge, ring_period_ps):
    return (2 * edge + 1) * ring_period_ps


# A simulator that rounds each half period of the testbench's core clock up
# to the picosecond runs it at 694 ps, so against the ring a core edge may lie
# up to this much later per cycle than the nominal period puts it.
CLOCK_SLIP_PS = 1


def core_time_late(edge, core_start_ps=0):
    return core_time(edge, core_start_ps) + 2 * CLOCK_SLIP_PS * edge


def applied_late(entry):
    return entry.get("applied_late", entry["applied"])


def apply_times(entries, jets, core_cycles, ring_period_ps, core_start_ps=0):
    # Conservative write-cycle schedule: every CNN that was started counts
    # as running, also one that a core reset drops, and an entry becomes
    # visible at the latest stated time. The schedule is drawn at the nominal
    # and at the slipped core period, and the later time is kept.
    busy = np.zeros(core_cycles + 2 * CNN_CYCLES + 2 * SLOT_CYCLES, dtype=bool)
    for jet in jets:
        busy[jet["cnn_start"] + 2:jet["cnn_start"] + CNN_CYCLES] = True
    for period in (CORE_PERIOD_PS, CORE_PERIOD_PS + CLOCK_SLIP_PS):
        previous = -1
        for entry in entries:
            visible = ring_time(entry["last"] + 2 + 3, ring_period_ps)
            cycle = max(previous + 1, -(-(visible - 2 * core_start_ps - period) // (2 * period)))
            while cycle < len(busy) and busy[cycle]:
                cycle += 1
            if period == CORE_PERIOD_PS:
                entry["queued"] = ring_time(entry["last"] + 2, ring_period_ps)
                entry["applied"] = core_time(cycle, core_start_ps)
            entry["applied_late"] = max(entry.get("applied_late", 0), 2 * core_start_ps + (2 * cycle + 1) * period)
            previous = cycle
    for n, entry in enumerate(entries):
        waiting = sum(1 for other in entries[:n] if applied_late(other) > entry["queued"])
        if waiting >= 3:
            raise Ambiguous(f"ring frame ending at ring cycle {entry['last']} may find the FIFO full")


def check_reset_clearance(entries, ring_resets, ring_period_ps, core_start_ps=0):
    # A core reset alone leaves the entries alone. A ring reset applies or
    # discards those not yet applied, and no expectation rests on which. The
    # handshake that follows it ends only once the core clock runs.
    blocked = []
    for first, last in ring_resets:
        high = max(ring_time(last + HANDSHAKE_RING_CYCLES, ring_period_ps),
                   2 * core_start_ps + 2 * HANDSHAKE_RING_CYCLES * ring_period_ps)
        blocked.append((ring_time(first, ring_period_ps), high))
    for entry in entries:
        start = ring_time(entry["last"] - 1, ring_period_ps)
        for low, high in blocked:
            if start <= high and applied_late(entry) + 4 * CORE_PERIOD_PS >= low:
                raise Ambiguous(f"ring frame ending at ring cycle {entry['last']} meets a reset")


def switch_span(first, ring_period_ps, core_start_ps=0):
    # times between which a ring reset sampled low first at ring edge first
    # may make set 0 active
    switch = max(ring_time(first + 2, ring_period_ps), 2 * core_start_ps)
    return (switch - 2 * SWITCH_MARGIN * CORE_PERIOD_PS,
            switch + 2 * (CONFIG_RESET_CYCLES + SWITCH_MARGIN) * CORE_PERIOD_PS)


def weight_choices(jet, entries, ring_resets, ring_period_ps, core_start_ps=0):
    # Store contents of the new and the previous set for one jet. A commit
    # or a ring reset that may or may not have applied gives two sets, a
    # weight write that may or may not have applied to a set that the jet
    # reads is an error. A core reset changes neither.
    start = core_time(jet["cnn_start"], core_start_ps)
    sampled = core_time(jet["cnn_start"] + 2, core_start_ps)
    start_late = core_time_late(jet["cnn_start"], core_start_ps)
    sampled_late = core_time_late(jet["cnn_start"] + 2, core_start_ps)
    window = commit_window(ring_period_ps)

    # ACTIVE SET
    changes = []
    for first, last in ring_resets:
        earliest, latest = switch_span(first, ring_period_ps, core_start_ps)
        changes.append((earliest, latest, 0, (sampled, sampled_late), f"ring reset at ring cycle {first}"))
    for entry in entries:
        if entry["target"] != TARGET_COMMIT:
            continue
        last = ring_time(entry["last"], ring_period_ps)
        if applied_late(entry) > last + window:
            raise Ambiguous(f"commit ending at ring cycle {entry['last']} may apply late")
        changes.append((last, last + window, entry["value"] & 1, (start, start_late),
                        f"commit ending at ring cycle {entry['last']}"))
    changes.sort(key=lambda change: change[0])
    active = 0
    pending = None
    for earliest, latest, value, (moment, moment_late), label in changes:
        if moment_late < earliest:
            continue
        if moment >= latest:
            active = value
            pending = None
        elif pending is not None:
            raise Ambiguous(f"{label} and an earlier change of the active set near the jet at {jet['slot']}")
        else:
            pending = value
    new_set = active if pending is None else pending

    # STORE CONTENTS
    store = {"cw": [None] * 128, "dw0": [None] * 64, "dw1": [None] * 64}
    for entry in entries:
        if entry["target"] == TARGET_COMMIT:
            continue
        if entry["applied"] <= start:
            write_store(store, entry)
        elif ring_time(entry["last"], ring_period_ps) <= sampled_late and entry_set(entry) in (active, new_set):
            raise Ambiguous(f"weight write ending at ring cycle {entry['last']} meets the jet at {jet['slot']}")
    return decode_set(store, new_set), decode_set(store, active), new_set, active


def entry_set(entry):
    if entry["target"] == TARGET_CW:
        return entry["address"] // 64
    return entry["address"] // 32


def write_store(store, entry):
    if entry["target"] == TARGET_CW:
        store["cw"][entry["address"]] = entry["value"]
    else:
        store["dw0" if entry["target"] == TARGET_DW0 else "dw1"][entry["address"]] = entry["value"]


def decode_set(store, set_index):
    cw = store["cw"][64 * set_index:64 * set_index + CW_READ_WORDS]
    dw0 = store["dw0"][32 * set_index:32 * set_index + DW_READ_WORDS]
    dw1 = store["dw1"][32 * set_index:32 * set_index + DW_READ_WORDS]
    if None in cw or None in dw0 or None in dw1:
        return None
    return cw, dw0, dw1


# WHOLE BLOCK

def simulate(core_reset_n, core_valid, core_data, ring_reset_n, ring_valid, ring_data, ring_period_ps,
             core_start_ps=0):
    core_cycles = len(core_valid)
    jets, notes = core_framing(core_reset_n, core_valid, core_data)
    core_resets = reset_intervals(core_reset_n)
    ring_resets = reset_intervals(ring_reset_n)
    entries = ring_frames(ring_reset_n, ring_valid, ring_data)
    apply_times(entries, jets, core_cycles, ring_period_ps, core_start_ps)
    check_reset_clearance(entries, ring_resets, ring_period_ps, core_start_ps)

    cache = {}
    outputs = []
    for jet in jets:
        if jet["status"] != "sent":
            continue
        constituents = [decode_word(word) for word in jet["words"]]
        image = jet_image(constituents)
        new_store, old_store, new_set, old_set = weight_choices(jet, entries, ring_resets, ring_period_ps,
                                                                core_start_ps)
        words = []
        for store in (new_store, old_store):
            if store is None:
                raise Ambiguous(f"jet at {jet['slot']} reads a weight set that is not fully written")
            key = repr(store)
            if key not in cache:
                cache[key] = unpack_weights(*store)
            words.append(score_word(cnn(image, cache[key]), jet["index"], jet["crossing"]))
        jet["sets"] = (new_set, old_set)
        jet["output"] = tuple(words)
        outputs.append((jet["score_edge"], words[0], words[1]))
    outputs.sort()
    for (edge, _, _), (later, _, _) in zip(outputs, outputs[1:]):
        if edge == later:
            raise Ambiguous(f"two score words at {edge}")
    ring_out_valid, ring_out_data = ring_forward(ring_reset_n, ring_valid, ring_data)
    return {"jets": jets, "notes": notes, "entries": entries, "outputs": outputs,
            "ring_out": (ring_out_valid, ring_out_data), "core_resets": core_resets,
            "ring_resets": ring_resets}
