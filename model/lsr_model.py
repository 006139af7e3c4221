# Bit-exact transaction-level reference model of Moonfish-LSR

from dataclasses import dataclass, field

# sizes
EYE_WIDTH = 1920
SLICE_LINES = 8
BLOCK_WIDTH = 32
BLOCKS = EYE_WIDTH // BLOCK_WIDTH
PASSES = 4
SLOTS = 16
MARGIN = 8
ROW_LIMIT = 16
ADDRESS_MASK = (1 << 40) - 1
MASK32 = (1 << 32) - 1

# 12.6 source position and 24-bit footprint range
POSITION_MIN = -(2048 << 6)
POSITION_MAX = (2048 << 6) - 1
FOOTPRINT_MIN = -(1 << 23)
FOOTPRINT_MAX = (1 << 23) - 1

# footprint sample points
POINT_COLUMNS = (0, 64, 1856, 1919)
POINT_LINES = (0, 7)
LAST_COLUMN = EYE_WIDTH - 1
LAST_LINE = SLICE_LINES - 1

# status bits
OVERRUN = 1 << 0
READ_MISS = 1 << 1
READ_ERROR = 1 << 2
WRITE_ERROR = 1 << 3
TF_TORN = 1 << 4

FNV_OFFSET = 0xCBF29CE484222325
FNV_PRIME = 0x100000001B3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def texel(address):
    x = (address >> 2) & MASK32
    x = ((x ^ (x >> 16)) * 0x7FEB352D) & MASK32
    x = ((x ^ (x >> 15)) * 0x846CA68B) & MASK32
    return x ^ (x >> 16)


def burst_hash(pixels):
    h = FNV_OFFSET
    for pixel in pixels:
        h = ((h ^ pixel) * FNV_PRIME) & 0xFFFF_FFFF_FFFF_FFFF
    return h


# Reciprocal

