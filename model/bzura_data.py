import numpy as np

import bzura_model as model

# JETS

def realistic_jet(rng, count):
    # Constituents around the sorter's seed with a principal axis at a
    # random angle, one to three prongs, and ET mostly a few GeV to tens.
    angle = rng.uniform(-np.pi, np.pi)
    prongs = int(rng.choice([1, 2, 3], p=[0.45, 0.35, 0.2]))
    spacing = rng.uniform(120.0, 320.0)
    centres = (np.arange(prongs) - (prongs - 1) / 2.0) * spacing
    shares = rng.dirichlet(np.full(prongs, 2.0))
    major = rng.uniform(50.0, 130.0)
    minor = major * rng.uniform(0.3, 0.8)
    shift = rng.normal(0.0, 30.0, size=2)
    constituents = []
    for n in range(count):
        prong = int(rng.choice(prongs, p=shares))
        along = centres[prong] + rng.normal(0.0, major)
        across = rng.normal(0.0, minor)
        eta = int(round(along * np.cos(angle) - across * np.sin(angle) + shift[0]))
        phi = int(round(along * np.sin(angle) + across * np.cos(angle) + shift[1]))
        gev = float(np.clip(np.exp(rng.normal(np.log(10.0), 1.0)), 0.25, 400.0))
        units = max(1, int(round(gev * 4)))
        fraction = rng.beta(2.0, 2.0)
        em = min(4095, int(round(units * fraction)))
        had = min(4095, units - int(round(units * fraction)))
        constituents.append((em, had, int(np.clip(eta, -2048, 2047)), int(np.clip(phi, -2048, 2047))))
    return constituents


def edge_row_jet(rng):
    # Heavy core spread along eta, with lighter words across it that bin into
    # image rows 0 and 7, where conv1 meets its padding.
    constituents = []
    for n in range(14):
        constituents.append((int(rng.integers(800, 2000)), int(rng.integers(400, 1500)),
                             int(rng.integers(-420, 420)), int(rng.integers(-20, 20))))
    for low, high in ((225, 260), (-330, -290)):
        for n in range(9):
            constituents.append((int(rng.integers(200, 700)), int(rng.integers(100, 700)),
                                 int(rng.integers(-220, 220)), int(rng.integers(low, high))))
    return constituents


def constituent_dicts(constituents):
    return [{"em": em, "had": had, "eta": eta, "phi": phi} for em, had, eta, phi in constituents]


# WEIGHTS

MAGNITUDE_ODDS = [0.34, 0.24, 0.15, 0.1, 0.07, 0.05, 0.03, 0.02]


def sparse_weights(rng, shape, zero_fraction):
    # Signed 4-bit weights with many zeros and mostly small magnitudes, as
    # in the 4-bit quantized tagger of "JEDI-linear: Fast and Efficient
    # Graph Neural Networks for Jet Tagging on FPGAs" (Key idea 2).
    magnitude = rng.choice(np.arange(1, 9), size=shape, p=MAGNITUDE_ODDS)
    sign = rng.choice([-1, 1], size=shape)
    values = np.where(magnitude == 8, -8, sign * magnitude)
    values[rng.random(shape) < zero_fraction] = 0
    return values.astype(np.int64)


def choose_shift(values, limit):
    # smallest shift that keeps the upper tail inside the output range
    tail = float(np.percentile(np.abs(values), 99.5))
    shift = 0
    while shift < 15 and (int(tail) + (1 << shift >> 1)) >> shift > limit:
        shift += 1
    return shift


def unsigned_layer(accumulators, keep_fraction):
    # per-channel bias that leaves about keep_fraction of the map positive
    channels = accumulators.shape[1]
    flat = np.moveaxis(accumulators, 1, 0).reshape(channels, -1)
    bias = -np.percentile(flat, 100.0 * (1.0 - keep_fraction), axis=1)
    bias = np.clip(np.round(bias), -32768, 32767).astype(np.int64)
    shaped = bias.reshape((1, channels) + (1,) * (accumulators.ndim - 2))
    shift = choose_shift(np.maximum(accumulators + shaped, 0), 200)
    return bias, shift


