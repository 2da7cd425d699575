from dataclasses import dataclass, field

CHANNELS = 16
BANKS = 8
BANK_WORDS = 256
VOXELS = 64
STORE_SIDE = 10
VOX_IN_BEATS = 25
VOX_OUT_BEATS = 16
LANES = 2

ELEMENT_MASK = (1 << 32) - 1
WORD_MASK = (1 << 64) - 1
SUM_BITS = 44
TOTAL_BITS = 40
SCALE_BITS = 10
DIVISOR_BITS = 16
QUOTIENT_MAX = (1 << 16) - 1
VOXEL_MAX = (1 << 16) - 1
ERROR_MIN = -(1 << 15)
ERROR_MAX = (1 << 15) - 1

# no-stall schedule, in core cycles
START_LATENCY = 2
LOAD_DRAIN = 3
FRAME_CYCLES = 4
SWEEPS = VOXELS + 1
BEAT_TO_FRAME = 3
STEP_PATH = 35
UNLOAD_LATENCY = 4
DONE_LATENCY = 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def views_from_quads(quads):
    return 4 * (quads + 1)


def element_fields(element):
    error = signed(element, 16)
    weight = (element >> 16) & 0xFF
    return error, weight


def with_error(element, error):
    return (element & ~0xFFFF & ELEMENT_MASK) | (error & 0xFFFF)