SEED_TABLE = tuple((2**21 + 513 + 2 * i) // (1026 + 4 * i) for i in range(256))


def reciprocal(w):
    """R and the leading-one position p of W > 0, with R / 2^17 close to 2^p / W."""
    p = w.bit_length() - 1
    m = (w << 23) >> p
    r0 = SEED_TABLE[(m >> 15) & 0xFF]
    e = (m * r0) >> 14
    d = (1 << 21) - e
    return (r0 * d) >> 14, p


# Setup image

def _layer_masks(layer):
    base = 16 * layer
    masks = {base + 0: 0xC0, base + 5: 0xC0, base + 8: 0x07, base + 0xA: 0x07, base + 0xB: 0x01}
    for offset in (1, 2, 3, 4, 6, 7, 9):
        masks[base + offset] = 0xFF
    return masks


SETUP_MASKS = {}
for _layer in range(4):
    SETUP_MASKS.update(_layer_masks(_layer))
SETUP_MASKS.update({0x40: 0x80, 0x41: 0xFF, 0x42: 0xFF, 0x43: 0xFF, 0x44: 0xFF,
                    0x45: 0x80, 0x46: 0xFF, 0x47: 0xFF, 0x48: 0xFF})
SETUP_RESET = {0x48: 0x10}
COMMIT_ADDRESS = 0x4F
STATUS_FIRST = 0x80
STATUS_LAST = 0x8E


def reset_image():
    image = bytearray(COMMIT_ADDRESS + 1)
    for address, value in SETUP_RESET.items():
        image[address] = value
    return image


def _field(image, address, length):
    return int.from_bytes(image[address:address + length], "little")


@dataclass(frozen=True)
class LayerSetup:
    src_base: int = 0
    src_pitch: int = 0
    width: int = 0
    height: int = 0
    affine: bool = False


@dataclass(frozen=True)
class Setup:
    layers: tuple = (LayerSetup(),) * 4
    wr_base: int = 0
    wr_pitch: int = 0
    wmin: int = 0x1000

    @classmethod
    def from_image(cls, image):
        layers = []
        for layer in range(4):
            base = 16 * layer
            layers.append(LayerSetup(
                src_base=_field(image, base, 5),
                src_pitch=_field(image, base + 5, 2),
                width=_field(image, base + 7, 2),
                height=_field(image, base + 9, 2),
                affine=bool(image[base + 0xB] & 1)))
        return cls(tuple(layers), _field(image, 0x40, 5), _field(image, 0x45, 2), _field(image, 0x47, 2))


def setup_bytes(setup):
    """Register writes (address, data) that load a setup into the shadow image."""
    writes = []
    for layer, layer_setup in enumerate(setup.layers):
        base = 16 * layer
        fields = ((0, 5, layer_setup.src_base), (5, 2, layer_setup.src_pitch), (7, 2, layer_setup.width),
                  (9, 2, layer_setup.height), (0xB, 1, int(layer_setup.affine)))
        for offset, length, value in fields:
            for index in range(length):
                writes.append((base + offset + index, (value >> (8 * index)) & 0xFF))
    for address, length, value in ((0x40, 5, setup.wr_base), (0x45, 2, setup.wr_pitch), (0x47, 2, setup.wmin)):
        for index in range(length):
            writes.append((address + index, (value >> (8 * index)) & 0xFF))
    return writes


class RingRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = reset_image()
        self.committed = reset_image()
        self.status = None

    def write(self, address, data):
        if address in SETUP_MASKS:
            self.shadow[address] = data & SETUP_MASKS[address]
        elif address == COMMIT_ADDRESS:
            self.commit()

    def commit(self):
        self.committed = bytearray(self.shadow)

    def read(self, address):
        if address in SETUP_MASKS:
            return self.shadow[address]
        if STATUS_FIRST <= address <= STATUS_LAST:
            if self.status is None or address not in self.status:
                raise ValueError(f"status register {address:#x} is not modelled here")
            return self.status[address]
        # COMMIT reads 0 once the bench has seen the offer taken
        return 0


# Transform sets

ALL_FLAGS = (1 << 9) - 1


@dataclass
class Coefficients:
    a0: int = 0
    a1: int = 0
    a3: int = 0
    a4: int = 0
    a6: int = 0
    a7: int = 0
    cu: int = 0
    cv: int = 0
    cw: int = 0

    @classmethod
    def from_words(cls, values):
        a = [signed(value, 24) for value in values]
        return cls(a[0], a[1], a[3], a[4], a[6], a[7], wrap32(a[2] << 8), wrap32(a[5] << 8), wrap32(a[8] << 4))

    def advanced(self):
        return Coefficients(self.a0, self.a1, self.a3, self.a4, self.a6, self.a7,
                            wrap32(self.cu + 8 * self.a1), wrap32(self.cv + 8 * self.a4),
                            wrap32(self.cw + 8 * self.a7))

    def terms(self, x, y):
        return (wrap32(self.cu + self.a0 * x + self.a1 * y),
                wrap32(self.cv + self.a3 * x + self.a4 * y),
                wrap32(self.cw + self.a6 * x + self.a7 * y))


@dataclass
class Latch:
    coefficients: list
    loaded: int = 0
    kept: int = 0
    stale: int = 0
    torn: bool = False


class TransformSets:
    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = [[0] * 9 for _ in range(4)]
        self.flags = [0] * 4
        self.active = [Coefficients() for _ in range(4)]
        self.stale = 0
        self.previous_index = None

    def word(self, word):
        layer = (word >> 30) & 3
        index = (word >> 26) & 0xF
        if index > 8:
            return
        if self.flags[layer] == ALL_FLAGS:
            self.flags[layer] = 0
        self.pending[layer][index] = word & 0xFFFFFF
        self.flags[layer] |= 1 << index

    def complete(self, layer):
        return self.flags[layer] == ALL_FLAGS

    def latch(self, slice_index):
        latch = Latch(coefficients=[None] * 4)
        consecutive = self.previous_index is not None and slice_index == (self.previous_index + 1) % 256
        for layer in range(4):
            if self.flags[layer] == ALL_FLAGS:
                self.active[layer] = Coefficients.from_words(self.pending[layer])
                self.flags[layer] = 0
                self.stale &= ~(1 << layer)
                latch.loaded |= 1 << layer
            else:
                if self.flags[layer]:
                    latch.torn = True
                if consecutive and not self.stale >> layer & 1:
                    self.active[layer] = self.active[layer].advanced()
                    latch.kept |= 1 << layer
                else:
                    self.stale |= 1 << layer
                    latch.stale |= 1 << layer
            latch.coefficients[layer] = self.active[layer]
        self.previous_index = slice_index
        return latch


# Source position

def source_position(coefficients, affine, x, y):
    """Unclamped (u6, v6) of one output pixel, or None when W <= 0 on a projective layer."""
    u, v, w = coefficients.terms(x, y)
    if affine:
        return u >> 10, v >> 10
    if w <= 0:
        return None
    r, p = reciprocal(w)
    return (u * r) >> (p + 3), (v * r) >> (p + 3)


def lane_position(coefficients, affine, x, y):
    """Clamped 12.6 (u6, v6) and the out-of-range mark, as a lane computes them."""
    position = source_position(coefficients, affine, x, y)
    if position is None:
        return POSITION_MIN, POSITION_MIN, True
    u6, v6 = position
    outside = not (POSITION_MIN <= u6 <= POSITION_MAX and POSITION_MIN <= v6 <= POSITION_MAX)
    u6 = min(max(u6, POSITION_MIN), POSITION_MAX)
    v6 = min(max(v6, POSITION_MIN), POSITION_MAX)
    return u6, v6, outside


def footprint_point(coefficients, affine, x, y):
    """(u6, v6, saturated) of a footprint point, saturating to 24 bits."""
    position = source_position(coefficients, affine, x, y)
    if position is None:
        return 0, 0, True
    u6, v6 = position
    saturated = not (FOOTPRINT_MIN <= u6 <= FOOTPRINT_MAX and FOOTPRINT_MIN <= v6 <= FOOTPRINT_MAX)
    return min(max(u6, FOOTPRINT_MIN), FOOTPRINT_MAX), min(max(v6, FOOTPRINT_MIN), FOOTPRINT_MAX), saturated


# Pass geometry

def edge_slope(ua, va, ub, vb):
    dv = vb - va
    magnitude = (abs(dv) << 16) // (ub - ua)
    return -magnitude if dv < 0 else magnitude


def edge_ends(group, ua, va, slope):
    a = (va << 16) + (64 * (8 * group - 1) - ua) * slope
    return a, a + 576 * slope


@dataclass
class Band:
    top: tuple
    bottom: tuple

    def limits(self, group):
        a_top, b_top = edge_ends(group, *self.top)
        a_bottom, b_bottom = edge_ends(group, *self.bottom)
        return min(a_top, b_top) - (MARGIN << 16), max(a_bottom, b_bottom) + (MARGIN << 16)

    def rows(self, group):
        top, bottom = self.limits(group)
        return top >> 22, (bottom >> 22) + 1

    def row_check(self, group):
        top, bottom = self.limits(group)
        return ((bottom - top) >> 22) + 3 <= ROW_LIMIT


@dataclass
class PassPlan:
    served: bool
    reason: str = ""
    points: dict = field(default_factory=dict)
    gbase: int = None
    gend: int = None
    rows: dict = field(default_factory=dict)
    reads: list = field(default_factory=list)

    @property
    def empty(self):
        return self.gbase is None


def read_error_address(address):
    return bool((address >> 6) & 1 and (address >> 12) & 1)


def plan_pass(coefficients, layer, wmin, stale):
    """Evaluate a pass at its eight points and decide service, groups, rows and reads."""
    if stale:
        return PassPlan(False, "stale")

    # corner W
    if not layer.affine:
        for x in (0, LAST_COLUMN):
            for y in POINT_LINES:
                if coefficients.terms(x, y)[2] < wmin << 8:
                    return PassPlan(False, "W below WMIN")

    # eight points
    points = {}
    for x in POINT_COLUMNS:
        for y in POINT_LINES:
            u6, v6, saturated = footprint_point(coefficients, layer.affine, x, y)
            if saturated:
                return PassPlan(False, "point saturates")
            points[x, y] = (u6, v6)
    u = {key: value[0] for key, value in points.items()}
    v = {key: value[1] for key, value in points.items()}

    # growth along edges and sides
    if not all(u[LAST_COLUMN, y] > u[0, y] for y in POINT_LINES):
        return PassPlan(False, "u does not grow", points)
    if not all(v[x, LAST_LINE] > v[x, 0] for x in (0, LAST_COLUMN)):
        return PassPlan(False, "v does not grow", points)

    # edge slopes
    edges = []
    for y in POINT_LINES:
        start, end = points[0, y], points[LAST_COLUMN, y]
        edges.append((*start, edge_slope(*start, *end)))
    band = Band(*edges)
    if not all(-2 << 16 <= edge[2] <= 2 << 16 for edge in (band.top, band.bottom)):
        return PassPlan(False, "edge slope", points)

    # ring fit of two blocks at either end
    for xa, xb in ((0, 64), (1856, 1919)):
        first_column = (min(u[xa, 0], u[xa, LAST_LINE]) - MARGIN) >> 6
        last_column = ((max(u[xb, 0], u[xb, LAST_LINE]) + MARGIN) >> 6) + 1
        if 2 * ((last_column >> 4) - (first_column >> 4) + 1) > SLOTS:
            return PassPlan(False, "ring", points)

    # group range
    gfirst = ((min(u[0, 0], u[0, LAST_LINE]) - MARGIN) >> 6) >> 3
    glast = (((max(u[LAST_COLUMN, 0], u[LAST_COLUMN, LAST_LINE]) + MARGIN) >> 6) + 1) >> 3
    gfirst = max(gfirst, 0)
    glast = min(glast, (layer.width - 1) >> 3)
    if gfirst > glast:
        return PassPlan(True, "", points)
    gbase = gfirst & ~1
    gend = glast | 1

    # row check at the first and last fetched groups
    if not (band.row_check(gbase) and band.row_check(gend)):
        return PassPlan(False, "row check", points)

    # rows and reads
    plan = PassPlan(True, "", points, gbase, gend)
    for group in range(gbase, gend + 1):
        rlo, rhi = band.rows(group)
        rlo, rhi = max(rlo, 0), min(rhi, layer.height - 1)
        plan.rows[group] = (rlo, rhi) if rlo <= rhi else None
    for group in range(gbase, gend + 1, 2):
        rows = set()
        for member in (group, group + 1):
            if plan.rows[member] is not None:
                rows.update(range(plan.rows[member][0], plan.rows[member][1] + 1))
        for row in sorted(rows):
            plan.reads.append((layer.src_base + row * layer.src_pitch + 32 * group) & ADDRESS_MASK)
    return plan


# Lanes, window and filter

def free_limit(u6_line0, u6_line7):
    """gmin of a block from lane 0 at x = 32b of line 0 and lane 1 at x = 32b - 1 of line 7."""
    return ((min(u6_line0, u6_line7) - MARGIN) >> 9) & ~1


def free_limits(positions, gbase):
    """Freeing limit of each block of a pass, raised at line 0 from block 1 on."""
    limits = [gbase]
    for block in range(1, BLOCKS):
        gfree = limits[-1]
        if gfree is not None:
            x = BLOCK_WIDTH * block
            gfree = max(gfree, free_limit(positions[0][x][0], positions[LAST_LINE][x - 1][0]))
        limits.append(gfree)
    return limits


def bilinear(t00, t10, t01, t11, fx, fy):
    out = 0
    for shift in (0, 8, 16, 24):
        h0 = ((t00 >> shift) & 255) * (64 - fx) + ((t10 >> shift) & 255) * fx
        h1 = ((t01 >> shift) & 255) * (64 - fx) + ((t11 >> shift) & 255) * fx
        out |= ((h0 * (64 - fy) + h1 * fy + 2048) >> 12) << shift
    return out


@dataclass
class PassResult:
    plan: PassPlan
    lines: list
    read_misses: int = 0


def render_pass(coefficients, layer, plan):
    """Filtered pixels of one pass, line by line, with the count of texel read misses."""
    if not plan.served:
        return PassResult(plan, [[0] * EYE_WIDTH for _ in range(SLICE_LINES)])

    positions = [[lane_position(coefficients, layer.affine, x, y) for x in range(EYE_WIDTH)]
                 for y in range(SLICE_LINES)]

    frees = free_limits(positions, plan.gbase)
    width, height = layer.width, layer.height
    base, pitch = layer.src_base, layer.src_pitch
    misses = 0

    def read(column, row, gfree):
        nonlocal misses
        if not (0 <= column < width and 0 <= row < height):
            return 0
        group = column >> 3
        if plan.empty or group < max(plan.gbase, gfree) or group > plan.gend or group >= gfree + SLOTS:
            misses += 1
            return 0
        rows = plan.rows[group]
        if rows is None or not rows[0] <= row <= rows[1]:
            misses += 1
            return 0
        return texel((base + row * pitch + 4 * column) & ADDRESS_MASK)

    lines = []
    for y in range(SLICE_LINES):
        line = []
        for x in range(EYE_WIDTH):
            u6, v6, outside = positions[y][x]
            if outside:
                line.append(0)
                continue
            gfree = frees[x >> 5]
            x0, fx = u6 >> 6, u6 & 63
            y0, fy = v6 >> 6, v6 & 63
            line.append(bilinear(read(x0, y0, gfree), read(x0 + 1, y0, gfree),
                                 read(x0, y0 + 1, gfree), read(x0 + 1, y0 + 1, gfree), fx, fy))
        lines.append(line)
    return PassResult(plan, lines, misses)


# Slice

def write_address(setup, slice_index, pass_index, line, block):
    line_number = (slice_index & 1) * 32 + 8 * pass_index + line
    return (setup.wr_base + line_number * setup.wr_pitch + 128 * block) & ADDRESS_MASK


@dataclass
class SliceResult:
    index: int
    number: int
    latch: Latch
    setup: Setup
    passes: list
    bursts: list
    status: int = 0
    layer_status: int = 0
    overrun_count: int = 0
    earlier: "SliceResult" = None

    @property
    def reads(self):
        return [address for result in self.passes for address in result.plan.reads]


def run_slice(slice_index, number, latch, setup):
    passes = []
    layer_status = 0
    for pass_index in range(PASSES):
        layer = setup.layers[pass_index]
        coefficients = latch.coefficients[pass_index]
        plan = plan_pass(coefficients, layer, setup.wmin, bool(latch.stale >> pass_index & 1))
        passes.append(render_pass(coefficients, layer, plan))
        if not plan.served and not latch.stale >> pass_index & 1:
            layer_status |= 1 << pass_index
    layer_status |= latch.stale << 4

    bursts = []
    for pass_index, result in enumerate(passes):
        for block in range(BLOCKS):
            for line in range(SLICE_LINES):
                pixels = result.lines[line][BLOCK_WIDTH * block:BLOCK_WIDTH * (block + 1)]
                bursts.append((write_address(setup, slice_index, pass_index, line, block), burst_hash(pixels)))

    status = TF_TORN if latch.torn else 0
    if any(result.read_misses for result in passes):
        status |= READ_MISS
    return SliceResult(slice_index, number, latch, setup, passes, bursts, status, layer_status)


# Block at transaction level

RECORD_BURST = 0x01
RECORD_END = 0x02
RECORD_CUT = 0x03
RECORD_CHOICE = 0x04

# Elapsed cycles after which a running slice may already have finished
SLICE_SURE_RUNNING = 20_000


class MoonfishLsr:
    """Follows the bench's commands and collects the expected bursts and status lines."""

    def __init__(self):
        self.ring = RingRegisters()
        self.core_setup = Setup.from_image(self.ring.committed)
        self.transforms = TransformSets()
        self.running = None
        self.elapsed = 0
        self.started = 0
        self.at_start_word = None
        self.read_slverr = False
        self.slverr_since_slice = False
        self.write_error_next = False
        self.ring_held = False
        self.records = []
        self.status_lines = []
        self.slices = []

    # ring
    def _ring_access(self):
        if self.ring_held:
            raise ValueError("ring access while ring_rst_n is held low")
        self.elapsed += 80

    def ring_write(self, address, data):
        self._ring_access()
        self.ring.write(address, data)
        if address == COMMIT_ADDRESS:
            self.core_setup = Setup.from_image(self.ring.committed)

    def ring_read(self, address):
        self._ring_access()
        return self.ring.read(address)

    def commit(self):
        self.ring_write(COMMIT_ADDRESS, 1)

    def ring_reset(self):
        self.ring.reset()
        self.core_setup = Setup.from_image(self.ring.committed)

    def ring_reset_hold(self):
        # The core keeps its setup while the ring is held in reset, and a slice that ends
        # then leaves no snapshot in the ring.
        self.ring.reset()
        self.ring_held = True

    def ring_reset_release(self):
        # The reset image is offered now and taken from the next slice start on.
        self.ring_held = False
        self.core_setup = Setup.from_image(self.ring.committed)

    # transforms
    def tf_word(self, word):
        self.transforms.word(word)
        self.elapsed += 1

    def tf_at_start(self, word):
        if self.at_start_word is not None:
            raise ValueError("one word at slice start at a time")
        self.at_start_word = word

    # slices
    def slice(self, slice_index):
        if self.running is not None:
            self._finish()
        self._start(slice_index)
        if self.at_start_word is not None:
            self.transforms.word(self.at_start_word)
            self.at_start_word = None

    def slice_either(self, slice_index, earlier_setup):
        """A slice whose start meets the arrival of a committed setup in the core.

        It runs wholly on the setup before (earlier_setup) or wholly on the one just
        committed, and the records hold both.
        """
        if self.running is not None or self.at_start_word is not None:
            raise ValueError("a slice on either setup starts from idle, with no word at slice start")
        self._start(slice_index)
        result = self.running
        result.earlier = run_slice(slice_index, result.number, result.latch, earlier_setup)
        result.earlier.status |= result.status & (READ_ERROR | WRITE_ERROR)

    def slice_now(self, slice_index):
        if self.running is None:
            if self.at_start_word is not None:
                raise ValueError("a word at slice start needs SLICE")
            self._start(slice_index)
            return
        if self.elapsed > SLICE_SURE_RUNNING:
            raise ValueError("the slice may have finished before SLICE_NOW")
        self.running.status |= OVERRUN
        self.running.overrun_count = min(self.running.overrun_count + 1, 255)

    def wait_done(self, mask=0x1F):
        if self.running is None:
            raise ValueError("WAIT_DONE without a running slice")
        result = self.running
        self._finish()
        for choice in (result.earlier, result):
            if choice is not None:
                self.status_lines.append(choice.status | choice.layer_status << 8 | choice.latch.kept << 16
                                         | choice.index << 24 | choice.overrun_count << 32 | mask << 120
                                         | int(choice is result.earlier) << 119)
        self.ring.status = {0x80: result.status, 0x81: result.layer_status, 0x82: result.latch.kept,
                            0x83: result.index, 0x8D: result.overrun_count}
        return result

    def wait_end(self):
        """End of the running slice, with no status read back."""
        if self.running is None:
            raise ValueError("WAIT_END without a running slice")
        result = self.running
        self._finish()
        return result

    def idle(self, cycles):
        self.elapsed += cycles

    def core_reset(self, delay):
        self.elapsed += delay
        if self.running is not None:
            if self.elapsed > SLICE_SURE_RUNNING:
                raise ValueError("the slice may have finished before the reset")
            if self.running.earlier is not None:
                raise ValueError("a slice on either setup cannot be cut")
            self.records.append((RECORD_CUT, 0, 0))
            self._emit(self.running)
            self.running = None
        self.transforms.reset()
        self.core_setup = Setup.from_image(self.ring.committed)
        self.at_start_word = None

    # bench modes
    def read_mode(self, slverr):
        if self.running is not None and slverr != self.read_slverr:
            raise ValueError("read errors switched during a slice")
        self.read_slverr = slverr
        self.slverr_since_slice |= slverr

    def write_mode(self, slverr):
        self.write_error_next = slverr

    def end(self):
        if self.running is not None:
            self._finish()

    # internals
    def _start(self, slice_index):
        latch = self.transforms.latch(slice_index)
        result = run_slice(slice_index, self.started, latch, self.core_setup)
        self.started += 1
        result.status |= self._read_error(result)
        if self.write_error_next:
            result.status |= WRITE_ERROR
            self.write_error_next = False
        self.slverr_since_slice = self.read_slverr
        self.running = result
        self.slices.append(result)
        self.elapsed = 0

    def _read_error(self, result):
        # Pass 0 may be fetched ahead, in the previous slice, so only the reads of passes 1 to 3
        # decide READ_ERROR; the case must make that unambiguous.
        own = any(read_error_address(a) for p in result.passes[1:] for a in p.plan.reads)
        ahead = any(read_error_address(a) for a in result.passes[0].plan.reads)
        if self.read_slverr and not own:
            raise ValueError(f"slice {result.index}: READ_ERROR would depend on fetch timing")
        if not self.read_slverr and ahead and self.slverr_since_slice:
            raise ValueError(f"slice {result.index}: READ_ERROR would depend on prefetch timing")
        return READ_ERROR if self.read_slverr else 0

    def _emit(self, result):
        if result.earlier is not None:
            self.records.append((RECORD_CHOICE, 0, len(result.earlier.bursts) + 1))
            self._emit_one(result.earlier)
        self._emit_one(result)

    def _emit_one(self, result):
        for address, digest in result.bursts:
            self.records.append((RECORD_BURST, address, digest))
        self.records.append((RECORD_END, 0, result.number))

    def _finish(self):
        self._emit(self.running)
        self.running = None


def record_line(record):
    kind, address, value = record
    return f"{kind << 120 | address << 80 | value:032x}"
