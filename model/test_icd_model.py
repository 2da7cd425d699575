import random

import icd_model as model


def element(error, weight=0, reserved=0):
    return (reserved << 24) | (weight << 16) | (error & 0xFFFF)


def pack_band(elements, views, background=0):
    beats = []
    for channel in range(16):
        for quad in range(views // 4):
            beat = 0
            for k in range(4):
                beat |= elements.get((4 * quad + k, channel), background) << (32 * k)
            beats.append(beat)
    return beats


def pack_record(base, coefficients, ignored=0):
    record = (ignored << 44) | (base << 40)
    for i, a in enumerate(coefficients):
        record |= a << (10 * i)
    return record


def pack_column(records):
    return [records[2 * q] | (records[2 * q + 1] << 64) for q in range(len(records) // 2)]


def pack_store(store):
    return [sum(store[4 * beat + k] << (16 * k) for k in range(4)) for beat in range(25)]


def store_with_band(elements, views):
    band = model.BandStore()
    band.load(pack_band(elements, views), views)
    return band


# bank map

def test_bank_locations_by_hand():
    assert model.bank_location(0, 0) == (0, 0, 0)
    assert model.bank_location(2, 4) == (0, 64, 1)
    assert model.bank_location(6, 5) == (1, 65, 1)
    assert model.bank_location(7, 15) == (7, 193, 1)
    assert model.bank_location(255, 15) == (7, 255, 1)


def test_band_load_writes_whole_words():
    views = 8
    beats = [0] * 32
    beats[5 * 2 + 1] = 0x44444444_33333333_22222222_11111111
    band = model.BandStore()
    band.load(beats, views)

    assert band.words[1][65] == 0x33333333_11111111
    assert band.words[5][65] == 0x44444444_22222222
    assert band.read(4, 5) == 0x11111111
    assert band.read(5, 5) == 0x22222222
    assert band.read(6, 5) == 0x33333333
    assert band.read(7, 5) == 0x44444444


def test_band_round_trip_and_transposition():
    rng = random.Random(7)
    for views in (4, 12, 64, 256):
        beats = [rng.getrandbits(128) for _ in range(4 * views)]
        band = model.BandStore()
        band.load(beats, views)
        assert band.unload(views) == beats

        for view in range(views):
            for channel in range(16):
                beat = beats[channel * (views // 4) + view // 4]
                assert band.read(view, channel) == (beat >> (32 * (view % 4))) & 0xFFFFFFFF


# replay rounding and saturation

def test_round_half_up_at_ties_of_both_signs():
    assert model.round_projection(512) == 0
    assert model.round_projection(-512) == -1
    assert model.round_projection(1536) == 1
    assert model.round_projection(-1536) == -2

    # e = 0 and p = +0.5 gives 0, not the -1 of a rounded product
    assert model.replay_error(0, 512, 1) == 0
    assert model.replay_error(0, 512, -1) == 1
    assert model.replay_error(10, 512, 3) == 9
    assert model.replay_error(10, 512, -3) == 12
    assert model.replay_error(-10, 256, 2) == -10
    assert model.replay_error(-10, 256, -2) == -9


def test_rounding_next_to_ties():
    assert model.replay_error(0, 511, 1) == 0
    assert model.replay_error(0, 513, 1) == -1
    assert model.replay_error(0, 511, -1) == 0
    assert model.replay_error(0, 513, -1) == 1


def test_error_saturates():
    assert model.replay_error(32767, 1023, -100) == 32767
    assert model.replay_error(-32768, 1023, 100) == -32768
    assert model.replay_error(-32700, 1023, 100) == -32768
    assert model.replay_error(-32668, 1023, 100) == -32768
    assert model.replay_error(-32667, 1023, 100) == -32767
    assert model.replay_error(32700, 1023, -65535) == 32767


# divider

def test_divider_truncates_toward_zero():
    assert model.divide(7, 2048) == 3
    assert model.signed_step(7, 3) == 3
    assert model.divide(-7, 2048) == 3
    assert model.signed_step(-7, 3) == -3
    assert model.divide(-1, 2048) == 0
    assert model.signed_step(-1, 0) == 0


def test_divider_overflow_saturates():
    assert model.divide(63, 1) == 64512
    assert model.divide(64, 1) == 65535
    assert model.divide(-64, 1) == 65535
    assert model.signed_step(-64, 65535) == -65535
    assert model.divide(127, 2) == 65024
    assert model.divide(128, 2) == 65535


def test_divider_normalization():
    # H40 has 23 bits, so the shift is 7 and the divisor 36010
    assert model.divide(8540900, 4609332) == 68327200 // 36010
    assert model.divide(8540900, 4609332) == 1897

    # full-scale totals give a shift of 23, divisor 65535 and numerator 2^26
    assert model.divide(-(1 << 39), (1 << 39) - 1) == 1024


def test_zero_curvature_gives_zero_step():
    assert model.divide(123456, 0) == 0
    assert model.divide(-5, 0) == 0
    assert model.clip_step(4000, model.signed_step(-5, 0)) == (4000, 0)


def test_clip_at_both_rails():
    assert model.clip_step(100, -65535) == (0, -100)
    assert model.clip_step(65000, 65535) == (65535, 535)
    assert model.clip_step(65535, 1) == (65535, 0)


# prior

def test_prior_on_a_hand_worked_neighbourhood():
    store = [0] * 100
    store[22] = 1000
    store[12] = 1200
    store[32] = 900
    store[21] = 1100
    store[23] = 700
    assert model.prior_terms(store, 9, 300) == (-100, -30000, 1228800)

    store = [0] * 100
    store[11] = 65535
    assert model.prior_terms(store, 0, 65535) == (-262140, -17179344900, 268431360)


def test_prior_reads_updated_neighbours():
    # beta = 1 and empty columns: Ht = 4096, so each step is D / 4 truncated
    store = [0] * 100
    store[1] = 400
    coefficients = [0] * (64 * 2)
    result = model.run_super_voxel(0, 1, pack_band({}, 4), pack_store(store), coefficients)
    x_new = [trace.x_new for trace in result.voxels]

    assert x_new[0] == 100
    assert x_new[1] == 25
    assert x_new[2] == 6
    assert x_new[3] == 1
    assert x_new[4] == 0
    assert x_new[8] == 25
    assert x_new[9] == 12
    assert x_new[10] == 4


# sums

def r4_band(views, error_of_view):
    return {(v, c): element(error_of_view(v), 255) for v in range(views) for c in range(16)}


def test_exact_sums_independent_of_lane_count():
    views = 256
    band = store_with_band(r4_band(views, lambda v: -32768 if v < 128 else 32767), views)
    for bases in (lambda v: 0, lambda v: v % 13):
        column = [(bases(v), [1023] * 4) for v in range(views)]
        for lanes in (1, 2, 4):
            assert model.accumulate(band, column, lanes) == (-133562880, 273269652480)

    # per view and channel w*a*e is -8,548,024,320 or +8,547,763,455
    G40, H40, saturated = model.saturate_totals(-133562880, 273269652480, 0, 0)
    assert not saturated
    assert model.divide(G40, H40) == 0


def test_lane_sums_saturating_at_40_bits_would_flip_the_sign():
    lane = 0
    for v in range(256):
        product = 255 * 1023 * (-32768 if v < 128 else 32767)
        lane = max(-(1 << 39), min((1 << 39) - 1, lane + product))
    assert lane == 544357908352
    assert 4 * lane > 0


def test_gradient_saturates_and_sets_sat():
    views = 256
    band = store_with_band(r4_band(views, lambda v: -32768), views)
    column = [(v % 13, [1023] * 4) for v in range(views)]
    G, H = model.accumulate(band, column, 4)
    assert (G, H) == (-8753176903680, 273269652480)
    assert model.accumulate(band, column, 2) == (G, H)

    G40, H40, saturated = model.saturate_totals(G, H, 0, 0)
    assert (G40, H40, saturated) == (-549755813888, 273269652480, True)

    # shift 22, divisor 65152, numerator 2^27
    assert model.divide(G40, H40) == 2060


def test_random_sums_agree_across_lanes():
    rng = random.Random(11)
    views = 64
    elements = {(v, c): rng.getrandbits(32) for v in range(views) for c in range(16)}
    band = store_with_band(elements, views)
    column = [(rng.randrange(16), [rng.randrange(1024) for _ in range(4)]) for _ in range(views)]

    expected = [0, 0]
    for v, (base, coefficients) in enumerate(column):
        for i, a in enumerate(coefficients):
            if base + i < 16:
                word = elements[(v, base + i)]
                error = (word & 0xFFFF) - ((word & 0x8000) << 1)
                weight = (word >> 16) & 0xFF
                expected[0] += weight * a * error
                expected[1] += weight * a * a
    for lanes in (1, 2, 4):
        assert model.accumulate(band, column, lanes) == tuple(expected)


# whole super-voxel

def test_small_super_voxel_by_hand():
    views = 4
    background = {(v, c): element(16 * v + c, 0, 0x5A) for v in range(views) for c in range(16)}
    band_in = dict(background)
    band_in[(0, 2)] = element(1000, 2)
    band_in[(0, 3)] = element(-300, 1, 0xC3)
    band_in[(1, 14)] = element(2000, 4)
    band_in[(1, 15)] = element(-5, 3)
    band_in[(3, 5)] = element(7777, 0)
    band_in[(3, 6)] = element(-32000, 0, 0xFF)

    # only voxel 9 has a column, and channels 16 and 17 of view 1 are outside the band
    records = [
        pack_record(2, [256, 512, 0, 0], 0xABCDE),
        pack_record(14, [1023, 100, 200, 300]),
        pack_record(0, [0, 0, 0, 0], 0xFFFFF),
        pack_record(5, [64, 1023, 0, 0]),
    ]
    coefficients = [0] * (2 * 9) + pack_column(records) + [0] * (2 * 54)

    store = [index * 100 for index in range(100)]
    store[22] = 1000

    result = model.run_super_voxel(0, 0, pack_band(band_in, views), pack_store(store), coefficients)

    # G = 512000 - 153600 + 8184000 - 1500, H = 131072 + 262144 + 4186116 + 30000
    trace = result.voxels[9]
    assert (trace.G, trace.H) == (8540900, 4609332)
    assert (trace.q, trace.step, trace.x_new) == (1897, 1897, 2897)
    assert all(other.step == 0 for other in result.voxels if other.voxel != 9)
    assert not result.saturated

    # p = 485632, 971264 (tie at 948.5), 1940631, 189700, 121408, 1940631
    band_out = dict(band_in)
    band_out[(0, 2)] = element(526, 2)
    band_out[(0, 3)] = element(-1248, 1, 0xC3)
    band_out[(1, 14)] = element(105, 4)
    band_out[(1, 15)] = element(-190, 3)
    band_out[(3, 5)] = element(7658, 0)
    band_out[(3, 6)] = element(-32768, 0, 0xFF)
    assert result.band_out == pack_band(band_out, views)
    assert result.band_out[2] == 0x5A000032_5A000022_5A000012_0002020E

    vox_out = [store[10 * (j // 8 + 1) + j % 8 + 1] for j in range(64)]
    vox_out[9] = 2897
    assert result.vox_out == [sum(vox_out[4 * b + k] << (16 * k) for k in range(4)) for b in range(16)]
    assert result.vox_out[2] == (2400 << 48) | (2300 << 32) | (2897 << 16) | 2100


# schedule

def test_no_stall_cycle_count():
    # 2 + 1024 + 3 + 65 * 129 * 4 + 64 * 24 + 4 + 1024 + 1
    assert model.no_stall_cycles(256) == 37134
    # vox_in's 25 beats set the load at N = 4
    assert model.no_stall_cycles(4) == 2 + 25 + 3 + 65 * 3 * 4 + 64 * 24 + 4 + 16 + 1