def bank_location(view, channel):
    bank = 4 * (view % 2) + channel % 4
    address = 64 * (channel // 4) + view // 4
    slot = (view // 2) % 2
    return bank, address, slot


class BandStore:

    def __init__(self):
        self.words = [[0] * BANK_WORDS for _ in range(BANKS)]

    def read(self, view, channel):
        bank, address, slot = bank_location(view, channel)
        return (self.words[bank][address] >> (32 * slot)) & ELEMENT_MASK

    def write(self, view, channel, element):
        bank, address, slot = bank_location(view, channel)
        other = self.words[bank][address] & (ELEMENT_MASK << (32 * (1 - slot)))
        self.words[bank][address] = other | (element << (32 * slot))

    def load(self, beats, views):
        if len(beats) != 4 * views:
            raise ValueError(f"band_in needs {4 * views} beats, got {len(beats)}")
        quads_per_channel = views // 4
        for number, beat in enumerate(beats):
            channel, quad = divmod(number, quads_per_channel)
            address = 64 * (channel // 4) + quad
            elements = [(beat >> (32 * k)) & ELEMENT_MASK for k in range(4)]
            self.words[channel % 4][address] = (elements[2] << 32) | elements[0]
            self.words[4 + channel % 4][address] = (elements[3] << 32) | elements[1]

    def unload(self, views):
        quads_per_channel = views // 4
        beats = []
        for number in range(4 * views):
            channel, quad = divmod(number, quads_per_channel)
            address = 64 * (channel // 4) + quad
            even = self.words[channel % 4][address]
            odd = self.words[4 + channel % 4][address]
            elements = [even & ELEMENT_MASK, odd & ELEMENT_MASK, even >> 32, odd >> 32]
            beats.append(sum(element << (32 * k) for k, element in enumerate(elements)))
        return beats


def view_record(record):
    coefficients = [(record >> (10 * i)) & 0x3FF for i in range(4)]
    base = (record >> 40) & 0xF
    return base, coefficients


def decode_column(beats):
    column = []
    for beat in beats:
        column.append(view_record(beat & WORD_MASK))
        column.append(view_record((beat >> 64) & WORD_MASK))
    return column


def lane_channel(channel_class, base):
    offset = (channel_class - base) % 4
    return base + offset, offset


def column_elements(column):
    for view, (base, coefficients) in enumerate(column):
        for channel_class in range(4):
            channel, offset = lane_channel(channel_class, base)
            if channel < CHANNELS:
                yield view, channel, channel_class, coefficients[offset]


def accumulate(band, column, lanes=LANES):
    gradient = [0] * lanes
    curvature = [0] * lanes
    for view, channel, channel_class, a in column_elements(column):
        error, weight = element_fields(band.read(view, channel))
        lane = channel_class % lanes
        gradient[lane] += weight * a * error
        curvature[lane] += weight * a * a

    # the lanes and the reduction carry exact 44-bit sums
    for partial in gradient + curvature:
        assert fits_signed(partial, SUM_BITS)
    G = sum(gradient)
    H = sum(curvature)
    assert fits_signed(G, SUM_BITS) and fits_signed(H, SUM_BITS)
    return G, H


def store_index(voxel):
    return STORE_SIDE * (voxel // 8 + 1) + voxel % 8 + 1


def prior_terms(store, voxel, beta):
    centre = store_index(voxel)
    north = store[centre - STORE_SIDE]
    south = store[centre + STORE_SIDE]
    west = store[centre - 1]
    east = store[centre + 1]
    D = north + south + west + east - 4 * store[centre]
    return D, beta * D, beta << 12


def saturate_totals(G, H, Pg, Ph):
    Gt = G + Pg
    Ht = H + Ph
    G40 = clamp(Gt, -(1 << (TOTAL_BITS - 1)), (1 << (TOTAL_BITS - 1)) - 1)
    H40 = clamp(Ht, 0, (1 << (TOTAL_BITS - 1)) - 1)
    return G40, H40, G40 != Gt or H40 != Ht


def divide(G40, H40):
    if H40 == 0:
        return 0

    # normalize to a 16-bit divisor
    shift = max(0, H40.bit_length() - DIVISOR_BITS)
    divisor = H40 >> shift
    numerator = (abs(G40) << SCALE_BITS) >> shift

    if (numerator >> DIVISOR_BITS) >= divisor:
        return QUOTIENT_MAX
    return numerator // divisor


def signed_step(G40, quotient):
    return -quotient if G40 < 0 else quotient


def clip_step(x, delta):
    x_new = clamp(x + delta, 0, VOXEL_MAX)
    return x_new, x_new - x


def round_projection(p):
    return (p + 511) >> SCALE_BITS


def replay_error(error, a, step):
    return clamp(error - round_projection(a * step), ERROR_MIN, ERROR_MAX)


@dataclass
class VoxelTrace:
    voxel: int
    x: int
    D: int
    G: int
    H: int
    Pg: int
    Ph: int
    G40: int
    H40: int
    saturated: bool
    q: int
    delta: int
    step: int
    x_new: int


@dataclass
class SuperVoxelResult:
    views: int
    beta: int
    band_out: list
    vox_out: list
    saturated: bool
    voxels: list = field(default_factory=list)


def update_voxel(band, store, column, voxel, beta, lanes=LANES):
    G, H = accumulate(band, column, lanes)
    D, Pg, Ph = prior_terms(store, voxel, beta)
    G40, H40, saturated = saturate_totals(G, H, Pg, Ph)
    q = divide(G40, H40)
    delta = signed_step(G40, q)
    x = store[store_index(voxel)]
    x_new, step = clip_step(x, delta)
    store[store_index(voxel)] = x_new

    # replay
    for view, channel, channel_class, a in column_elements(column):
        element = band.read(view, channel)
        error, _ = element_fields(element)
        band.write(view, channel, with_error(element, replay_error(error, a, step)))

    return VoxelTrace(voxel, x, D, G, H, Pg, Ph, G40, H40, saturated, q, delta, step, x_new)


def unpack_vox_in(beats):
    if len(beats) != VOX_IN_BEATS:
        raise ValueError(f"vox_in needs {VOX_IN_BEATS} beats, got {len(beats)}")
    return [(beats[index // 4] >> (16 * (index % 4))) & 0xFFFF for index in range(STORE_SIDE * STORE_SIDE)]


def pack_vox_out(store):
    beats = []
    for beat in range(VOX_OUT_BEATS):
        values = [store[store_index(4 * beat + k)] for k in range(4)]
        beats.append(sum(value << (16 * k) for k, value in enumerate(values)))
    return beats


def run_super_voxel(quads, beta, band_beats, vox_beats, coef_beats, lanes=LANES):
    views = views_from_quads(quads)
    if len(coef_beats) != VOXELS * views // 2:
        raise ValueError(f"coef needs {VOXELS * views // 2} beats, got {len(coef_beats)}")

    band = BandStore()
    band.load(band_beats, views)
    store = unpack_vox_in(vox_beats)

    beats_per_voxel = views // 2
    traces = []
    for voxel in range(VOXELS):
        column = decode_column(coef_beats[voxel * beats_per_voxel:(voxel + 1) * beats_per_voxel])
        traces.append(update_voxel(band, store, column, voxel, beta, lanes))

    return SuperVoxelResult(
        views=views,
        beta=beta,
        band_out=band.unload(views),
        vox_out=pack_vox_out(store),
        saturated=any(trace.saturated for trace in traces),
        voxels=traces,
    )


def no_stall_cycles(views):
    frames = views // 2 + 1
    load = max(4 * views, VOX_IN_BEATS)
    unload = max(4 * views, VOX_OUT_BEATS)

    # the next sweep's frame 0 writes in its third cycle, so the gap is what the
    # step path leaves after frame N/2 and the first replay frame
    step_gap = STEP_PATH - BEAT_TO_FRAME - 2 * FRAME_CYCLES
    sweeps = SWEEPS * frames * FRAME_CYCLES + (SWEEPS - 1) * step_gap

    return START_LATENCY + load + LOAD_DRAIN + sweeps + UNLOAD_LATENCY + unload + DONE_LATENCY