def make_weight_set(seed, calibration_images):
    rng = np.random.default_rng(seed)
    ws = {}
    images = np.asarray(calibration_images, dtype=np.int64)

    # CONV1
    ws["w1"] = sparse_weights(rng, (8, 2, 3, 3), 0.45)
    acc = np.array([model.conv3x3(image, ws["w1"], np.zeros(8)) for image in images])
    ws["b1"], s1 = unsigned_layer(acc, 0.55)
    a1 = np.array([model.post(a + ws["b1"][:, None, None], s1, 0, 255) for a in acc])
    pooled = np.array([model.pool(a) for a in a1])

    # CONV2
    ws["w2"] = sparse_weights(rng, (8, 8, 3, 3), 0.6)
    acc = np.array([model.conv3x3(p, ws["w2"], np.zeros(8)) for p in pooled])
    ws["b2"], s2 = unsigned_layer(acc, 0.55)
    a2 = np.array([model.post(a + ws["b2"][:, None, None], s2, 0, 255) for a in acc])

    # DENSE1
    ws["wd1"] = sparse_weights(rng, (16, 128), 0.7)
    acc = a2.reshape(len(a2), 128) @ ws["wd1"].T
    ws["b3"], s3 = unsigned_layer(acc, 0.6)
    hidden = model.post(acc + ws["b3"], s3, 0, 255)

    # DENSE2
    ws["wd2"] = sparse_weights(rng, (5, 16), 0.4)
    acc = hidden @ ws["wd2"].T
    ws["b4"] = np.clip(-np.round(np.median(acc, axis=0)), -32768, 32767).astype(np.int64)
    s4 = choose_shift(acc + ws["b4"], 600)

    ws["shift"] = [s1, s2, s3, s4]
    return ws


def calibration_images(seed, count):
    rng = np.random.default_rng(seed)
    images = []
    for n in range(count):
        jet = realistic_jet(rng, int(rng.integers(6, 33)))
        images.append(model.jet_image(constituent_dicts(jet)))
    return images


WEIGHT_SEEDS = (0xB2A0, 0xB2A1)
CALIBRATION_SEED = 0xCA1


def weight_sets():
    images = calibration_images(CALIBRATION_SEED, 300)
    return [make_weight_set(seed, images) for seed in WEIGHT_SEEDS]


# LARGE SHIFTS

def dense_inputs(ws, images):
    maps = [model.conv2(model.pool(model.conv1(image, ws)), ws) for image in images]
    return np.array(maps, dtype=np.int64).reshape(len(maps), 128)


def shift_variant(ws, inputs, dense1_shift, dense2_shift):
    # Same weights with other dense shifts. A new dense1 shift comes with a
    # b3 that lifts every dense1 sum of the calibration set to zero or above,
    # so that no hidden value sits on its lower bound and a rounding error of
    # one step reaches the scores.
    variant = dict(ws)
    variant["shift"] = list(ws["shift"][:2]) + [dense1_shift, dense2_shift]
    acc = inputs @ ws["wd1"].T
    if dense1_shift != ws["shift"][2]:
        variant["b3"] = np.clip(-acc.min(axis=0), -32768, 32767).astype(np.int64)
    hidden = model.post(acc + variant["b3"], dense1_shift, 0, 255)
    acc = hidden @ ws["wd2"].T
    variant["b4"] = np.clip(-np.round(np.median(acc, axis=0)), -32768, 32767).astype(np.int64)
    return variant


def shift_variants(sets):
    # Dense1 shifts of 9 to 15 with a dense2 shift of 0, then dense2 shifts of
    # 9 to 15. They alternate between the sets, so that each is written while
    # the other one is active.
    images = calibration_images(CALIBRATION_SEED, 300)
    inputs = [dense_inputs(ws, images) for ws in sets]
    pairs = [(shift, 0) for shift in range(9, 16)] + [(None, shift) for shift in range(9, 16)]
    variants = []
    for n, (dense1_shift, dense2_shift) in enumerate(pairs):
        base = n % 2
        if dense1_shift is None:
            dense1_shift = sets[base]["shift"][2]
        variants.append((base, shift_variant(sets[base], inputs[base], dense1_shift, dense2_shift)))
    return variants
